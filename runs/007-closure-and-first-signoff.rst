Closure and the first sign-off run
==================================

Run D of runs/005 routed clean, but sign-off read it 0.3 to 0.4 ns slower than the route stage's own extraction:
setup -0.38 ns at 44 write-back hold registers, recovery -0.44 ns at 106 endpoints, 25 slew and 8 capacitance
misses. The runs below, each on the frozen RTL of commit 5d7550f, took it to a layout on which sign-off's timing
and electrical groups pass at every item.

Runs
----

=== ================================================= =========== ======== ============
Run Change                                            Route stage Sign-off Slew misses
                                                      setup ns    worst ns (func, slow)
=== ================================================= =========== ======== ============
D   runs/005                                          -0.14       -0.44    25
E   capture registers without reset, repairs from the +0.41       -0.089   141
    tree on aim 0.4 ns past zero and rebuild no logic
F   E with the scan-enable tree kept as placement     -12.78      not run  not run
    repaired it
G   E with the ECO stage                              +0.61       met      0
=== ================================================= =========== ======== ============

Run E met recovery everywhere and missed setup at one endpoint, ``g_lane[1].u_lane.u_store.request_tap[1]`` to
``launch_addr[24]`` (-0.089 ns). Its 141 slew misses were all on the ``scan_en`` tree: the repairs after
placement, which find nothing to gain on a net held constant in both modes, had sized 2,048 of its 2,049 tree
buffers down to sg13g2_buf_1. Keeping the tree untouched from placement on (F) left the route stage with a
recovery miss of 12.78 ns on the core reset tree, and was taken back. Its cause is given under "Run F's recovery
miss" below. Run G adds an ECO stage on E's routed database (``flow/eco.tcl``): it restores the
scan-enable buffers to sg13g2_buf_4 and keeps them, routes the 4,435 touched nets again, and repairs timing on
extracted wires to a 0.6 ns margin. It ran in six minutes, with 0 router, antenna and wiring faults.

Asking repairs not to rebuild logic after placement also made the routed netlist provable: run D's netlist gave no
answer within the equivalence check's 1,200 s budget, and run E's was proved equal to the RTL in 195 s.

Run F's recovery miss
---------------------

Run F was built again from run G's databases up to the scan stitch, with commit 4cb8889 reversed, and gave the
same figures. The core reset tree is the buffer tree on net ``_198_``, the output of the ``test_mode`` mux of
``u_rst_core``, with 11,424 reset pins. Its buffers lost no size in the route stage, but they lost their places.
The setup repair on global routes rebuilt the tree: it gave 1,060 of its 2,336 buffers other sinks and moved 951
of them by more than 20 um, up to 2.6 mm, to stand by their new sinks, many of them in another region.
Every moved buffer kept the group of its old region, and join_regions only places cells that have no group, so
the legalization after the repair pulled 315 of them back inside their old regions, up to 2,186 um from their
sinks. The sg13g2_buf_1 buffers among them then drove up to 0.41 pF. The repair on extracted wires could not
mend this, because its first round failed in detailed placement and was undone. Part of the worst path after
routing:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.009    0.056    0.178    3.790 ^ _211_/X (sg13g2_mux2_2)
        3    0.322    2.017    1.528    7.828 ^ fanout76006/X (sg13g2_buf_1)
        2    0.325    2.038    1.774   11.440 ^ tree_198_385/X (sg13g2_buf_1)
        7    0.412    2.573    2.198   16.036 ^ fanout76260/X (sg13g2_buf_1)
        8    0.311    1.955    1.862   20.561 ^ tree_198_449/X (sg13g2_buf_1)
                      1.974    0.165   20.726 ^ g_lane[0].u_lane.u_ffe.z_q[355]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                      -12.778   slack (VIOLATED)

The case analysis plays no part. With ``test_mode`` at 0 the reset tree is timed at both corners as a recovery
path from ``u_rst_core.chain[1]`` through the mux, and its pins carry slews. The kept scan-enable tree does
not act on the reset tree in the route stage either. The route stage was stopped after its first legalization
on several layouts, with these results:

=================================================== ================== ================
Layout after the clock tree stage                   Reset buffers that Recovery slack
                                                    the setup repair   after the
                                                    moved over 20 um   legalization, ns
=================================================== ================== ================
E                                                   2                  +1.07
E, scan-enable tree kept from the route stage on    2                  +0.97
placement margins of F, scan-enable tree not kept   0                  +0.50
scan-enable tree kept, no placement margins         1,650              -3.76
F                                                   951                -12.97
F, scan-enable tree released at the route stage     272                -6.03
=================================================== ================== ================

The rebuild therefore follows from the layout that the kept tree leads to by the end of the clock tree stage
(run F's clock tree has 3,634 buffers, run E's 2,383), and not from the marks themselves. Why the repair rebuilds
the tree in some of these layouts and not in others was not found. In every layout but E's the recovery paths
stood between +0.16 and +0.25 ns after repair_design, under the 0.4 ns setup margin. The placement margins only
change sizes: they leave 2,070 of the tree's 2,196 buffers at sg13g2_buf_1 after placement (E: 1,028 of 2,231),
and without the kept scan-enable tree that layout still meets recovery after the route stage's first
legalization. It was not routed further.

A repair can move any buffer out of its region in this way, so join_regions was changed on a copy of the flow
to take a buffer that stands wholly outside its group's region out of that group, after which it joins the
region it stands in. Run F's route stage with that change, from F's clock-tree database:

============================================== ============ ============ =================
Route stage, slow corner, extracted            E            F            F, moved buffers
                                                                         regrouped
============================================== ============ ============ =================
worst recovery slack                           +0.80 ns     -12.78 ns    +0.91 ns
worst setup slack                              +0.41 ns     -12.78 ns    -2.54 ns
reset tree buffers at sg13g2_buf_1             1,082/2,348  1,975/2,477  1,975/2,477
worst slew in the reset tree                   0.38 ns      3.29 ns      0.85 ns
largest move in the legalization after repair  62 um        2,186 um     45 um
scan-enable pins over the slew limit           140          19           19
reset tree pins over a slew or load limit      0            93           0
other pins over a slew or load limit           0            231          104
global route overflow before detailed routing  344          691          256
============================================== ============ ============ =================

The scan-enable pins were counted with the case analysis on ``scan_en`` lifted (sign-off counted 141 on run E).
The 19 left in the kept tree are on the branch to the clock gates' test enables, behind 17 synthesized
sg13g2_buf_1 buffers that the tree kept as placement left them, the worst at ``u_gate_reply.u_cell/SCE``. The
512 data outputs of the macros, over their capacitance limit in every run, are left out of the counts.

The change clears the recovery miss but does not give a clean route stage. The repair on extracted wires again
failed its first round, on the detailed placement of 78 of its own new buffers, and undid it, as in run F, while
run E's first round was kept. The stage ends 2.54 ns short at ``g_lane[1].u_lane.u_store.write_hold[18]`` and
leaves 70 slew and 34 capacitance misses on nets from the DFE to the store. That failure was not traced, and
sign-off was not run on this layout. The flow keeps the ECO stage of run G, and the change to join_regions is
not part of it.

Sign-off groups on run G
------------------------

``signoff run signoff/yarraman_eq.toml --only slack,electrical,clocks``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed

Full sign-off run
-----------------

The first full run, on run D (commit 40e85a1's flow, RTL of commit 7110364), ended in SIGNOFF FAIL with 26
checks passed: DRC, LVS, IR drop, power, equivalence, the RTL match, gate-level simulation, coverage and the
mutants all passed, and slack and electrical failed on the figures of runs/005.

``signoff run signoff/yarraman_eq.toml --record`` on run G (``make signoff`` at commit 9c9adcc, which also ran
the floorplan, clock, scan-shift, four-state and equivalence checks first, all passing) gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  goals        1 of 2 items passed
         fail bench_msym_per_s: 10.241 (at least 20.48) [open: ...]
   figures: ... power_mw=99.828 period_ns=6.51 setup_slack_ns=0.23056 hold_slack_ns=0.05024 ...
   SIGNOFF OPEN yarraman_eq (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
   levels, faults, record

=============================== =====================================================================
Item                            Figure
=============================== =====================================================================
setup, worst over both modes    +0.231 ns (slow corner, extracted, 5% OCV, 0.2 ns uncertainty)
hold, worst over both modes     +0.050 ns
slew, capacitance, fanout       no pin over a limit
static IR drop                  VDD 0.112% (1.34 mV), VSS 0.134% (1.61 mV), against 3%
power, workload, typical        99.83 mW
DRC, LVS                        clean (the kit's main rules; its extra rules are left out above
                                10,000 cells, as at a release)
coverage                        99.68% of lines, 99.70% of branches
mutants                         26 of 30 over all modules, 17 of 20 in control logic
=============================== =====================================================================

The only open item is the throughput goal, which the locked limit sets for four lanes (listed in
signoff/pending). The block is therefore not signed off. The DRC run did not check the density rules, and the
layout has no metal fill yet.
