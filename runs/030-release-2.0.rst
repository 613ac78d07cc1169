Release 2.0
===========

Release 2.0 is the gated RTL of the *Clock gating of release 2.0* record in the three revisions, built from a
clean checkout of commit bd016f0 by ``make -j 6 signoff THREADS=4 RECORD=--record`` into an empty build folder.
Its budget is a workload power of at most 85.0 mW, with every other target of release 1.3 held.

Verdicts
--------

The project's own checks of the run all passed:

.. code-block:: text

   bench: 8, 9 and 17 passed, 0 failed        (base, guard, hangover revisions)
   four-state: 8, 9 and 17 passed, 0 failed
   bench-fails: 9 failed as they must, 0 did not   (hangover runs on the guard RTL)
   PROOF PASS eq_coef_store, eq_lane_ctrl, eq_ffe, eq_dfe_slicer
   CLOCK CHECK PASS final, layout (guard), layout (hangover)
   EQUIV PASS final (19 s), layout (21 s, guard), layout (21 s, hangover)
   SCAN SHIFT PASS, NETLIST FOUR-STATE PASS on the three routed netlists
   VIEWS CHECK PASS build/views, build/guard/views, build/hangover/views
   VIEWS REVISIONS PASS (twice: guard and hangover against base)

Sign-off:

.. code-block:: text

   SIGNOFF PASS yarraman_eq: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS yarraman_eq_guard: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS yarraman_eq_hangover: 31 passed; not applicable: levels, faults, record   (commit 61e5eed)

The guard revision's first sign-off run stopped with ``OSError: [Errno 28] No space left on device``, since the
build disk held the folders of earlier releases. Those were deleted, and the guard and hangover runs were started
again with ``--record`` on the same build, one at a time. The hangover revision's run then failed one group:

.. code-block:: text

   SIGNOFF FAIL yarraman_eq_hangover (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst g_lane[0].u_lane.u_ctrl.frame_step[23]$_DFF_PN0_/Q 9 (at most 8)

The gated base gives ``frame_step[23]`` a load more (the statistic gate's enable), the guard ECO one more, and the
hangover change's own load made nine. The metal-only stage now hands a new load that would pass the limit, with
the old load nearest to it, to a spare ``buf_1`` beside them (commit 18bbc54). Each lane used one spare buffer,
``frame_step[23]`` keeps eight loads, and the stage's own timing reads +0.636 ns setup and +0.038 ns hold. The
hangover revision was built again in the same clean checkout from that commit, its views committed (commit
61e5eed), and its checks and sign-off run again there. The base and guard revisions are unchanged by it. The
second hangover run passed with setup +0.251 ns, hold +0.023 ns and 78.82 mW. Sign-off's frozen check counts no
cell added, removed, moved or resized, and 62 nets rerouted.

The release runs followed on the same build, one at a time, with the committed views of commit 61e5eed under
``rebuilt`` and the figures that the recording runs had written into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS yarraman_eq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS yarraman_eq_guard: 32 passed; not applicable: levels, faults
   SIGNOFF PASS yarraman_eq_hangover: 32 passed; not applicable: levels, faults

Release 2.0 is signed off in its three revisions.

Timing with the fill
--------------------

From ``make fill-timing``, ``make guard-fill-timing`` and ``make hangover-fill-timing`` in the same run, the fill
as grounded metal:

.. code-block:: text

   revision corner   mode     setup_ns    hold_ns
   base     slow     func      +0.1771    +0.1365
   base     fast     func      +2.3661    +0.0287
   guard    slow     func      +0.1599    +0.1362
   guard    fast     func      +2.3644    +0.0285
   hangover slow     func      +0.1598    +0.1362
   hangover fast     func      +2.3644    +0.0285

Before and after
----------------

Sign-off's figures of the base revision, release 1.3 (commit 8d31656) against release 2.0 (commit bd016f0). The
classes come from ``scripts/power_breakdown.py`` on the power check's tables.

========================================= ====================== ======================
Figure                                    Release 1.3            Release 2.0
========================================= ====================== ======================
workload power, base                      100.43 mW              78.67 mW
workload power, guard                     100.59 mW              78.82 mW
registers (sequential, with the gates)    56.54 mW               38.24 mW
clock network                             23.47 mW               20.49 mW
combinational logic                       20.39 mW               19.90 mW
flops on gated leaves                     5,894                  11,376
clock gates                               90                     160
clock buffers (all levels)                2,451                  2,766
synthesized cells                         107,441                106,102
cell area                                 1.922 mm2              1.950 mm2
setup slack, without / with fill          +0.270 / +0.159 ns     +0.280 / +0.177 ns
hold slack, without / with fill           +0.053 / +0.053 ns     +0.023 / +0.029 ns
guard setup / hold                        +0.175 / +0.054 ns     +0.252 / +0.023 ns
clock skew, sign-off / clock check        0.205 / 0.174 ns       0.304 / 0.220 ns
static IR drop, VDD                       0.159%                 0.165%
last global route overflow                110 tracks             84 tracks
guard ECO: added, moved, resized          95, 4, 0               92, 1, 1
hangover setup / hold                     +0.175 / +0.054 ns     +0.251 / +0.023 ns
========================================= ====================== ======================

The worst hold slack fell by 0.030 ns. It is still above zero at every corner, and the fast corner's hold
uncertainty of 50 ps stays in it. The skew rose because the gated sub-trees below the 70 new gates are balanced
against the free branches less closely, and the ports' registers, whose budgets count from the mean arrival, lie
within 0.117 ns of it.

What was not checked
--------------------

The density check was not run on release 2.0's fill. The kit's extra DRC rules were not run. The project's
``make signoff`` did not run in one piece, as told above.
