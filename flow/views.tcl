source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
set views $::env(FLOW_VIEW_FOLDER)
set view $::env(FLOW_VIEW)
file mkdir $views

# constraints for the views
# The driving cell on every input names one corner's library, and a timing model would
# count it into each arc from a port, so the views read a copy of the constraints without it.
file mkdir $views/sdc
foreach sdc [list $func_sdc $shift_sdc] { file copy -force $sdc $views/sdc }
set source [open constraints/$design.common.sdc]
set target [open $views/sdc/$design.common.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} { puts $target $line }
}
close $source
close $target

# Each corner's timing model is written in a session of its own, because with both corners
# loaded the fast model takes the slow corner's clock-to-output delays.
set typical_libs [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/lib/${macro_cell}_typ_1p20V_25C.lib]
lassign [split $view _] corner mode
switch $corner {
  slow { set libs $slow_libs }
  typical { set libs $typical_libs }
  fast { set libs $fast_libs }
  layout { set libs $slow_libs }
  default { error "views: no view $view" }
}
foreach lib $libs { read_liberty $lib }
read_db $::env(FLOW_VIEW_DATABASE)
layout_settings

if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $views/$design.spef

  # the constraints as the layout reads them, with the clock tree's arrivals resolved
  # The flow's own hold margin into the macros is left out.
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  foreach mode {func shift} {
    set_mode $mode
    write_sdc -digits 4 $views/$design.$mode.sdc
  }

  # west-edge and north-edge pin order
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    if {[$box xMin] == [$die xMin]} {
      lappend pins [list west [expr {-$y}] [$bterm getName] [$bterm getIoType] $x $y]
    } elseif {[$box yMax] == [$die yMax]} {
      lappend pins [list north $x [$bterm getName] [$bterm getIoType] $x $y]
    } else {
      error "views: pin [$bterm getName] is on neither the west nor the north edge"
    }
  }
  set file [open $views/$design.pins.csv w]
  puts $file "edge,position,pin,direction,x_um,y_um"
  foreach edge {west north} {
    set position 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge -> name direction x y
      puts $file [format "%s,%d,%s,%s,%.3f,%.3f" $edge $position $name [string tolower $direction] $x $y]
      incr position
    }
  }
  close $file
  puts "views: [llength $pins] pins in order"
} else {
  if {$mode ni {func shift}} { error "views: no mode in $view" }
  read_sdc $views/sdc/$design.$mode.sdc
  read_spef $views/$design.spef
  write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
}
