source [file join [file dirname [info script]] stage.tcl]
read_stage grid $func_sdc
buffer_ports
join_regions

# The placer's own repairs would add cells of no region, so the netlist stays as it is here
# and repair follows in the placement stage.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_congestion $build/global/congestion.rpt

write_stage global
