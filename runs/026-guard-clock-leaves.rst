Guard flops on clock leaves
===========================

The guard revision's clock check had read a slow-corner skew of 0.601 ns since release 1.1, against 0.174 ns on
the base revision and the check's own bound of 0.65 ns, and the hangover revision inherited it. The cause had not
been traced (*Release 1.1* record).

Cause
-----

The registers at the early end of the spread are two of the guard's new flops in lane 1, 0.43 ns ahead of every
other register at the slow corner:

.. code-block:: text

   2.119  g_lane[1].u_lane.u_ctrl.guard[2]$_DFFE_PN0P_/CLK
   2.120  g_lane[1].u_lane.u_ctrl.guard_written[3]$_DFFE_PN0P_/CLK
   2.546  g_lane[0].u_lane.u_cmul.g_mul[3].g_nibble[0].re[15]$_DFF_PN0_/CLK   (earliest register of the base)

Both had joined ``clknet_leaf_26_clk``. The ECO stage took every net that the tree builder names
``clknet_leaf_*`` as a leaf, but 28 of the tree's 1,103 nets of that name belong to the tree above the clock
gates and drive clock gates and buffers (``clknet_leaf_26_clk`` drives four ``buf_16`` and two ``slgcp_1``).
A flop on one of them misses the gate and the gated branch below it. The lane 1 leaves nearer the flops' anchor
already had eight loads, so the nearest net with a load to spare was this one, 72 um away.

Fix
---

The ECO stage now takes a leaf only when all of its loads are scan flops. The two flops went to
``clknet_leaf_120_clk`` and ``clknet_leaf_116_clk``, and ``guard[3]`` of lane 1 moved to the leaf that
``guard[2]`` now uses. Nothing else in the stage changed, and the hangover revision's metal-only change was
made again on the new routed database by the same script, with the same spares.

====================================== ================= =================
Figure (the ECO stage's own run)       Before            After
====================================== ================= =================
clock check, slow skew                 0.601 ns          0.175 ns
clock check, fast skew                 0.251 ns          0.090 ns
earliest register, slow                2.119 ns          2.549 ns
cells added, with the repair's         94                95
old cells moved                        0                 0
router, antenna and wiring faults      0                 0
equivalence proof (``guard-checks``)   pass              pass, 21 s
hangover clock check, slow skew        0.601 ns          0.175 ns
hangover nets routed again             32                30
====================================== ================= =================

The one more cell is a buffer that the routed repair's design step inserted on a long net. The sign-off figures
of both revisions on the new databases are in the *Release 1.3* record.
