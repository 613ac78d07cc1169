source [file join [file dirname [info script]] stage.tcl]
read_stage_scenes place
keep_logic

# register tree
# Leaves drive one sink fewer than Liberty's fanout limit, so that a flop added later can join
# any of them. The macros' clock pins keep the early latency that placement timed them with,
# and the tree builds it as skew.
set macro_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_cell"] -filter "name == A_CLK"]
set_clock_latency [expr {-$macro_clock_advance}] $macro_clocks
estimate_parasitics -placement
build_clock_tree -sink_clustering_size $leaf_fanout -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -apply_ndr none -max_skew $clock_skew
join_regions
detailed_placement

# Port budgets count from the registers' mean clock arrival, so the constraints are read again
# now that the tree stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_arrivals

# timing repair
without_regions { repair_design_with_ports -slew_margin $slew_margin -cap_margin $cap_margin }
detailed_placement
estimate_parasitics -placement
without_regions {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_clock_latency -digits 3
report_clock_skew -digits 3
report_clock_skew -hold -digits 3
foreach scene {slow fast shift_slow shift_fast} {
  puts "scene $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout

write_stage cts
