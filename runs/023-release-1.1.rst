Release 1.1
===========

Release 1.1 is the layout of commit 3a30fa1, built from a clean checkout by ``make -j 6 signoff THREADS=4
RECORD=--record`` into an empty build folder. The flow is that of the *Layout of release 1.1* record with one
change: each timing model's session now reads the copy of the constraints that the layout view writes, since
two models' sessions side by side had collided on their own copies, and one had stopped the first attempt of
this run. The views that the run built are byte for byte the ones committed under ``views/``.

The run passed the project's own checks and then the whole sign-off run of each revision, whose figures it
wrote into ``runs/signoff.csv`` (commit b1575bb). The release runs followed on the same build, one at a time:
``signoff run signoff/yarraman_eq.toml --release`` and ``signoff run signoff/yarraman_eq_guard.toml --release``.

Verdicts
--------

.. code-block:: text

   make signoff (--record):
   SIGNOFF PASS yarraman_eq: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS yarraman_eq_guard: 31 passed; not applicable: levels, faults, record

   --release:
   SIGNOFF PASS yarraman_eq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS yarraman_eq_guard: 32 passed; not applicable: levels, faults

The project's own checks in the same run:

.. code-block:: text

   CLOCK CHECK PASS final     skew 0.174 ns slow, 0.091 ns fast; 27 spare leaves
   CLOCK CHECK PASS layout    (guard) skew 0.601 ns slow, 0.251 ns fast
   SCAN SHIFT PASS build/final/yarraman_eq.v (7 s), and build/guard/layout/yarraman_eq.v (7 s)
   NETLIST FOUR-STATE PASS    both revisions
   EQUIV PASS final (26 s, 656268712 steps), EQUIV PASS layout (guard, 23 s, 659033554 steps)
   VIEWS CHECK PASS build/views, VIEWS CHECK PASS build/guard/views, VIEWS REVISIONS PASS
   four-state bench: 8 passed (base), 9 passed (guard); guard bench: 9 passed

Worst paths
-----------

From sign-off's timing reports of the ``--record`` run, the three worst setup paths at the slow corner and the
three worst hold paths at the fast corner, both in ``func``, the mode that binds:

============ ======= ======== ============================================ ============================================
Revision     Check   Slack ns Startpoint                                   Endpoint
============ ======= ======== ============================================ ============================================
base         setup   +0.270   ``g_lane[0].u_lane.u_ffe.back_select[0]``    ``g_lane[0].u_lane.u_store.write_hold[17]``
base         setup   +0.285   ``g_lane[0].u_lane.u_ffe.back_select[0]``    ``g_lane[0].u_lane.u_store.write_hold[216]``
base         setup   +0.308   ``g_lane[1].u_lane.u_ffe.back_select[0]``    ``g_lane[1].u_lane.u_store.write_hold[171]``
base         hold    +0.053   ``smp_q[0]``                                 ``g_lane[0].u_lane.u_ctrl.sample_q[0]``
base         hold    +0.054   ``reg_addr[1]``                              ``u_regport.held_addr[1]``
base         hold    +0.054   ``reg_wdata[2]``                             ``u_regport.held_wdata[2]``
guard        setup   +0.175   ``g_lane[0].u_lane.u_ffe.back_select[0]``    ``g_lane[0].u_lane.u_store.write_hold[17]``
guard        setup   +0.284   ``g_lane[0].u_lane.u_ffe.back_select[0]``    ``g_lane[0].u_lane.u_store.write_hold[216]``
guard        setup   +0.304   ``g_lane[1].u_lane.u_ffe.back_select[0]``    ``g_lane[1].u_lane.u_store.write_hold[171]``
guard        hold    +0.029   ``g_lane[1].u_lane.u_ctrl.guard_written[3]`` ``g_lane[1].u_lane.u_ctrl.guard[3]`` (SCD)
guard        hold    +0.053   ``smp_q[0]``                                 ``g_lane[0].u_lane.u_ctrl.sample_q[0]``
guard        hold    +0.054   ``reg_addr[1]``                              ``u_regport.held_addr[1]``
============ ======= ======== ============================================ ============================================

The worst setup paths are still the write-back select from the FFE's group counter into the store's hold
registers, now in lane 0. The guard revision reads the same path 0.095 ns slower. Its ECO rerouted the nets
around the new cells of lane 0's control unit, and the path was not traced further. The guard revision's worst
hold path is the scan input of a guard threshold flop from the flop ahead of it in the chain, which the ECO
placed beside it. It is timed in ``func`` as well, where it cannot launch data, and meets the limit.

Timing with the fill
--------------------

``make fill-timing`` and ``make guard-fill-timing`` in the same run, the fill as grounded metal, sign-off's
rules and corner scaling:

======== ====== =========== =========== =========== ===========
Corner   Mode   Base setup  Base hold   Guard setup Guard hold
======== ====== =========== =========== =========== ===========
slow     func   +0.1587     +0.2155     +0.1531     +0.2017
slow     shift  +0.6126     +0.2155     +0.6133     +0.2017
typical  func   +1.5697     +0.1157     +1.5672     +0.0893
typical  shift  +2.8900     +0.1157     +2.8903     +0.0893
fast     func   +2.1519     +0.0532     +2.1498     +0.0270
fast     shift  +4.1448     +0.0532     +4.1449     +0.0270
======== ====== =========== =========== =========== ===========

Against sign-off's figures without fill, the fill takes 0.111 ns of setup from the base revision and 0.022 ns
from the guard revision, and 0.002 ns of hold from the guard revision. The guard revision's fill keeps 1,070 rectangles clear around the nets of
the paths that its trial fill brought within 0.1 ns of zero. The base revision's trial fill brought none there.

Before and after
----------------

Against release 1.0 (*Sign-off of both revisions* record):

======================================= =============== =============== =============== ===============
Figure                                  Base, 1.0       Base, 1.1       Guard, 1.0      Guard, 1.1
======================================= =============== =============== =============== ===============
verdict, clean-checkout run             PASS            PASS            PASS            PASS
worst setup slack, without fill         +0.296 ns       +0.270 ns       +0.270 ns       +0.175 ns
worst hold slack, without fill          +0.052 ns       +0.053 ns       +0.052 ns       +0.029 ns
worst setup and hold slack, with fill   not measured    +0.159 ns,      not measured    +0.153 ns,
                                                        +0.053 ns                       +0.027 ns
static IR drop, VDD / VSS               0.27% / 0.13%   0.16% / 0.08%   0.27% / 0.13%   0.16% / 0.08%
workload power, typical                 99.51 mW        100.43 mW       99.66 mW        100.59 mW
cell area                               1,915,248 um2   1,922,110 um2   1,917,269 um2   1,924,130 um2
signal wire length                      7.59 m          7.51 m          7.61 m          7.53 m
spare cells                             none            1,060           none            1,060
last global route overflow              165 tracks      110 tracks      (base's)        (base's)
ECO cells added, moved                                                  94, 2           94, 4
views' timing against the netlist       up to 0.61 ns   within 0.006    not compared    within 0.006
                                        optimistic      ns, never                       ns, never
                                                        optimistic                      optimistic
======================================= =============== =============== =============== ===============

The guard's moved cells are sign-off's count. This record first gave the ECO stage's own count, 0, which
leaves out four cells that the legalization after the routed repair shifted by one site (*Release 1.3* record).

The cell area rose by 6,862 um2 and the workload power by 0.9 mW, with the spare cells and the repairs around
them; the shares were not separated. The static IR drop fell on both rails
against release 1.0. The worst VDD point is now a clock buffer at (931.92, 1,779.87) um in lane 0 and the worst
VSS point a leaf buffer at (453.00, 1,383.86) um, both 0.16% and 0.08% of the supply. The grid is that of
release 1.0, and the cause of the fall was not traced.

The guard revision's clock check reads a slow-corner skew of 0.601 ns (earliest register 2.119 ns) against
the base revision's 0.174 ns and the check's own bound of 0.65 ns. Sign-off's clock check passes on both. The
register at the early end was not identified for this record.

The stitch stage writes its database with nine buffers of the reset and scan-enable trees outside their groups'
regions, since the trees are built there, and the place stage regroups them. Every later stage wrote none
outside, and the clock tree stage regrouped 73.

Not run
-------

The kit's extra DRC rules were left out, as a release of over 10,000 cells leaves them out. The metal density
is checked by ``make density`` and ``make guard-density``, outside sign-off, and those were not rerun in this
build.
