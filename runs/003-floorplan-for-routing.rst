Floorplan for routing
=====================

The two-lane placement of R7 met timing but did not route. Each change below was judged by a global route of the
placement (report parsed into a map of gcells over capacity) on the netlist of the pipelined RTL (104,908 cells).

Cause
-----

Global route of R7's placement left 68,932 overflow (Metal2 10,929, Metal3 17,124, Metal4 16,137, Metal5 24,742),
18.1% of the die over 100%, the tightest gcell at 356% at (1238, 691) um. The map and the cell positions gave the
cause: 0.48 mm2 of cells (the whole DFE, half the store, a third of the FFE) stood in the 246 um bays between the
SRAM pairs, which are 784 um deep and open only to the west. Their nets to the launch and capture registers in
the channels ran vertically over the SRAMs' Metal4 gaps, and all their other nets left through the bay mouths.

Changes and figures
-------------------

"Over" is the share of the die above 100% of routing capacity, and WNS the placed slack of ``clk``.

=== ========================================================== ======== ===== ======== ======
Run Change (each on the one above unless said)                 Overflow Over  Tightest WNS ns
=== ========================================================== ======== ===== ======== ======
C0  R7 as placed                                               68,932   18.1% 356%     +0.36
E1  pairs fill their slots: 321 um channels, no bays           23,283   6.0%  137%     +0.22
X1  E1 with global-route adjustments 0.65, 0.5, 0.15, 0.15     26,354   5.9%  136%     +0.54
X2  E1 with a 40% density blockage over each channel mouth     27,719   6.7%  144%     +0.21
Y1  X1 with placement density 0.62                             39,226   8.7%  144%     -0.79
Y2  X1 with a routability target of 0.85                       29,052   5.8%  135%     +0.18
Z1  X1, channels hold only the store, DFE and lane control     8,984    1.5%  134%     +0.03
Z2  X1, channels hold only the store and DFE                   6,399    0.8%  134%     +0.14
Z3  Z2 with rows at each SRAM's pin edge for its own registers 4,882    1.3%  134%     +0.14
Z4  Z3 with the strip east of the SRAMs closed to routing      5,489    1.5%  134%     +0.30
=== ========================================================== ======== ===== ======== ======

At two lanes a slot is 563 um and a pair 238 um, so filling the slot (E1) turns the two half bays and the
79 um channel into one 321 um channel with pins on both sides, and the SRAMs of neighbouring slots stand back to
back. The plan's channel of 70 to 80 um was drawn for four lanes, whose slots leave no more; the floorplan check
now asks for at least 70 um and for each pair to fill its slot to within a row. Blocking the mouths (X2) and a
lower density (Y1) pushed cells deeper into the channels and were dropped.

Counting the nets across the column's west edge on X1 gave 2,668, of which 1,609 joined FFE cells to FFE cells:
the placer had split the tap bank and the delay line between the channels and the logic region. Each lane's
region is therefore split in two (Z2): the band west of the column holds the lane, and the lane's two channels
hold only eq_coef_store and eq_dfe_slicer. Crossing nets fell to 1,800. On Z2, 20% of the SRAMs' launch and
capture registers stood in the other channel of their lane, so each SRAM now has a region of eight rows along its
pin edge for the registers of its bank (Z3). The nets between a lane's two channels crowded the 8 um between the
SRAMs' east ends and the die edge, so that strip is closed to routing and those nets pass at the west end (Z4).

Placement of the committed flow: worst slack +0.149 ns after repair (-0.177 before), TNS 0, utilization 64.4%.
The floorplan check passes and the constraint run of sign-off passes in both modes.

Clock tree and routing, not closed
----------------------------------

The clock tree is built for the registers with at most seven sinks a leaf and a skew bound of 0.15 ns. The
SRAMs' clock pins keep the -1.0 ns latency that placement timed them with, built as skew, which gave leads of
0.94 to 0.98 ns at the slow corner; taking each pair's clock from the nearest tree buffer instead gave leads of
only 0.16 to 0.79 ns and 65 ns of hold TNS at A_DIN that hold repair could not place. After the tree, timing
repair and hold repair, the stage's own report gives a worst setup slack of +0.12 ns and a worst hold slack
of +0.02 ns, with no negative slack. An earlier tree variant was routed in detail with
no router violation, but the tree of the committed flow leaves a global-route overflow of 179 (3.8% of the die
above 100%, tightest 115% at (893, 446) um), and the route stage stops there by design. Routing, the GDS and the
sign-off run are therefore open.
