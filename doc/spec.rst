Block specification
===================

yarraman-eq is the upstream burst equalizer of a DOCSIS 2.0 headend burst receiver, built in IHP SG13G2 for a
main clock of 153.6 MHz. It holds LANES identical lanes, a register port, and a coefficient store in each lane.
Each lane equalizes one A-TDMA channel, QPSK to 64-QAM at 0.16 to 5.12 Msym/s, and accepts one symbol every 30
cycles at the highest rate, so four lanes carry 20.48 Msym/s. The chip receives eight upstream channels through
two instances of the block.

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

LANES is a parameter of ``yarraman_eq``. It is planned as 4, and 2 to 4 are accepted. Trial synthesis is run at
LANES = 4 with scan flops and clock gates in place, and the largest LANES is kept whose netlist stays within the
sign-off capacity of about 150,000 cells at this node and whose placed trial netlist comes within 0.33 ns (5%) of
the period. LANES sets the macro count (4L), the west pins (64L) and the scan chains (4L + 1). With fewer lanes
the chip places more instances.

No synthesis, placement or simulation has been run for this revision. Every size, power and timing figure below
is an estimate from the kit's Liberty and LEF data and from the unit estimates, and is redone at RTL freeze.

Units
-----

=================== ================================================================== ======== ========
Module              Contents                                                           Flops    Cells
=================== ================================================================== ======== ========
``eq_notch``        two-pole IIR on the T/2 samples, coefficient ``c`` with one           180      2,500
                    gradient step a symbol, NOTCH shadow and saved value
``eq_ffe``          24-entry T/2 delay line, 24 complex taps, LMS update                 1,950      4,500
``eq_cmul_array``   four complex multipliers with two pipeline stages, shared by           600     13,000
                    notch, update and FFE
``eq_dfe_slicer``   8 complex taps on past decisions, slicer for QPSK to 64-QAM,           620      2,700
                    error, soft symbol
``eq_coef_store``   four ``eq_sram`` macros, their launch and capture registers,           600      2,000
                    load and write-back sequencer, arbiter
``eq_lane_ctrl``    burst state, frame schedule, update enable, per-burst error            200      1,000
                    statistic, lane registers
``eq_lane``         one lane, the six above                                              4,150     25,700
``eq_regport``      register port on ``reg_clk``, request capture, handshake                90        500
``eq_regctl``       main-side decode, lane register bus, access to the stores              250      1,500
``yarraman_eq``     LANES lanes, register port, reset and clock wrappers                17,000    105,000
=================== ================================================================== ======== ========

The flop counts follow the lane state of the *Interface and register specification*, section "Equalizer
arithmetic". The active taps ``w`` and ``b`` alone take 32 x 48 = 1,536 flops a lane, the delay line 24 x 32 = 768
and the past decisions 8 x 24 = 192. Every flop is a scan flop after insertion (sg13g2_sdfrbpq_1, 63.5 um2 in the
kit's Liberty), so the 17,000 flops take 1.08 mm2, about half of the cell area. The floorplan below is drawn for
1.9 mm2 of placed cells, the planning figure. The table's flop count points to about 2.0 mm2, and each 0.1 mm2 of
cells adds 0.16 mm2 to the outline, about 20 um to its width and 26 um to its height.

Library cells stay out of the datapath RTL behind four wrappers:

* ``eq_sram`` holds RM_IHPSG13_1P_256x64_c2_bm_bist, with the BIST inputs inactive and A_DLY tied high as the
  kit's SRAM datasheet recommends.
* ``eq_clock_gate`` holds sg13g2_slgcp_1, with SCE driven from ``scan_en``.
* ``eq_sync`` is a two-flop synchronizer with a stated reset value.
* ``eq_reset_sync`` is a reset synchronizer with asynchronous or synchronous assertion and a test-mode bypass.

Adaptation loop
---------------

A symbol's error must update the notch coefficient and all 32 taps, and the updated filters must give the next
symbol's error, within 30 cycles. A 12 x 16 multiply does not fit one period at the slow corner, so each
multiplier has two stages, and every stage counts against the 30 cycles.

The frame of symbol n + 1 starts when its completing sample is sampled, at edge E, and its schedule is the same at
every symbol rate. Edge E + 1 carries the sample from the pin register into the lane. Frame cycle k is registered
at edge E + 2 + k, and the outputs leave from an output register at frame cycle 30, which is edge E + 32 as the
*Interface and register specification*, section "Output timing", requires. The table below is the planned
schedule, to be replaced by the schedule of the RTL.

============ ============ =========================================================================================
Frame cycle  Edge         Work
============ ============ =========================================================================================
             E            completing sample in the pin register
             E + 1        sample and tags in the lane
0            E + 2        error e(n) registered
1            E + 3        magnitude code m(n) registered, step sizes applied as shifts
2            E + 4        update enable registered
2 to 4       E + 4 to 6   notch gradient step, DFE tap updates (decision products by shift and add)
2 to 16      E + 4 to 18  multiplier array, four complex products a cycle: 24 update products e(n) conj(z[k]),
                          24 FFE products with the updated taps, 4 notch products for the two new samples (the
                          second waits for the first), each FFE pass following its update pass
17 to 19     E + 19 to 21 adder tree, DFE sum
20 to 23     E + 22 to 25 slicer, decision, error e(n+1), soft symbol
24 to 29     E + 26 to 31 margin for stages added during closure
30           E + 32       output register: ``sym_valid``, ``sym_end``, soft symbol and hard decision
============ ============ =========================================================================================

The 52 complex products take 14 issue cycles of the array, and the dependent chain from e(n) to e(n+1) is 23
cycles, which leaves 6 for closure. Stages added during closure use that margin and never move the output
register, so the outputs stay on the model's cycles. The tap bank and the delay line rotate by four positions a
cycle through the passes, so each multiplier reads fixed registers instead of a 6:1 select over 24 taps. Any
restructuring must give the same integers as the model. Reordered sums and split products are exact, but a
change of rounding changes the model first.

Tap and notch writes take effect only while the update enable is set. It is registered once a symbol, a cycle
after m(n), and it holds through all the writes of that symbol, so the guard revision can gate it from a register
without splitting a symbol's updates.

At the highest rate the next completing sample is sampled at E + 30, whose frame cycle 0 coincides with this
frame's output register. The array of one frame is busy from E + 4 to E + 18, so frames never contend for it.

A burst's load takes four reads of two cycles after its start tag reaches the lane, in the order of the tap
groups. Symbol 0 can complete one edge after its start tag, so its FFE passes must take the tap groups in the
order they arrive, the last FFE group about eight cycles into the frame. Symbol 0 has no update passes, which
leaves the array room for that, and it does not need the DFE taps, since its past decisions are zero.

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
and the four extra cycles of a load fit the one-symbol gap.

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
and three enables), 2,224 nets in all.

**Reset.** The registers that drive the macros' address, enables and data have no asynchronous reset. They are
cleared synchronously by ``store_rst_n``, so the macro pins change only at clock edges, whenever ``rst_n`` falls.
A write-back cut by ``rst_n`` leaves the groups already written and the rest of the set unchanged.

**Gap.** DOCSIS burst profiles keep at least five symbols of guard time between bursts (DOCSIS 2.0 Radio
Frequency Interface Specification, burst profile attributes). A lane needs one symbol of gap, 30 cycles. The
taps of the last symbol are final at frame cycle 16 of its frame, and the write-back (4 cycles) ends about
E + 23, before the next start tag at E + 30 or later. The load (8 cycles) follows the start tag. Burst traffic has
priority over register accesses, which wait at most one write-back and one load. A register write into the
active SID's set after its load marks the set, and the burst's write-back is then skipped.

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
with a valid, a done and read data for each lane. Its longest paths run about 2.3 mm between the north strip and
lane 3, buffered within one period. The address decode follows the *Interface and register
specification*, section "Address map". The GUARD address is decoded in the base revision and reads 0.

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

The block has full scan with mux-D flops and C = 4L + 1 chains, 17 at four lanes. Chains 4l to 4l + 3 run on
``clk`` in lane l, and chain 4L runs on ``reg_clk`` through the register port. No chain crosses a clock, so no
lock-up latch is needed. The main-domain flops of the north strip join the four chains of lane 0, which lies
next to it. Chains are stitched by placement within each band, and no chain ends on a synchronizer's first stage.
A lane chain holds about 4,150 / 4 = 1,040 flops and a chain of lane 0 about 1,110, so one load takes about 22 us
at the 50 MHz shift clock. The register chain holds about 100 flops. The macros are black boxes for scan. The
whole store can be written and read over the register port, which is how the chip's test program covers the
arrays (8,192 taps of 32 bits at four lanes).

In shift, both clocks run at 50 MHz on their own pins, with ``scan_en`` = 1 and ``test_mode`` = 1. ``scan_en``
enables every clock gate through its SCE input, and ``test_mode`` bypasses the reset synchronizers.

Clock gates sit on each lane's tap bank, delay line, notch state and macro capture registers, and on the
register block. A gate takes the place of the level above the leaves and drives at most eight leaf buffers, so
it covers up to 64 flops. That gives about 42 gates a lane and 170 in all.

Floorplan
---------

The outline is fixed at RTL freeze. Until then the figures below are estimates, drawn for the planning figure of
1.9 mm2 of placed cells.

================= ==========================================================================================
Item              Plan
================= ==========================================================================================
macros            16 x 784.48 x 118.78 um = 16 x 93,181 um2 = 1.49 mm2 (kit's SRAM datasheet)
cells             1.9 mm2 placed, with the tree, scan and repair buffers
core area         (1.49 + 1.9) / 0.62 = 5.47 mm2 at 62% starting utilization
margins           7.68 um (16 sites) on the west and east, 7.56 um (2 rows) on the north and south
die               1.3 times as tall as wide, so the core is 4,269 sites of 0.48 um by 706 rows of 3.78 um,
                  2,049.12 x 2,668.68 um, and the die 2,064.48 x 2,683.80 um
macro column      east edge of the core, 784.48 um wide, the full core height
north strip       16 rows (60.48 um) across the logic region, beside the column
lane bands        (706 - 16) / 4 = 172.5 rows each, alternately 173 and 172 rows (653.94 and 650.16 um),
                  lane 0 at the north
logic region      2,049.12 - 784.48 - 3.78 (halo) = 1,260.54 um wide, after the column's left edge is
                  rounded down to a site
================= ==========================================================================================

**Macro column.** The 16 macros stand in facing pairs, two pairs a lane. In each pair the upper macro is placed
R0 with its pins down and the lower one MX with its pins up, around a channel of 70 to 80 um. The core height is
divided into eight equal slots of 706 / 8 x 3.78 = 333.6 um, one pair centered in each, lane l in slots 2l and
2l + 1. A channel is a whole number of rows, the largest up to 80 um that the slot leaves, so 21 rows (79.38 um)
at the planning figure, and a pair is 2 x 118.78 + 79.38 = 316.94 um tall. The shortest channel accepted is 19
rows (71.82 um), so the column needs 8 x (237.56 + 71.82) = 2,475 um, which a core reaches at about
2.475 x 2.475 / 1.3 x 0.62 - 1.49 = 1.43 mm2 of cells. Each lane's slots lie beside its band, within about 60 um.

Each channel holds the launch and capture registers of its two macros at their pins, about 282 flops with their
muxes and buffers (0.024 mm2). A keep-out of one row (3.78 um) at each macro edge leaves 19 rows of cells, 0.056
mm2, so a channel starts at 43% utilization. The channel opens west into the lane's logic, and a halo of 3.78 um
separates the column from the logic region. Cells enter the column only in the channels, and no signal crosses
it other than the macros' own nets.

**Lane bands.** Each band is about 1,260.54 x 652 um (0.82 mm2) of logic beside its two macro pairs, aligned with
its 64 west pins. Samples flow east from the pins through the notch, the FFE and the multipliers, and results
flow back west to the output registers at the pins. The tap bank faces the macro channels. A band holds about
(1.9 - 0.04) / 4 - 2 x 0.024 = 0.42 mm2 of cells, 51% of its area. Inclusive regions keep each lane's cells in its
band and its channels while other cells may enter. Clock-tree, scan-enable, reset and repair buffers are placed
with their sinks and never pushed out of the bands.

**North strip.** The strip holds ``eq_regport`` and ``eq_regctl``, about 2,000 cells and 0.040 mm2, 52% of its
0.076 mm2. The register bus and the scan chains run south from it through the logic region.

**Pins.** The west edge carries 64 pins a lane on Metal3, spread evenly over the lane's band, each at the middle
of its 1/64 of the band (10.16 or 10.22 um apart) on the track grid. Lane 0 is at the north end. Within a lane
the inputs come first and then the outputs, in the order of the *Interface and register specification*, section
"Ports", with the bits of a bus in ascending order from north to south. The table gives the position k of each
pin in lane l, counted from the north.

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

The north edge carries the other 121 pins at four lanes on Metal4, 4.80 um (10 tracks) apart, over the logic
region only. ``clk`` stands over the middle of the logic region, and east of it follow ``reg_clk``, ``reg_req``,
``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``rst_n``, ``reg_rst_n``, ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out``, bits in ascending order. The last pin lies 120 x 4.80 = 576 um east
of ``clk``, 54 um short of the halo. The south and east edges carry no pins.

**Routing layers.** Signals route on Metal2 to Metal5 and clocks on Metal3 to Metal5. Metal1 carries the cells'
pins and rails. The specification's limit allows signals up to TopMetal1, but TopMetal1 is kept for the supply
straps. TopMetal2 belongs to the chip and is not used. The macros obstruct Metal1 to Metal4, and Metal5 over the
column carries their power straps, so no signal crosses the column.

Power grid
~~~~~~~~~~

The cells' Metal1 rails (0.44 um) run along every row. Vertical TopMetal1 straps 2.2 um wide run the full core
height at a pitch of 75.6 um for each net, the first VDD strap 13.6 um from the core's west edge and each VSS strap
halfway between two VDD straps. That gives 27 straps of each net. Every strap crosses every rail, and a via stack
joins each rail to each strap of its net. The straps are the block's supply pins.

The macros' supply pins run upright on Metal4. VDD! runs within 38.8 um of the pin edge, with four full-height
pins, VDDARRAY! runs beyond 45.5 um, and VSS! runs the full height. Over each macro, horizontal Metal5 straps
2.0 um wide at a pitch of 20 um cross all of them, so both VDD! and VDDARRAY! are crossed by several VDD straps.
Every TopMetal1 strap that crosses a Metal5 strap of its net joins it. VDDARRAY! joins VDD.

The static drop is judged with feed points on every TopMetal1 strap every 100 um along it, where the chip's
TopMetal2 straps will cross. The block is one level, so the whole 3% is its own, counted from those points, and
the chip budgets its grid down to them. Liberty's internal energies give about 100 mW at the typical corner
(clocked flops 34 mW with 60% of them enabled, clock nets 15 mW, clock buffers 13 mW, logic 16 to 25 mW, macros up
to 23 mW for back-to-back one-symbol bursts at the datasheet's 72.6 uW/MHz). That is 83 mA over 3.97 mm2 outside
the macros, 21 mA/mm2.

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
crossings, since straps fed only at the north and south edges would drop 13.5 mV at the mean density, over a
third of the budget.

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
band. At about 17,000 sinks and a fanout of at most 8 the tree has about 2,130 leaf buffers with 270, 34 and 5
in the levels above them, about 2,450 with the trunk. The scan-enable and reset trees are built alike, so the
three take about 7,300 buffers, counted in the placed area. Clock gates sit one level above the leaves.

Each macro's A_CLK is taken from its band's sub-tree above the leaf levels, so that it arrives 1.0 ns before the
mean of the registers that launch into it at the slow corner, and never less than 0.8 ns. At least four leaves
within 50 um of ``eq_regctl`` are built to a fanout of 7, so that a flop of the guard revision can join each.

The ``reg_clk`` tree serves about 100 flops in the north strip, and its pin lies next to ``clk``.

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
adaptation loop                 30 cycles, planned 23 with 6 for closure, output register at E + 32
throughput                      20.48 Msym/s in the sustained run, and at most 30 cycles between a lane's
                                symbols within a burst
static IR drop                  3% a rail, from the feed points
cells                           about 105,000 in the synthesized netlist at four lanes
=============================== ==============================================================================

Guard revision
--------------

The impulse-noise guard is a functional ECO taken after netlist freeze. A lane skips a symbol's notch and tap
updates when m(n) exceeds a 4-bit threshold in the GUARD register, and a threshold of 0 disables the guard. Both
revisions are delivered, and the ECO may add at most 150 cells and move at most 1,500. Macros, pins and the clock
tree stay frozen, and new flops join existing clock leaves and scan chains.

The base revision is prepared so that the change stays small:

* Each lane registers m(n) as the first stage of its per-burst error statistic, and synthesis keeps those
  registers.
* The notch and tap writes share one update-enable register a lane, loaded at frame cycle 2 and held through
  all the writes of the symbol. The guard gates its input.
* The GUARD address is decoded and reads 0.
* Four clock leaves near ``eq_regctl`` have a spare fanout.
* The north strip and the bands start near 50% utilization, so the new cells find room beside their logic.

The change is then a 4-bit register on ``clk`` with its decode and read-back (about 15 cells), buffers to carry
its bits to four bands (about 16), and a 4-bit compare and gate in each lane (about 12), about
15 + 16 + 4 x 12 = 79 cells. Without the registered code it would be about 230. The threshold's path to lane 3
runs about 2.3 mm with four buffers a bit and is timed as an ordinary path. The four new flops join a chain of
lane 0.

The frozen design's RTL and scripts stay as they are, so that the build still reproduces its database. The RTL
and test changes are a patch applied to a copy, and the ECO is a script on the frozen database that places the
new cells, restitches the chain and routes incrementally. The ECO netlist is proved equivalent to the patched RTL
and signed off against the same limits, with the macros, pins and clock tree held frozen.
