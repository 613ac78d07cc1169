Block specification
===================

yarraman-eq is the upstream burst equalizer of a DOCSIS 2.0 headend burst receiver, built in IHP SG13G2 for a
main clock of 153.6 MHz. It holds LANES identical lanes, a register port, and a coefficient store in each lane.
Each lane equalizes one A-TDMA channel, QPSK to 64-QAM at 0.16 to 5.12 Msym/s, and accepts one symbol every 30
cycles at the highest rate. The block is built with two lanes, which carry 10.24 Msym/s, and the chip receives
its eight upstream channels through four instances. The throughput target is two lanes at 5.12 Msym/s each
(10.24 Msym/s), since trial synthesis set LANES = 2. The first plan's 20.48 Msym/s was for four lanes.

A lane takes the demodulator's T/2 complex samples with their burst tags on the west edge. The samples pass
through a two-pole notch and a 24-tap T/2-spaced feedforward equalizer. An 8-tap decision feedback equalizer and
a slicer give the soft symbol, the hard decision and the error, and the error adapts the notch and all 32 taps
before the next symbol. At the start of a burst the lane loads the taps of the burst's SID from its store, and at
the end it writes them back. The CMAC reads and writes the stored sets and the lane registers through the
register port on the north edge. Everything seen at the ports is defined in the *Interface and register
specification*, which the reference model implements bit for bit and cycle for cycle.

The block is one hardened level, implemented flat. The lane would be the natural partition, but about 105,000
cells fit one level's flow and sign-off, and flat timing avoids abstract error at the lane boundary. Placement
regions keep the lanes apart physically.

Lane count
----------

LANES is a parameter of ``yarraman_eq``. It was planned as 4, and the specification accepts 2 to 4 after trial
synthesis, with the chip placing more instances when there are fewer lanes. LANES sets the macro count (4L),
the west pins (64L) and the scan chains (4L + 1), so the block as built has eight macros, 128 west pins and nine
chains.

Trial synthesis of the first RTL, before scan insertion, gave 201,421 cells at four lanes and 95,622 at two,
against the planned 105,000. Three lanes would give about 148,000, at the sign-off capacity of about 150,000
cells at this node. The count nearest the planned size is two lanes, and the block is built with LANES = 2, the
default of the RTL. The run record *Trial synthesis and the lane count* gives the figures by unit.

What has been run
-----------------

The RTL is pipelined for 6.51 ns at the slow corner and frozen (*RTL freeze* run record). Its synthesis at two
lanes gives 107,441 cells, and the outline below is computed from that netlist. The testbench's eight runs pass on
the RTL in both simulators, and the workload run measures 10.24 Msym/s.

The layout is built by the flow in ``flow/`` through scan, the clock tree, routing and the GDS, and the run
records *First route*, *Store pipeline and DFE channel* and *Closure and the first sign-off run* give its
figures. The guard revision is built by an ECO on that routed database (*Guard revision* run record), and the
hand-off views of both revisions by ``make views`` and ``make guard-views``. The hangover revision's RTL passes
its bench runs in both simulators, one of them for each event that the hangover meets (*Hangover revision
bench* and *Hangover case runs* run records). The unit sizes
in the next table are trial figures of the earlier netlist of run R7 (*First placements*). The power, guard and
IR-drop figures of this plan are estimates from the kit's Liberty and LEF data, and the sign-off run gives the
measured ones.

Units
-----

The planned figures are the plan's estimates, for four lanes in the last row. The trial figures come from the
synthesis of the pipelined RTL at two lanes, the netlist of run R7.

=================== ============================================================ ====== ======= ====== =======
Module              Contents                                                     Planned         Trial
------------------- ------------------------------------------------------------ -------------- --------------
\                   \                                                            Flops  Cells   Flops  Cells
=================== ============================================================ ====== ======= ====== =======
``eq_notch``        two-pole IIR on the T/2 samples, coefficient ``c`` with one     180   2,500    391   2,460
                    gradient step a symbol, NOTCH shadow and saved value
``eq_ffe``          24-entry T/2 delay line, 24 complex taps, LMS update,         1,950   4,500  2,221  11,748
                    operand selects, filter accumulators, notch regressor
``eq_cmul_array``   four complex 16 x 16 multipliers with registered operands       600  13,000  1,680  27,284
                    and three product stages, shared by notch, update and FFE
``eq_dfe_slicer``   8 complex taps on past decisions, slicer for QPSK to 64-QAM,    620   2,700    844   7,058
                    error, soft symbol
``eq_coef_store``   four ``eq_sram`` macros, their launch and capture registers,    600   2,000    637   2,071
                    load and write-back sequencer, arbiter
``eq_lane_ctrl``    burst state, frame schedule, update enable, per-burst error     200   1,000    411   1,590
                    statistic, lane registers
``eq_lane``         one lane, the six above                                       4,150  25,700  6,184  52,306
``eq_regport``      register port on ``reg_clk``, request capture, handshake         90     500     81      89
``eq_regctl``       main-side decode, lane register bus, access to the stores       250   1,500     83     175
``yarraman_eq``     LANES lanes, register port, reset and clock wrappers         17,000 105,000 12,544 104,908
=================== ============================================================ ====== ======= ====== =======

The flop counts follow the lane state of the *Interface and register specification*, section "Equalizer
arithmetic". The active taps ``w`` and ``b`` alone take 32 x 48 = 1,536 flops a lane and the delay line
24 x 32 = 768. The past decisions are held as 4-bit levels in nine places (the ninth keeps the history that the
update reads), 72 flops. The lane is twice its planned size mainly because the plan counted two multiplier
stages and no operand selects, and because every FFE tap carries its own update adder and saturation.
Pipelining for the period added the multiplier's third product stage and the selects registered a cycle ahead.
No function was cut and none was added to reach a size.

Every flop is a scan flop after insertion (sg13g2_sdfrbpq_1, 63.5 um2 in the kit's Liberty), so the 12,544 flops
of the trial netlist take 0.80 mm2, about half of its 1.67 mm2 of cells counted at their scan size. Each
0.1 mm2 of cells adds 0.16 mm2 to the core at 62%, about 36 um to its width and 47 um to its height at the
trial outline.

Library cells stay out of the datapath RTL behind four wrappers:

* ``eq_sram`` holds RM_IHPSG13_1P_256x64_c2_bm_bist, with the BIST inputs inactive and A_DLY tied high as the
  kit's SRAM datasheet recommends.
* ``eq_clock_gate`` holds sg13g2_slgcp_1, with SCE driven from ``scan_en``.
* ``eq_sync`` is a two-flop synchronizer with a stated reset value.
* ``eq_reset_sync`` is a reset synchronizer with asynchronous or synchronous assertion and a test-mode bypass.

Adaptation loop
---------------

A symbol's error must update the notch coefficient and all 32 taps, and the updated filters must give the next
symbol's error, within 30 cycles. A 16 x 16 multiply does not fit one period at the slow corner. Each multiplier
of ``eq_cmul_array`` therefore registers its operands and takes the product through three stages (products of
one operand with each 4-bit nibble of the other, sums of the low and high bytes, the full sums), so a product is
ready four cycles after its operands are read. Every stage counts against the 30 cycles.

The frame of a symbol starts when its completing sample is sampled into the lane's input register at edge E.
Frame cycle k is the cycle that begins at edge E + k, and its work is registered at edge E + k + 1. The schedule
is the same at every symbol rate. The output register is loaded at the end of cycle 31 and asserted at E + 32,
as the *Interface and register specification*, section "Output timing", requires. The schedule of the RTL is:

============ ================================================================================================
Frame cycle  Work
============ ================================================================================================
0            completing sample in the input register, first operands read (the selection that also stands
             while the lane is idle)
0 to 6       FFE update reads, each tap written four cycles later (4 to 10)
1            ``c`` takes ``c_next``
1 to 8       DFE gradients of taps 0 to 7
2 to 9       DFE step and tap read
3 to 10      new DFE tap, written into the bank a cycle later (4 to 11)
4 to 5       notch section 1 on ``x_a``
6 to 7       notch section 2 on ``x_a``, the delay line taking u at the end of 7
4 to 12      DFE terms and feedback sum
6 to 14      FFE filter reads (tap 0 last, at 14), products in 10 to 18 into two accumulators, and the
             notch regressor ``r`` summed from the same reads a cycle later, complete at 16
10 to 11     notch section 1 on ``x_b``
12 to 13     notch section 2 on ``x_b``, the delay line taking u at the end of 13
19           filter output y
20           decision k
21           error e(n) and decision history
22           magnitude code m(n) and notch signs
23           update enable (and ``hangover`` in the hangover revision), running sums for ERRSUM and SYMCNT
24           notch step into ``c_next``
25           notch bound check, ``c_next`` back to ``c`` when outside the bounds
24 to 29     write-back after a burst's last symbol
26 to 29     spare
31           output register, asserted at E + 32
============ ================================================================================================

A symbol takes 52 complex products (24 updates, 4 notch products and 24 filter products), whose operands are
read in cycles 0 to 14, so 8 of the array's 60 slots stay idle. Multiplier m serves taps 6m to 6m + 5. Its first
operand comes from the coefficient, the error or one of its six taps, and its second from a notch state or one
of eight places of the delay line. The selects are registered a cycle ahead from the frame step, so the schedule
decode stays off the operand paths. A tap's filter read comes five cycles or more after its update read, once
the update has been written. The delay line shifts only at the ends of cycles 7 and 13, and the read tables of
``eq_ffe`` count those shifts. The second notch sample waits for the first, since its section 1 reads ``v1``
as the first sample left it.

The notch's error reaches ``c`` through the FFE, so its gradient step correlates the error with the notch
state that fed each tap, weighted by that tap. Only the phase of that state is kept, as one of four directions
in one of two forms. Beside the delay line a line of 24 pairs ``h`` shifts with it. A 2-bit holder in
``eq_notch`` takes the phase of ``v1`` at each write of ``v1`` (the ends of cycles 5 and 11), so when the line
shifts at the ends of cycles 7 and 13 it holds the phase from before the sample that enters ``z``. On even
symbols of a burst the holder takes the signs of ``v1``, the nearest diagonal, and on odd symbols the signs of
``v1.i + v1.q`` and ``v1.q - v1.i``, the nearest axis, from the parts shifted right by 8. A parity flop in
``eq_notch``, cleared at the start tag with the holder and ``v1``, selects the form and changes at cycle 20. The
two forms alternate because either one alone is up to 45 degrees off the phase of ``v1``, and a standing
interferer holds that error constant, so with a main tap turned by about 45 degrees one form would move ``c``
the same wrong way on every symbol. With both forms, a place's phase is known to within 22.5 degrees over two
symbols where ``v1`` is large against 256. For smaller ``v1`` the shifted parts decide the axis coarsely
(design review R45).

A filter read of tap k has w[k] on the multiplier's first operand and reads ``h[k]`` at the same place of the
line. The pair is registered beside the multiplier's operand register, with the form of its place, which is
the parity of n - k/2 (rounded down). The read tables fix k for each multiplier and cycle, so the form is the
symbol parity inverted by a constant of the cycle. In the next cycle each registered tap part, rounded to its
top byte (rnd(w[k], 16), the top byte plus the bit below it), takes a sign change, is dropped where the axis
form has a zero part, and the two parts are added. A place past the fill of the line adds nothing, because its
read selects no place, as for ``z``. The four terms of a cycle are summed into ``r``, 14 bits a part, which
restarts in cycle 1 and is complete at 16. Only the sign of ``r`` is used, and the rounded top byte takes half
the adders of the full tap. The byte is rounded, not truncated, because a main tap turned in phase puts little
into one part of ``r``, and truncated small taps (-1 or 0) would then decide that part's sign.

The notch step registers, at cycle 23, each part's direction from the signs of e(n) and the signs and zero
flags of ``r``. A part of ``r`` that is exactly 0 (a tap turned by 45 degrees gives one) adds nothing, so that
part cannot bias the step. The directions are 0 while ``mu_notch`` is 0 or the update is disabled. At cycle 24 each part of ``c_next`` takes ``c`` plus or minus 2^mu_notch, or ``c`` where its direction
is 0, in one 18-bit adder with the carry in, saturated to 16 bits. In cycle 25 the bound check
reads ``c_next``. The magnitudes of its parts, shifted right by 4, must be at most 1024 each, and each plus half
the other at most 1152. A candidate outside is replaced by ``c``, which keeps the old value until cycle 1 of
the next frame. The directions are cleared after cycle 24, so the replacement goes through the same adder. The
start tag loads ``c`` and ``c_next`` with the same value, the NOTCH write if there was one since the last start
tag and the saved value otherwise, and a symbol that takes no step leaves ``c_next`` equal to ``c``. The saved
value at a burst's end is ``c``. The bounds enclose the unit circle and lie within abs(c) <= 1.062, so the poles
at 15/16 ``c`` stay inside the unit circle after every step. The check must read the candidate, not the step,
because at ``mu_notch`` = 15 one step moves a part by 2^15. A value written through NOTCH is loaded as written.
A step that correlates the error with the newest ``v1`` instead climbs the error for many interferer
frequencies and main-tap positions, because the phase between ``v1`` and the error's gradient turns with the
interferer's frequency and the delay to the main tap.

The form alternates every symbol, so a tone that turns a place's value by 45 degrees a symbol (pi/8 rad a
sample, and its odd multiples) keeps the same phase error in both forms, as it would with one. In the model
such tones settled as other interferers did (design review R39). The two forms and the bound check take 6 flops
a lane: the parity, four form flops beside the operand registers and the check cycle.

The dependent chain runs from the update reads at cycle 0 to the notch bound check at cycle 25, whose ``c_next``
the next frame's notch products read in its cycle 0. At the highest rate that is cycle 30 of this frame, so
cycles 26 to 29 are spare. Stages added during closure use that margin and never move the output register, so the outputs
stay on the model's cycles. Any restructuring must give the same integers as the model. Reordered sums and
split products are exact, but a change of rounding changes the model first.

Tap and notch writes take effect only while the update enable is set. It is registered once a symbol at
cycle 23, a cycle after m(n), and it holds through every write that e(n) drives, the notch step at cycle 24 and
the tap writes in cycles 4 to 11 of the next frame. The guard revision can therefore gate it from a register
without splitting a symbol's updates.

At the highest rate the next completing sample is sampled at E + 30, and the next frame's cycle 0 is this
frame's cycle 30. The operand reads of one frame end at cycle 14 and its products at 18, so frames never contend
for the array. The output register at cycle 31 reads y and k, which hold until cycles 19 and 20 of the next
frame.

A burst's load reads one tap group every two cycles from the cycle after its start tag is sampled, and the last
group (the DFE taps) is in its bank 12 edges after the start tag, 13 behind a register read already launched.
Samples of a burst are at least 15 edges apart, so symbol 0 completes 15 edges or more after its start tag and
its frame finds the whole set loaded. Symbol 0 has no updates, since the start tag clears the update enable, and
its past decisions are zero.

Lane state that the register port can see changes only at burst boundaries, so that every run is deterministic
against the model. STEP and NOTCH writes go to shadow registers that the lane copies at its next start tag, and
NOTCH reads return the value saved at the last burst end.

Coefficient store
-----------------

Each lane keeps 64 sets of 32 taps in four macros of 256 words of 64 bits. Set s occupies words 4s to 4s + 3 of
every macro. Word 4s + g of macro m (0 to 3) holds tap 8g + 2m in bits 63:32 and tap 8g + 2m + 1 in bits 31:0, so
one access to all four macros moves tap group g (taps 8g to 8g + 7). A write-back is four write cycles, one a
group in the order 0 to 3, and a load is four reads. A register access moves one tap, in one half of one word,
with A_BM selecting the half. The active taps carry 8 more fraction bits than the stored ones. The extra bits load
as zero, and the taps are rounded at write-back as the *Interface and register specification*, section
"Coefficient store", states.

The macro figures below are from the kit's SRAM Liberty, at clock and data slews near 0.1 ns, with the largest
entry of each table in parentheses.

================================= ===================== ======================
Figure                            Slow, 1.08 V, 125 C   Fast, 1.32 V
================================= ===================== ======================
clock to A_DOUT                   5.04 to 5.46 ns       1.85 to 2.01 ns
hold, A_DIN and A_BM              0.99 ns (1.22)        0.34 ns (0.48)
hold, A_ADDR                      0.85 ns (1.38)        0.34 ns (0.64)
hold, A_MEN, A_WEN, A_REN         0.41 ns (0.94)        0.19 ns (0.49)
setup, A_MEN and A_WEN            0.45 ns (0.97)        0.20 ns (0.51)
setup, A_DIN, A_BM, A_ADDR        below zero            below zero
minimum clock pulse               0.40 ns               0.40 ns
================================= ===================== ======================

**Read.** Read data are captured two cycles after the access, by registers at the macro's pin edge that are
clocked only in that cycle, and the store issues no access to that macro in the cycle between. The path is a
multicycle path of two cycles with an RTL assertion that no access follows a read. With the macro clock 1.0 ns
early, data arrive at the capture registers about -1.0 + 5.46 x 1.05 + 0.2 = 4.93 ns after their clock edge,
against 2 x 6.51 - 0.2 - 0.15 = 12.67 ns, a slack of about 7.7 ns. A single-cycle read would leave about 1.2 ns,
and about 0.2 ns without the early clock. The two-cycle read keeps the read independent of the early offset,
and a load of four such reads ends before symbol 0 of its burst can complete.

**Write and hold.** The hold requirement of the macro inputs is large against the cells' clock-to-output
(sg13g2_sdfrbpq_1 switches in about 0.35 ns at the slow corner with its wire). The macros' clock pins are
therefore taken from the clock tree about 1.0 ns ahead of the registers that launch into them. On A_DIN at the
slow corner the hold slack is 1.0 + 0.35 - 0.99 - 0.05 = 0.31 ns. At 0.8 ns early it would be 0.11 ns, and about
0.05 ns after the 5% derate on the clock paths, so 0.8 ns is the least offset accepted. The tree's offset shrinks
with the buffers' delay at the fast corner (sg13g2_buf_8 switches in 0.070 ns there against 0.128 ns), to about
0.55 ns, which leaves 0.55 + 0.17 - 0.41 - 0.05 = 0.26 ns of hold slack with the hold taken at the table's
smallest slews. The early clock costs setup time on the macro inputs. The launch registers then have 6.51 - 1.0 -
0.45 - 0.2 = 4.86 ns for their clock-to-output and wire, which is ample at the pins. Fixing the hold with delay
cells instead would put about 1 ns of delay on each of the 139 inputs of every macro (A_DIN 64, A_BM 64, A_ADDR 8
and three enables), 1,112 nets at two lanes.

**Reset.** The registers that drive the macros' address, enables and data have no asynchronous reset. They are
cleared synchronously by ``store_rst_n``, so the macro pins change only at clock edges, whenever ``rst_n`` falls.
A write-back cut by ``rst_n`` leaves the groups already written and the rest of the set unchanged.

**Gap.** DOCSIS burst profiles keep at least five symbols of guard time between bursts (DOCSIS 2.0 Radio
Frequency Interface Specification, burst profile attributes). A lane needs one symbol of gap, 30 cycles. The
taps of the last symbol are final once the DFE bank takes its last tap in frame cycle 11, but the write-back
waits for the burst's error statistic, which takes the last symbol in cycle 23. Each write waits one edge in
hold registers beside the tap bank, because the taps stand too far from the macro pins for one cycle, so the
four writes are launched in cycles 25 to 28 and the macros take them at edges E + 27 to E + 30. The next start
tag is sampled at E + 30 at the earliest, and its load (8 cycles) launches only after the last write, since no
load or access starts while a write waits in the hold registers. Burst traffic has priority over register accesses, which wait
at most one write-back and one load. A register write into the active SID's set after its load marks the set,
and the burst's write-back is then skipped.

Register port and crossings
---------------------------

The register port is a four-phase handshake on ``reg_clk``. ``eq_regport`` captures the address, write enable
and data of an accepted request and holds them. It forwards a request level to ``clk`` through ``eq_sync``, and
the held fields cross as data qualified by that level. ``eq_regctl`` decodes the access, performs it over the lane
register bus or at a lane's store, raises done and holds the read data. Done crosses back through ``eq_sync``,
and ``reg_ack`` follows it.

The handshake is closed against stale completions, since a store access can wait about 20 cycles behind burst
traffic and so outlast a ``reg_rst_n`` pulse:

* ``eq_regctl`` raises done only while the request that started the access is still high.
* The main side returns a registered idle level through a synchronizer that ``reg_rst_n`` clears to 0 (not idle).
  ``eq_regport`` accepts a request only once it reads 1.
* ``eq_regport`` raises ``reg_ack`` only for a request that it forwarded itself.
* The held fields and the main side's read-data registers have no reset.

The lane register bus fans out from registers in ``eq_regctl`` to a register stage at the entry of each lane,
with a valid, a done and read data for each lane. Its longest paths run up to about 2.2 mm, between the north
strip and the south end of lane 1, buffered within one period. The address decode follows the *Interface and
register specification*, section "Address map". In the base revision the GUARD offset reads 0, as every unused
offset of the register page does.

================= =================== ===================================== =================================
Signal            Direction           Scheme                                Reset of the receiving stages
================= =================== ===================================== =================================
request level     ``reg_clk`` to      ``eq_sync``                           main core reset, to 0
                  ``clk``
address, write    ``reg_clk`` to      held, qualified by the request level  none
enable, data      ``clk``
done              ``clk`` to          ``eq_sync``                           ``reg_rst_n``, to 0
                  ``reg_clk``
idle level        ``clk`` to          ``eq_sync``                           ``reg_rst_n``, to 0 (not idle)
                  ``reg_clk``
read data         ``clk`` to          held, qualified by done               none
                  ``reg_clk``
``rst_n``         pin to ``clk``      ``eq_reset_sync``, synchronous        none, the chain samples the pin
                                      assertion and release
``reg_rst_n``     pin to ``reg_clk``  ``eq_reset_sync``, asynchronous       ``reg_rst_n``, to 0
                                      assertion, synchronous release
================= =================== ===================================== =================================

Every crossing and asynchronous input has a maximum delay of one main period (6.5 ns) with its hold check cut.
The qualified fields settle within that bound, before the synchronized level that qualifies them is used.

Resets
------

``rst_n`` is synchronized in both directions by two two-stage synchronizers in series on ``clk``. ``store_rst_n``
leaves the first and clears the registers that drive the macros at edge F + 2, where F is the first edge at which
``rst_n`` is sampled low. The core reset leaves the second and is asserted just after edge F + 3 at the reset pins
of every other main-domain flop. The macros therefore stop one cycle before the sequencer that drives them is
reset. On release the core reset rises just after R + 3, where R is the first edge at which ``rst_n`` is sampled
high, and the first sample is taken at R + 4. Both resets are buffered to every band, and both are timed as paths
of one period, the core reset's release as a recovery path.

``reg_rst_n`` is asserted asynchronously at the flops of the register port and released on the second
``reg_clk`` edge at which it is sampled high. It also clears the ``reg_clk`` stages of the done and idle
synchronizers.

The port behaviour of both resets, the minimum pulse widths and the outcome of accesses cut by a reset are stated
in the *Interface and register specification*, section "Resets". ``test_mode`` = 1 makes both synchronizers
follow their pins directly.

Test and clock gating
---------------------

The block has full scan with mux-D flops and C = 4L + 1 chains, nine at two lanes. Chains 4l to 4l + 3 run on
``clk`` in lane l, and chain 4L runs on ``reg_clk`` through the register port. No chain crosses a clock, so no
lock-up latch is needed. The main-domain flops of the north strip join the four chains of lane 0, which lies
next to it. Chains are stitched by placement within each band, and no chain ends on a synchronizer's first stage.
In the stitched trial netlist the chains of lane 1 hold 1,546 and 1,547 flops and those of lane 0 hold 1,568, so
one load takes about 31 us at the 50 MHz shift clock. The register chain holds 87 flops. The macros are black
boxes for scan. The whole store can be written and read over the register port, which is how the chip's test
program covers the arrays (4,096 taps of 32 bits at two lanes).

In shift, both clocks run at 50 MHz on their own pins, with ``scan_en`` = 1 and ``test_mode`` = 1. ``scan_en``
enables every clock gate through its SCE input, and ``test_mode`` bypasses the reset synchronizers.

Clock gates sit on each lane's tap bank, delay line, notch state, decision history and macro capture registers,
and on the register block, and on the groups of section "Power": the store's launch, write-hold, read and
request registers, the multiplier's four stages, the controller's rare registers and the filter and feedback
sums. Each tap has a gate of its own. That gives 78 gates a lane and four in the register units, 160 in all at
two lanes. Leaves drive at most 7 flops, so a gate that drives at most eight leaf buffers covers up to 56 flops.
The larger groups, such as the delay line (768 flops), the multiplier's first stage (176 a multiplier) and the
store's launch registers (74 a macro), get buffer levels of their own below the gate.

Power
-----

The block's workload power must be at most 85.0 mW: sign-off's power on the bench's workload run (sustained
bursts at 5.12 Msym/s on both lanes), in ``func`` at the typical corner. The chip places four copies, so the
block's share of the chip's budget is a quarter. Release 1.3 drew 100.43 mW, so about 15.4 mW must go.

Release 1.3 spent the power as below (*Power of release 1.3* run record). A flop on an ungated leaf costs about
6.8 uW on the workload, of which about 5.7 uW is its clock pin's, whether it loads or not. A flop behind a closed
gate costs about 1.5 uW, and its share of the ungated leaf buffers, about 2.0 uW, stops too.

================================== ======= =========
Class                              Cells   Power
================================== ======= =========
flops on ungated leaves            7,438   50.76 mW
flops on gated leaves              5,894   5.78 mW
clock leaves, ungated              1,103   14.72 mW
clock tree above the leaves        269     7.56 mW
clock tree below the gates         1,079   0.95 mW
clock gates                        90      0.24 mW
combinational logic                107,868 20.39 mW
SRAM macros                        8       0.04 mW
================================== ======= =========

The multiplier array takes 25.0 mW in its 3,360 flops and 12.0 mW in its logic. Each multiplier reads operands in
frame cycles 0 to 14 only, but every stage is clocked on every edge, and in cycles 15 to 29 the operand
registers take cycle 0's operands again, whose products nothing reads. The store's launch, write-hold, read and
request registers (1,256 flops, 7.3 mW) load only at burst ends and register accesses, and the controller's
statistics, status and register copies (about 530 flops, 3.2 mW) load once a symbol or once a burst.

Clock gating
~~~~~~~~~~~~

Gates are added on the register groups below, each an ``eq_clock_gate`` with SCE on ``scan_en``. A gate's enable
is exactly the condition under which release 1.3's RTL loaded the group, and the group keeps its next-state
expressions for that condition, so that wherever the gate is closed the ungated group would have kept its value.
The read word and the multiplier's stages are the exceptions, and are covered by assertions (see below).
Every enable is taken from registers or from the same terms that already select the group's data, so none lies
on the adaptation loop's path from the error to the taps. Each gate drives a sub-tree of its own, so the leaves
below a closed gate stop as well. The gates and flops per lane are:

=========================== ===================================================== ===== ======= ===========
Group                       Enable                                                Gates Flops   Open cycles
=========================== ===================================================== ===== ======= ===========
store write hold            the macro's write-back read of the tap bank           4     256     4 a burst
store launch                reset, write, load or access at the macro             4     296     12 a burst
store read word             a read returning or the cycle after it                1     32      accesses
store request copy          a store access from the register bus                  1     44      accesses
multiplier operands         every cycle but frame cycles 15 to 29                 4     284     half
multiplier first stage      as above, one cycle later                             4     704     half
multiplier second stage     as above, two cycles later                            4     428     half
multiplier products         as above, three cycles later                          4     264     half
controller status copy      write-back done                                       1     68      1 a burst
controller statistic        burst start or frame cycle 23                         1     36      1 in 30
controller request copy     a request on the lane register bus                    1     45      accesses
controller read-back        a page access or a store access done                  1     32      accesses
controller first sample     burst start or the first sample of a symbol           1     24      1 in 30
FFE filter sums             first term or a filter product of the accumulator     2     152     7 in 30
DFE feedback sum            first or next feedback term                           1     48      8 in 30
DFE filter output           the output's load cycle                               1     28      1 in 30
=========================== ===================================================== ===== ======= ===========

That is 35 gates and 2,741 flops a lane, 70 gates at two lanes, 160 in all with the 90 of release 1.3.
A flop behind a closed gate costs about 1.0 uW on the workload, so each closed flop-cycle saves about 4.7 uW
in the flop and 2.0 uW in the leaves. Over about 3,700 closed flop-cycles at two lanes the expected saving is
about 24 mW (flops 17 mW and leaves 7 mW, less 0.2 mW for the gates), which gives about 76 mW. Sign-off's power
check on the routed netlist measures each step.

Sign-off's power check on the base layout of release 2.0 reads 78.67 mW, 21.8 mW below release 1.3 (*Clock
gating of release 2.0* and *Release 2.0* run records):

================================== ================ ================
Class                              Release 1.3      Release 2.0
================================== ================ ================
flops on ungated leaves            7,438, 50.76 mW  1,964, 13.63 mW
flops on gated leaves              5,894, 5.78 mW   11,376, 24.61 mW
clock leaves, ungated              1,103, 14.72 mW  392, 7.11 mW
clock tree above the leaves        269, 7.56 mW     115, 4.08 mW
clock tree below the gates         1,079, 0.95 mW   2,259, 8.76 mW
clock gates                        90, 0.24 mW      160, 0.55 mW
combinational logic                20.39 mW         19.90 mW
SRAM macros                        0.04 mW          0.04 mW
================================== ================ ================

The tree below the gates now carries most of the leaves, and it runs in the cycles that its gates are open, so
the measured saving lies about 2.5 mW short of the estimate.

The read word is cleared in the cycle after a read and then holds zero, so its gate opens for the read and the
clear alone, and an assertion checks that the word is zero whenever the gate is closed.

The multiplier's operand, product and rounding registers have no load condition of their own: ungated, they
take the selected operands on every edge. The operand gate is closed in frame cycles 15 to 29 and open in every
other cycle, so that it is open in cycle 0 of a frame that starts 30 cycles after the one before. Its enable is
registered from ``frame_step[28:14]``, and each later stage's enable is the one before it delayed by a cycle,
four flops a lane. A product read at cycle t therefore comes from operands taken at cycle t - 4 with the operand
gate open, exactly as without the gates. Values in the closed cycles differ from the ungated design's, but
nothing reads them. Products are read in frame cycles 4 to 18 only, by the tap updates, the filter sums and the
notch sections (cycles 4, 6, 10 and 12), and frames start at least 30 cycles apart. An assertion in every bench
run checks that each of those reads comes one cycle after an open product stage.

Not taken up
~~~~~~~~~~~~

Groups that load on most cycles stay ungated: the multiplier selects, the frame step, the DFE's update pipeline
and the notch's section registers. The input and output registers at the west pins stay ungated, since a gate
would move their clock against the port budgets. The magnitude code, the update enable, the page registers and
the burst settings stay on ungated leaves, since the guard revision adds its threshold to them and its new flops
must load on any edge.

The leaf fanout stays at 7, one below Liberty's limit of 8, since later flops must be able to join a leaf.
A step after routing that downsizes cells on paths with slack, and operand isolation on units whose inputs
toggle unread, are kept in reserve should the gating fall short.

Spare cells
-----------

Spare cells are placed for metal-only changes to the logic that is most likely to change: the lane
controller's enables, the update gating and the register controller's decode. They stand in clusters of 20
cells, each able to build a registered enable with its gating term or a small decode.

==================  =====  =============================================================
Cell                Count  Use
==================  =====  =============================================================
``sdfrbpq_1``       2      a register with reset, for a missed enable or pipeline stage
``nand2_1``         2      enables and decode terms
``nor2_1``          2      enables and decode terms
``a21oi_1``         1      gating term, AND-OR with inverted output
``a21o_1``          1      gating term, AND-OR
``o21ai_1``         1      gating term, OR-AND with inverted output
``mux2_1``          1      a hold loop or a select in the decode
``xor2_1``          1      a compare or a polarity change
``inv_1``           2      polarity
``buf_1``           2      a repeater for a rewired net
``tielo``           4      the 28 inputs held low, at most eight each
``tiehi``           1      the two flops' resets
==================  =====  =============================================================

Each lane band holds a grid of five by five clusters, at the band's width and height divided by five (about
193 um by 222 um). One more cluster stands at the centre of the placed cells of each ``eq_lane_ctrl`` and one
at that of ``eq_regctl``. At two lanes that gives 53 clusters and 1,060 cells, 1.0% of the block's cells. Each
cluster joins the placement group of the region that it stands in.

The clusters are created after global placement and before the chains are stitched, and detailed placement
legalizes them with the other cells. Gate inputs are tied low, outputs are left open, and the gates and ties
are set dont_touch so that no repair removes or resizes them. The flops cannot be set dont_touch, because the
clock tree builder does not connect a dont_touch sink. They are ordinary sinks of the ungated ``clk`` instead,
with D tied low, RESET_B tied high and SCE on ``scan_en``, and they are stitched into the chains of their lane,
so scan tests them and a change only rewires D, Q and RESET_B. The flops of ``eq_regctl`` run on a gated
``clk``, and its spare flops take ``clk`` ahead of the gate. Its cluster's flops join the chains of lane 0,
like the other main-domain flops of the north strip. The spare flops add 54 flops to the chains of lane 0 and
52 to those of lane 1.

Floorplan
---------

The outline is fixed at RTL freeze. The figures below are those that the floorplan script draws from the frozen
netlist (*RTL freeze* run record), counting every flop at the area of its scan twin. The plan's figures at four
lanes stand beside them.

================= ============================================= ==================================================
Item              Plan, four lanes                              Frozen netlist, two lanes
================= ============================================= ==================================================
macros            16 x 93,181 um2 = 1.49 mm2                    8 x 93,181 um2 = 0.745 mm2
                  (784.48 x 118.78 um each, kit's SRAM
                  datasheet)
cells             1.9 mm2 placed, with the tree, scan and       1.735 mm2 synthesized, flops at their scan size
                  repair buffers
core area         (1.49 + 1.9) / 0.62 = 5.47 mm2                (0.745 + 1.735) / 0.62 = 4.00 mm2, 62.01% after
                                                                rounding to sites and rows
margins           7.68 um (16 sites) on the west and east,      the same
                  7.56 um (2 rows) on the north and south
core              4,269 sites of 0.48 um by 706 rows of         3,651 sites by 604 rows, 1,752.48 x 2,283.12 um
                  3.78 um, 2,049.12 x 2,668.68 um
die               2,064.48 x 2,683.80 um                        1,767.84 x 2,298.24 um
macro column      east edge of the core, 784.48 um wide, the    the same, 44% of the die width
                  full core height
channels          70 to 80 um, one pair centered in each of     57 rows (215.46 um) in a lane's upper slot and
                  eight equal slots                             117 rows (442.26 um) in its lower slot
north strip       16 rows (60.48 um) across the logic region,   the same
                  beside the column
lane bands        172 or 173 rows (about 652 um), lane 0 at     (604 - 16) / 2 = 294 rows (1,111.32 um), lane 0 at
                  the north                                     the north
logic region      1,260.54 um wide                              963.90 um wide, after the column's left edge is
                                                                rounded down to a site and the 3.78 um halo
================= ============================================= ==================================================

The die is 1.3 times as tall as wide. Each 0.1 mm2 of cells added or removed moves the core by 0.16 mm2, as
derived under Units.

**Macro column.** The eight macros stand in facing pairs, two pairs a lane. In each pair the upper macro is placed
R0 with its pins down and the lower one MX with its pins up, around a channel. Each lane has 604 / 2 = 302 rows of
the column, lane 0 at the north, and they are split between its two slots, 40% to the upper pair and 60% to the
lower pair. The upper slot is 121 rows (457.38 um) and the lower slot 181 rows (684.18 um). Each pair fills its
slot, so its channel takes all the height that the two macros leave. A macro is 118.78 um, 31.42 rows, and its
channel edge is rounded inward to a row, so each macro takes 32 rows of its slot. The channel is therefore
121 - 64 = 57 rows (215.46 um) in the upper slot and 181 - 64 = 117 rows (442.26 um) in the lower. The macros of
neighbouring slots stand back to back, and the end macros lie within a row of the core's edges. The flow stops if
a channel is under 70 um, so a channel has at least 19 rows (71.82 um). The upper channel would fall below that
only in a slot under 64 + 19 = 83 rows, which means a lane under 207 rows, so at two lanes the column sets no
limit on the outline. Each lane's slots lie beside its band, within 16 rows (60.48 um).

A halo of one row (3.78 um) surrounds each macro. Beyond it, a strip of 8 rows (30.24 um) along each macro's pin
edge holds that macro's launch and capture registers, so that no register stands in the other channel of its lane.
The lower channel of each lane holds the lane's ``eq_dfe_slicer`` in a region of its own between the two strips,
788.58 x 374.22 um (99 rows). The write-back hold registers of that channel's two macros stand there as well, so
that the DFE's write-back data cross the mouth only once. So do the muxes ahead of those registers and ahead of
the channel's launch registers: every store cell whose loads all stand in one of the channel's groups joins that
group, which takes about 1,000 cells a lane and a quarter of the mouth's nets (*Channel mouth demand* run record).
The other hold registers, their muxes and the rest of ``eq_coef_store`` stand in the band at the channels' mouths. Every net of the DFE leaves its channel through the
west mouth. With equal slots the mouth had 1,176 tracks for 1,127 such nets, so the DFE's slot takes the larger
share of the lane's rows (*Store pipeline and DFE channel* run record). The interior of the upper channel, 39 rows
(147.42 um) between its strips, is a region that holds no cells at the start, so that the buffers that placement
and repair put there stay there.

Where a channel's edge meets the logic region, the buses of the pin strips turn west and the nets between a
lane's two channels pass round the macros. A placement blockage at 50% density covers each of these eight
corners, from 80 um west to 40 um east of the column's west edge and 40 um to each side of the channel edge. The
strip of 8.00 um between the column's east edge and the die edge is closed to routing on Metal2 to Metal5, so
those nets pass at the west end of the macros.

**Lane bands.** Each band is 963.90 x 1,111.32 um (1.07 mm2) of logic beside its two macro pairs, aligned with
its 64 west pins. Samples flow east from the pins through the notch, the FFE and the multipliers, and results
flow back west to the output registers at the pins. The tap bank faces the macro channels. The band's region
holds all of the lane except the DFE, the macros' strips and the hold registers in the DFE channel. The placer
closes every region to cells outside its group, so the flow makes the regions inclusive in effect before global
placement and after every repair (*First placements*, section "Fences close every region"). Each placed cell of
no group joins the group of the region that it stands in or is nearest to. Before placement, a cell joins the
group of most of its neighbours, and cells are taken in rounds, so that a cell whose neighbours have no group yet
follows them once they have one. A cell still left joins its lane's band, or the north strip if it belongs to no
lane. Clock-tree, scan-enable, reset and repair buffers are thus placed with their sinks. Run D of the *Store
pipeline and DFE channel* run record routed this floorplan with no router violation.

**North strip.** The strip, 963.90 x 60.48 um (0.058 mm2), holds ``eq_regport`` and ``eq_regctl``, whose sizes
are given under Units. The register bus and the scan chains run south from it through the logic region.

**Pins.** The west edge carries 64 pins a lane on Metal3, spread evenly over the lane's band, each at the middle
of its 1/64 of the band on the track grid (17.22 or 17.64 um apart at two lanes). Lane 0 is at the north end.
Within a lane the inputs come first and then the outputs, in the order of the *Interface and register
specification*, section "Ports", with the bits of a bus in ascending order from north to south. The table gives
the position k of each pin in lane l, counted from the north.

======== ======================================== ======== ========================================
k        Pin                                      k        Pin
======== ======================================== ======== ========================================
0        ``smp_valid[l]``                         36       ``sym_valid[l]``
1 to 12  ``smp_i[12l]`` to ``smp_i[12l+11]``      37       ``sym_end[l]``
13 to 24 ``smp_q[12l]`` to ``smp_q[12l+11]``      38 to 47 ``sym_soft_i[10l]`` to ``sym_soft_i[10l+9]``
25       ``tag_start[l]``                         48 to 57 ``sym_soft_q[10l]`` to ``sym_soft_q[10l+9]``
26       ``tag_end[l]``                           58 to 63 ``sym_hard[6l]`` to ``sym_hard[6l+5]``
27 to 32 ``tag_sid[6l]`` to ``tag_sid[6l+5]``
33 to 35 ``tag_mod[3l]`` to ``tag_mod[3l+2]``
======== ======================================== ======== ========================================

The north edge carries the other pins on Metal4, over the logic region only, 105 at two lanes (121 at four).
``clk`` stands over the middle of the logic region, and east of it follow ``reg_clk``, ``reg_req``, ``reg_we``,
``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``rst_n``, ``reg_rst_n``, ``scan_en``, ``test_mode``,
``scan_in`` and ``scan_out``, bits in ascending order. The pins are 4.80 um (10 tracks) apart where the east half
of the logic region holds them all, and closer where it does not. At two lanes they are 4.32 um (9 tracks)
apart, and the last pin lies 104 x 4.32 = 449.28 um east of ``clk``, 32.70 um short of the halo. The south and
east edges carry no pins.

**Routing layers.** Signals route on Metal2 to Metal5 and clocks on Metal3 to Metal5. Metal1 carries the cells'
pins and rails. The specification's limit allows signals up to TopMetal1, but TopMetal1 is kept for the supply
straps. TopMetal2 belongs to the chip and is not used. The macros obstruct Metal1 to Metal4, and Metal5 over the
macros carries their power straps.

Power grid
~~~~~~~~~~

The cells' Metal1 rails (0.44 um) run along every row. Vertical TopMetal1 straps 2.2 um wide run the full core
height at a pitch of 75.6 um for each net, the first VSS strap 20.8 um from the core's west edge and each VDD strap
halfway between two VSS straps. That gives 23 straps of each net, and puts a VSS strap in the macro keep-out beside the
column (x = 973.5 um), where the rows beside the macros are cut and the strap has no via stacks, so that the nets
that turn round the macros' west ends into the channels keep their tracks (*Channel mouth demand* run record). Every strap crosses every
rail, and a via stack joins each rail to each strap of its net. The straps are the block's supply pins.

The macros' supply pins run upright on Metal4. VDD! runs within 38.8 um of the pin edge, with four full-height
pins, VDDARRAY! runs beyond 45.5 um, and VSS! runs the full height. Over each macro, horizontal Metal5 straps
2.0 um wide at a pitch of 20 um cross all of them, so both VDD! and VDDARRAY! are crossed by several VDD straps.
Every TopMetal1 strap that crosses a Metal5 strap of its net joins it. VDDARRAY! joins VDD. The grid check of
run R7 finds every shape of VDD and VSS connected.

The static drop is judged with feed points on every TopMetal1 strap every 100 um along it, where the chip's
TopMetal2 straps will cross. The block is one level, so the whole 3% is its own, counted from those points, and
the chip budgets its grid down to them. The plan's power figures from Liberty's internal energies, scaled to the
12,544 flops and eight macros of two lanes, give about 80 mW at the typical corner (clocked flops 25 mW with 60%
of them enabled, clock nets 11 mW, clock buffers 10 mW, logic 16 to 25 mW, macros up to 12 mW for back-to-back
one-symbol bursts at the datasheet's 72.6 uW/MHz). That is 67 mA over 3.15 mm2 outside the macros, 21 mA/mm2,
the same density as planned at four lanes. No power analysis has been run.

================================================================= ====================
Part                                                              Drop, mean density
================================================================= ====================
Metal1 rail, 75.6 um between straps of its net, fed at both ends  0.03 mV
via stack from a rail to a strap, about 18 ohm at 12 uA           0.22 mV
TopMetal1 strap, 100 um between feed points                       0.02 mV
macro Metal5 strap, an access every other cycle                   0.04 mV
sum                                                               about 0.3 mV
budget, 3% of 1.20 V                                              36 mV
================================================================= ====================

The via stack is four cut levels of about five 20 ohm cuts each under a 2.2 um strap, and two TopVia1 cuts of 4
ohm. The grid leaves most of the budget for local densities well above the mean. It depends on the chip's
crossings, since straps of the trial outline's height fed only at the north and south edges would drop about
9.6 mV at the mean density, over a quarter of the budget.

Clocking
--------

================ ============ ======================================= ==========
Clock            Port         ``func``                                ``shift``
================ ============ ======================================= ==========
``clk``          ``clk``      6.51 ns (153.6 MHz)                     20 ns
``reg_clk``      ``reg_clk``  20 ns, asynchronous to ``clk``          20 ns
================ ============ ======================================= ==========

In ``func``, ``scan_en`` and ``test_mode`` are 0, and in ``shift`` both are 1. The kit's Liberty limits every
net to a fanout of 8, clock nets included.

The ``clk`` tree has its root at the north pin, in the middle of the logic region. A trunk runs south through the
middle of the logic region to a sub-tree root at the center of each band, and each band's sub-tree stays in its
band. At about 12,500 sinks and a fanout of at most 8 the tree has about 1,560 leaf buffers with 195, 25 and 4
in the levels above them, about 1,800 with the trunk. The scan-enable and reset trees are built alike, so the
three take about 5,400 buffers. The trial outline is sized from the synthesized cells alone, so these buffers
and the repair buffers take part of the remaining 38% of the core. Run R7 reached 64% after repair, with the
reset and scan-enable trees built and ideal clocks. Clock gates sit one level or more above the leaves.

Each macro's A_CLK is taken from its band's sub-tree above the leaf levels, so that it arrives 1.0 ns before the
mean of the registers that launch into it at the slow corner, and never less than 0.8 ns. At least four leaves
within 50 um of ``eq_regctl`` are built to a fanout of 7. They were kept for the flops of the first guard plan,
and the guard revision as built uses other leaves (section "Guard revision"), so they stand in reserve.

The ``reg_clk`` tree serves 87 flops in the north strip, and its pin lies next to ``clk``.

The clock check (``make check-clock``) holds the routed tree to the targets below. Skew is the spread of the
registers' ``clk`` arrivals, and it is kept to a tenth of the period, since port budgets count from the mean
arrival. Insertion delay is that mean, kept to half the period. The measured column is the final layout of the
*Sign-off of both revisions* record.

=============================== ========================== ====================================
Item                            Target                     Measured
=============================== ========================== ====================================
skew, slow / fast corner        at most 0.65 ns            0.224 / 0.112 ns
insertion delay, slow / fast    at most 3.25 ns            2.462 / 1.101 ns
macro lead on the mean, slow    0.8 to 1.2 ns              1.002 to 1.063 ns
tree fanout                     at most 8                  8, over 2,504 nets
leaves of fanout 7 by eq_regctl at least 4 within 50 um    26
=============================== ========================== ====================================

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's registers.

=============================== ==============================================================================
Item                            Budget
=============================== ==============================================================================
``clk``                         6.51 ns at slow, 1.08 V, 125 C, with 5% OCV, setup uncertainty 0.2 ns and hold
                                uncertainty 0.05 ns. Hold is met at the fast corner too.
``reg_clk``, shift clocks       20 ns, with the same uncertainties
trial netlist                   placed WNS within 0.33 ns (5%) of the period, with scan flops, clock gates,
                                OCV and uncertainty
west inputs                     2.3 ns outside, 6.51 - 2.3 - 0.2 = 4.0 ns to the first register
west outputs                    2.6 ns outside, 6.51 - 2.6 - 0.2 = 3.7 ns from the clock to the pin
register port                   9 ns outside in and out, 20 - 9 - 0.2 = 10.8 ns inside
scan ports                      40% of the shift period outside (8 ns), 11.8 ns inside
crossings, asynchronous inputs  6.5 ns maximum delay, hold not checked
macro inputs                    macro clock 1.0 ns early (at least 0.8 ns), 4.86 ns for the launch register's
                                clock-to-output and wire, hold slack about 0.3 ns at slow and 0.26 ns at fast
macro read                      two cycles, about 7.7 ns of slack at slow
adaptation loop                 30 cycles, 26 used (frame cycles 0 to 25) and 4 spare, output register at
                                E + 32
throughput                      10.24 Msym/s in the sustained run (two lanes at 5.12 Msym/s each), and at most
                                30 cycles between a lane's symbols within a burst
static IR drop                  3% a rail, from the feed points
cells                           about 105,000 in the synthesized netlist, planned at four lanes and 104,908 in
                                the trial at two
=============================== ==============================================================================

Timing exceptions
~~~~~~~~~~~~~~~~~

The constraints hold ten exceptions, which the table groups by the paths that they name. A path exception covers
the endpoints of the timed paths that it selects, and a case analysis those whose timed paths its constant cuts
or whose pins it holds. The counts come from ``make report-exceptions`` with these constraints on the routed
base layout built from commit e7ae058, the layout of release 2.0, and the report breaks each one down by
register group. Where a row holds two exceptions, each of them covers the endpoints given.

======================== =================== ====== ====== ================================== ========================
Paths                    Exceptions          func   shift  Endpoints of each                  Proof
======================== =================== ====== ====== ================================== ========================
``scan_en``              case analysis       13,500 13,500 SCE of the 13,340 scan flops and   static in each mode
                                                           the 160 clock gates, with no timed
                                                           path cut
``test_mode``            case analysis       12,107 12,107 the reset pins of 11,470 flops, D  static in each mode
                                                           of 629 registers and the enables
                                                           of the eight launch gates that
                                                           ``store_rst_n`` reaches, which
                                                           ``func`` cuts from the reset pins
                                                           and ``shift`` from the
                                                           synchronizers
``clk`` to ``reg_clk``   maximum delay 6.5   34     34     ``reg_rdata`` and the first stages asynchronous clocks
                         ns, hold false path               of the done and idle synchronizers
``reg_clk`` to ``clk``   maximum delay 6.5   48     48     ``bus_addr``, ``bus_wdata``,       asynchronous clocks
                         ns, hold false path               ``bus_we`` and ``lane`` of
                                                           ``eq_regctl``, and the first stage
                                                           of the request synchronizer
``rst_n``, ``reg_rst_n`` maximum delay 6.5   6      12,110 in ``func`` the first stages of    asynchronous inputs
                         ns, hold false path               ``u_rst_store`` and ``u_rst_reg``
                                                           and the inputs of the three
                                                           test-mode muxes, and in ``shift``
                                                           the first stages and the 12,107
                                                           pins that ``test_mode`` cuts in
                                                           ``func``
macro read               multicycle path,    512    none   D of the 512 capture registers     assertion
                         setup 2, hold 1                   (``g_bank[*].held``)               ``no_access_after_read``
======================== =================== ====== ====== ================================== ========================

The macro read is the only exception inside one clock. The assertion ``no_access_after_read`` of
``eq_coef_store`` requires that a macro read at one ``clk`` edge gets no access at the next, and every bench run
checks it in Verilator. With the arbiter's check of the read in progress taken out of a copy of the RTL, so that
a register access can follow a read of its macro, the assertion fails in the modulation and reset_reg runs.

The multicycle path is set in ``func`` alone. In ``shift`` the chains load the launch registers with any value
and the capture registers take their scan input, so that mode times the read in one 20 ns cycle, which leaves
14.3 ns of setup slack at the slow corner (routed netlist of commit 6951eee with the SPEF of its hand-off views).
The false paths cut only hold, between the asynchronous clocks and from the asynchronous reset inputs, and the
maximum delays keep those paths within one main period.

The path exceptions cover 1,200 endpoints in ``func`` and 24,352 in ``shift``. The constraint checks of the
sign-off command count these 25,552 of the 78,417 timed endpoints of both modes on the same layout, and the
same on the signed-off layout of commit 2385b53.

Guard revision
--------------

The impulse-noise guard is a functional ECO taken after netlist freeze. A lane skips a symbol's notch and tap
updates when m(n) exceeds a 4-bit threshold in the GUARD register, and a threshold of 0 disables the guard. Both
revisions are delivered, and the ECO may add at most 150 cells and move at most 1,500. Macros, pins and the clock
tree stay frozen, and new flops join existing clock leaves and scan chains.

The base revision is prepared so that the change stays small:

* Each lane registers m(n) as the first stage of its per-burst error statistic, and synthesis keeps those
  registers.
* The notch and tap writes share one update-enable register a lane, loaded at frame cycle 23 and held through
  all the writes that the symbol's error drives. The guard gates its input.
* The GUARD offset reads 0 through the register page's default decode, and the guard revision adds its own
  decode.
* Four clock leaves near ``eq_regctl`` have a spare fanout, which the guard as built does not use.
* The north strip starts near 20% utilization and each lane's region near 55% in the trial floorplan, so the
  new cells find room beside their logic.

Each lane's register page holds the GUARD register (*Interface and register specification*, section "Address
map"), and the lane copies it at its next start tag, as it copies STEP. A threshold written during a burst
therefore never changes that burst, so that every run can still be predicted from the model. This differs from
the first plan, which had one threshold register beside ``eq_regctl`` with buffers to the bands. That register
would have taken effect at a symbol set by the register-port crossing, which finding R4 rules out, and the page
is per lane in any case. The change in each lane is:

============================================ ======= ==================================================
Logic                                        Cells   Function
============================================ ======= ==================================================
offset decode                                8       page access, offset 0x005, write and read strobes
GUARD register                               4 + 4   four scan flops, each with a load mux
burst copy of the threshold                  4 + 4   four scan flops, loaded while burst_start is high
read-back                                    4       ORed into the lane's read data register
compare m(n) > T, T not 0, and gate          13      forces the update enable's next state to 0 at
                                                     frame cycle 23 when T is not 0 and m(n) > T
============================================ ======= ==================================================

That is 41 cells a lane, 82 at two lanes and 123 at three, before the buffers and hold cells that the repair
adds, against the limit of 150 added cells. At four lanes it would be 164, so this ECO is defined for LANES up to
three. The eight new flops of a lane join ungated clock leaves of ``clk`` near the lane's control unit that have
a load to spare, the reset and scan-enable trees at nets that have one too, and the lane's chain just ahead of
``mu_ffe[0]``. A leaf here is a net whose loads are all scan flops. The tree builder also names the last nets
above the clock gates as leaves, and a flop on one of those takes its clock about 0.4 ns ahead of every other
register (*Guard flops on clock leaves* run record). The leaves near ``eq_regctl`` that the clock plan keeps at
a fanout of 7 served the first plan, and nothing in the plan reserves loads near the control units. The frozen
tree has them: each new flop found a leaf with seven loads whose buffer lies within 83 um of ``mu_ffe[0]``
(*Guard revision* run record).

The frozen design's RTL and scripts stay as they are, so that the build still reproduces its database. The RTL
change is ``eco/guard.patch``, which make applies to a copy, and the reference model and the vectors carry both
revisions. The ECO stage draws the new logic gate by gate into the routed database, places the new cells
beside the cells they connect to while every old cell stays locked, restitches the chain, and routes again only
the touched nets. No synthesis tool writes the patch: the equivalence check proves the ECO netlist equal to the
patched RTL instead. The guard revision is signed off against the same limits, with the base layout frozen
(ports, pins, pin order, outline and clock tree, the new flops excepted) and the ECO's bounds as goals.

Hangover revision
-----------------

The hangover revision adds one rule to the guard revision. A symbol whose updates the guard skips also holds
the updates of the next symbol of its burst. A trip during a hangover starts a new one, a start tag ends any
hangover, and a threshold of 0 disables the hangover with the guard (*Interface and register specification*, section
"Hangover"). The revision is built as a metal-only change on the guard revision's layout.

Each lane adds one register to ``eq_lane_ctrl``:

============ ===================================================== ==================================================
Register     Loaded                                                Cleared
============ ===================================================== ==================================================
``hangover`` at frame cycle 23, with the guard's skip decision of  by ``core_rst_n``, and by ``burst_start``, which
             that frame, in the same cycle as the update enable    takes precedence over the load
============ ===================================================== ==================================================

At frame cycle 23 of symbol n the guard's skip compares m(n) with the burst's copy of the threshold. The update
enable is set only if neither the skip nor ``hangover`` is, and ``hangover`` takes the skip. The update
enable then gates the notch step of cycle 24 and the tap writes in cycles 4 to 11 of the next frame, which are
the updates of symbol n + 1, and ``hangover`` carries the skip to the update enable of symbol n + 2. A start tag
is taken no sooner than 30 edges after a burst's end, after cycle 23 of its last frame, and ``burst_start``
clears both registers, so no hangover reaches the next burst.

The skip must settle within the symbol's update window. It is decoded from m(n), which is registered at the end
of cycle 22, and from the threshold copy, which is static within a burst, and ``hangover`` and the update enable
both load it at the end of cycle 23, one clock period later. Both paths are timed as single-cycle paths and no
exception may cover them. The first update that the update enable gates is the notch step at cycle 24 of the
same frame, one cycle after the load, and the tap writes follow in the next frame. Both registers load at the
edge at which the guard revision's update enable loads, so the hangover adds no cycle to the adaptation loop and
the frame schedule stays as it is.

Metal-only change
~~~~~~~~~~~~~~~~~

The hangover revision is made on the guard revision's routed database with its base layers taken as final. No
cell is added, removed, moved or resized, and every new gate and flop is a spare cell, rewired in Metal1 and
above. The ECO stage takes the change from synthesis rather than from a hand-drawn netlist:

#. The patched RTL is synthesized with the flow's synthesis script, as the guard revision's RTL is for its
   equivalence check, with its registers kept under their names.
#. Both netlists are simulated from the same 4,096 random values on every register output, SRAM output and
   input port, with ``scan_en`` and ``test_mode`` at 0. Registers are paired by name. The guard's ECO stage
   names its flops as synthesis names the guard registers, and the spare flops have names of their own, so
   they are the only registers that the routed netlist alone holds. A register whose next state differs from that of its namesake in the
   routed netlist is changed, and a register without a namesake is new. For the hangover these are each lane's
   update enable and its ``hangover`` register, and nothing else.
#. The next state of each is sought as a function of at most five nets of the routed netlist, taken from the
   fan-in of the changed registers' old data inputs to a depth of six gates, and of the new registers' outputs.
   Where the simulation shows no such function, the register's fan-in cone in the new netlist is cut at nets
   whose values equal those of a routed net, and the rest of the cone is taken.
#. The result is synthesized again onto the gates that the spare clusters hold, for area.
#. Each gate takes the nearest free spare of its own type, measured from the changed registers of its lane,
   and each new register the nearest free spare flop. A routed net feeds each input, chosen among those with
   equal values as the nearest whose driver has a load to spare. The stage routes only the nets whose pins
   changed, tie nets included.

For each lane the change is one spare flop and five gates, all in the lane's control unit's cluster or in the
lane-band cluster beside it:

============= ==============================================================================================
Cell          Function
============= ==============================================================================================
``inv_1``     the old update enable's next state inverted, which at frame cycle 23 is the guard's skip
``a21oi_1``   the update enable's next state: the old one, cleared when ``hangover`` and frame cycle 23 are
              both high
``mux2_1``    ``hangover``'s next state: the skip at frame cycle 23, else its own value
``nand2_1``   with the second ``inv_1``, that next state cleared by ``burst_start``: the NAND takes a routed
              net that is low while ``burst_start`` is high (the hold input of the burst copies' load
              cells), so no third inverter is needed
``sdfrbpq_1`` ``hangover``
============= ==============================================================================================

A spare flop already stands on an ungated leaf of ``clk`` and in its lane's chain (section "Spare cells"), so the
new register keeps that leaf and that chain place. Its data input leaves the tie cell for the cone, and its
reset leaves the tie-high cell for the nearest net of the ``core_rst_n`` tree with a load to spare. The
register's clock and scan wiring do not change, so the clock tree and the chains are the guard revision's. The
spare gates lose their dont_touch when they are used.

The new paths are single-cycle. The ``hangover`` register, the old update enable's input and frame cycle 23's
register stand within about 80 um of the cluster. The longest new path runs from the m(n) register through the
guard's compare and gate and then four new gates (``inv_1``, ``mux2_1``, ``nand2_1``, ``inv_1``) to the
``hangover`` register, and the update enable's input gains two gates (``inv_1``, ``a21oi_1``). The paths from
``hangover`` and from frame cycle 23's register to the update enable pass one gate between different clock
leaves, so they are hold paths to watch at the fast corner. The ECO stage reports the setup and hold slack of
every path into the four changed registers, and the two ``buf_1`` spares of each cluster are left for a hold
fix in metal. The hangover revision is signed off against the same limits, with the guard
revision's routed layout frozen in its base layers, ports, pins, pin order, outline and clock tree.
