Hangover revision bench
=======================

The hangover revision is the guard revision with one register a lane, ``hangover``, from ``eco/hangover.patch``
applied after ``eco/guard.patch``. The patch was checked against the model's update numbering before the model
was changed. ``hangover`` loads the guard's skip at frame cycle 23 of symbol n, in the cycle in which the update
enable takes the skip of symbol n + 1, so it holds the updates of symbol n + 2. ``burst_start`` clears it, and
no start tag can be taken before cycle 23 of the previous burst's last frame, an abandoned burst's included,
since ``since_end`` counts 30 edges from the end or from the abandoning start tag. ``core_rst_n`` clears it,
and ``reg_rst_n`` does not reach it. No disagreement with the intended rule and no hazard was found.

The reference model carries the revision, and ``tests/cases/hangover/`` holds its run of 12,000 edges, seven
bursts with 124 register accesses (*Test vectors*, section "Hangover revision"). The register run of the guard
revision serves unchanged, since the hangover cannot be read and that run never trips the guard. The generator
checks this by comparing the two revisions' files.

Results
-------

``make hangover-bench`` and ``make hangover-bench-4state`` run the nine runs of the guard revision with the
hangover run in place of the guard run, on the hangover RTL:

.. code-block:: text

   pass hangover/hangover
   bench: 9 passed, 0 failed
   four-state: 9 passed, 0 failed

``make hangover-bench-guard`` runs the hangover run on the guard RTL, and passes only if it fails there on a
compared value:

.. code-block:: text

   fails as it must hangover/hangover: MISMATCH edge 3985 lane 0 sym_soft_i expected -144 seen -145
   bench-fails: 1 failed as they must, 0 did not

Edge 3985 is the output of symbol 14 of lane 0's first burst, whose updates are held only by the hangover that
the trip at update 13 restarted. The other targets still pass:

============================ ======================================
Target                       Result
============================ ======================================
``make model``               26 of 26 checks passed
``make cases-check``         no difference
``make bench``               8 passed, ``msym_per_s`` 10.241
``make guard-bench``         9 passed, ``msym_per_s`` 10.241
``make bench-4state``        8 passed
``make guard-bench-4state``  9 passed
============================ ======================================

Four of the near misses were also built by hand into copies of the hangover RTL in the build folder and run on
the hangover vectors in Verilator. Every one fails:

=============================================== ======================================================= =============
Change to the copy                              First mismatch                                          Symbol
=============================================== ======================================================= =============
no clear at ``burst_start``                     edge 6025 lane 0 ``sym_soft_q`` expected 2 seen 1       1 of burst 2
``hangover <= guard_skip & ~hangover``          edge 3985 lane 0 ``sym_soft_i`` expected -144 seen -145 14 of burst 0
a second register, a hangover of two symbols    edge 4405 lane 0 ``sym_soft_i`` expected -369 seen -368 28 of burst 0
``hangover <= magnitude > guard``               edge 6085 lane 0 ``sym_soft_i`` expected 1 seen 0       3 of burst 2
=============================================== ======================================================= =============

The four-state bench now runs on the build's thread count, which was left to the simulator before.

Not run
-------

No synthesis, equivalence proof, layout or sign-off check of the hangover revision was run, and the sign-off
command has no configuration that names ``eco/hangover.json`` yet. The directed cases of the testbench were
not needed, because ``X`` lines express both resets. A hangover that survived ``rst_n`` would still be cleared
by the next start tag, so no run can tell the reset's clear from the start tag's, and the RTL change that drops
the reset was not tried. The hangover runs are not part of ``make ci``.
