# commands and options of the layout tool's own, under the names that flow/ calls

# area is cheap at this utilization, and every end within reach is closed
proc tune_timing_repair {} {
  set_opt_config -area_per_period 10 -close_reachable 1
}

# from the clock tree on, repairs size and buffer but rebuild no logic, so that the routed
# netlist stays within reach of the equivalence check
proc keep_logic {} {
  set_opt_config -keep_logic 1
}

# scan_en and test_mode are under case analysis in the functional mode, and their nets would
# otherwise keep every load unbuffered
proc repair_design_with_ports {args} {
  repair_design -case_ports {*}$args
}

proc report_path_causes {file} {
  report_failing_paths -format tsv -max_count 40 -file $file
}

proc report_congestion {file} {
  check_routability -report_file $file
}

# the macros' early latency is built as skew and then removed, so later stages time the tree
proc build_clock_tree {args} {
  clock_tree_synthesis {*}$args -latency_as_skew
}

# A round that fails on one cell's legalization is tried again rather than ending the repair.
proc repair_routed {rules setup_margin hold_margin slew_margin cap_margin} {
  repair_routed_timing -extract_args "-ext_model_file $rules" -setup_margin $setup_margin -more_rounds \
    -hold_args "-hold_margin $hold_margin" -design_args "-case_ports -slew_margin $slew_margin -cap_margin $cap_margin"
}

# returns the count of router violations left
proc finish_detailed_route {} {
  finish_route
}

# returns the count of opens and shorts
proc check_routed_wiring {} {
  check_wiring
}

proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}
