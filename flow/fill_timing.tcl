source [file join [file dirname [info script]] stage.tcl]
set folder $::env(FLOW_FILL_FOLDER)
set step $::env(FLOW_FILL_STEP)
file mkdir $folder

# extraction, once for each revision
# The fill goes in as rectangles of a special ground net, which the extractor takes as grounded
# metal beside the signal wires. Each net then sees the most capacitance that the fill can add,
# because floating fill only puts a second capacitance in series.
if {$step eq "extract"} {
  foreach lef $lefs { read_lef $lef }
  read_def $::env(FLOW_FILL_DEF)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cut_resistance { [$tech findLayer $layer] setResistance $ohms }

  if {$::env(FLOW_FILL_SHAPES)} {
    set net [odb::dbNet_create $block fill]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set pieces 0
    foreach fill [$block getFills] {
      set box [$fill getRect]
      odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
      incr pieces
    }
    if {$pieces == 0} { error "fill timing: no fill in $::env(FLOW_FILL_DEF)" }
    puts "fill timing: $pieces fill rectangles"
  }

  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $fill_extraction_rules
  write_spef $folder/nominal.spef
  write_db $folder/layout.odb
  dict for {corner scale} $fill_cap_scale {
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $folder/nominal.spef > $folder/$corner.spef
  }
  exit
}

# timing of one corner and mode
set typical_libs [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/lib/${macro_cell}_typ_1p20V_25C.lib]
lassign [split $step _] corner mode
switch $corner {
  slow { set libs $slow_libs }
  typical { set libs $typical_libs }
  fast { set libs $fast_libs }
  default { error "fill timing: no corner in $step" }
}
switch $mode {
  func { set sdc $func_sdc }
  shift { set sdc $shift_sdc }
  default { error "fill timing: no mode in $step" }
}
foreach lib $libs { read_liberty $lib }
read_db $folder/layout.odb
set spef $folder/$corner.spef
if {![file exists $spef]} { error "fill timing: no parasitics in $spef" }
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

report_checks -path_delay max -format full_clock_expanded -digits 4 > $folder/$step.setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 4 > $folder/$step.hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]

# Nets of every path within the keep-away slack, for the fill to keep clear of. A path's slack
# bounds the slack of each pin on it, so the nets are taken by their drivers' slack: one reported
# path an endpoint left the other paths into that endpoint next to the fill.
set limit $::env(FLOW_FILL_KEEPAWAY_SLACK)
set nets {}
# A pin on no timed path, such as one held by case analysis, reads an infinite slack.
proc near_limit {slack limit} {
  expr {[string is double -strict $slack] && abs($slack) < 1e6 && $slack < $limit}
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {![near_limit [get_property $pin slack_max] $limit]} { continue }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} { dict set nets [get_full_name $net] 1 }
}
foreach port [get_ports -filter "direction == input"] {
  if {[near_limit [get_property $port slack_max] $limit]} { dict set nets [get_full_name $port] 1 }
}
set result [open $folder/$step.nets w]
foreach net [dict keys $nets] { puts $result $net }
close $result
puts "fill timing: $step has [dict size $nets] nets on paths within $limit ns"

set result [open $folder/$step.slack w]
puts $result [format "%s %s %.4f %.4f" $corner $mode $setup $hold]
close $result
puts [format "fill timing: %s %s setup %.4f ns, hold %.4f ns" $corner $mode $setup $hold]
