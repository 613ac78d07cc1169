Notch phase forms and bounds
============================

The notch's gradient step of release 2.1 still climbed the error for a legal input, and nothing held ``c``
inside the region where the notch is stable. The step was mended in the specification, the model and the RTL
that the three revisions share, and the three revisions were laid out again. This record covers the mend, its
runs and the new layouts, which form release 2.2.

Cause
-----

With a single FFE tap of 1.0 turned by 45 degrees, a standing interferer of 700 at 0 rad per sample and STEP
0x4FC, ``c`` from 0 left the interferer by 0.73 to 1.03 rad, abs(c) passed 16/15 and the error grew to three to
five times that with ``c`` held at 0. Two things combined. ``h`` kept only the signs of ``v1``, which put each
place's phase at the middle of its quadrant, up to 45 degrees off, and a standing interferer holds that error
constant. A tap turned by 45 degrees then put the products w[k] h[k] on the axes, so that one part of ``r`` was
exactly 0, and sgn(0) = +1 turned the step up to 90 degrees off the gradient in one direction for good. Nothing
refused a step past abs(c) = 16/15.

Exploratory model runs, not committed, compared forms of the step on 126 settings (main taps z[0], z[10] and
z[20], turns of 0, +-30, +-45 and 90 degrees, seven phases of a standing interferer), 300 random standing
cases, 40 tracking cases of release 2.1 and 60 random CW cases:

========================================================= ======= ======== ======== ====
Step                                                      grid    random   tracking CW
========================================================= ======= ======== ======== ====
release 2.1 (signs of ``v1``, sgn(r), no bound)           96      88/100   40       59
signs of ``v1``, sgn0(r), bound                           126     95/100   40       60
nearest of 8 directions (3 bits a place), sgn0(r), bound  125     292/300  40       60
full ``v1``, sgn0(r), bound                               125     299/300  40       60
diagonal and axis forms on alternate symbols, sgn0, bound 126     300/300  40       60
========================================================= ======= ======== ======== ====

A case passes when ``c`` ends within 0.1 rad of the interferer, abs(c) stays below 16/15 after every step and
the last burst's mean error code is below that with ``c`` held at 0. The misses of the full and 8-direction forms
were cases still moving at abs(c) 0.6 to 0.77.

Mend
----

``h`` takes the nearest diagonal of ``v1`` on even symbols and the nearest axis on odd ones, so that a place's
phase is known to within 22.5 degrees over two symbols. The step moves each part of ``c`` by 2^mu_notch along
sgn0 of that part of g = -sgn(e) conj(sgn0(r)), so that a part of ``r`` that is 0 adds nothing, and the
candidate is taken only inside four bounds on the magnitudes shifted right by 4 (each at most 1024, each plus
half the other at most 1152), which enclose the unit circle and stay within abs(c) <= 1.062. The plan's review
gave R38 to R42, and a second review of the narrowed form R43 to R46 (*Design review*). R39 (tones of pi/8 rad
a sample, at which both forms keep the same error) and R45 (coarse axis form for small ``v1``) stay open.

The first RTL form took the axis form from full 17-bit sums, stepped by 2^mu_notch or 2^(mu_notch - 1), bounded
the unshifted magnitudes and restored ``c_next`` through a mux. Synthesis gave 111,746 cells and the floorplan
check read a starting utilization of 63.10% of the frozen core, past its 62 +/- 1. One adder for the step in
place of four, the shifted axis form and bounds, the full step and the restore through the cleared step
brought it to 110,668 cells and 62.99%. The synthesized area moved by up to 0.2% between forms of the same
logic, so the figure was read from the floorplan check on each form, not estimated.

Runs
----

The model's tests gained the step, the bounds (every part against 16/15 and every rounded point of the unit
circle inside), the two forms, the saturated candidate at ``mu_notch`` 15 and the issue's four
standing-interferer cases at STEP 0x4FC, twelve bursts of 250 symbols each:

.. code-block:: text

   z[0] turned -45 deg, interferer phase 0.2 rad: c ends at 0.001 rad, abs(c) 0.999, largest 1.000, mean error code 1.18 (held 3.57)
   z[10] turned +45 deg, interferer phase 1.2 rad: c ends at 0.012 rad, abs(c) 0.971, largest 1.000, mean error code 1.32 (held 4.02)
   z[4] turned -45 deg, interferer phase 0.0 rad: c ends at -0.014 rad, abs(c) 0.965, largest 1.000, mean error code 1.09 (held 2.83)
   z[20] turned -45 deg, interferer phase 0.5 rad: c ends at 0.006 rad, abs(c) 0.971, largest 1.000, mean error code 1.36 (held 4.13)

On the same input the model of release 2.1 ended at -0.73 to -1.03 rad with abs(c) 1.25 to 1.51, as the
report of the defect gave. The test of release 2.1's main tap turned by 42 degrees and the tracking cases of
``notch_track`` and ``notch_track_far`` still pass. An exploratory sweep of the final model, not committed,
passed all 486 cases of the table's sets and 60 runs at the tones of design review R39 (-pi/8, pi/8 and
3 pi/8 rad a sample), each within 0.042 rad.

The new vector run ``notch_standing`` holds the four cases at STEP 0x7FC, two bursts each, in 34,505 edges, so
that its gate-level run fits sign-off's 40 s. The generator fails unless the model ends within 0.1 rad with
abs(c) below 16/15 after every step and the error below the held notch's:

.. code-block:: text

   lane 0: z[0] turned -45 deg, interferer at 0.2 rad, c ends at -0.008 rad, abs(c) 0.984, largest 1.002, mean error code 1.15 (held 3.89)
   lane 1: z[10] turned +45 deg, interferer at 1.2 rad, c ends at -0.016 rad, abs(c) 0.961, largest 1.008, mean error code 1.57 (held 4.25)
   lane 0: z[4] turned -45 deg, interferer at 0.0 rad, c ends at -0.034 rad, abs(c) 0.922, largest 1.001, mean error code 1.37 (held 3.21)
   lane 1: z[20] turned -45 deg, interferer at 0.5 rad, c ends at 0.055 rad, abs(c) 0.994, largest 1.005, mean error code 1.98 (held 4.93)

It fails on the RTL of release 2.1 (``MISMATCH edge 3541 lane 0 sym_soft_i expected -114 seen -113``) and
passes on the mended RTL. Every vector file whose bursts adapt the notch was written again. The base sign-off
configuration takes it as its twelfth run. The guard and hangover configurations hold twelve runs already, so
``make guard-bench`` (13 runs) and ``make hangover-bench`` run it there.

A first mutant draw on the mended RTL kept one new survivor, bit 0 of ``c_next.q`` forced to 1 in the compare
against -16399, since no step landed on -16400. The ``notch`` run now ends with four bursts a lane that start
``c`` at 12304 on one axis at ``mu_notch`` 12 with an interferer in that direction, so that a step to a part
of 16400 with the other part 0 is refused by that bound alone. That run fails on the mutant (first mismatch at
edge 14344). The five older survivors remain.

Layout
------

The mended RTL was laid out again with the outline, pins, pin order and grid of release 2.0. Synthesis gives
110,660 cells by sign-off's count and the floorplan check reads a starting utilization of 62.99%. After the
clock tree the worst setup slack was +0.43 ns and the worst hold slack -0.03 ns, as in release 2.1.

On the first route the repair on global routes, aimed at the 0.4 ns margin that the extraction needs, met a
worst slack of -0.142 ns, 0.57 ns worse than the clock tree stage's estimate. Its rounds resized 9,822 cells
and added 2,904 buffers, the reroute of their nets left an overflow of 3,892 before rerouting and 239 in the
last global route, and the route stage ended at -0.24 ns (one store end) before the closing ECO took it to
+0.48 ns. Since the global routes read the paths slower than both the stage before and the extraction after,
that repair now aims at zero. From the same clock-tree database it resized 110 cells, the last global route
overflowed by 188 tracks, and the route stage ended at +0.43 ns setup and +0.02 ns hold with no router,
antenna or wiring fault. That change was kept.

The guard ECO failed on the new netlist: synthesis now loads ``mu_ffe[0]`` through an a21o whose B1 comes from
a nor2b of the register's Q and the load net, a form the script did not know. The script now takes that form
and builds the threshold's burst copy as a mux on the load net, with the same cell count. On the new base it
adds 93 cells (90 of the guard, 3 of its repair) and moves none. The hangover revision's metal-only change
reroutes 35 nets and adds, moves or resizes no cell. No other ECO script or patch needed a change, and none
became unneeded.

Sign-off
--------

A clean clone of commit 4728672 was built into an empty build folder by ``make -j 4 signoff THREADS=4
RECORD=--record``. Every project check passed but the fill timing, which stopped the make before sign-off:

.. code-block:: text

   revision corner   mode     setup_ns    hold_ns
   base     slow     func      +0.1348    +0.1463
   base     fast     func      +2.4079    -0.0406
   fill timing: fast func: negative slack

The three sign-off runs were then made on the same build, one at a time, by ``signoff run ... --record``:

.. code-block:: text

   SIGNOFF FAIL yarraman_eq (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, levels, faults, record
   fail hold/func/fast_1p32V_m40C: -0.032084 ns (at least 0), g_lane[0].u_lane.u_ffe.g_tap[5].held_q[1]$_DFF_PN0_/Q to g_lane[0].u_lane.u_ffe.g_tap[20].held_q[10]$_DFF_PN0_/SCD; 48 of 28140 endpoints miss, by 0.521 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst g_lane[1].u_lane.u_store.read_word[20]$_DFF_PN0_/D 2.563 ns (at most 2.507)
   SIGNOFF FAIL yarraman_eq_guard (not signed off): 29 passed; failed: slack, electrical; not applicable: levels, faults, record
   fail hold/func/fast_1p32V_m40C: -0.033283 ns (at least 0), g_lane[0].u_lane.u_notch.step[17]$_DFF_PN0_/Q to g_lane[0].u_lane.u_notch.lower_i$_DFF_PN0_/SCD; 50 of 28172 endpoints miss, by 0.5534 ns in all
   fail hold/func/fast_1p32V_m40C: -0.033233 ns (at least 0), g_lane[0].u_lane.u_notch.step[17]$_DFF_PN0_/Q to g_lane[0].u_lane.u_notch.lower_i$_DFF_PN0_/SCD; 49 of 28174 endpoints miss, by 0.5487 ns in all

The first hangover run failed slack and electrical as above, with frozen, mutants, equivalence and the bench
passed, and was then killed for memory while the CI rehearsal ran beside it, before its power, routing, rtl,
IR, DRC and LVS checks. Run again alone, it failed slack and electrical on the same ends and passed every
other check it had reached, power, routing, RTL, IR and LVS among them, when this record was written, before
its DRC check ended. Its figures are not recorded.

The hold misses are scan hops and a few functional ends in lane 0, up to 0.032 ns short. The closing ECO's
hold repair had met them within its 0.06 ns margin by the router's extraction (+0.018 ns) but reported no room
in the rows for more hold cells near 58 ends, and sign-off's extraction reads them later. A trial that put an
``sg13g2_dlygate4sd1_1`` before each end left under the margin, most of them SRAM data inputs, failed detailed
placement for the same want of room, so it was not kept. The two slew misses are on one net of lane 1's store, 0.056 ns over in the base revision and up to 0.085 ns
in the hangover revision.
The three misses stand in ``signoff/pending``, and release 2.2 is not signed off. Release 2.1 (runs/032) stays
the last signed-off release. No release run was made.

========================== ========================== ==========================
Figure                     Release 2.1                Release 2.2
========================== ========================== ==========================
setup, base                +0.229 ns                  +0.170 ns
hold, base                 +0.043 ns                  -0.032 ns
with fill, base            +0.143 / +0.050 ns         +0.135 / -0.041 ns
power, base / guard        81.95 / 82.08 mW           82.98 / 83.12 mW
static drop                0.121%                     0.185%
synthesized cells          109,618                    110,660
starting utilization       62.77%                     62.99%
last global route overflow 432 tracks                 188 tracks
guard ECO added, moved     93, 0                      93, 0
hangover nets rerouted     43                         35
mutants, base              27 / 30, 18 / 20           27 / 30, 18 / 20
========================== ========================== ==========================

Not run: the release run, the kit's extra DRC rules, and any chip-level run of the views. A clean clone of commit 17d08c4 passed ``bash .ci/run`` with an empty HOME, in 56 minutes beside the
sign-off runs, with the slack group open on the pending rows. The later commits are documents, the picture and
the pending list's wording.
