source [file join [file dirname [info script]] .. flow stage.tcl]
set corner $::env(REPORT_CORNER)
set database $::env(REPORT_DATABASE)
set rows_file $::env(REPORT_ROWS)
set ::clock_tree_built 1

# Each corner is read in a session of its own, as the views are, so that no corner's
# delays leak into another's.
set typical_libs [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/lib/${macro_cell}_typ_1p20V_25C.lib]
switch $corner {
  slow { set libs $slow_libs }
  typical { set libs $typical_libs }
  fast { set libs $fast_libs }
  default { error "report-clocks: no corner $corner" }
}
foreach lib $libs { read_liberty $lib }
read_db $database
layout_settings

# The views read the constraints before any parasitics, and their port budgets count from the
# register that the sdc helper finds nearest the mean then. That register is taken here in the
# same way, and its arrival is reported on the wires of that corner's view, which are sign-off's.
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set clocks {clk reg_clk}
foreach clock $clocks {
  dict set references $clock [get_full_name [lindex [dict get [at_mean_arrival $clock] -reference_pin] 0]]
}
read_spef $::env(REPORT_SPEF)

# rising arrival at a clock pin, midway between early and late
proc arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "report-clocks: no rising $clock at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

# table rows
set border "=========== ======== ============ ====== ======= ======= ======= ======= ========="
set rows [list $border \
  [format "%-11s %-8s %-12s %6s %7s %7s %7s %7s %9s" Clock Corner Pins Count "Min ns" "Mean ns" "Max ns" \
    "Skew ns" "Reference"] \
  $border]

foreach clock $clocks {
  set registers {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell eq $macro_cell} {
      lappend macros [get_full_name $pin]
    } elseif {$cell ne $clock_gate_cell} {
      lappend registers [get_full_name $pin]
    }
  }
  if {![llength $registers]} { error "report-clocks: no register on $clock" }
  set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
  if {$falling} { puts "report-clocks: $falling clock pins on the falling edge of $clock are left out" }

  set arrivals [lmap pin $registers { arrival $pin $clock }]
  lassign [spread $arrivals] low mean high skew
  set reference [dict get $references $clock]
  set reference_arrival [arrival $reference $clock]
  puts [format "%s %s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $clock $corner [llength $registers] $low $high $mean $skew]
  puts [format "%s %s: port budgets count from %s at %.3f ns, %+.3f ns from the mean" \
    $clock $corner $reference $reference_arrival [expr {$reference_arrival - $mean}]]
  lappend rows [format "%-11s %-8s %-12s %6d %7.3f %7.3f %7.3f %7.3f %9.3f" "``$clock``" $corner registers \
    [llength $registers] $low $mean $high $skew $reference_arrival]

  if {![llength $macros]} continue
  set macro_arrivals [lmap pin $macros { arrival $pin $clock }]
  lassign [spread $macro_arrivals] low macro_mean high skew
  foreach pin $macros time $macro_arrivals {
    puts [format "%s %s: %s at %.3f ns, %.3f ns ahead of the registers' mean" $clock $corner $pin $time \
      [expr {$mean - $time}]]
  }
  lappend rows [format "%-11s %-8s %-12s %6d %7.3f %7.3f %7.3f %7.3f" "``$clock``" $corner "SRAM A_CLK" \
    [llength $macros] $low $macro_mean $high $skew]
}

set file [open $rows_file w]
puts $file [join $rows "\n"]
close $file
puts "report-clocks: $corner written to $rows_file"
