source flow/settings.tcl
set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

set typical_libs [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/lib/${macro_cell}_typ_1p20V_25C.lib]
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]

# The model session times the one-instance wrapper around the model, and the layout session
# the routed netlist with the corner's parasitics.
if {$::env(CHECK_KIND) eq "model"} {
  read_liberty $views/${design}_${corner}_$mode.lib
  read_verilog $::env(CHECK_WRAPPER)
  link_design ${design}_wrapper
} else {
  foreach lib $libs { read_liberty $lib }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/${design}_$corner.spef
}

# Both sessions count the port budgets from the clock port's edge, since a model holds no
# register for the budgets' reference pin, and the clocks are propagated as behind the tree.
read_sdc $views/sdc/$design.$mode.sdc
set_propagated_clock [all_clocks]

set file [open $::env(CHECK_OUT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk reg_clk}} continue
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    puts $file [format "%s\t%s\t%s\t%s" $name [get_property $port direction] $side $slack]
  }
}
close $file
puts "port timing: [llength [get_ports *]] ports"
