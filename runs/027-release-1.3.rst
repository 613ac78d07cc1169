Release 1.3
===========

Release 1.3 delivers the three revisions again after two changes since release 1.2: the guard's new flops now
sit on clock leaves that drive scan flops alone (*Guard flops on clock leaves* record), and the hangover
revision has a bench run for each event that its hangover meets (*Hangover case runs* record). The base
revision's layout is that of releases 1.1 and 1.2. The guard revision's ECO and the hangover revision's
metal-only change were made again by the same scripts on the new databases.

The release is the layout of commit 8d31656, built from a clean checkout by ``make -j 6 signoff THREADS=4
RECORD=--record`` into an empty build folder in 86 minutes. Nothing else ran on the machine during the run. The
release runs followed on the same build, one at a time, and compared the figures that the recording runs had
just written into ``runs/signoff.csv``.

Verdicts
--------

.. code-block:: text

   make signoff (--record):
   SIGNOFF PASS yarraman_eq: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS yarraman_eq_guard: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS yarraman_eq_hangover: 31 passed; not applicable: levels, faults, record

   --release:
   SIGNOFF PASS yarraman_eq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS yarraman_eq_guard: 32 passed; not applicable: levels, faults
   SIGNOFF PASS yarraman_eq_hangover: 32 passed; not applicable: levels, faults

The project's own checks in the same run:

.. code-block:: text

   bench: 17 passed, 0 failed                 (hangover revision; 8 base and 9 guard runs also pass)
   four-state: 17 passed, 0 failed            (hangover revision; 8 and 9 for the others)
   bench-fails: 9 failed as they must, 0 did not   (hangover runs on the guard RTL)
   CLOCK CHECK PASS final      skew 0.174 ns slow, 0.091 ns fast
   CLOCK CHECK PASS layout     (guard) skew 0.175 ns slow, 0.090 ns fast
   CLOCK CHECK PASS layout     (hangover) skew 0.175 ns slow, 0.090 ns fast
   EQUIV PASS final (31 s), layout (31 s, guard), layout (29 s, hangover)
   SCAN SHIFT PASS, NETLIST FOUR-STATE PASS on the three routed netlists
   VIEWS CHECK PASS build/views, build/guard/views, build/hangover/views
   VIEWS REVISIONS PASS (twice: guard and hangover against base)

Worst paths
-----------

From sign-off's timing reports of the ``--record`` runs, ``func`` mode. The guard and hangover revisions read
the same paths:

======= ======== ============================================ ============================================
Check   Slack ns Startpoint                                   Endpoint
======= ======== ============================================ ============================================
setup   +0.175   ``g_lane[0].u_lane.u_ffe.back_select[0]``    ``g_lane[0].u_lane.u_store.write_hold[17]``
setup   +0.282   ``g_lane[0].u_lane.u_ffe.back_select[0]``    ``g_lane[0].u_lane.u_store.write_hold[216]``
setup   +0.306   ``g_lane[1].u_lane.u_ffe.back_select[0]``    ``g_lane[1].u_lane.u_store.write_hold[171]``
hold    +0.054   ``reg_addr[1]``                              ``u_regport.held_addr[1]``
hold    +0.054   ``smp_q[0]``                                 ``g_lane[0].u_lane.u_ctrl.sample_q[0]``
hold    +0.054   ``reg_wdata[2]``                             ``u_regport.held_wdata[2]``
======= ======== ============================================ ============================================

Setup is at the slow corner and hold at the fast corner. In release 1.2 the worst hold path of both revisions
was ``guard_written[3]`` to ``guard[3]`` of lane 1 at +0.029 ns, launched by one of the two early flops. It is
now above the ports' paths.

Timing with the fill
--------------------

``make guard-fill-timing`` and ``make hangover-fill-timing`` in the same run, the fill as grounded metal. The
two revisions read the same figures:

.. code-block:: text

   revision corner   mode     setup_ns    hold_ns
   guard    slow     func      +0.1468    +0.2155
   guard    slow     shift     +0.6113    +0.2155
   guard    typical  func      +1.5611    +0.1157
   guard    typical  shift     +2.8892    +0.1157
   guard    fast     func      +2.1461    +0.0534
   guard    fast     shift     +4.1443    +0.0534

The base revision reads +0.1587 ns of setup and +0.0532 ns of hold with fill, as in release 1.1.

Before and after
----------------

======================================= ================= ================= ================= =================
Figure                                  Guard, 1.2        Guard, 1.3        Hangover, 1.2     Hangover, 1.3
======================================= ================= ================= ================= =================
verdict, clean-checkout run             PASS              PASS              PASS              PASS
worst setup slack, without fill         +0.175 ns         +0.175 ns         +0.175 ns         +0.175 ns
worst hold slack, without fill          +0.029 ns         +0.054 ns         +0.029 ns         +0.054 ns
worst setup and hold slack, with fill   +0.153, +0.027 ns +0.147, +0.053 ns +0.158, +0.027 ns +0.147, +0.053 ns
sign-off's clock skew, ``clk``          0.619 ns          0.203 ns          0.619 ns          0.203 ns
clock check, slow skew                  0.601 ns          0.175 ns          0.601 ns          0.175 ns
static IR drop, VDD                     0.161%            0.159%            0.161%            0.159%
workload power, typical                 100.59 mW         100.59 mW         100.59 mW         100.60 mW
cell area                               1,924,135 um2     1,924,144 um2     1,924,135 um2     1,924,144 um2
cells added, moved (sign-off)           94, 4             95, 4             0, 0              0, 0
nets rerouted (sign-off)                308               305               32                32
bench runs of the revision              9                 9                 9                 17
======================================= ================= ================= ================= =================

Sign-off counts four cells as moved in the guard revision, in this release and in releases 1.1 and 1.2. They
are a buffer, a NOR gate, a flop and a tree buffer in one row at y = 1,443.96 um, each one site (0.48 um) to the
east, which the legalization after the routed repair's buffer insertion made. The records of releases 1.1 and
1.2 gave the stage's own count before that repair, none moved, and are corrected. The wire that the hangover
change adds is 164.7 um on Metal2, 353.5 um on Metal3, 36.5 um on Metal5 and 6.3 um less on Metal4, 548 um in
all, on 32 nets (``make hangover-wires``).

Not run
-------

The kit's extra DRC rules were left out, as a release of over 10,000 cells leaves them out. ``make signoff``
does not check the metal density. ``make guard-density`` and ``make hangover-density`` on this build pass, every
rule met but TM2.c, since TopMetal2 is left to the chip (Activ 35.72%, Metal1 47.16%, Metal5 45.05%, TopMetal1
35.78% in both). The base revision's density check was not run again on this build. The global route's
overflow of the base layout is that of release 1.1, 110 tracks.
