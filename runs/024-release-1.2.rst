Release 1.2
===========

Release 1.2 delivers the three revisions: base, guard and hangover. It is the layout of commit a6a6c69, built
from a clean checkout by ``make -j 6 signoff THREADS=4 RECORD=--record`` into an empty build folder. The base
and guard layouts are those of release 1.1, and the hangover revision is the metal-only change of the
*Hangover metal-only change* record, made again by the ECO stage in this build.

Two earlier attempts were stopped on faults of the Makefile under ``make -j``, each mended before the run began
again from an empty build folder:

* The first was stopped a minute in, when a reading of the Makefile showed that the ECO's cone and the
  hangover checks would each start a synthesis run of their own into the hangover revision's folder. One rule
  now synthesizes the revision (commit 1fdaf85).
* The second stopped after ten minutes: the hangover runs on the guard RTL rebuilt the simulator in the guard
  bench's folder while the guard bench was running it (``build/guard/bench/obj/sim: Permission denied``).
  They now have a bench folder of their own (commit a6a6c69).

The run passed the project's own checks and then the whole sign-off run of each revision, whose figures it
wrote into ``runs/signoff.csv`` (commit fc2d365). The release runs followed on the same build, one at a time.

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

The project's own checks on the hangover revision in the same run:

.. code-block:: text

   EQUIV PASS layout (26 s, 661065807 steps)
   CLOCK CHECK PASS layout
   NETLIST FOUR-STATE PASS build/hangover/layout/yarraman_eq.v
   SCAN SHIFT PASS build/hangover/layout/yarraman_eq.v (5 s)
   VIEWS CHECK PASS build/hangover/views
   VIEWS REVISIONS PASS
   bench: 9 passed, 0 failed           (hangover bench, and the guard bench beside it)
   hangover-bench-guard: fails as it must hangover/hangover: MISMATCH edge 3985 lane 0 sym_soft_i expected -144 seen -145

Worst paths of the hangover revision
------------------------------------

From sign-off's timing reports of the ``--record`` run, ``func`` mode:

======= ======== ============================================ ============================================
Check   Slack ns Startpoint                                   Endpoint                                    
======= ======== ============================================ ============================================
setup   +0.175   ``g_lane[0].u_lane.u_ffe.back_select[0]``    ``g_lane[0].u_lane.u_store.write_hold[17]`` 
setup   +0.284   ``g_lane[0].u_lane.u_ffe.back_select[0]``    ``g_lane[0].u_lane.u_store.write_hold[216]``
setup   +0.304   ``g_lane[1].u_lane.u_ffe.back_select[0]``    ``g_lane[1].u_lane.u_store.write_hold[171]``
hold    +0.029   ``g_lane[1].u_lane.u_ctrl.guard_written[3]`` ``g_lane[1].u_lane.u_ctrl.guard[3]``        
hold    +0.053   ``smp_q[0]``                                 ``g_lane[0].u_lane.u_ctrl.sample_q[0]``     
hold    +0.054   ``reg_addr[1]``                              ``u_regport.held_addr[1]``                  
======= ======== ============================================ ============================================


Timing with the fill
--------------------

``make hangover-fill-timing`` in the same run, the fill as grounded metal:

.. code-block:: text

   revision corner   mode     setup_ns    hold_ns
   hangover slow     func      +0.1575    +0.2017
   hangover slow     shift     +0.6133    +0.2016
   hangover typical  func      +1.5672    +0.0893
   hangover typical  shift     +2.8903    +0.0893
   hangover fast     func      +2.1498    +0.0270
   hangover fast     shift     +4.1449    +0.0270


Hangover against guard
----------------------

From the ``--record`` runs of both revisions on this build:

=============================== ================ ================
Figure                          Guard            Hangover
=============================== ================ ================
worst setup slack               +0.1749 ns       +0.1749 ns
worst hold slack                +0.0286 ns       +0.0285 ns
static IR drop, VDD             0.161%           0.161%
static IR drop, VSS             0.079%           0.079%
workload power, typical         100.59 mW        100.59 mW
cell area                       1,924,135 um2    1,924,135 um2
signal wire length              7.5263 m         7.5268 m
=============================== ================ ================


Not run
-------

The kit's extra DRC rules were left out, as a release of over 10,000 cells leaves them out. ``make signoff``
does not check the metal density. ``make hangover-density`` on this build passes, every rule met but TM2.c,
since TopMetal2 is left to the chip (Metal4 42.52%, Metal5 45.05%, TopMetal1 35.78%). The base and guard
revisions' density checks were not run again on this build.

The guard and hangover revisions' sign-off runs with ``--record`` were started by hand on the build of the
``make signoff`` run, with the commands that its recipe runs, after the recipe's guard run was stopped by the
machine running out of memory. A second job on the same machine, a CI rehearsal in another folder, had taken
the memory, and it was stopped too. The base revision's run in the recipe had passed.
