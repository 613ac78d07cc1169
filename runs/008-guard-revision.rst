Guard revision
==============

The impulse-noise guard was added as a functional ECO on the routed database of run G (runs/007), with the
RTL frozen at commit 5d7550f. The RTL change is ``eco/guard.patch`` on ``eq_lane_ctrl``, and the ECO stage
(``flow/guard.tcl``) draws the same logic into the frozen layout gate by gate. The *Block specification*,
section "Guard revision", gives the design and its cell count.

Function
--------

The reference model carries both revisions, and ``tests/cases/guard/`` holds the guard revision's register
run and a guard run of 12,000 edges: four bursts a lane of 50 symbols with large spikes in the samples,
thresholds 0, 1, 2, 7, 9 and 15, GUARD writes during bursts that take effect at the next start tag, and 126
register accesses. The generator fails unless every burst's outputs differ from those of five wrong readings of
the rule (no guard, skip at m >= T, skip at m > T + 1, T = 0 taken as a threshold, a write that takes effect at
once), and unless every threshold from 1 to 14 that it uses skips a symbol and adapts another.

======= === ======== ========
Lane    T   Skipped  Adapted
======= === ======== ========
0       0   0        49
0       2   12       37
0       9   4        45
0       15  0        49
1       15  0        49
1       7   7        42
1       1   32       17
1       0   0        49
======= === ======== ========

On the base RTL the guard run fails, first at the register read (``MISMATCH edge 305 lane 1 GUARD expected
0x0000000f seen 0x00000000``) and then at the first skipped symbol (``MISMATCH edge 5140 lane 0 sym_soft_i
expected -2 seen -3``). On the patched RTL all nine runs of the guard revision pass (``make guard-bench``).

ECO runs
--------

The stage locks every old cell, places the 82 new cells beside the cells they connect to, joins the new flops
to ungated ``clk`` leaves and to reset and scan-enable tree nets with a load to spare, chains them ahead of
``mu_ffe[0]`` in each lane, and routes the touched nets again. Each flop found a leaf of seven loads whose
buffer lies 7 to 82 um from ``mu_ffe[0]``.

The first run named the new flops with bare brackets, while the database keeps the brackets of synthesis's
names escaped. Its layout was clean to the router and proved equal to the patched RTL, but sign-off's
extraction found no parasitics on the 72 nets that touch the new flops, and it read a hold miss on one chain
link between two of them:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 72 of 127500 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  slack        37 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.043047 ns, g_lane[0].u_lane.u_ctrl.guard_written[2]$_DFFE_PN0P_/Q
         to g_lane[0].u_lane.u_ctrl.guard[2]$_DFFE_PN0P_/SCD

With escaped names (commit d9730a2) the same groups pass:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
         note: clock_tree: frozen.except allows 16 changes
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed

============================== =============== ===============
Figure                         Base (run G)    Guard revision
============================== =============== ===============
cells added, removed, resized  n/a             84, 0, 0
cells moved                    n/a             0 (limit 1,500)
nets routed again              n/a             278
setup slack, slow              +0.231 ns       +0.221 ns
hold slack, all corners        +0.050 ns       +0.050 ns
scan flops, chains             13,226, 9       13,242, 9
router, antenna, wiring faults 0, 0, 0         0, 0, 0
equivalence to its RTL         110 to 170 s    110 s
============================== =============== ===============

Of the 84 added cells, 82 are the guard's logic and two are buffers from the repair on extracted wires. The
routed ECO takes about four minutes. The project's own checks pass on the guard netlist (``make
guard-checks``): the equivalence proof, the scan shift through all nine chains, the four-state run, and the
clock check (skew 0.517 ns slow and 0.371 ns fast, against 0.489 and 0.358 before). The rise in skew and in the
mean fast-corner insertion delay (1.133 ns against 1.055) was later found to be the check's own: on the guard
revision's database it timed placement estimates instead of extracted wires. Extracted, the guard revision's
tree gives the base revision's figures within 0.004 ns, and the check now extracts that database too.

Full sign-off of both revisions
-------------------------------

``make signoff`` on the tree of commit 293a191 rebuilt both revisions' GDS and views, ran the project's own
checks on both (floorplan, clock, scan shift, equivalence, four-state bench and netlist runs, and the guard
revision's bench), all passing, and then signed off both revisions with ``--record``:

.. code-block:: text

   SIGNOFF OPEN yarraman_eq (not signed off): 28 passed; open: goals
   SIGNOFF OPEN yarraman_eq_guard (not signed off): 29 passed; open: goals
   OPEN  goals        3 of 4 items passed
         fail bench_msym_per_s: 10.241 (at least 20.48)

The guard revision's one open item is the same throughput goal as the base revision's, with its own row in
``signoff/pending``. Its ECO goals pass (84 cells added against 150, none moved against 1,500), and so do the
frozen check, DRC and LVS (the kit's main rules), static IR drop (0.134%), power (100.00 mW against 99.83),
coverage (99.68% of lines, 99.70% of branches) and the mutants (26 of 30, 18 of 20 in control logic).

In the same run the base revision's equivalence proof was left undecided after its first 600 s and proved on
the second attempt (1,031 s in all). The checker now runs on 8 threads (commit ee5895c).

Not run: the kit's extra DRC rules and its density rules (see *Metal density*).

Hand-off views
--------------

``make check-views`` (``scripts/check_views.py``) holds each revision's views to its routed netlist and DEF:
the LEF's outline, pins and directions, each timing model's voltage, cell, pins, output arcs and input
setup and hold checks, a clock-to-output delay that falls from slow to typical to fast, and the pin order.
Both revisions pass all 40 items. On a copy with ``reg_ack`` taken out of the LEF and the slow model written
over the fast one (with the fast voltage), it failed on exactly those two:

.. code-block:: text

   FAIL lef pins                       232 signal pins and 2 supplies, differ from the netlist at ['reg_ack']
   FAIL func corner delays             sym_valid[0] clock to output, latest: slow 4.357 ns, typical 2.853 ns, fast 4.357 ns
   VIEWS CHECK FAIL /tmp/badviews: 2 items

No chip-level run has read the views, and sign-off reads none of them.
