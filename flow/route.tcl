source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
read_stage_scenes cts

# global route
# The detailed router clears this design in minutes, so the global router may fill the tracks
# further than the placement's estimate did.
dict for {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -verbose

# repair on global routes
# The global routes read the paths about 0.57 ns slower than the clock tree stage and the
# extracted route did, so the repair here aims at zero, not at the margin for extraction.
# Aimed at the margin, it resized 9,822 cells, and their reroute left 239 tracks of overflow.
set global_route_setup_margin 0.0
global_route -start_incremental
estimate_parasitics -global_routing
without_regions {
  repair_design_with_ports -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $global_route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental

# antennas
global_route -start_incremental
without_regions { repair_antennas $diode_cell -ratio_margin 10 }
detailed_placement
global_route -end_incremental
check_antennas -report_file $build/route/antenna_global.rpt

# Fill goes in ahead of detailed routing, so the router sees it. Decap cells are left out,
# since on this kit they break a Metal1 spacing rule.
filler_placement $fill_cells
global_connect
check_placement

# The guides for detailed routing come from a whole new global route. The router writes its
# congestion report only where some gcell is over its capacity.
# This route weights no net by its slack. Weighted, the store's read-back, tap-load and
# write-back nets, whose paths are among the block's tightest, kept their direct way past the
# top of each DFE channel's mouth, and the route ended 103 tracks over there. The detailed
# router and the repairs after it time the result.
file delete -force $build/route/congestion.rpt
global_route -congestion_report_file $build/route/congestion.rpt -critical_nets_percentage 0 -verbose
set overflow 0
if {[file exists $build/route/congestion.rpt]} {
  set report [open $build/route/congestion.rpt]
  foreach {-> capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
    if {$usage > $capacity} { incr overflow [expr {$usage - $capacity}] }
  }
  close $report
}
puts "route: global route overflow $overflow"

# detailed route
detailed_route -output_drc $build/route/drc.rpt -verbose 1
without_regions { repair_routed $extraction_rules $setup_margin $hold_margin $slew_margin $cap_margin } routed
set violations [finish_detailed_route]
set antennas [check_antennas -report_file $build/route/antenna.rpt]
set faults [check_routed_wiring]
puts "route: $violations router violations, $antennas antenna violations, $faults wiring faults"

# final views
# The database and DEF are written before extraction, which drops the router's patches. They
# are written for a look at a faulty route too, but the stage then stops without its own.
file mkdir $build/final
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells $fill_cells $build/final/$design.v
if {$violations || $antennas || $faults} { error "route: the layout is not clean" }
write_stage route

# timing on extracted wires
extract_for_timing $extraction_rules
report_design_area
report_clock_arrivals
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
