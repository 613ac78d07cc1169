source [file join [file dirname [info script]] stage.tcl]
read_stage scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails join the vertical TopMetal1 straps directly, which are the block's supply
# pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# macro grid
# Horizontal Metal5 straps cross the macros' upright Metal4 pins (VDD!, VDDARRAY!, VSS!)
# and join the TopMetal1 straps above.
define_pdn_grid -name column -macro -cells $macro_cell -voltage_domains CORE
add_pdn_stripe -grid column -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid column -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid column -layers [list $macro_strap_layer $strap_layer]

# rails across the keep-out
# Rows stop a keep-out short of the macros, so a strap there would meet no rail. Each such
# row is drawn across the keep-out, one site clear of the macro, while the grid is built, and
# is then put back so that placement never sees the longer row.
set block [ord::get_db_block]
set keepout [expr {round($macro_keepout * [$block getDbUnitsPerMicron])}]
set cut_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_cell} continue
  set macro [$inst getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set gap [expr {[$macro xMin] - [$box xMax]}]
    if {$gap < $keepout || $gap >= $keepout + [$site getWidth]} continue
    if {[$box yMax] <= [$macro yMin] - $keepout || [$box yMin] >= [$macro yMax] + $keepout} continue
    lappend cut_rows [list [$row getName] $site [$box xMin] [$box yMin] [$row getOrient] [$row getDirection] \
      [$row getSiteCount] [$row getSpacing] [expr {$gap / [$site getWidth] - 1}]]
    odb::dbRow_destroy $row
  }
}
set long_rows {}
foreach row $cut_rows {
  lassign $row name site x y orient direction count spacing extra
  lappend long_rows [odb::dbRow_create $block $name $site $x $y $orient $direction [expr {$count + $extra}] $spacing]
}
puts "rails across the keep-out: [llength $cut_rows] rows"

pdngen
foreach long_row $long_rows { odb::dbRow_destroy $long_row }
foreach row $cut_rows {
  lassign $row name site x y orient direction count spacing
  odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
}
check_power_grid -net VDD
check_power_grid -net VSS

write_stage grid
