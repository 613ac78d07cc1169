Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
R1 to R10 came from the review of the plan, R11 to R15 from the review of the reset, register-port and guard
design that followed, R16 to R19 from the review of the guard revision as changed after the freeze, and R20 to R25 from the review of the hangover revision's plan, its cases, timing and spares. That review came
after a first run of the hangover ECO stage, and none of its findings changed the stage. R26 to R30 came from
the review of the power plan of release 2.0 (section "Power"), before its RTL changed. R31 to R34 came from the
review of the notch regressor (section "Adaptation loop"), after its RTL was written and before its layout, and
R35 to R37 from a second review after the regressor moved to the registered operands and the top byte of each tap.
R38 to R42 came from the review of the notch step's phase forms and bounds of release 2.2, while its RTL was
written, and R43 to R46 from a second review after the step, the axis form and the bounds were narrowed. Each fix is in the *Block specification* or the *Interface and register specification*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With the symbol leaving at frame cycle 20, one multiplier stage added during closure delayed
       ``sym_valid`` and its data by two cycles, and the first symbol of every burst missed its cycle against
       the model.
     - medium
     - The outputs leave from an output register asserted at edge E + 32, after the budget. In the pipelined
       schedule the loop ends with the notch step at frame cycle 24, and closure stages use cycles 25 to 29.
     - workload, rates
   * - R2
     - A store read waiting behind a write-back and a load completed at about 110 ns, after a ``reg_rst_n``
       pulse at 20 ns and a new write request at 80 ns. The write was acknowledged and never performed, or
       ``reg_ack`` pulsed while ``reg_req`` was low.
     - medium
     - Done is raised only while the starting request is high, the port accepts nothing until the main side is
       idle, ``reg_ack`` follows only a forwarded request, and the held fields have no reset.
     - reset_reg, with an access in the first cycle after the release
   * - R3
     - With asynchronous clears, ``rst_n`` 0.5 ns after a write-back edge changed A_ADDR inside the macro's
       1.38 ns hold window, and a cut write-back left a set half new in no stated order.
     - medium
     - The registers that drive the macros are cleared synchronously, and a cut write-back keeps whole tap
       groups in a stated order.
     - reset_main, with ``rst_n`` at each write-back cycle and a read-back of the set and its neighbours
   * - R4
     - A step-size write crossing the synchronizer landed at frame cycle 29 in one run and at cycle 0 in another,
       so later outputs could not be predicted.
     - medium
     - STEP and NOTCH writes go to shadow registers copied at the next start tag. NOTCH reads return the value
       saved at the last burst end.
     - registers, workload
   * - R5
     - The synchronizer held the lanes in reset for two edges after ``rst_n`` rose, so a start tag in the first
       cycle was dropped, and that burst's end tag then wrote the reset tap bank into SID 0.
     - medium
     - The first sample is taken at R + 4, and an end tag without a start does nothing.
     - reset_main, with start tags around R + 4, and protocol, with a lone end tag and a read-back of SID 0
   * - R6
     - The column and the north strip needed 2,600 um, and at 1.62 mm2 of cells the core is 2,554 um tall.
     - medium
     - The column runs the full core height with the north strip beside it, and its channels are 70 to 80 um
       at four lanes, so it fits down to about 1.43 mm2 of cells. At two lanes each pair fills its slot, with
       channels of 215.46 and 442.26 um on the frozen outline, and a channel may not fall under 70 um.
     - floorplan check in CI, on the frozen outline
   * - R7
     - The IR-drop limit was not shared between the block and the chip's grid.
     - medium
     - None. The block is one level, so the whole 3% is its own, counted from the feed points at the chip's
       TopMetal2 crossings. The chip budgets its grid down to them.
     - static IR run with those feed points, and the *Integration notes*
   * - R8
     - Metal5 straps over the logic could not feed the Metal1 rails, since both layers are horizontal. A strap
       every 75.6 um lay over at most one VDD rail in ten, and the others had no via.
     - medium
     - The rails join vertical TopMetal1 straps directly. Metal5 straps stay over the column, where they cross
       the macros' Metal4 pins.
     - first placement (grid check), static IR run
   * - R9
     - The buffers of the clock, scan-enable and reset trees belong to no lane, and exclusive regions pushed
       lane 3's leaf buffers up to 2 mm from their flops, past the clock slew limit.
     - medium
     - Buffers placed with their sinks. The placer closes every region, inclusive or not, so the flow puts each
       cell of no group into the group of the region it stands in, or of most of its neighbours, before global
       placement and after every repair. The plan counted the buffers (about 7,300) in the placed area. The
       trial outline is sized from the synthesized cells, and the buffers (about 5,400 at two lanes) take part
       of its free area.
     - first placement, clock slew and skew
   * - R10
     - Carrying the threshold to four bands needs about 16 buffers, and if synthesis folded max(\|eI\|, \|eQ\|)
       into the statistic the change would be about 230 cells against the limit of 150.
     - medium
     - Each lane registers m(n) as the statistic's first stage and synthesis keeps it. The update enable is
       registered a cycle after it, and leaves near ``eq_regctl`` keep a spare fanout. The change is about 79
       cells at four lanes and 55 at two. The guard revision as built keeps a register and its burst copy in
       each lane instead (R16 to R19), 41 cells a lane.
     - ECO run, added-cell count (84 at two lanes, *Guard revision* run record)
   * - R11
     - ``rst_n`` falling about 0.1 ns before a ``clk`` edge during a write-back made the registers that drive the
       macros capture a mix of old and cleared values, and a word of another SID was written.
     - medium
     - ``rst_n`` is synchronized in both directions. ``store_rst_n`` clears the registers that drive the macros
       at F + 2, and the rest of the main domain is reset just after F + 3.
     - reset_main, with ``rst_n`` during a write-back and a read-back that finds whole groups written in order
       and the rest unchanged, and the reset structure in the crossings check
   * - R12
     - After ``reg_rst_n`` the busy-or-done level read its reset value and let a request in while the main side
       was still performing the previous one.
     - medium
     - The main side returns a registered idle level through a synchronizer that ``reg_rst_n`` clears to 0 (not
       idle), and the port accepts a request only once it reads 1.
     - reset_reg
   * - R13
     - ``rst_n`` falling between done and ``reg_ack`` could acknowledge a read with cleared data.
     - medium
     - The read-data registers have no reset, so an access completed before the reset may be acknowledged with
       its data. ``rst_n`` stays low for at least 4 ``reg_clk`` cycles.
     - reset_main
   * - R14
     - An acknowledged register write into the active SID's set was lost at the burst's write-back.
     - medium
     - The write-back is skipped when the set was written over the register port since the load.
     - protocol
   * - R15
     - A threshold written during a symbol could leave that symbol's updates half applied.
     - medium
     - In the base revision one update-enable register a lane is loaded once a symbol, after the registered
       m(n), and held through all the updates. The guard gates its input.
     - guard run of the guard revision, and the equivalence proof of its ECO netlist

   * - R16
     - The plan kept spare clock loads only near ``eq_regctl``, for one shared threshold register. The per-lane
       registers need about eight loads in each lane's band, over 1 mm from those leaves, and a gated leaf would
       miss GUARD writes while the lane is idle.
     - high
     - The ECO takes only ungated ``clk`` leaves with a load to spare, nearest the lane's control unit, and
       fails if none is left. The frozen tree had sixteen such leaves within 82 um of the anchor registers.
       The plan now says that nothing reserves them.
     - ECO run, leaf report and the frozen clock-tree check
   * - R17
     - A GUARD write whose request rose a few edges before ``tag_start`` reached the burst copy at edge S - 1 or
       S depending on the clocks' phase, so the burst ran with either threshold, and the specification fixed
       neither. STEP and NOTCH had the same gap.
     - medium
     - The specification leaves free whether a STEP, NOTCH or GUARD write raised within 100 edges of a start
       tag takes effect at that start tag or the next, as it already did for reads and store writes. The
       vectors keep register-page accesses out of these windows.
     - registers and guard runs
   * - R18
     - At four lanes the guard needs 164 cells before repair buffers and hold cells, against 150.
     - low
     - The plan states that this ECO is defined for LANES up to three, and counts repair cells against the
       remaining margin (68 at two lanes).
     - ECO run, added-cell count
   * - R19
     - "Clears the update enable's load" could be built as a suppressed load strobe, which keeps the enable at 1
       from the previous symbol and updates a symbol that the model skips.
     - low
     - The plan says the compare forces the enable's next state to 0. The ECO gates the enable's D input.
     - guard run, equivalence proof
   * - R20
     - The gate list clears ``hangover``'s next state on ``burst_start`` with a NAND and an inverter. With the
       inverter on ``burst_start`` the flop would load the inverted value and toggle in every idle cycle, and
       with it on the NAND's output the routed netlist must already hold the inverse of ``burst_start``.
     - low
     - The plan now names the routed net that the NAND takes, which is low while ``burst_start`` is high (the
       hold input of the burst copies' load cells), so two inverters serve.
     - equivalence proof of the hangover netlist, netlist four-state and scan runs
   * - R21
     - "The longest new path passes three gates" is wrong. The skip reaches ``hangover`` through the guard's
       compare and four new gates, with a detour of up to about 80 um each way to the cluster.
     - low
     - The plan names the two paths and their gates, and the ECO stage reports the slack of every path into the
       changed registers.
     - ECO run (setup at the slow corner)
   * - R22
     - The plan had the gated updates start in the next frame, while the same section and the adaptation loop
       have the update enable gate the notch step at cycle 24 of the same frame.
     - low
     - The text now says the first gated update is the cycle-24 notch step. The load edge is the guard
       revision's, so the schedule is unchanged.
     - hangover runs (the mixed run and the case runs)
   * - R23
     - Hold is not addressed. ``hangover`` and frame cycle 23's register reach the update enable through one
       gate, between different clock leaves, which at the fast corner leaves little margin after the hold
       uncertainty and the skew.
     - low
     - The ECO stage reports hold on those paths at the fast corner, and the ``buf_1`` spares are kept for a
       hold fix in metal.
     - ECO run (hold at the fast corner), sign-off slack check
   * - R24
     - Registers are paired by name. If the guard's hand-drawn flops did not carry synthesis's names they would
       read as new registers, and SRAM outputs that are not driven would leave the capture registers' next
       states unknown.
     - low
     - The guard's ECO stage names its flops as synthesis does, and the simulation drives every SRAM output as
       a random source. The plan now says both.
     - ECO run, the cone step's list of two changed and two new registers
   * - R25
     - The clock plan keeps leaves of fanout 7 near ``eq_regctl`` so that a guard flop can join each, while the
       guard revision's section says its flops went to other leaves.
     - low
     - The plan now states that those leaves stand in reserve.
     - ``make check-clock``
   * - R26
     - The guard revision adds ``guard_written`` to the page registers and ``guard`` to the burst settings. With
       those groups gated on a page write at 0x000 or 0x001 and on a burst start, a GUARD write at 0x005 never
       clocks ``guard_written``, so it reads back 0, while the ECO stage clocks its new flops from ungated leaves.
     - medium
     - The page registers and the burst settings stay on ungated leaves, with their hold conditions in the RTL,
       so the guard revision's RTL patch and its ECO stage are unchanged.
     - guard run, guard ECO run and its equivalence proof
   * - R27
     - The guard's ECO stage takes ``mu_ffe[0]``'s hold cell (an ``a21o`` whose A1 is its own Q) as the load
       select of the threshold copy, and the hangover change uses the same net. Gating the burst settings would
       remove that cell and stop the stage.
     - low
     - The burst settings stay ungated (R26).
     - guard and hangover ECO runs
   * - R28
     - An operand gate defined as open in frame cycles 0 to 14 and registered from the frame step is closed at
       cycle 0 of a frame that starts 30 cycles after the last, since only ``frame_step[29]`` is set in the
       cycle before. Multiplier 0 then delivers the last frame's cycle 14 product as c * v1 at cycle 4, and the
       notch state and every later output go wrong. An assertion on the notch's section registers would fail
       every frame, since those load a product on every edge.
     - medium
     - The operand gate is closed in frame cycles 15 to 29 only, registered from ``frame_step[28:14]``, with
       the later stages delayed copies. The assertion is keyed to the frame cycles in which the notch sums
       (4, 6, 10 and 12), the tap updates and the filter sums read a product.
     - ``product_read_open`` assertion in every bench run, seen to fail on an enable closed from cycle 13
   * - R29
     - The plan split its 23 mW of savings into 19 mW of flops and 4 mW of leaves. With 4.2 uW a flop and 2.0
       uW of leaves for each of about 3,760 closed flop-cycles the split is about 16 and 7.5 mW. The FFE sums
       are clocked in 7 cycles of 30, not 9.
     - low
     - The plan now uses the measured 1.0 uW of a flop behind a closed gate, 7 cycles for the sums and the
       corrected split.
     - sign-off's power check on the routed layout
   * - R30
     - The clock plan said that a gate sits one level above the leaves and covers up to 64 flops, but leaves
       are built to 7 flops, and 27 of the new gates in a lane cover 64 to 176 flops. The case analysis count of
       ``scan_en`` in the exception table no longer holds.
     - low
     - The plan now states 56 flops under one level of leaves and buffer levels below the larger gates, and the
       exception table is counted again on the new layout.
     - ``make check-clock``, ``make report-exceptions``
   * - R31
     - The arithmetic clears ``h`` to 0 at the start tag, but two sign bits an entry cannot hold 0, so a
       place not yet filled would add its tap as if its signs were positive. With taps 0 and 1 at (-100, 0),
       tap 12 at 1.0 and four samples of (1000, 1000), the model reads NOTCH 0xFFFE_0000 after a two-symbol
       burst at ``mu_notch`` 1, and such a line 0x0002_0000.
     - high
     - A filter read of a place past the line's fill selects no place, as for ``z``, so its term is 0. The
       plan now says so.
     - workload, notch, reset_main, reset_reg, notch_track and notch_track_far, which all fail on an RTL
       copy that counts every place as filled
   * - R32
     - The plan named no register for the signs of ``v1`` from before a sample. At the line's shift ``v1``
       already holds the sample's own result, and taking its signs there gives r = (100, 100) for the
       model's (-100, -100) with x_a = (-1000, -1000), x_b = (1000, 1000) and tap 1 at (-100, 0).
     - low
     - A 2-bit holder takes the signs at each write of ``v1`` and is cleared with it at the start tag. The
       plan names it.
     - notch_track, notch_track_far and notch
   * - R33
     - The plan's unit table claimed the regressor for ``eq_ffe`` with the figures of the older trial netlist,
       which cannot include it.
     - low
     - The plan gives its flops and the estimate of its cells, and the run record gives the synthesized count.
     - the run record of the notch and store repair
   * - R34
     - The plan did not say how a change of the base arithmetic enters a frozen, signed-off design. About
       3,000 added cells cannot go in as a 150-cell ECO or a change in metal.
     - medium
     - The RTL is frozen again with the outline kept, the guard patch is applied to the new RTL, both ECOs are
       made again on the new base layout, and the three revisions are signed off again.
     - the run record of the notch and store repair
   * - R35
     - Truncating each tap to its top byte (w >> 16) lost the notch for main taps turned in phase. With a main
       tap of 1.0 turned by 42 degrees at z[0] and an interferer at 1.0 rad, ``c`` settled within 3,000
       symbols with w >> 8 and never with w >> 16, ending at abs(c) 0.54 and -2.81 rad after 30,000. Such a
       tap puts only a few units into one part of ``r``, and the small taps, which truncate to -1 or 0, then
       decide that part's sign.
     - medium
     - The byte is rounded, rnd(w[k], 16), in the specification, the model and the RTL.
     - the model's test of a main tap turned by 42 degrees, which fails with the truncated byte
   * - R36
     - ``c`` is not held inside the notch's stable region. With a main tap of 1.0 turned by 30 degrees at z[10]
       and an interferer at 0 rad, the model's ``c`` ends at abs(c) 1.36, ``v1.q`` saturates and the mean
       magnitude code is 8.8 against 3.7 with the notch frozen. The earlier form of the regressor does the same.
     - high for the bursts that meet it
     - A step is taken only when the candidate lies inside bounds that enclose the unit circle and stay within
       abs(c) <= 1.062, checked a cycle after the step.
     - notch_standing, which fails on the RTL of release 2.1, and the model's tests of the bounds
   * - R37
     - Near a main-tap phase of 45 degrees one part of w[k] h[k] is near zero, so its sign is noise, and the
       notch settled in 1 of 169 cases (main taps z[0] to z[20], interferers -1.5 to 1.5 rad), against 0 with
       the earlier form.
     - high for the bursts that meet it
     - ``h`` takes the nearest diagonal and the nearest axis of ``v1`` on alternate symbols, and a part of
       ``r`` that is exactly 0 adds nothing to the step.
     - notch_standing, and the model's test of a standing interferer with main taps turned by 45 degrees
   * - R38
     - The plan did not say what ``c_next`` holds at a start tag or after a symbol without a step. With
       ``c_next`` left at (3016, 184) from the last burst and NOTCH written with (15000, 6000), the next burst's
       first notch products would use the old value.
     - medium
     - None in the RTL, which loads ``c_next`` with ``c`` at the start tag and leaves it equal to ``c`` when no
       step is taken. The plan now says so, and that the saved value is ``c``.
     - notch and notch_standing, whose NOTCH writes precede adapting bursts
   * - R39
     - A tone of pi/8 rad a sample turns a place's value by 45 degrees a symbol, so both forms of ``h`` keep
       the same phase error, up to 45 degrees, as the signs alone did.
     - medium
     - None. Such tones settled in the model as other interferers did (60 of 60 runs at -pi/8, pi/8 and 3 pi/8
       with main taps turned at random, within 0.034 rad). These were exploratory runs of the model, not
       committed. A form that changes in a pattern that no tone can follow needs 12 flops of history a lane,
       which the frozen core has no room for.
     - open
   * - R40
     - A NOTCH write of (32767, 32767) puts the poles at radius 2.65, and the plan claimed they stay inside the
       unit circle.
     - medium
     - The specification now limits the claim to the value after a step, and says that a written value is
       loaded as written and changes only by a step that ends inside the bounds.
     - notch, which writes (32767, 0) and adapts at ``mu_notch`` 15
   * - R41
     - The plan's step text left out a part whose two terms cancel, gave 2^14 as the largest step where it is
       2^15, and needed 17 bits for a candidate of -32768.
     - low
     - The step now moves each part by 2^mu_notch along sgn0 of that part of ``g``. The candidate is formed in
       18 bits and saturated before the check.
     - the model's step and bound tests
   * - R42
     - Text left from the earlier form (four directions, a reference to a Notch register section, cycles 24 to
       29 spare).
     - low
     - Corrected in both documents.
     - none needed
   * - R43
     - The plan did not give the candidate's width. At ``mu_notch`` 15, c = (16384, 0) stepped by +2^15 wraps
       to (-16384, 0) in 16 bits and passes the bounds, where the model saturates it to 32767 and refuses it.
     - medium
     - None in the RTL, which forms the candidate in 18 bits and saturates it before the check. The plan now
       says so.
     - the model's bound test at ``mu_notch`` 15, notch
   * - R44
     - "The start tag loads ``c_next`` with ``c``" could mean the old ``c``, so that a NOTCH write would miss
       the first symbol's notch products.
     - medium
     - None in the RTL, which loads both from the same value. The plan now names the value.
     - registers, notch and notch_standing, whose NOTCH writes precede bursts
   * - R45
     - The axis form from the parts shifted right by 8 decides coarsely for small ``v1``. At abs(v1) = 512 it
       picks another axis than full sums for 16.6% of phases, and (511, 256) gives +j, 63 degrees off.
     - low
     - None. No net rotation was found, and the standing cases of the model settle. Both documents limit the
       22.5-degree claim to ``v1`` large against 256.
     - open
   * - R46
     - The plan's step text did not say that the directions are 0 while ``mu_notch`` is 0.
     - low
     - None in the RTL, whose step is enabled only with ``mu_notch`` not 0. The plan now says so.
     - notch, whose third burst has ``mu_notch`` 0

The loop, the store's work in a one-symbol gap, the SRAM figures, the store layout, the address split, the pin
counts, the macro orientation and the scan plan at two and three lanes were worked through and needed no change.
The early macro clock was raised from 0.8 ns to about 1 ns, since at 0.8 ns the slow-corner hold slack on A_DIN
was about 0.05 ns.

The build at two lanes, the pipelined schedule and the trial floorplan came after these reviews and have not
been reviewed in the same way. The rows above are stated for the block as built, with the four-lane figures of
the plan where they differ.

The testbench runs named above (workload, rates, registers, protocol, reset_main and reset_reg) pass on the
pipelined RTL at two lanes, in both simulators, and the guard run passes on the guard revision's RTL. The routed
layout, its clock tree and its static IR run (*Closure and the first sign-off run* record) cover R6 to R9, and
the guard revision's ECO run (*Guard revision* record) covers R10 and R15 to R19. The hangover revision's ECO
run (*Hangover metal-only change* record) covers R20 to R25. The clock gating runs of release 2.0 (*Clock gating of release 2.0* record) cover R26
to R30, and the notch and store repair (*Notch gradient and write race* record) covers R31 to R35. The notch
step of release 2.2 (*Notch phase forms and bounds* record) covers R36 to R38, R40 to R44 and R46. R39 and R45
are open.
