source [file join [file dirname [info script]] stage.tcl]
read_stage stitch $func_sdc

# The macros' clock pins will be taken from the tree about 1 ns ahead of the registers, for
# hold at their inputs. Placement times them so already, so that the paths into the macros
# keep that much room.
set macro_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_cell"] -filter "name == A_CLK"]
set_clock_latency [expr {-$macro_clock_advance}] $macro_clocks

build_trees
join_regions
detailed_placement

estimate_parasitics -placement
without_regions { repair_design_with_ports }
detailed_placement

# The paths left over after this repair are those that the RTL must shorten.
tune_timing_repair
estimate_parasitics -placement
without_regions { repair_timing -setup }
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay max -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_cell"]] -digits 3
report_path_causes $build/place/failing.tsv
report_congestion $build/place/congestion.rpt

write_stage place
