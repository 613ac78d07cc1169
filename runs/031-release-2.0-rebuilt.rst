Release 2.0 rebuilt from a clean checkout
=========================================

The CI run of release 2.0 failed in sign-off's goal group on all three revisions, since the goals judge the
workload power budget and CI's layout groups left the power group out:

.. code-block:: text

   ERROR goals        5 of 6 items passed, 0 s
           error power_mw: this run measured no figure power_mw; it has bench_max_msym_per_s, ...

The layout groups that CI and ``make signoff-layout`` run (and their guard and hangover twins) now take the power
group too (commit acebad4). A clean clone of that commit, run by ``bash .ci/run`` with an empty home folder,
passed in 36 minutes with the goals met:

.. code-block:: text

   PASS  power        4 of 4 items passed, 549 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  power        4 of 4 items passed, 847 s     (guard)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  power        4 of 4 items passed, 810 s     (hangover)
   PASS  goals        8 of 8 items passed, 0 s

``make signoff`` now also runs the density check of the three revisions (commit 091af1b). Sign-off refuses
``--record`` and ``--release`` in one run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so a release calls ``make signoff`` twice on one build, first with ``RECORD=--record`` and then with
``RELEASE=--release``, as the Makefile and the README now say (commit 61bd3f5).

The run
-------

A clean clone of commit 61bd3f5 was built into an empty build folder by

.. code-block:: text

   make -j 4 signoff THREADS=4 RECORD=--record
   make signoff THREADS=4 RELEASE=--release

The RTL, the flow and the constraints are those of release 2.0 (commit bd016f0 and the hangover fix of commit
18bbc54). The first call built the three layouts and their views and passed every project check in 31 minutes,
and its three recording runs took 74 minutes more:

.. code-block:: text

   bench: 9 and 17 passed, 0 failed           (guard, hangover revisions)
   four-state: 8, 9 and 17 passed, 0 failed
   bench-fails: 9 failed as they must, 0 did not
   PROOF PASS eq_coef_store, eq_lane_ctrl, eq_ffe, eq_dfe_slicer
   CLOCK CHECK PASS final, layout (guard), layout (hangover)
   EQUIV PASS final (30 s), layout (31 s, guard), layout (29 s, hangover)
   SCAN SHIFT PASS, NETLIST FOUR-STATE PASS on the three routed netlists
   VIEWS CHECK PASS build/views, build/guard/views, build/hangover/views
   VIEWS REVISIONS PASS (twice)
   DENSITY PASS build/density, build/guard/density, build/hangover/density
   SIGNOFF PASS yarraman_eq: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS yarraman_eq_guard: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF PASS yarraman_eq_hangover: 31 passed; not applicable: levels, faults, record

The recording runs wrote ``runs/signoff.csv`` byte for byte as release 2.0 had: every figure of the three
revisions came out the same (78.67, 78.82 and 78.82 mW, setup +0.280, +0.252 and +0.251 ns, hold +0.023 ns).
The lock was not compared in the first two runs, as the clone's folder had no locked copy beside it until the
third run had started. The release runs compare it.

The second call ran the project's checks again on the same build, found every stage up to date, and ran the
three release runs in 92 minutes, with the lock compared and the figures held to the record:

.. code-block:: text

   SIGNOFF PASS yarraman_eq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS yarraman_eq_guard: 32 passed; not applicable: levels, faults
   SIGNOFF PASS yarraman_eq_hangover: 32 passed; not applicable: levels, faults

Density
-------

Every density rule of the kit is met but TM2.c, since TopMetal2 is left to the chip:

========== ======== ======== ========
Layer      Base     Guard    Hangover
========== ======== ======== ========
Activ      35.94%   35.94%   35.94%
GatPoly    21.41%   21.40%   21.40%
Metal1     47.15%   47.14%   47.14%
Metal2     44.19%   44.16%   44.16%
Metal3     43.68%   43.65%   43.65%
Metal4     43.04%   43.04%   43.04%
Metal5     46.68%   46.66%   46.66%
TopMetal1  35.84%   35.84%   35.84%
========== ======== ======== ========

Timing with the fill
--------------------

.. code-block:: text

   revision corner   mode     setup_ns    hold_ns
   base     slow     func      +0.1771    +0.1365
   base     fast     func      +2.3661    +0.0287
   guard    slow     func      +0.1599    +0.1362
   guard    fast     func      +2.3644    +0.0285
   hangover slow     func      +0.1586    +0.1362
   hangover fast     func      +2.3644    +0.0285

The hangover revision's slow-corner setup with the fill reads 1.2 ps less than in release 2.0's record, where
that revision was rebuilt from commit 61e5eed. Sign-off's own figures for it are the same in both runs.

Mutant survivors
----------------

Sign-off's mutant check of this commit leaves the five survivors of release 1.3, undecided by its proofs. Read
against the RTL, none of them can change an output or a register read:

======================================================= ===========================================================
Mutant                                                  Why no input shows it
======================================================= ===========================================================
bit 8 of the FFE update sum inverted in ``value >       a compare against 2^23 - 1 depends on bits 25 to 23 alone
26'sd8388607`` (``eq_ffe.sv``, line 295)
FFE tap 15's ``held_i`` never reset (line 338)          its gate opens only on a load or an update, and the next
                                                        burst's load writes it before a frame or a write-back reads it
the store's ``capture_load`` never reset                it copies ``idle_load``, which is reset, on the free clock,
(``eq_coef_store.sv``, line 342)                        and what it drives is held in reset for that edge
the DFE's ``k_load`` stuck at 1 (``eq_dfe_slicer.sv``,  ``k_i`` is read in frame cycles 21 and 31 only, and its
line 412)                                               inputs do not change between its load and those reads
bit 3 of ``since_symbol + 1`` stuck at 1                the count is read only at a completing sample, at least 30
(``eq_lane_ctrl.sv``, line 196)                         edges after the frame start, when both counts have reached
                                                        their end
======================================================= ===========================================================

Exploratory runs on sign-off's mutant bench caught none of them: bursts at the shortest gap with the modulation
changed on each, early samples at every offset, ``rst_n`` falling at each edge of a set's load, and taps loaded
at full scale with small steps. A control mutant failed 18 of 30 of the same random runs. No run was added to
the suite, as none catches anything. This is an argument from the RTL and not a proof.

What was not checked
--------------------

The kit's extra DRC rules were not run. No chip-level run has read the views.
