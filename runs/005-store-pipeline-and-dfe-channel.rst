Store pipeline and DFE channel
==============================

The first route (runs/004) missed setup by 2.42 ns after extraction. Its failing paths all crossed between a
lane's band and its macro channels in one cycle, and the DFE, spread over both channels, had its adder paths
routed round the macros between them. This record covers the RTL and floorplan changes that followed, each
judged at placement or global route before the next.

RTL
---

The routed report of runs/004 and a path analysis of the same database (221 failing endpoints) gave the causes:

=============================================== ========= ==================================================
Endpoint group                                  Endpoints Cause
=============================================== ========= ==================================================
``u_store.launch_data``                         134       FFE write-back select and DFE taps to the launch
                                                          registers at the macro pins, 575 to 700 um
``u_dfe``: ``y_q``, ``term``, ``grad``, ``new`` 40        DFE split between the two channels, 600 um apart
``u_ctrl.bus_rdata``                            14        read word from both channels to the band
``g_tap.held`` of the FFE and DFE               25        one load-valid register fanned out to 1,568 flops,
                                                          and the FFE's write selects
``u_store.launch_addr``, ``launch_write``       7         register request fields from the band, 1,016 um
``u_cmul`` operand                              1         error from the DFE channel to the multipliers
=============================================== ========= ==================================================

Commit 7110364 registers these paths at both ends of the channel, with the outputs unchanged at every cycle:
each write-back step waits one edge in hold registers and no load or access starts in that cycle, the
request fields are copied into the store at the request, the read word is registered once more, and the FFE
and DFE register their own load enables from the stage before. All eight bench runs pass in both simulators.
The synthesized netlist grew from 104,908 to 108,085 cells.

Floorplan
---------

=== =================================================== ================= ==============
Run Change (each on the one above unless said)          Placed WNS ns     Global route
=== =================================================== ================= ==============
A   DFE alone in the channel nearer the band's middle,  -12.16 (recovery) not run
    store in the band
B   A with an empty region over the other channel       0.00              stopped, 915
C   B with the store's gates placed by their neighbours -0.13             stopped, 8,865
D   B with the DFE channel's slot at 60% of the lane's  0.00              713, routed
    column height
=== =================================================== ================= ==============

In A the reset tree's repair buffers that fell in the channel without a region were legalized into the bank
strips of other channels, and the reset path to the capture registers zigzagged 860 um between the two lanes'
strips (18 ns of delay). An empty region over that channel (B) keeps them where they are placed. B stopped at
global route: 1,127 nets had to leave the DFE channel through its west mouth, which had 1,176 tracks at the
route's adjustments. Leaving the store's gates to follow their neighbours (C) drew lane 1's store gates as far
as the north strip and doubled the overflow, so they stay in the band. D gives the lower pair, whose channel
holds the DFE, 60% of the lane's column height (a 446 um channel against 215 um for the upper pair), and the
hold registers of that channel's two macros stand inside it, so the DFE's write-back data cross the mouth once.

Run D routed with 0 router, antenna and wiring faults. The route stage's own extraction gave a worst setup
slack of -0.14 ns on three recovery endpoints and hold of +0.03 ns, against -1.52 ns for the flow of runs/004
with the same repair after routing.

Sign-off on run D
-----------------

``signoff run signoff/yarraman_eq.toml --only slack,electrical,clocks,parasitics`` on the routed DEF:

.. code-block:: text

   FAIL  slack        37 of 39 items passed
         fail recovery/func/slow_1p08V_125C: -0.44029 ns, u_rst_core.chain[1]$_DFF_P_/Q to
              g_lane[0].u_lane.u_store.g_bank[1].held[17]$_DFF_PN0_/RESET_B; 106 of 11976 endpoints miss
         fail setup/func/slow_1p08V_125C: -0.37659 ns, g_lane[1].u_lane.u_ffe.back_select[0]$_DFF_PN1_/Q to
              g_lane[1].u_lane.u_store.write_hold[15]$_DFFE_PP_/D; 44 of 27648 endpoints miss
   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 25 pins over; worst u_gate_rdata.u_cell/SCE 4.828 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 8 pins over; worst rebuffer98599/X 325.8 fF (at most 300)
   PASS  parasitics   3 of 3 items passed
   PASS  clocks       16 of 16 items passed

Hold passes at every corner (+0.036 ns). Sign-off reads the routed paths 0.3 to 0.4 ns slower than the route
stage's own extraction. Of the 106 recovery endpoints, 82 are the macros' capture registers at the far end of
the reset tree (5.8 ns from the synchronizer), and every setup miss ends at a write-back hold register. The
slew misses are on ``scan_en``, whose net the route stage's repair left alone because it is under case analysis
in the functional mode, and the capacitance misses are repair buffers that the route stage left just under the
limit by its own extraction.

On the final netlist of run D the scan shift check stopped, since its chain tracer does not follow the cells
that the route stage put into the scan paths, and the equivalence check gave no answer within its 1,200 s on
165 compare points of the multipliers' partial-product registers, whose cones the repairs after placement had
rebuilt.
