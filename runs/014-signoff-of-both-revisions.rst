Sign-off of both revisions
==========================

``make -j2 signoff RECORD=--record`` ran on a fresh clone of commit 2385b53, with an empty build folder and the
thread count pinned at 4 (``THREADS`` in the tool include). It rebuilt both revisions from synthesis to the
filled GDS and the views, ran the project's own checks, and then the whole sign-off run of each revision, which
wrote ``runs/signoff.csv``. The flow reproduced the routed DEF of run H4 (*Channel mouth demand* run record)
byte for byte. The run took 50 minutes.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS yarraman_eq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS yarraman_eq_guard: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The clone stood outside the project's folder, where sign-off finds no locked limits to compare, so ``lock``
was not applicable there. The locked limits are the ones that the configurations include, and ``signoff lock``
passes in the project. ``record`` wrote the figures instead of comparing them. The release runs (*Release 1.0*
run record) judge both.

The project's own checks passed on both revisions in the same run: the floorplan and clock checks, the scan
shift through all nine chains, the four-state run of each routed netlist, the equivalence proofs (25 s and
27 s) and the views checks, filled GDS included.

Worst paths
-----------

From sign-off's timing reports, over both modes and every corner:

============ ======= ======== ============ ======== ====================================== ========================================
Revision     Check   Slack ns Corner       Mode     Startpoint                             Endpoint
============ ======= ======== ============ ======== ====================================== ========================================
base         setup   +0.296   slow         func     ``g_lane[1].u_lane.u_ffe.back_select   ``g_lane[1].u_lane.u_store.write_hold
                                                    [1]``                                  [48]``
base         setup   +0.301   slow         func     ``u_rst_store.chain[1]``               ``g_lane[1].u_lane.u_store.launch_data
                                                                                           [99]``
base         setup   +0.302   slow         func     ``g_lane[1].u_lane.u_ffe.back_select   ``g_lane[1].u_lane.u_store.write_hold
                                                    [0]``                                  [172]``
base         hold    +0.052   fast         func     ``reg_wdata[29]``                      ``u_regport.held_wdata[29]``
base         hold    +0.052   fast         shift    ``reg_wdata[29]``                      ``u_regport.held_wdata[29]``
base         hold    +0.054   fast         func     ``reg_addr[11]``                       ``u_regport.held_addr[11]``
guard        setup   +0.270   slow         func     ``g_lane[1].u_lane.u_ffe.back_select   ``g_lane[1].u_lane.u_store.write_hold
                                                    [1]``                                  [48]``
guard        setup   +0.289   slow         func     ``g_lane[1].u_lane.u_ffe.back_select   ``g_lane[1].u_lane.u_store.write_hold
                                                    [0]``                                  [172]``
guard        setup   +0.294   slow         func     ``u_rst_store.chain[1]``               ``g_lane[1].u_lane.u_store.launch_data
                                                                                           [99]``
guard        hold    +0.052   fast         func     ``reg_wdata[29]``                      ``u_regport.held_wdata[29]``
guard        hold    +0.052   fast         shift    ``reg_wdata[29]``                      ``u_regport.held_wdata[29]``
guard        hold    +0.054   fast         func     ``reg_addr[11]``                       ``u_regport.held_addr[11]``
============ ======= ======== ============ ======== ====================================== ========================================

The worst setup paths are the write-back select from the FFE's group counter into the hold registers, and the
synchronous clear of the launch registers from the store's reset synchronizer. The worst hold paths are
register-port inputs, which the port budget allows to change at the clock edge.

Before and after
----------------

Against the last whole sign-off runs (*Guard revision* run record, tree of commit 293a191):

======================================= =============== =============== =============== ===============
Figure                                  Base, before    Base, after     Guard, before   Guard, after
======================================= =============== =============== =============== ===============
verdict                                 OPEN            PASS            OPEN            PASS
worst setup slack                       +0.231 ns       +0.296 ns       +0.221 ns       +0.270 ns
worst hold slack                        +0.050 ns       +0.052 ns       +0.050 ns       +0.052 ns
static IR drop, VDD / VSS               0.11% / 0.13%   0.27% / 0.13%   0.11% / 0.13%   0.27% / 0.13%
workload power, typical                 99.83 mW        99.51 mW        100.00 mW       99.66 mW
cell area                               1,957,170 um2   1,915,248 um2   1,959,060 um2   1,917,269 um2
signal wire length                      7.80 m          7.59 m          7.82 m          7.61 m
endpoints under an exception            26,576          25,552          26,608          25,584
last global route overflow              344 tracks      165 tracks      (base's)        (base's)
ECO cells added                                                         84              94
DRC input                               unfilled GDS    filled GDS      unfilled GDS    filled GDS
======================================= =============== =============== =============== ===============

The guard ECO added 94 cells (90 of the guard, eight of them the magnitude buffers, and 4 from the repair), and
the repair on extracted wires moved two old cells by under 1 um, which sign-off's frozen check counts (limit
1,500). The guard revision's worst setup path is the base revision's, read 0.026 ns slower there. The cause was not
traced.

The VDD drop rose because the VDD strap that now stands in the macro keep-out has no via stacks beside the
macros, so the rails there are fed from the strap 75.6 um west alone. The worst point is a clock buffer at
(965.52, 1,115.61) um, beside lane 1's upper macro. It is a tenth of the limit.

What was not run
----------------

The kit's extra DRC rules were left out, as a release of over 10,000 cells leaves them out. Timing was
extracted without the fill (*Metal fill* run record). The metal density is checked by the project's own
``make density`` and ``make guard-density``, not by sign-off, since the kit's density rules include
TopMetal2, which the chip fills.
