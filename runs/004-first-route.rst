First route
===========

The flow of commit 0f99e5c routed the two-lane layout for the first time: the clock tree, timing and hold
repair at both corners, global route, antenna repair, and detailed route. Global route did not reach zero: a
repeat of the stage reported an overflow of 345 (500 tracks by the router's total), almost all one or two tracks
over on the TopMetal1 strap lines and at the channel corners. The stage prints it and goes on, and detailed
routing still ended clean. The route stage
reported:

.. code-block:: text

   route: 0 router violations, 0 antenna violations, 0 wiring faults
   worst slack max -1.76
   worst slack min 0.04
   tns max -133.36

Channel corners
---------------

The clock-tree database of runs/003 left a global-route overflow of 179 where each channel's edge meets the
logic region: the buses of the pin strips turn west there, and the nets between a lane's two channels pass round
the SRAMs. A placement blockage at 50% density over each corner (80 um west and 40 um east of the column edge,
40 um each side of the channel edge) thinned the cells there, and the overflow fell to a few hundred tracks, which is still open.

Sign-off groups on the routed DEF
---------------------------------

``signoff run signoff/yarraman_eq.toml --only slack,clocks,electrical,placement,macros,grid`` on build/final
(extracted parasitics, both modes, slow, typical and fast corners):

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   FAIL  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 163 pins over; worst g_lane[0].u_lane.u_store._2718_/A 3.756 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 76 pins over; worst load_slew116085/X 579.1 fF (at most 300)
   FAIL  slack        36 of 39 items passed
         fail recovery/func/slow_1p08V_125C: -0.090537 ns, u_rst_core.chain[1] to g_lane[1]...u_cmul.g_mul[3].bi[1]/RESET_B; 79 of 11806 endpoints miss
         fail setup/func/slow_1p08V_125C: -2.4185 ns, g_lane[0].u_lane.u_ffe.back_select[1] to g_lane[0].u_lane.u_store.launch_data[147]; 878 of 26284 endpoints miss, by 368.1 ns in all
         fail setup/shift/slow_1p08V_125C: -1.8876 ns, rst_n to g_lane[0].u_lane.u_store.launch_data[147]; 162 of 26281 endpoints miss

Hold passes in both modes at every corner. The clocks check had not finished when this record was written.

Diagnosis
---------

The worst setup path runs from the FFE's write-back group select in the lane band to the store's launch data in
the channels (arrival 10.77 ns against 8.35 ns required), and the slew and capacitance misses sit on the same
store nets and on repair buffers that drive them (load_slew cells at up to 579 fF). Placing the store in the
channels, which cured the congestion, put the write-back bus of 256 taps across the column's edge: each launch
register now sits up to several hundred microns from the FFE tap bank it reads, with a wide select in front of
it. The recovery misses are the core reset tree reaching the multiplier's operand registers.

Next: register the write-back data at the band's edge (one more stage of the write-back, inside its spare cycles
24 to 29), rebuild the repair of slew and capacitance after routing, and give the core reset tree of each lane
its own buffers in the channel. These are open and are listed with the first full sign-off run.
