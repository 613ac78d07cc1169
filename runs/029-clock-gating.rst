Clock gating of release 2.0
===========================

Release 2.0 must draw at most 85.0 mW on the workload run. The *Power of release 1.3* record found that 7,438
flops clocked on every edge took 50.8 mW, and their ungated leaves another 14.7 mW, most of them in registers that
hold their value on most cycles. This record covers the gates that the plan's section "Power" added, their review
and proof, and the layouts that followed.

RTL
---

Seventy gates were added at two lanes, 35 a lane, each an ``eq_clock_gate`` with SCE on ``scan_en``: the store's
write-hold, launch, read-word and request registers, the multiplier array's four stages, the controller's
statistic, status copy, request copy, read-back and first-sample registers, the FFE's filter sums and the DFE's
feedback sum and filter output. The block now has 160 gates. Where a group's load condition became its gate's
enable, the condition was taken out of the group's ``always_ff``, so no hold mux is left behind the gate.

The plan was reviewed once before the RTL changed. Its five findings are R26 to R30 of the design review. Two
changed the plan: the page registers and burst settings stay ungated, because the guard revision adds its
threshold registers to them (R26, R27), and the multiplier's operand gate is closed in frame cycles 15 to 29 only,
so that it is open in cycle 0 of a frame that starts 30 cycles after the last (R28).

Proof
-----

``make gating-proof`` holds every register and output of the four gated units other than the multiplier array
equal to release 1.3's RTL (commit 8d31656), with ``scan_en`` at 0, from reset, by 3-step induction, the gates
taken as enables:

.. code-block:: text

   PROOF PASS eq_coef_store
   PROOF PASS eq_lane_ctrl
   PROOF PASS eq_ffe
   PROOF PASS eq_dfe_slicer

It takes 13 s. On an RTL copy with the statistic gate's enable narrowed to ``frame_step[23]`` it ends in
``PROOF FAIL eq_lane_ctrl`` with a counterexample at step 2, and a narrowed enable in each of the other three units
fails that unit's proof too. The read word needs two steps of history, since it loads zero in the cycle after a
read. The SRAMs are cut at their pins, which the proof compares, and registers without a reset start alike on
both sides.

The multiplier array's registers differ from release 1.3's in the cycles where nothing reads them, so the proof
leaves it out. The assertion ``product_read_open`` in ``eq_lane`` checks in every bench run that each product read
by a tap update, a filter sum or a notch section comes one cycle after an open product stage. With the operand
gate closed from frame cycle 13 instead of 15 the workload run stops on it:

.. code-block:: text

   [10816000] %Error: eq_lane.sv:292: Assertion failed in yarraman_eq_tb.dut.g_lane[0].u_lane.product_read_open

The locked bench's eight runs pass on the gated RTL in both simulators.

Layouts
-------

Each run is the flow from the floorplan, at 8 threads. Overflow is the route stage's last global route, setup and
hold the ECO stage's own extraction, power sign-off's power check on the ECO stage's netlist.

=== ================================================= ======== ============== ========== ==========
Run Change                                            Overflow Setup / hold   Power      Outline
=== ================================================= ======== ============== ========== ==========
A   gated RTL, flow of release 1.3                    194      +0.63 / +0.05  75.42 mW   shrunk
B   A, each write-hold gate with its registers        66       -0.24 / +0.06  not run    shrunk
C   B, weak long nets buffered at their drivers       66       +0.46 / +0.06  not run    shrunk
D   C, outline taken from the settings                84       +0.65 / +0.04  78.67 mW   frozen
=== ================================================= ======== ============== ========== ==========

Run A met the power budget by 9.6 mW at the first try, close to the plan's estimate of about 76 mW. Its last
global route overflowed by 194 tracks against release 1.3's 110. The four write-hold gates of a lane had joined
the macros' pin strips, because their names fall under ``g_launch[m]``, while their registers stand in the lane
band or the DFE channel. Run B places each with its registers.

In run B the route stage's first routed repair failed to legalize one slew buffer (DPL-0036) and was undone as
a whole, which left 26 pins over the slew limit and five late paths, the worst -0.246 ns into ``write_hold[53]``
of lane 1. The driver was an ``o21ai_1`` in the DFE channel whose net the router had taken 1,626 um round the
channel mouth to its load in the band, 410 um away as the crow flies. A buffer along such a route stands on a
macro. The ECO stage now buffers each net still over a slew or load limit after its repair with a ``buf_8``
beside the driver and repairs again. Run C buffered 22 such nets and closed at +0.46 ns.

Run C's LEF showed an outline of 1,763.52 x 2,294.46 um. The floorplan had always computed the die from the
netlist's cell area at 62%, and the gated netlist is smaller. The outline fixed at RTL freeze is now a setting,
and the floorplan check's frozen-outline item passes on run D (1,767.84 x 2,298.24 um, 61.70% starting
utilization). Run D needed no buffer from the new step, and sign-off reads its power as 78.67 mW. Run D is the layout of release
2.0. The guard ECO on it
added 90 cells (92 with its repair) and moved none, and the hangover change rewired spares alone.

What was not checked
--------------------

Runs B and C were not measured for power, and their timing is the ECO stage's own. Run D's sign-off figures are in
the *Release 2.0* record.
