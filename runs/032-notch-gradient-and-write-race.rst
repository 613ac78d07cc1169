Notch gradient and write race
=============================

Two defects of function in the RTL that the three revisions share were repaired, and the three revisions laid
out again on the repaired RTL. This record covers both repairs, their runs and the new layouts, which form
release 2.1.

Notch gradient
--------------

The notch's step correlated the symbol's error with the newest ``v1``, ``g = sgn(e) conj(sgn(v1))``, as the
*Interface and register specification* then stated. The error reaches ``c`` through the FFE, so the phase
between ``v1`` and the error's gradient turns with the interferer's frequency and with the delay to the FFE's
main tap, and that fixed correlation climbed the error in many cases. With a main tap of 1.0 at z[0], z[2] or
z[8], an interferer of amplitude 300 and ``c`` started 0.15 rad from it, five bursts of 250 QPSK symbols left
``c`` up to 0.22 rad away with abs(c) up to 1.096, past the 16/15 at which the poles leave the unit circle, and
the mean error code rose to about four times that of the frozen notch. The model did the same.

The step now goes down the gradient, ``g = -sgn(e) conj(sgn(r))``, with the regressor
``r = sum over k of (w[k] >> 16) * h[k]``, where ``h[k]`` holds the signs of ``v1`` from before the sample now
at ``z[k]``. The specification and the model changed first, then the RTL: ``eq_notch`` keeps the signs of
``v1`` as each section-1 update lands and clears them with ``v1`` at the start tag, ``eq_ffe`` shifts a line of
24 sign pairs beside the delay line and sums each filter read's tap times its signs into ``r``, a cycle after the
read from the multiplier's operand register, and ``eq_notch`` steps ``c`` from the signs of e(n) and ``r`` at
frame cycle 23 as before.

A first form summed full 16-bit taps straight off the tap select. Its synthesis added 3,868 cells a lane, the
starting utilization of the frozen outline rose from 61.70% to 63.81% against the floorplan check's 62 +/- 1,
and at placement its accumulator was the second worst endpoint at +0.24 ns. Taking the terms from the
registered operand brought it to 2,569 cells a lane and 63.48%, and taking only the top byte of each tap, since
only the sign of ``r`` is used, to 1,830 cells a lane and 62.79%. In the model the notch settled with the top
byte in all 100 tracking cases tried (main taps z[0], z[2], z[8], z[12] and z[20], interferers of -1.5, -1.2,
-0.8, -0.5, -0.3, 0.1, 0.3, 0.8, 1.2 and 1.5 rad, started 0.15 rad above and below), as it did with full taps.
These were exploratory runs of the model, not committed. The plan's review of the change found four faults in
the plan's text, which now names the holder of the old signs, says that a place past the line's fill adds
nothing, gives the regressor's size and says how the change enters the frozen design (design review R31 to R34).

The vector runs ``notch_track`` and ``notch_track_far`` hold the issue's input, one main tap of 1.0, STEP 0x3F6,
``c`` 0.15 rad above the interferer and five bursts of 250 symbols with the interferer phase continuous. The
generator fails unless the model ends within 0.1 rad of the interferer with abs(c) below 1 and a mean error code
below the frozen notch's:

.. code-block:: text

   notch_track      lane 0: z[0], interferer 0.3 rad, c ends at 0.318 rad, abs(c) 0.934, mean error code 0.77 (frozen 1.35)
                    lane 1: z[2], interferer -0.5 rad, c ends at -0.478 rad, abs(c) 0.931, mean error code 0.63 (frozen 1.27)
   notch_track_far  lane 0: z[8], interferer 0.8 rad, c ends at 0.814 rad, abs(c) 0.929, mean error code 0.62 (frozen 1.15)
                    lane 1: z[0], interferer 1.2 rad, c ends at 1.219 rad, abs(c) 0.911, mean error code 0.52 (frozen 1.30)

Both runs fail on the RTL of release 2.0 from the first adapted symbol (``MISMATCH edge 3631 lane 0 sym_soft_i
expected 181 seen 180``) and pass on the repaired RTL. Every vector file whose bursts adapt the notch was
written again (workload, notch, reset_main, reset_reg, guard, and four hangover files).

Write race
----------

In ``eq_coef_store`` the write-back started on ``writeback_request && !skip`` and ``writeback_done`` took
``skip`` as it stood before the edge. A register write into the armed set whose store access the arbiter started
at the edge of the write-back request set ``skip`` only at that edge, so the write was launched, the write-back
was not skipped, and its four group writes rewrote the written tap with the burst's value. The store now decides
the write-back and its done flag from ``skip_next``, which counts a marking write that starts at the same edge,
and clears it at a load. The other flags that a store decision reads were checked for the same pattern. A load
never meets an armed set, since the write-back request (at E + 24) or the abandon clears ``armed`` before the
next start tag can be taken, and an abandoning start tag loads nothing. The model already gave the written value, and the specification
now says that the written tap reads back as written in either order.

The run ``store_race`` raises a write to one tap of the set of a burst that has just ended, 9 to 21 edges after
its end tag, at three phases of ``reg_clk`` each, after 3-symbol bursts and after one-sample bursts, and reads the
tap back 200 edges later, 78 races on both lanes. STEP is 0x0FF, so no burst changes a stored tap, which the
generator checks, and the outcome does not depend on the order. On the RTL of release 2.0, 8 of the 78 writes were
lost, at offsets 13 to 15, six after 3-symbol bursts and two after one-sample bursts:

.. code-block:: text

   MISMATCH edge 12447 lane 1 store sid 50 tap 23 expected 0x4fdf6f34 seen 0xff6bffaa
   ...
   BENCH FAIL test=store_race: mismatches: 8

On the repaired RTL the run passes.

Layout
------

The repaired RTL was frozen again with the outline, pins, pin order and grid of release 2.0, and a clean checkout
of commit 7f45412 was built into an empty build folder by ``make -j 4 signoff THREADS=4 RECORD=--record``. The
guard ECO and the hangover revision's metal-only change were made again on the new base layout by the same
scripts and patches, none of which needed a change. Synthesis gives 109,626 cells, 3,524 more than release 2.0,
and the starting utilization of the frozen core is 62.77% (61.70% in release 2.0), within the floorplan check's
62 +/- 1.

The last global route overflows by 432 tracks, against 84 on release 2.0. The first global route of the route
stage read a total of 221 on the layers (133 on the layout of the first, unrounded regressor), and the repair on
global routes then met 141 endpoints up to 0.088 ns short of its margin. Its sizing of the whole netlist resized
8,146 cells and added 3,044 buffers, the reroute of their 11,016 nets left an overflow of 4,291 before rerouting,
and the last global route kept 432. Most of it lies at the tops of the two DFE channel mouths, west of the column
(x = 900 to 1,000 um, y = 500 to 600 um in lane 1 and 1,600 to 1,800 um in lane 0), on the store's load and
write-back nets, as in earlier releases. One trial restricted that repair to the steps that change a few cells
at a time, from the same clock-tree database: the overflow came to 325, but the route stage ended with a path
1.556 ns short of setup, so it was not kept. Detailed routing ends with no router, antenna or wiring fault, and
the overflow stays open in ``signoff/pending``.

Sign-off
--------

After the views were committed and ``notch_track_far`` gained its burst with large taps under every multiplier
(sign-off's first draw had left a survivor in the regressor's sign select, which that burst catches), the clean
checkout was recorded by ``make -j 4 signoff THREADS=4 RECORD=--record`` and then run with ``RELEASE=--release`` on
the same build. Every project check passed (bench 11, 12 and 20 runs, four-state, floorplan, clock, scan shift,
equivalence in about 30 s each, views, density):

.. code-block:: text

   SIGNOFF PASS yarraman_eq: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS yarraman_eq_guard: 32 passed; not applicable: levels, faults
   SIGNOFF PASS yarraman_eq_hangover: 32 passed; not applicable: levels, faults

========================== ========================== =====================
Figure                     Release 2.0                Release 2.1
========================== ========================== =====================
setup, base / guard / hang +0.280 / +0.252 / +0.251   +0.229 ns each
hold                       +0.023 ns                  +0.043 ns
with fill, base            +0.177 / +0.029 ns         +0.143 / +0.050 ns
power, base / guard        78.67 / 78.82 mW           81.95 / 82.08 mW
static drop, VDD           0.165%                     0.121%
synthesized cells          106,102                    109,618
last global route overflow 84 tracks                  432 tracks
guard ECO added, moved     92, 1                      93, 0
hangover nets rerouted     62                         43
mutants, base              27 / 30, 18 / 20           27 / 30, 18 / 20
========================== ========================== =====================

The hangover revision's spare cells now stand 106 to 183 um from the registers they feed (within 81 um before),
and its timing is met. The hangover configuration's mutant draw keeps the regressor survivor, since its bench
cannot take ``notch_track_far`` within sign-off's twelve runs. Not run: the kit's extra DRC rules, and any
chip-level run of the views. A clean clone of commit cc29ca9 passed ``bash .ci/run`` with an empty HOME.
