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
recovery miss of 12.78 ns, with the core reset tree's buffers sized down to sg13g2_buf_1 in turn, and was taken
back without its cause found. Run G adds an ECO stage on E's routed database (``flow/eco.tcl``): it restores the
scan-enable buffers to sg13g2_buf_4 and keeps them, routes the 4,435 touched nets again, and repairs timing on
extracted wires to a 0.6 ns margin. It ran in six minutes, with 0 router, antenna and wiring faults.

Asking repairs not to rebuild logic after placement also made the routed netlist provable: run D's netlist gave no
answer within the equivalence check's 1,200 s budget, and run E's was proved equal to the RTL in 195 s.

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
