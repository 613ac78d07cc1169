source [file join [file dirname [info script]] .. flow stage.tcl]
set stage $::env(CHECK_STAGE)
set ::clock_tree_built 1
read_stage_scenes $stage
if {$stage in {route final layout}} {
  extract_for_timing $extraction_rules
} else {
  estimate_parasitics -placement
}

# targets of the clocking plan
set skew_limit 0.65
set insertion_limit 3.25
set lead_low 0.8
set lead_high 1.2
set fanout_limit 8
set spare_fanout 7
set spare_leaves 4
set spare_distance 50.0

set failures 0
proc judge {name good detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$good ? "pass" : "FAIL"}] $name $detail]
  if {!$good} { incr failures }
}

# registers' arrivals
set registers {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] in [list $macro_cell $clock_gate_cell]} continue
  lappend registers [get_full_name $pin]
}
set macros [lmap pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_cell"] -filter "name == A_CLK"] {
  get_full_name $pin
}]
judge "clk registers" [expr {[llength $registers] > 0}] "[llength $registers] register clock pins"
foreach scene {slow fast} {
  set arrivals [lmap pin $registers { rising_arrival $pin $scene }]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  judge "skew $scene" [expr {$high - $low <= $skew_limit}] [format "%.3f ns (%.3f to %.3f), at most %.2f" \
    [expr {$high - $low}] $low $high $skew_limit]
  judge "insertion delay $scene" [expr {$mean <= $insertion_limit}] [format "mean %.3f ns, at most %.2f" $mean $insertion_limit]
  if {$scene ne "slow"} continue
  foreach pin $macros {
    set lead [expr {$mean - [rising_arrival $pin $scene]}]
    judge "macro lead" [expr {$lead >= $lead_low && $lead <= $lead_high}] [format "%s %.3f ns, %.1f to %.1f" \
      $pin $lead $lead_low $lead_high]
  }
}

# tree fanout, followed from the clock port through buffers, inverters and clock gates
set block [ord::get_db_block]
set nets [list [[$block findBTerm clk] getNet]]
set leaves {}
set widest 0
set tree_nets 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  incr tree_nets
  set loads 0
  set registers_here 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match "sg13g2_buf*" $name] || [string match "sg13g2_inv*" $name] || $name eq $clock_gate_cell} {
      if {$name eq $clock_gate_cell && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    } else {
      incr registers_here
    }
  }
  set widest [expr {max($widest, $loads)}]
  if {$registers_here > 0} { lappend leaves [list $net $loads] }
}
judge "tree fanout" [expr {$widest <= $fanout_limit && $tree_nets > 1}] "$tree_nets nets, widest $widest, at most $fanout_limit"

# spare leaves beside the register controller
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match "u_regctl.*" [string map {\\ ""} [$inst getName]]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set units [$block getDbUnitsPerMicron]
set reach [expr {round($spare_distance * $units)}]
set spares 0
if {[llength $xs]} {
  set left [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
  set right [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
  set bottom [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
  set top [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
  foreach leaf $leaves {
    lassign $leaf net loads
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$loads <= $spare_fanout && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { incr spares }
    }
  }
}
judge "spare leaves" [expr {$spares >= $spare_leaves}] "$spares leaves of fanout $spare_fanout or less within $spare_distance um of u_regctl, at least $spare_leaves"

if {$failures} {
  puts "CLOCK CHECK FAIL $stage: $failures items"
  exit 1
}
puts "CLOCK CHECK PASS $stage"
