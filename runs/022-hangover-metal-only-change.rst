Hangover metal-only change
==========================

The hangover revision was made on the guard revision's routed database of the release 1.1 layout, with
``make hangover`` at 4 threads on the committed flow of this record's commit. The change uses spare cells only.
No cell was added, removed, moved or resized, and nothing below Metal1 changed. Every figure below comes from
that build, its logs and a partial sign-off run (``--only frozen,equiv,structure``) of the hangover
configuration. The whole sign-off run of the revision has not been made yet.

Reading the change
------------------

The patched RTL was synthesized with the flow's synthesis script, and ``flow/eco_cone.py`` simulated it and the
guard revision's routed netlist from shared random values. Exactly the registers that the patch touches came
out:

.. code-block:: text

   eco_cone: 13244 registers, 2 changed, 2 added, 106 only in the routed netlist
   eco_cone: changed g_lane[0].u_lane.u_ctrl.update_enable$_DFFE_PN0P_
   eco_cone: changed g_lane[1].u_lane.u_ctrl.update_enable$_DFFE_PN0P_
   eco_cone: added g_lane[0].u_lane.u_ctrl.hangover$_DFFE_PN0P_
   eco_cone: added g_lane[1].u_lane.u_ctrl.hangover$_DFFE_PN0P_
   eco_cone: g_lane[0].u_lane.u_ctrl.update_enable$_DFFE_PN0P_ from 3 nets: eco_guard_0_enable_net,
     g_lane[0].u_lane.u_ctrl.hangover$_DFFE_PN0P_, g_lane[0].u_lane._0440_ (0 combinations unseen)
   eco_cone: g_lane[0].u_lane.u_ctrl.hangover$_DFFE_PN0P_ from 4 nets: eco_guard_0_enable_net,
     g_lane[0].u_lane.u_ctrl.hangover$_DFFE_PN0P_, g_lane[0].u_lane._0440_, g_lane[0].u_lane.u_ctrl._0037_
     (4 combinations unseen)

The 106 registers of the routed netlist alone are the spare flops. Each changed next state is a function of
three or four routed nets: the guard's old update-enable input, ``hangover`` itself, frame cycle 23 and a net
that is low while ``burst_start`` is high. A first try without this search cut the new netlist's cone only
where a net matched a routed one. The guard's compare was drawn by hand with another decomposition, so no
routed net matched the skip, and the cone went back to the magnitude and threshold registers with 18 gates for
the two lanes. The search brought it to five gates a lane. Four combinations of the hangover's inputs never
occurred in the simulation and were left at 0, and the equivalence proof below covers them.

Synthesis onto the spare gates gave ``inv_1`` 4, ``mux2_1`` 2, ``nand2_1`` 2 and ``a21oi_1`` 2.

Spares used
-----------

All twelve cells of each lane came from one cluster of the lane band, ``spare_lane0_23`` and ``spare_lane1_23``,
which stand nearer the update-enable registers than the clusters at the control units' centres.

============================= =========== ================== ============================== ===========
Spare                         Cell        Place (um)         Function                       From regs
============================= =========== ================== ============================== ===========
spare_lane0_23_sdfrbpq_1_1    sdfrbpq_1   694.3, 2122.5      lane 0 ``hangover``             6.4 um
spare_lane0_23_inv_1_0        inv_1       698.6, 2130.0      old next state inverted         5.5 um
spare_lane0_23_mux2_1_0       mux2_1      688.8, 2130.0      skip or hold at cycle 23       11.9 um
spare_lane0_23_nand2_1_0      nand2_1     699.8, 2118.7      burst-start clear              10.4 um
spare_lane0_23_inv_1_1        inv_1       700.1, 2130.0      burst-start clear               6.9 um
spare_lane0_23_a21oi_1_0      a21oi_1     711.6, 2122.5      update enable's next state     18.4 um
spare_lane1_23_sdfrbpq_1_0    sdfrbpq_1   690.0, 1003.6      lane 1 ``hangover``            54.8 um
spare_lane1_23_inv_1_1        inv_1       699.6, 1018.7      old next state inverted        79.6 um
spare_lane1_23_mux2_1_0       mux2_1      692.2, 1018.7      skip or hold at cycle 23       72.1 um
spare_lane1_23_nand2_1_0      nand2_1     701.3, 1007.4      burst-start clear              69.9 um
spare_lane1_23_inv_1_0        inv_1       704.9, 1014.9      burst-start clear              81.1 um
spare_lane1_23_a21oi_1_0      a21oi_1     710.6, 1007.4      update enable's next state     79.3 um
============================= =========== ================== ============================== ===========

The distance is from the middle of the update-enable registers that the lane's gates feed. Nothing was missing:
each cluster holds both inverters, the mux, a NAND and the AND-OR-invert that a lane needs, and the mix was not
changed. Each cluster's second flop, NAND, both NORs, the AND-OR, OR-AND, XOR and both buffers are still free.

Wiring and routing
------------------

The ``hangover`` flops kept their clock leaves and chain places. Their data inputs left the tie-low cells, and
their resets left the tie-high cells for the nearest net of the ``core_rst_n`` tree with a load to spare. The
stage routed only the nets whose pins changed, and the router left no fault:

.. code-block:: text

   hangover: 30 nets routed again
   hangover: 0 router violations, 0 antenna violations, 0 wiring faults

Sign-off's frozen check counts 32 nets rerouted, the 30 and two neighbours whose wiring the router moved at the
same length. Wire added by layer (``make hangover-wires``, signal wiring of the DEFs):

========= ============ ============ ========
Layer     Guard um     Hangover um  Added um
========= ============ ============ ========
Metal2    1,364,220.7  1,364,374.5  153.8
Metal3    2,294,871.8  2,295,126.0  254.2
Metal4    1,981,054.0  1,981,052.3  -1.7
Metal5    1,886,144.4  1,886,283.1  138.6
========= ============ ============ ========

Timing
------

The stage's own timing, extracted with the flow's rules and with the flow's extra hold margin on the SRAM clock
pins, did not move in any scene at four decimals:

============ ============ ============ ============ ============
Scene        Setup before Setup after  Hold before  Hold after
============ ============ ============ ============ ============
slow func    +0.5626      +0.5626      +0.1104      +0.1104
fast func    +2.4927      +2.4927      -0.0082      -0.0082
slow shift   +1.0328      +1.0328      +0.1104      +0.1104
fast shift   +4.2112      +4.2112      -0.0081      -0.0081
============ ============ ============ ============ ============

The fast corner's -0.008 ns hold is the flow's own margin of 0.15 ns on the SRAM clock pins, which sign-off does
not apply; sign-off read +0.029 ns on the guard revision (*Release 1.1 layout* record). The paths into the four
changed registers:

========================================= =============== ==============
Endpoint                                  Setup, slow     Hold, fast
========================================= =============== ==============
lane 0 update enable                      +2.52 ns        +0.26 ns
lane 1 update enable                      +1.86 ns        +0.26 ns
lane 0 ``hangover`` (spare flop)          +2.27 ns        +0.34 ns
lane 1 ``hangover`` (spare flop)          +1.74 ns        +0.33 ns
========================================= =============== ==============

Sign-off's slack check (``make signoff-hangover-layout``, which runs the constraint, structure, routing, slack,
frozen, bench and goal groups) read the worst setup and hold over every corner and mode as +0.1749 ns and
+0.0285 ns, against +0.1749 ns and +0.0286 ns on the guard revision (*Release 1.1 layout* record).

With the fill as grounded metal (``make hangover-fill-timing``, against ``make guard-fill-timing`` of the same
build), every corner and mode:

======== ====== ============ ============ ============ ============
Corner   Mode   Guard setup  Hangover     Guard hold   Hangover
                             setup                     hold
======== ====== ============ ============ ============ ============
slow     func   +0.1531      +0.1575      +0.2017      +0.2017
slow     shift  +0.6133      +0.6133      +0.2017      +0.2016
typical  func   +1.5672      +1.5672      +0.0893      +0.0893
typical  shift  +2.8903      +2.8903      +0.0893      +0.0893
fast     func   +2.1498      +2.1498      +0.0270      +0.0270
fast     shift  +4.1449      +4.1449      +0.0270      +0.0270
======== ====== ============ ============ ============ ============

The fill's keep-away came out at the same 1,070 rectangles as the guard revision's. The worst slow setup with
fill differs by 4 ps. The fill was drawn again around the rerouted nets, and the two worst paths were not
compared.

The two clock leaves of the new flops, before and after (arrivals at their flops' clock pins):

==================== ========= ====== =========== ==========
Leaf                 Corner    Sinks  Skew before Skew after
==================== ========= ====== =========== ==========
clknet_leaf_292_clk  slow      8      0.6 ps      0.6 ps
clknet_leaf_292_clk  fast      8      0.6 ps      0.7 ps
clknet_leaf_108_clk  slow      7      0.4 ps      0.3 ps
clknet_leaf_108_clk  fast      7      0.4 ps      0.4 ps
==================== ========= ====== =========== ==========

Checks
------

================================= ==================================================================
Check                             Result
================================= ==================================================================
sign-off frozen                   pass: base layers, ports, clock tree, pins, pin order and outline;
                                  cells added, removed, resized and moved all 0; 32 nets rerouted
sign-off equiv                    pass against the resynthesised patched RTL (6 of 6 items)
sign-off structure                pass
sign-off layout groups            11 of 11 pass (``make signoff-hangover-layout``), goals included
``make hangover-checks``          equivalence proof of the routed netlist against the patched RTL in
                                  24 s; 9 chains shift; no unknown control output after reset; clock
                                  check passes (skew 0.601 ns slow, as on the guard revision)
``make hangover-check-views``     pass: every corner and mode within 0.02 ns of the routed netlist;
                                  LEF abstract and pin order equal to the base revision's
================================= ==================================================================

The clock check's slow skew of 0.601 ns against 0.65 ns is the guard revision's, whose new flops joined leaves
that arrive earlier than the mean. The hangover changed no clock wiring.

Not run
-------

The whole sign-off run of the hangover revision, with its DRC, LVS, static IR drop, power and the bench runs on
its routed netlist, and ``--release`` on the three configurations were not part of this record. They followed
in the *Release 1.2* record.
