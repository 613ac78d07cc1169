First placements
================

Placement at the slow corner (1.08 V, 125 C) with scan flops swapped in, the instantiated clock gates, 5% derates
early and late, 0.2 ns of setup uncertainty, ideal clocks and the SRAMs' clock pins at -1.0 ns (the planned early
macro clock). Each run below changed one thing for a stated cause.

Fences close every region
-------------------------

The first placement of a stub netlist stopped with GPL-0303 ("Region top-level has no free row area"). The placer
and the legalizer close every region to cells outside its group, inclusive or not, and the lane regions cover
the whole logic area, so the cells of no group (tree and repair buffers, the register units) had nowhere to go.
The flow now puts each ungrouped cell into the group of the region it stands in, or of most of its neighbours
before placement, before global placement and after every repair. This gives the plan's inclusive behaviour:
buffers stand with their sinks.

Reset and scan-enable trees
---------------------------

On the first real netlist (LANES = 4, RTL of the first RTL commit) repair buffered the 17,966-pin core reset along
its Steiner tree, a chain of 50 buf_16 and buf_8 across the die, and reset recovery missed by 0.78 ns. Nets of
500 loads or more now get a balanced tree, split by place into at most eight groups a level with a buffer at each
group's middle. Recovery went to +0.48 ns.

Long operand paths into the multipliers
---------------------------------------

With routability-driven placement and stronger repair the worst paths all ended in the first product stage of
the multiplier array, starting at the notch coefficient or the FFE operand selects 1.0 to 1.7 mm away (0.8 to
1.4 ns of wire on 4.1 to 4.7 ns of logic, 26 to 34 gates):

.. code-block:: text

   g_lane[3].u_cmul.g_mul[1].re_lo   from u_notch.coef_next_i     -1.019 ns   33 gates
   g_lane[0].u_store.launch_data[47] from u_store.write_step      -1.035 ns   20 gates

The RTL then registered the operands inside the array, which moved that distance into a stage of its own.

================================ =========== =========== ===========
Figure                           R3          R4          R7
================================ =========== =========== ===========
RTL                              first       operands    LANES = 2
                                             registered
Cells                            201,421     192,526     104,908
WNS clk (ns)                     -0.47       +0.22       +0.36
TNS clk (ns)                     -102        0           0
Reset recovery (ns)              +0.48       +0.50       +0.47
Utilization after repair         64%         64%         64%
Die over 100% (placed estimate)  4%          4%          17%
================================ =========== =========== ===========

Keeping every unit in place
---------------------------

Synthesis kept only the lanes and the register units in place at first. Keeping every unit of the lane as well
cut the placed estimate of tracks over 115% from 14,670 to 3,676 at four lanes, with timing met in both cases and
over two placement seeds, so synthesis keeps every unit.

Two lanes
---------

At LANES = 2 the die is 1746.24 x 2268.00 um at 62.04% starting utilization, and the 784 um SRAM column is 45% of
its width. Slots of 563 um hold pairs of 317 um, so closing the space between pairs would lose 0.77 mm2 of core:
the keep-out is now a one-row halo, and each lane's region takes in its two slots of the column. Timing is met
(WNS +0.36 ns, TNS 0, worst paths inside the multiplier array, 27 cells deep), but congestion about triples per
unit of area against four lanes: 17% of the die is over 100% by the placed estimate, from the east half of the
logic into the column. That is the open problem of the next runs.

The floorplan check passes on R7 (27 items, nine chains) and fails seven items on a perturbed copy. The
constraint run of sign-off on R7's DEF passes lock, sdc, constrained and exceptions in both modes.
