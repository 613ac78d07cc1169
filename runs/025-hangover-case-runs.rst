Hangover case runs
==================

Until this record the hangover revision had one bench run of its own, the mixed run ``hangover``, in which every
case of the *Interface and register specification*, section "Hangover", shares one stream of bursts. It fails
on the guard revision at its first held symbol, so the later cases were never shown failing there by
themselves. The generator now writes eight more runs into ``tests/cases/hangover/``, one for each event of that
section's table that a bench can drive: consecutive trips, a GUARD write during a burst, a trip on the last
symbol, a hangover pending at the end, a burst abandoned by a start tag, a zero threshold, ``reg_rst_n`` and
``rst_n``. The abandoned burst had no run before. A dropped sample is left to the mixed run's spacing and the
protocol run, and no hangover run drops one.

The case runs come from the same function as the mixed run with a plan of their own, and the mixed run's
vectors are unchanged byte for byte. A plan may now name the near misses that its burst must expose, and the
generator retries the burst until they show in its outputs. Each run holds at least one symbol by the hangover
alone and is checked against the guard model, so each fails on the guard revision by itself.

Results
-------

``make hangover-bench`` and ``make hangover-bench-4state`` at 4 threads, on the hangover RTL:

.. code-block:: text

   pass hangover/hangover
   pass hangover/pairs
   pass hangover/write
   pass hangover/last
   pass hangover/pending
   pass hangover/abandoned
   pass hangover/zero
   pass hangover/reset_reg
   pass hangover/reset_main
   bench: 17 passed, 0 failed
   four-state: 17 passed, 0 failed

``make hangover-bench-guard`` on the guard RTL, which passes only when each run fails on a compared value:

.. code-block:: text

   fails as it must hangover/hangover: MISMATCH edge 3985 lane 0 sym_soft_i expected -144 seen -145
   fails as it must hangover/pairs: MISMATCH edge 3895 lane 0 sym_soft_i expected -389 seen -390
   fails as it must hangover/write: MISMATCH edge 2647 lane 0 sym_soft_q expected -112 seen -113
   fails as it must hangover/last: MISMATCH edge 2467 lane 0 sym_soft_q expected 138 seen 137
   fails as it must hangover/pending: MISMATCH edge 2497 lane 0 sym_soft_i expected -130 seen -131
   fails as it must hangover/abandoned: MISMATCH edge 2467 lane 0 sym_soft_i expected -139 seen -138
   fails as it must hangover/zero: MISMATCH edge 2857 lane 0 sym_soft_q expected 128 seen 127
   fails as it must hangover/reset_reg: MISMATCH edge 2305 lane 1 sym_soft_q expected -119 seen -118
   fails as it must hangover/reset_main: MISMATCH edge 3500 lane 1 sym_soft_i expected 209 seen 207
   bench-fails: 9 failed as they must, 0 did not

Near misses in the RTL
----------------------

The four near misses of the *Hangover revision bench* record were built again into copies of the hangover RTL
in the build folder and run in Verilator on every hangover run. The table gives the runs that fail:

===================================================== =========================================================
Change to the copy                                    Runs that fail
===================================================== =========================================================
no clear at ``burst_start``                           hangover, pending, abandoned, zero
``hangover <= guard_skip & ~hangover``                hangover, pairs
a second register, a hangover of two symbols          all nine
``hangover <= magnitude > guard``                     hangover, zero
===================================================== =========================================================

Each copy fails the run of its case. The first version of the abandoned run, whose burst ended with a trip at
update 39 and m(39) <= T, passed on the copy without the clear at ``burst_start``, and so does the ``last`` run.
After the last symbol the RTL's register holds the skip that m(39) gives, which is 0 in those runs, so nothing
is left to carry. The model's near miss counts the trip at update 39 as a hangover left behind, which a design
with another register structure could carry. The abandoned run now ends its burst with m(39) > T as well, and
fails on that copy. The ``last`` run stays as the specification's case, and the copy without the clear passes
it. The copy that drops the clear at ``rst_n`` was not built, since a start tag clears the register before any
run can see it.

Sign-off
--------

Sign-off's bench takes twelve runs at most, and the hangover revision's list already held the nine of the guard
revision with the mixed run in place of the guard run. Three case runs were added to it (``pairs``, ``pending``
and ``abandoned``, the ones that expose the most near misses), and the other five run in ``make hangover-bench``,
in CI and in ``make signoff``. The first try with all eight stopped the design check (``bench/runs: 17 runs (at
most 12)``).

A partial run of the hangover configuration on the release 1.2 build, ``--only
lock,design,bench,coverage,mutants,gatesim``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 59 s
   PASS  gatesim      24 of 24 items passed, 382 s
   PASS  mutants      2 of 2 items passed, 688 s
   SIGNOFF PARTIAL yarraman_eq_hangover (not signed off): 6 passed; not run: size, equiv, rtl, ...

Line and branch coverage (99.68% and 99.71%) and the mutant scores (26 of 30, and 18 of 20 in control logic)
are those of release 1.2. The three added runs reach no line that the others missed, and catch no mutant that
they let through.

Not run
-------

The partial run above was made on the release 1.2 build. The whole sign-off of the hangover revision with the
new runs followed in release 1.3 (*Release 1.3* record). The copies of the RTL are not kept, and their table
above comes from one build of them.
