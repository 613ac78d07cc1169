source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
read_stage_scenes guard/layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revision $build/hangover/layout
set cone $::env(FLOW_ECO_CONE)
file mkdir $revision

# The hangover revision is a metal-only change of the guard revision's routed layout. The
# change comes as a cone (flow/eco_cone.py): the logic of the resynthesised netlist that the
# routed netlist lacks, mapped onto the spare cells' gates, with the routed nets that may feed
# it. Each of its cells takes a free spare of its own type, and each new register a free spare
# flop. No cell is added, removed, moved or resized, so only the wiring changes.
set max_fanout 8

proc net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "hangover: no net $name" }
  return $net
}

proc inst_named {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "hangover: no cell $name" }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the nearest of the given nets whose driver has a load to spare
proc nearest_net {names place} {
  global max_fanout
  set best ""
  foreach name $names {
    set net [net_named $name]
    if {[input_count $net] >= $max_fanout} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] == 0} continue
      set spot [[lindex [$net getBTerms] 0] getFirstPinLocation]
      set spot [lrange $spot 1 2]
    } else {
      set spot [inst_center [$driver getInst]]
    }
    set length [distance $spot $place]
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $net] }
  }
  if {$best eq ""} { error "hangover: none of [llength $names] nets has a load to spare" }
  lindex $best 1
}

# timing of the guard revision, as the ECO finds it
proc report_timing_state {label} {
  global extraction_rules
  extract_for_timing $extraction_rules
  foreach scene {slow fast shift_slow shift_fast} {
    puts [format "hangover: %s %s setup %.4f hold %.4f" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# the spare cells, free while every input of a gate is tied and its output is open, and while a
# flop's data input is tied
proc is_tie_net {net} {
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}
}

proc is_free_spare {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} { return [is_tie_net [[$inst findITerm D] getNet]] }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} { return 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [input_count [$iterm getNet]] > 0} { return 0 }
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_tielo sg13g2_tiehi}} continue
  if {[is_free_spare $inst]} { dict lappend free $master $inst }
}
puts "hangover: free spares [join [lmap {master insts} $free { format "%s %d" $master [llength $insts] }] {, }]"

proc take_spare {master place} {
  global free
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} { error "hangover: no free spare $master" }
  set best ""
  foreach inst [dict get $free $master] {
    set length [distance [inst_center $inst] $place]
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $inst] }
  }
  set inst [lindex $best 1]
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
  return $inst
}

# the cone
set inputs {}
set outputs {}
set registers {}
foreach line [split [read [set handle [open $cone/table.txt]]] "\n"] {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    input { dict set inputs [lindex $line 1] [lrange $line 2 end] }
    output { dict set outputs [lindex $line 1] [lindex $line 2] }
    register { dict set registers [lindex $line 1] [lrange $line 2 end] }
    default { error "hangover: cannot read '$line'" }
  }
}
close $handle
set cells {}
set aliases {}
foreach line [split [read [set handle [open $cone/cells.txt]]] "\n"] {
  if {$line eq ""} continue
  switch [lindex $line 0] {
    cell { lappend cells [lrange $line 1 end] }
    alias { dict set aliases [lindex $line 1] [lindex $line 2] }
    default { error "hangover: cannot read '$line'" }
  }
}
close $handle
puts "hangover: cone of [llength $cells] gates, [dict size $inputs] inputs, [dict size $outputs] outputs,\
  [dict size $registers] new registers"

# Cells and new registers fall into groups joined by the cone's own nets, one a lane here. A
# group's spares are taken nearest to the registers that it feeds.
set members {}
foreach cell $cells {
  lassign $cell master name pins
  dict for {pin net} $pins { dict lappend members $net "cell $name" }
}
dict for {port register} $outputs {
  set source [expr {[dict exists $aliases $port] ? [dict get $aliases $port] : $port}]
  dict lappend members $source "output $port"
}
dict for {port what} $inputs {
  if {[lindex $what 0] eq "register"} { dict lappend members $port "register [lindex $what 1]" }
}
dict for {register what} $registers {
  dict for {port target} $outputs {
    if {$target eq $register} {
      set source [expr {[dict exists $aliases $port] ? [dict get $aliases $port] : $port}]
      dict lappend members $source "register $register"
    }
  }
}
set group_of {}
set group_count 0
dict for {net items} $members {
  set groups [lsort -unique [lmap item $items { expr {[dict exists $group_of $item] ? [dict get $group_of $item] : -1} }]]
  set groups [lsearch -all -inline -not $groups -1]
  if {![llength $groups]} {
    set group [incr group_count]
  } else {
    set group [lindex $groups 0]
    foreach other [lrange $groups 1 end] {
      dict for {item value} $group_of { if {$value == $other} { dict set group_of $item $group } }
    }
  }
  foreach item $items { dict set group_of $item $group }
}

proc group_place {group} {
  global group_of outputs registers
  set xs {}
  set ys {}
  dict for {item value} $group_of {
    if {$value != $group || [lindex $item 0] ne "output"} continue
    set register [dict get $outputs [lindex $item 1]]
    if {[dict exists $registers $register]} continue
    lassign [inst_center [inst_named $register]] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { error "hangover: group $group feeds no register of the routed layout" }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

report_timing_state before

# clock leaves of the spare flops, before the change
proc leaf_arrivals {net scene} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lappend arrivals [rising_arrival [get_pins $pin] $scene]
  }
  return $arrivals
}

global_route -start_incremental
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

# connects a pin to a net, so that the old and new nets are both routed again
proc rewire {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# new registers on spare flops, with a reset net of the routed layout
set used {}
set cone_nets {}
set leaves {}
dict for {register what} $registers {
  set group [dict get $group_of "register $register"]
  set place [group_place $group]
  set flop [take_spare sg13g2_sdfrbpq_1 $place]
  set clock [[$flop findITerm CLK] getNet]
  if {[lindex $what 1] ne "clk" || ![string match clknet_leaf_* [$clock getName]]} {
    error "hangover: $register needs clock [lindex $what 1], and [$flop getName] is on [$clock getName]"
  }
  set reset [lindex $what 3]
  if {[llength $reset]} { rewire [$flop findITerm RESET_B] [nearest_net $reset [inst_center $flop]] }
  dict set leaves [$clock getName] [list $clock [leaf_arrivals $clock slow] [leaf_arrivals $clock fast]]
  dict for {port input} $inputs {
    if {$input eq [list register $register]} { dict set cone_nets $port [[$flop findITerm Q] getNet] }
  }
  dict set used $flop [list $register $place]
}

# cone inputs, each from the nearest routed net that may feed it
dict for {port what} $inputs {
  if {[lindex $what 0] ne "nets"} continue
  set group [dict get $group_of [lindex [lmap item [dict get $members $port] { if {[string match "cell *" $item]} { set item } else continue }] 0]]
  dict set cone_nets $port [nearest_net [lindex $what 1] [group_place $group]]
}

# gates on spare gates of their own type
proc cone_net {name} {
  global cone_nets block
  if {![dict exists $cone_nets $name]} {
    dict set cone_nets $name [odb::dbNet_create $block "eco_hangover_$name"]
  }
  dict get $cone_nets $name
}

foreach cell $cells {
  lassign $cell master name pins
  set group [dict get $group_of "cell $name"]
  set spare [take_spare $master [group_place $group]]
  # a spare gate is kept from optimization only while it is unused
  $spare setDoNotTouch 0
  dict for {pin net} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} { error "hangover: [$spare getName] has no pin $pin" }
    rewire $iterm [cone_net $net]
  }
  dict set used $spare [list $name [group_place $group]]
}

# A routed net that the change loads past Liberty's fanout limit hands its new loads, and the old
# loads nearest to them, to a spare buffer beside them. Clock gate enables stay on the net.
set fanout_limit 8
dict for {port net} $cone_nets {
  if {[input_count $net] <= $fanout_limit} continue
  set spares [dict keys $used]
  set new_loads {}
  set old_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getInst] in $spares} { lappend new_loads $iterm } else { lappend old_loads $iterm }
  }
  set place [inst_center [[lindex $new_loads 0] getInst]]
  set buffer [take_spare sg13g2_buf_1 $place]
  $buffer setDoNotTouch 0
  set split [odb::dbNet_create $block "eco_hangover_split_$port"]
  rewire [$buffer findITerm X] $split
  foreach iterm $new_loads { rewire $iterm $split }
  set movable [lsort -integer -index 0 [lmap iterm $old_loads {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} continue
    list [distance [inst_center [$iterm getInst]] $place] $iterm
  }]]
  while {[input_count $net] + 1 > $fanout_limit} {
    if {![llength $movable]} { error "hangover: [$net getName] has no load to move behind a buffer" }
    rewire [lindex $movable 0 1] $split
    set movable [lrange $movable 1 end]
  }
  rewire [$buffer findITerm A] $net
  dict set used $buffer [list "fanout of [$net getName]" $place]
  puts "hangover: [$net getName] split by [$buffer getName], [input_count $net] loads left and [input_count $split] behind it"
}

# cone outputs to the registers' data inputs
dict for {port register} $outputs {
  set source [expr {[dict exists $aliases $port] ? [dict get $aliases $port] : $port}]
  if {[dict exists $registers $register]} {
    set flop [lindex [dict keys [dict filter $used script {inst what} { expr {[lindex $what 0] eq $register} }]] 0]
  } else {
    set flop [inst_named $register]
  }
  rewire [$flop findITerm D] [cone_net $source]
}

# each spare in use, its distance from the registers that its group feeds
dict for {inst what} $used {
  lassign $what role place
  lassign [inst_center $inst] x y
  puts [format "hangover: spare %s (%s) at %.1f %.1f um for %s, %.1f um from its group's registers" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $role \
    [expr {[distance [inst_center $inst] $place] / double($dbu)}]]
}

# only the touched nets are routed again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "hangover: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $revision/drc.rpt -verbose 0
set violations [finish_detailed_route]
set antennas [check_antennas -report_file $revision/antenna.rpt]
set faults [check_routed_wiring]
puts "hangover: $violations router violations, $antennas antenna violations, $faults wiring faults"

write_db $revision/$design.odb
write_def $revision/$design.def
write_verilog -remove_cells $fill_cells $revision/$design.v
if {$violations || $antennas || $faults} { error "hangover: the layout is not clean" }

report_timing_state after

# paths into the changed and new registers
set ends {}
dict for {port register} $outputs {
  if {[dict exists $registers $register]} {
    set flop [lindex [dict keys [dict filter $used script {inst what} { expr {[lindex $what 0] eq $register} }]] 0]
  } else {
    set flop [inst_named $register]
  }
  lappend ends "[$flop getName]/D"
}
foreach end $ends {
  report_checks -to [get_pins $end] -path_delay max -scenes slow -format end
  report_checks -to [get_pins $end] -path_delay min -scenes fast -format end
}
dict for {name what} $leaves {
  lassign $what clock slow fast
  foreach scene {slow fast} before [list $slow $fast] {
    set after [leaf_arrivals $clock $scene]
    puts [format "hangover: leaf %s %s skew before %.4f after %.4f ns, %d sinks" $name $scene \
      [expr {[tcl::mathfunc::max {*}$before] - [tcl::mathfunc::min {*}$before]}] \
      [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}] [llength $after]]
  }
}
report_clock_arrivals
foreach scene {slow fast shift_slow shift_fast} {
  puts "scene $scene"
  report_checks -path_delay max -scenes $scene -format end -group_path_count 3
  report_checks -path_delay min -scenes $scene -format end -group_path_count 3
}
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout
