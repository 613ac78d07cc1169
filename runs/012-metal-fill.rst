Metal fill
==========

Every metal from Metal1 to TopMetal1 was below the kit's minimum density, because the layout had no fill
(*Metal density* run record). A fill stage now follows the GDS merge in both revisions: ``flow/fill.py`` reads
the streamed GDS and writes the filled one to ``build/fill/`` (base) and ``build/guard/fill/`` (guard
revision), and ``make gds`` and ``make guard-gds`` end there. Sign-off's DRC and LVS read the filled GDS.

Fill
----

On each layer the free area is the die less the layer's fill spacing around every wire, pin and the die edge,
less the SRAM outlines on the layers that the macro's LEF obstructs (Metal1 to Metal4). It is cut on a grid
into pieces, and pieces narrower than the smallest fill width, or whose corners come closer than that or than
the fill spacing, are dropped. The pieces are written as flat shapes on the fill datatype (22) into the top
cell. TopMetal2 is left empty for the chip. The stage works in tiles of about 200 um on 4 threads and takes
about a minute a revision.

========== ======== ============ ======= ======================================================
Layer      Spacing  Piece        Gap     Kit rules kept
========== ======== ============ ======= ======================================================
Metal1-3   0.42 um  4.58 um      0.42 um MFil.a1 and a2 (width 1.0 to 5.0), b (space 0.42), c
                                         (space to metal 0.42)
Metal4-5   0.42 um  4.0 um       1.0 um  the same
TopMetal1  3.1 um   5.0 x 10 um  3.1 um  TM1Fil.a and a1 (width 5.0 to 10), b (space 3.0), c
                                         (space to TopMetal1 3.0)
========== ======== ============ ======= ======================================================

The spacing column is kept to wires, pins and the die edge. Metal4 and Metal5 take a wider gap because their
free area is larger, and with 0.42 um they would come near the 60% maximum. In the first build, two Metal4
pieces had corners 0.9998 um apart across the piece (MFil.a1), because the width check's corner-to-corner
markers have no area and removed nothing until they were enlarged by 1 dbu.

Density
-------

The kit's density deck (``run_drc.py --density_only``, 4 threads, 9 to 10 minutes) on the filled GDS of each
revision. The figures before fill are the base revision's, from the *Metal density* run record:

========== ====== ======= ======= =========== ============
Layer      Min    Max     Before  Base        Guard
========== ====== ======= ======= =========== ============
Metal1     35%    60%     30.76%  47.07%      47.06%
Metal2     35%    60%     14.58%  43.73%      43.70%
Metal3     35%    60%     19.69%  42.99%      42.96%
Metal4     35%    60%     19.31%  42.68%      42.68%
Metal5     35%    60%     13.44%  46.13%      46.12%
TopMetal1  25%    70%     5.69%   36.05%      36.05%
TopMetal2  25%    70%     0.00%   0.00%       0.00%
Activ      35%    55%     35.84%  35.84%      35.85%
GatPoly    15%            21.33%  21.33%      21.32%
========== ====== ======= ======= =========== ============

No 800 x 800 um window breaks the local limits (MFil.h at 25%, MFil.k at 75%, AFil.g2 and g3), and the only
rule that fails is TM2.c:

.. code-block:: text

   Violated rules are : {'TM2.c'}

TopMetal2 belongs to the chip, whose fill must bring it to 25% over the block. The front-end layers meet their
rules without fill, Activ with 0.84 points to spare, and were not filled. ``[decks] density`` stays off in sign-off,
since the kit's density rules there would fail TM2.c on every block that leaves TopMetal2 to the chip. That
sign-off setting was not tried.

Sign-off
--------

``signoff run signoff/yarraman_eq.toml --only drc,lvs -j 4`` and the same for the guard revision, with
``files.gds`` on the filled GDS:

.. code-block:: text

   base:   PASS  drc          3 of 3 items passed, 898 s
           PASS  lvs          10 of 10 items passed, 1308 s
   guard:  PASS  drc          3 of 3 items passed, 926 s
           PASS  lvs          10 of 10 items passed, 1320 s

The filled GDS files were built again with the committed script after these runs, and their fill is the same
shape for shape (an XOR of every fill layer is empty).

The deck read 84,597 Metal1, 118,515 Metal2, 89,999 Metal3, 93,697 Metal4, 122,805 Metal5 and 24,675
TopMetal1 fill shapes in the base revision and ran MFil.c, MFil.a2, TM1Fil.c and TM1Fil.a1 on them. The kit's
extra rules are off in sign-off for this die, so the fill's smallest width, its space to other fill and its
smallest TopMetal1 width (MFil.a1, MFil.b, TM1Fil.a and TM1Fil.b) were checked with a short KLayout script
outside the project on both filled GDS files, with no marker.

Timing
------

The timing of both revisions was extracted without fill, and the SPEF of the views has none either. The margin
for it is the worst slack at sign-off: setup +0.231 ns (base) and +0.221 ns (guard) at the slow corner, hold
+0.050 ns at every corner (*Guard revision* run record).

An estimate of the coupling, from the extraction rules' own tables for a 0.2 um Metal3 wire over Metal2: a side
with no conductor within 2.5 um carries 0.049 fF/um, and a side that faces a conductor at 0.42 um carries
0.086 fF/um. Fill lines a wire only where the wire bordered at least 1.84 um of free space (two spacings and a
1 um piece), and there it adds up to 0.037 fF/um a side, about a fifth of an average routed wire (0.17 fF/um in
the platform's RC settings). Wires between neighbours at the routing pitch gain little sideways, and the fill's
23 to 33% cover of the layers above and below adds a few percent more.

To size it, the base revision's fill was loaded into the routed database as one grounded special net and
extracted by the layout tool with the rules of the views, and the layout tool then timed the block at the slow
corner (capacitance times 1.12) and the fast one (times 0.88), with and without it. These scripts stand outside
the project. Grounded fill is the worse case, because floating fill couples only in series with its own
capacitance to the rest.

========================================= ============== ==================
Figure (estimate)                         Without fill   With grounded fill
========================================= ============== ==================
capacitance of all nets                   1,403 pF       1,520 pF (+8.4%)
rise on a net: median, 90th, 99th pct     n/a            +5.8%, +22%, +47%
worst setup slack, slow                   +0.353 ns      +0.158 ns
worst register hold slack, fast, clk      +0.06 ns       +0.05 ns
========================================= ============== ==================

This session has no derates and none of sign-off's port rules, and it reads the layout tool's extraction, so its
slacks are not sign-off's. Its differences are taken as the fill's: about 0.20 ns of setup and 0.01 ns of hold.
On sign-off's figures that leaves an estimated +0.04 ns of setup on the base revision, +0.03 ns on the guard
revision and +0.04 ns of hold, so the margin covers the fill with little to spare. The worst setup paths stay in
the SRAM launch and read paths of the store (``launch_addr[25]``, ``read_word[16]``). As a check on the
sensitivity, the same session read sign-off's own SPEF files at +0.230 ns of setup, and at -0.165 ns with every
capacitance raised by 10%: the setup margin covers a rise of about 6% on the worst paths and no more.

Hand-off views
--------------

``make check-views`` and ``make guard-check-views`` now also hold the filled GDS in the views folder to the LEF
(outline, pin shapes, pin labels, fill on Metal1 to TopMetal1, nothing on TopMetal2), and the netlist there to
the routed one. Both revisions pass all 48 items. On a copy of the base views whose GDS had the ``smp_i[0]``
label moved 5 um north, the check failed on that item alone:

.. code-block:: text

   FAIL gds pin labels                 234 of 235 pins labelled inside their shapes, outside: ['smp_i[0]'], none: ['smp_i[0]']
   VIEWS CHECK FAIL /tmp/badviews: 1 items

Not run: sign-off's timing with the fill extracted, because sign-off extracts from the DEF, which carries no fill,
and the kit's extra DRC rules over the whole die, of which only the fill rules above were checked.

On the layout of the channel mouth work
---------------------------------------

The figures above are from the layout of commit 6951eee. The floorplan then changed (*Channel mouth demand*
run record), and the fill of the layout that both revisions signed off on (*Sign-off of both revisions* run
record, commit 2385b53) was measured again with the kit's density deck and the project's own density check
(``scripts/density_report.py``, which ``make density`` and ``make guard-density`` run, and which failed on the
unfilled GDS on M1.j to M5.j, M2Fil.h to M5Fil.h and TM1.c):

========== ======= =======
Layer      Base    Guard
========== ======= =======
Metal1     47.17%  47.16%
Metal2     43.90%  43.88%
Metal3     42.80%  42.77%
Metal4     41.49%  41.47%
Metal5     45.09%  45.06%
TopMetal1  35.84%  35.84%
TopMetal2  0.00%   0.00%
Activ      35.67%  35.68%
GatPoly    21.47%  21.46%
========== ======= =======

The only broken rule is TM2.c again. On that layout sign-off reads setup +0.296 ns (base) and +0.270 ns (guard)
and hold +0.052 ns. Taking the estimate above of 0.20 ns of setup and 0.01 ns of hold for the fill, which was
not measured again on this layout, leaves about +0.10 ns and +0.07 ns of setup and +0.04 ns of hold.
