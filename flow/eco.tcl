source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
read_stage_scenes route
set block [ord::get_db_block]

# cells as routed
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# scan-enable tree
# scan_en is static in both modes, and the repairs after placement sized its tree down to the
# smallest buffer, and put pairs of small inverters into it, which left its pins up to 1.0 ns
# over the slew limit at sign-off. Its buffers and inverters go back up to the tree's own
# strength and are kept there.
set restored 0
set strong [dict create sg13g2_buf_1 $tree_cell sg13g2_buf_2 $tree_cell sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4]
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^sg13g2_(buf|inv)_\d+$} $master]} continue
    if {[dict exists $strong $master]} {
      replace_cell $inst [dict get $strong $master]
      incr restored
    }
    set_dont_touch [get_cells [$inst getName]]
    lappend nets [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
  }
}
puts "eco: $restored scan-enable buffers and inverters restored"

# port buffers
# Sign-off wants a buffer between each input port and its logic. The repairs may take out the
# buffer that stitching or port buffering put there, so an input port whose net reaches any
# other cell gets a buffer of its own at its pin again, which is kept.
set touched {}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $diode_cell && ![is_buffer $inst]} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set plain [string map {[ _ ] ""} [$bterm getName]]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer_cell -location [list $x $y] \
    -buffer_name "port_buffer_$plain" -net_name "port_net_$plain"]
  set_dont_touch $buffer
  foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set touched [[$iterm getNet] getName] [$iterm getNet] }
  }
  incr buffered
}
puts "eco: $buffered input ports buffered again"
detailed_placement

# Nets of resized and moved cells are routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/eco/drc.rpt -verbose 0

# Sign-off read one register-access path 0.5 ns slower than the route stage did, so the last
# repair aims further.
set eco_setup_margin 0.6
without_regions { repair_routed $extraction_rules $eco_setup_margin $hold_margin $slew_margin $cap_margin } routed

# slew and load misses left by the repair
# Where the router took a weak driver's net the long way round, the repair's buffer along the
# route can land on a macro, and the whole round is undone. A strong buffer beside the driver
# then takes the wire. The macros' outputs have no load limit of their own and are left out.
extract_for_timing $extraction_rules
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set weak {}
foreach line [split $limits \n] {
  if {![regexp {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "eco: no pin $name" }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    if {![string match RM_* [get_property [get_cells -of_objects $driver] ref_name]]} {
      dict set weak [get_full_name $net] [get_cells -of_objects $driver]
    }
  }
}
set slew_buffer sg13g2_buf_8
if {[dict size $weak]} {
  global_route -start_incremental
  # only the new buffers move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend locked $inst }
  }
  set rerouted {}
  dict for {name driver} $weak {
    set db_net [$block findNet $name]
    if {$db_net eq "NULL"} { error "eco: no net $name" }
    set inst [sta::sta_to_db_inst $driver]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell $slew_buffer -location [list $x $y] \
      -buffer_name eco_slew -net_name eco_slew]
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set rerouted [[$iterm getNet] getName] [$iterm getNet] }
    }
  }
  join_regions
  foreach inst $locked { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $weak] weak drivers buffered"
  global_route -end_incremental
  detailed_route -output_drc $build/eco/drc.rpt -verbose 0
  without_regions { repair_routed $extraction_rules $eco_setup_margin $hold_margin $slew_margin $cap_margin } routed
}

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/eco/drc.rpt -verbose 0
set violations [finish_detailed_route]
set antennas [check_antennas -report_file $build/eco/antenna.rpt]
set faults [check_routed_wiring]
puts "eco: $violations router violations, $antennas antenna violations, $faults wiring faults"

file mkdir $build/final
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells $fill_cells $build/final/$design.v
if {$violations || $antennas || $faults} { error "eco: the layout is not clean" }
write_stage eco

extract_for_timing $extraction_rules
report_clock_arrivals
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
