Trial synthesis and the lane count
==================================

The first whole-design synthesis of the RTL at commit 6448322 (project synthesis script, slow corner Liberty,
registers kept, lane and register-port hierarchy kept in the names) gave about twice the planned size at four
lanes. The lane count was then set by the rule of the block specification: the LANES in 2 to 4 whose netlist
comes nearest 105,000 cells.

======= ======== ========= ============== ===================================
LANES   Cells    Registers Area (um2)     Estimated clk slack (synthesis)
======= ======== ========= ============== ===================================
4       201,421  19,352    4,201,251      -1.40 ns
2       95,622   10,126    2,055,861      -0.99 ns
======= ======== ========= ============== ===================================

Three lanes would give about 148,000 cells, so LANES = 2 is the nearest. Area includes the SRAMs
(93,180 um2 each). The count is the synthesized netlist before scan insertion, clock tree and repair.

Breakdown of one lane, each unit synthesized alone at the slow corner:

================== ======= ======= ================================================
Unit               Cells   Flops   Planned cells (block specification, Units)
================== ======= ======= ================================================
eq_cmul_array      20,594  984     13,000
eq_ffe             12,851  2,021   4,500
eq_dfe_slicer      6,637   738     2,700
eq_notch           2,179   208     2,500
eq_coef_store      2,096   613     2,000 (plus four SRAMs)
eq_lane_ctrl       1,536   411     1,000
eq_lane            47,210  4,975   25,700
================== ======= ======= ================================================

The register units outside the lanes hold 81 flops (eq_regport) and 83 (eq_regctl).

The plan's estimate was short in two places. The multiplier array has sixteen 16 x 16 products with three
registered stages and its operand selects, where the plan counted two stages and no selects. The FFE's tap bank
and delay line alone take 1,920 flops (24 complex taps of 2 x 24 bits and 24 complex samples of 2 x 16 bits),
against 1,950 flops and 4,500 cells planned for the whole unit, and each tap carries its own update adder and saturation. No
function was cut and none was added to reach a size.

Consequences: the block carries two channels, so the chip's eight upstream channels need four instances
instead of two. The throughput goal of the sustained run (20.48 Msym/s for four lanes) is out of reach with two
lanes by construction; the run measures 10.24 Msym/s, which is each lane's full 5.12 Msym/s, and the goal stays
listed as open in signoff/pending.
