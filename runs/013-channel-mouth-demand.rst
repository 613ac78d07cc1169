Channel mouth demand
====================

The last global route of run G, from which the detailed router takes its guides, overflowed by 344 tracks,
227 of them within 60 um of the macro column's west edge (x = 975.36 um) at the top of each lane's DFE
channel. Two attempts in runs/010 changed capacity or the corner keep-outs, not the demand. This run counts
the demand at each channel mouth, finds two causes, and removes them.

Count
-----

``scripts/mouth_demand.py`` reads a placed DEF and counts, for each channel, the nets with a pin inside the
channel and a pin west of the column, against the tracks that cross the mouth on Metal3 and Metal5, the
horizontal layers, less the global router's layer adjustments. The TopMetal1 straps run upright and the macro
grid's Metal5 straps lie over the macros alone, so no strap runs along a mouth. The global router itself
counted 22 to 25 tracks a 7.2 um gcell edge at the mouths, about 1,400 over a DFE channel's 442 um, since the
via stacks that join the rails to the straps and the cells' pins take some of them.

On run G's clock-tree DEF (``python3 scripts/mouth_demand.py build/cts/yarraman_eq.def``):

.. code-block:: text

   lane  channel y um          height   Metal3   Metal5   demand  share  demand by class
   1       128.52-570.78       442.26      737      895     1269    78%  write-back, launch and capture 1007, DFE to lane logic 194, ...
   1       812.70-1028.16      215.46      359      436      480    60%  write-back, launch and capture 460, ...
   0      1270.08-1712.34      442.26      737      895     1281    78%  write-back, launch and capture 1014, DFE to lane logic 206, ...
   0      1954.26-2169.72      215.46      358      435      476    60%  write-back, launch and capture 456, ...

The DFE channels carried 1,281 and 1,269 nets, about 90% of what the router counted. The store's share was
larger than its registers explain. The lower pair's launch and write-back registers stand in the channel,
but the muxes ahead of them (the write-back select ``taps_dfe ? dfe_taps : ffe_taps`` with its hold loop, and
the launch data select with the synchronous clear) are unnamed cells of ``u_store`` that the floorplan put in
the lane band. So the DFE's taps left the channel for the write-back select and came back into
``write_hold``, and ``write_hold`` left again for the launch select and came back into ``launch_data``: four
crossings of 128 bits where one (the FFE's taps coming in) is needed. Of the rest, the DFE's tap traffic to
the upper pair's macros and its functional nets to the lane are needed while the DFE stands in the channel.

A second, smaller cause lay beside the column. With the strap offset of 13.6 um, a TopMetal1 strap stood at
x = 965.3 um, 10 um west of the column, with a via stack on every row beside the macros, just where the nets
between a lane's two channels pass the macros' west ends and turn into the mouths.

Changes
-------

- The floorplan moves each store cell whose loads all stand in one of the DFE channel's groups (its two bank
  strips and its interior) into that group, and follows the cone back in rounds until no cell moves: 1,994
  cells on both lanes. The upper pair's write-back registers stand in the band, so its muxes stay there. A
  first version moved the upper pair's muxes into its strips too (run H1). That pulled the upper pair's
  ``write_hold`` registers 100 um towards the strips, and the write-back path from the FFE missed setup by
  0.95 ns at the route stage, so it was dropped.
- The strap offset is 20.8 um, which puts that strap in the macro keep-out at x = 973.5 um. Beside the macros
  the rows are cut there, so it has no via stacks.
- Sign-off read two scan hops from the early-clocked capture registers of bank 1 into ``launch_data`` 0.012 ns
  short of hold at the fast corner in run H2, where the flow's repair had left 0.03 ns. Sign-off reads the fast
  corner's wires at minimum RC. The flow's hold margin is 0.06 ns.

Results
-------

The overflow is that of the route stage's last global route (``route: global route overflow``). Near the
column counts the overflow within 60 um west and 40 um east of its edge. Timing is the route stage's own and
sign-off's ``--only slack,electrical,clocks``, each at the slow corner for setup and over every corner for
hold.

====== ========================================== ======== ====== ============ ============= ===============
Run    Change                                     Overflow Near   DFE mouth    Route stage   Sign-off setup
                                                           column demand       setup / hold  / hold ns
====== ========================================== ======== ====== ============ ============= ===============
G      runs/007                                   344      227    1,281        +0.41 / -0.01 +0.231 / +0.050
H1     store cones into every column group        214      142    981          -0.95 / +0.01 not run
H2     store cones into the DFE channel only      136      95     962          +0.42 / +0.02 +0.206 / -0.012
H3     H2, strap offset 20.8 um                   114      51     not counted  +0.42 / +0.04 not run
H4     H3, hold margin 0.06 ns (committed)        165      67     984          +0.46 / +0.05 +0.296 / +0.052
====== ========================================== ======== ====== ============ ============= ===============

On run H4 sign-off's slack, electrical and clocks groups passed, with setup 0.065 ns and hold 0.002 ns better
than run G. The DFE mouths' demand fell by a quarter, to 60% of their tracks, and the overflow near the column by 70%
from run G to run H4. H4's hold buffers took back some of H3's gain. Of its 165 tracks, 109 lie in lane 0's logic between x = 700 and 1,000 um at
y = 1,400 to 1,800 um, where the FFE's and the store's nets meet below the top of the DFE mouth, 33 at the top of
lane 1's DFE mouth, and 23 elsewhere. Detailed routing ended with 0 router, antenna and wiring faults in every
run.

The overflow is not zero, so it stays listed in ``signoff/pending`` under ``global-route-overflow``. What is
left is spread over many gcells one or two tracks over, most of them in the lanes' logic, not at the mouths.
