Fill keep-away and the guide route
==================================

Release 2.3 met every sign-off target, but the project's fill timing read the guard and hangover revisions
0.026 and 0.028 ns short of setup at the slow corner with the metal fill as grounded metal, and the route
stage's last global route overflowed by 103 tracks, against 84 on release 2.0 (runs/034). The RTL, constraints,
outline, pins, grid, placement and clock tree did not change. Two flow steps were mended and the three revisions
were laid out again, which forms release 2.4.

Fill keep-away
--------------

The fill stage fills each layout once as a trial, times the trial at every corner and mode, and keeps the final
fill 5 um clear of the nets that the trial's timing names. That timing named the nets of one path an endpoint,
the worst, for the endpoints within 0.1 ns of zero. A second path into the same endpoint was not named, and the
final fill went next to it. On release 2.3's guard layout the trial's worst path into lane 0's
``read_word[31]`` came from ``g_bank[0].held[63]`` (-0.200 ns with the trial fill). Its nets were kept clear,
and the path from ``g_bank[1].held[63]`` (-0.130 ns in the trial), which shares only the last gate, was not.
With the final fill it read -0.026 ns.

The trial's timing now names every net whose driver's setup slack is within 0.1 ns of zero at any corner and
mode. A path's slack bounds the slack of every pin on it, so every net of every path under 0.1 ns is named, the
clock nets of its launch included. The final fill is cut on the same grid from less free area, so a path that
meets with the trial fill can be expected to meet with the final fill, and a path that does not has all its nets
clear of the final fill. The fill timing of the final fill checks both. The
two test ports, ``scan_en`` and ``test_mode``, read a slack of 0 under case analysis and are named too, which
keeps the fill off their port nets alone.

On release 2.3's own routed layouts, filled again with the mended keep-away:

==================== ======================== ======================== ========================
Revision             Nets named (slow, func)  Setup with the fill,     Setup with the fill,
                                              release 2.3              mended keep-away
==================== ======================== ======================== ========================
base                 70                       +0.088 ns                +0.117 ns
guard                70                       -0.026 ns                +0.109 ns
hangover             70                       -0.028 ns                +0.109 ns
==================== ======================== ======================== ========================

The 70 named nets of each revision include 34 clock nets and the two test ports. Hold with the fill stayed at
+0.097 ns in all three.

Guide route
-----------

The detailed router takes its guides from a whole new global route at the end of the route stage. On release
2.3 that route ended 103 tracks over the adjusted capacity on 88 gcell edges, and the router stopped there
because every such edge still had free tracks (``GRT-9010 ... all have free tracks``). Of the 103 tracks, 56 lay
in the column of gcells at x = 964.8 to 979.2 um, just west of the macro column, at the top of each DFE channel's
mouth (y = 1,656 to 1,713 um in lane 0 and 518 to 590 um in lane 1). The nets there are the capture registers of
the upper bank of the DFE channel (``g_bank[1].held`` in lane 0), which load the FFE's taps and feed the
register read-back select west of the mouth, and the FFE's taps on their way into the channel's write-back
select. The corner keep-out above those gcells holds no cell, so the demand there is wire alone. The route
stage's repairs name ``read_word`` and ``write_hold`` registers as their worst ends, and the global router weights
each net by its slack, so these nets kept their direct ways through the corner.

Two changes to the last global route were tried on the clock tree stage's database of release 2.3:

====================================== ================ =============================================
Last global route                      Overflow         Note
====================================== ================ =============================================
as in release 2.3                      103 tracks       ended after 46 rounds, GRT-9010
-congestion_iterations 200             103 tracks       ended after the same 46 rounds, GRT-9010
-critical_nets_percentage 0            68 tracks        no net weighted by slack (committed)
====================================== ================ =============================================

A larger limit on the rounds changed nothing, since the router ends on free tracks, not on the limit. With no
net weighted by slack, the same route overflows by 68 tracks, 41 of them in the gcells beside the macro column.
The route stage's earlier global routes, which its repairs estimate from, keep the weighting. The detailed
router and the repairs after it time the result.

The new guides cost timing that the closing stage then bought back. The route stage ended at +0.43 ns of setup
by the flow's own extraction (+0.41 ns on release 2.3), but the closing stage, which repairs on its own
extraction to a 0.4 ns margin, found 279 ends under the margin (95 on release 2.3, where resizing 211 cells
sufficed), inserted 4,381 buffers and resized 4,216 cells (1.4% of the cell area), and ended at +0.67 ns (+0.62 ns
on release 2.3). So the routed base revision has 131,818 cells without fillers against 127,402, and draws
0.96 mW more on the workload.

Release 2.4
-----------

A clean clone of commit 2655877 was built into an empty build folder by ``make -j 4 signoff THREADS=4
RECORD=--record``. Every project check passed, and the base revision's sign-off run then failed two groups:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail pending: 2 pending rows are not on the locked list: global-route-overflow, fill-setup
   FAIL  rebuilt      1 of 10 items passed, 2 s
           fail views/base/yarraman_eq.lef: differs from build/views/yarraman_eq.lef

The committed views were release 2.3's, and the new routing changed the LEF's antenna areas and the models. The
views of this build were committed (``make commit-views``) and both pending rows were taken out, since the
locked list no longer admits them (commit 3a08ab2). The same command on the same build, where no stage ran
again, passed every project check and the three recording runs:

.. code-block:: text

   SIGNOFF PASS yarraman_eq: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS yarraman_eq_guard: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS yarraman_eq_hangover: 31 passed; not applicable: levels, faults, record

The release runs were then made on the same build, ``signoff run signoff/NAME.toml --release -j 14`` for each
revision in turn, with the lock compared and the figures held to the record (the guard and hangover runs took 56
minutes each):

.. code-block:: text

   SIGNOFF PASS yarraman_eq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS yarraman_eq_guard: 32 passed; not applicable: levels, faults
   SIGNOFF PASS yarraman_eq_hangover: 32 passed; not applicable: levels, faults

========================== ========================== ==========================
Figure                     Release 2.3                Release 2.4
========================== ========================== ==========================
setup, base (sign-off)     +0.257 ns                  +0.239 ns
hold, base (sign-off)      +0.100 ns                  +0.100 ns
setup with fill, base      +0.088 ns                  +0.176 ns
setup with fill, guard     -0.026 ns                  +0.046 ns
setup with fill, hangover  -0.028 ns                  +0.044 ns
hold with fill             +0.097 ns                  +0.096 ns
setup, guard / hangover    +0.145 / +0.142 ns         +0.016 / +0.013 ns
last global route overflow 103 tracks                 68 tracks
cells without fillers      127,402                    131,818
hold buffers               1,438                      1,465
cell area                  1.983 mm2                  2.021 mm2
workload power, base       77.96 mW                   78.92 mW
static drop, worse rail    0.100%                     0.096%
clock skew (sign-off)      0.233 ns                   0.248 ns
guard ECO added, moved     115, 0                     138, 21
hangover nets rerouted     35                         35
========================== ========================== ==========================

The guard and hangover revisions keep far less setup margin than the base revision. Their worst path and the
base revision's are the same, lane 1's store read-back from ``g_bank[0].held[16]`` into ``read_word[16]``
(+0.239 ns in the base revision). It runs through an ``sg13g2_inv_1`` loaded with 268 fF and an
``sg13g2_nand4_1`` that drives the long net to ``read_word[16]``. The guard ECO routed that net again, its load
rose from 119.0 to 131.6 fF, and the nand4's delay from 1.81 to 1.98 ns. Weak cells on long wires on the store's
read-back were the cause of release 2.3's fill miss as well, and they are left as they are.

The guard ECO adds its 90 cells and 48 cells of repair, against 25 on release 2.3. The legalizer put eleven of
the new cells more than 12 rows from where the ECO placed them, up to 186.6 um (``guard_written[0]`` in lane 1),
for want of a free site nearer. No ECO script or patch needed a change for the new layout, and none became
unneeded.

The guard's worst path with the fill is the same store read-back into ``read_word[16]``, whose data nets the
keep-away kept clear (-0.203 ns with the trial fill). The fill timing reads it at +0.046 ns with the final fill,
and sign-off at +0.016 ns without any fill. The two reports of this path (``guard/fill-timing/slow_func.setup.rpt``
and sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``) were compared stage by stage:

=========================================== ============ ===========
Part of the path                            Fill timing  Sign-off
=========================================== ============ ===========
launch clock at ``held[16]``                2.5843 ns    2.5769 ns
clock to ``read_word[16]/D``                5.4108 ns    5.4001 ns
capture clock at ``read_word[16]``          8.9165 ns    8.8698 ns
slack                                       +0.0461 ns   +0.0161 ns
=========================================== ============ ===========

The fill makes the data path 0.011 ns slower and the launch clock 0.007 ns later, as expected, and the capture
clock 0.047 ns later, which outweighs both. The keep-away takes the nets whose driver's setup slack is near the
limit. The launch branch carries this path, so its nets were kept clear (``clknet_3_1_0_clk`` 199.7 fF
without the fill and 200.8 fF with it). The capture branch meets the path only at the endpoint's clock pin, so
its drivers' slack is that of the paths it launches, and the fill went next to it (``clknet_6_2__f_clk`` 174.7 to 201.4 fF, ``clknet_leaf_49_clk``
101.3 to 118.7 fF). The fill timing's path with sign-off's capture clock arrival reads -0.001 ns. The
fill therefore meets setup on the guard revision through its load on the capture clock, and a fill that kept
clear of that branch too would leave the path at about zero. The same holds for the hangover revision (+0.044 ns
with the fill, +0.013 ns without). The fill timing remains the timing of the delivered layout, but the guard
and hangover revisions' setup margin with the fill rests on where the fill lies, not on the cells and wires.
A later capture clock costs hold in the same measure, and the keep-away does not look at hold. Hold with the fill
reads +0.096 ns against sign-off's +0.100 ns.

A clean clone of commit 24f2a55 passed ``bash .ci/run`` with an empty HOME in 81 minutes, alone on the machine,
against the 30 minutes that CI aims at. The three layout sign-off runs, side by side at four threads each, took
33 to 35 minutes of it.

Not run: the kit's extra DRC rules and a chip-level run of the views.
