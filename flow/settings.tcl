# design
set design yarraman_eq
# Sign-off reads layouts against the kit's files as the flow's platform holds them, so the
# flow takes its LEF and Liberty from there too.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_cell RM_IHPSG13_1P_256x64_c2_bm_bist
set lefs [list $kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef $kit/lef/$macro_cell.lef]
set slow_libs [list $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/lib/${macro_cell}_slow_1p08V_125C.lib]
set fast_libs [list $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/lib/${macro_cell}_fast_1p32V_m55C.lib]
set func_sdc constraints/$design.func.sdc
set shift_sdc constraints/$design.shift.sdc
set rc_settings $kit/setRC.tcl
# The platform's RC script gives the vias a tenth of the kit's LEF resistance, and estimates and
# extraction then read a long clock branch's arrival up to 0.15 ns early, so that hold repair
# missed scan hops between gated branches. Every stage sets the cuts back to these values, in
# ohms.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# floorplan
set utilization 0.62
set aspect 1.3
# The outline was fixed at RTL freeze from the frozen netlist's cells at the utilization above
# (runs/006), and later RTL changes keep it.
set die_size {1767.84 2298.24}
set core_margin 7.56
set site CoreSite
set row_height 3.78
set site_width 0.48
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set channel_min 70.0
set macro_keepout 3.78
set channel_units {u_dfe}
set dfe_slot_share 0.6
set pin_strip_rows 8
set corner_west 80.0
set corner_east 40.0
set corner_half_height 40.0
set corner_density 50
set north_strip 60.0
set register_units {u_regport u_regctl}
set west_pin_layer Metal3
set north_pin_layer Metal4
set north_pin_pitch 4.8
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# scan
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set chains_per_lane 4
set asynchronous_inputs {rst_n reg_rst_n}
set clock_gate_cell sg13g2_slgcp_1
set port_buffer_cell sg13g2_buf_1

# spare cells
set spare_pitch 210.0
set spare_row_width 30.0
set spare_cells {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_a21oi_1   1
  sg13g2_a21o_1    1
  sg13g2_o21ai_1   1
  sg13g2_mux2_1    1
  sg13g2_xor2_1    1
  sg13g2_inv_1     2
  sg13g2_buf_1     2
}

# grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
# This offset puts a strap in the macro keep-out beside the column. Beside the macros the rows
# are cut there, so that strap has no via stacks. At 13.6 um a strap stood 10 um west of the
# column, with a via stack on every row, just where the nets between a lane's two channels
# pass the macros' west ends and turn into the mouths.
set strap_offset 20.8
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# placement
set place_density 0.70
set macro_clock_advance 1.0
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set tree_min_loads 500
set tree_fanout 8
set tree_cell sg13g2_buf_4
set clock_pins {CLK A_CLK}

# clock tree
set leaf_fanout 7
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_skew 0.15
# Sign-off's extraction read the routed paths 0.3 to 0.4 ns slower than the route stage's own,
# so repairs from the clock tree on aim 0.4 ns past zero.
set setup_margin 0.4
# Sign-off's fast corner reads the wires at its minimum RC, and a scan hop from a capture
# register on the early gated clock, left 0.03 ns over hold here, read 0.012 ns short there.
set hold_margin 0.06
# The flow extracts nominal capacitance, which sign-off's slow corner takes 1.12 times, so a
# weak driver's slew, left 10% under the limit here, read 2% over it there.
set slew_margin 15
set cap_margin 15
set macro_hold_uncertainty 0.15

# routing
set route_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $kit/rcx_patterns.rules

# timing with fill
# The filled layout is timed with sign-off's extraction, the kit's pattern rules with each
# cut's resistance from the technology LEF, and its corners, which scale capacitance alone.
set fill_extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set fill_cap_scale {slow 1.12 typical 1.0 fast 0.88}
