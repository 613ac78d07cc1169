Runs
====

One row a run that decided something. WNS and TNS are for ``clk`` at the slow corner in the ``func`` mode.
Records of each run are in the files named in the first column.

=============================== ========== ======= ======== ========= ======== ======== ==========
Run                             Stage      WNS ns  TNS ns   Hold ns   Overflow DRC      Cells
=============================== ========== ======= ======== ========= ======== ======== ==========
001-trial-synthesis (LANES = 4) synthesis  -1.40   n/a      n/a       n/a      n/a      201,421
001-trial-synthesis (LANES = 2) synthesis  -0.99   -1,252   n/a       n/a      n/a      95,622
=============================== ========== ======= ======== ========= ======== ======== ==========
