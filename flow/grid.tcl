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

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage grid
