source [file join [file dirname [info script]] stage.tcl]
read_stage global $func_sdc
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set scan_cells [dict values $scan_twins]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Follows a net back through buffers, inverters and clock gates to the port or cell that
# starts it.
proc source_of {net} {
  global clock_gate_cell
  while {1} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver [driver_of $net]
    if {$driver eq ""} { return [list none ""] }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
    }]
    if {[$master getName] eq $clock_gate_cell} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1 && [llength [$master getMTerms]] <= 4} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return [list cell $inst]
    }
  }
}

# scan flops by clock and lane
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} continue
  lassign [source_of [[$inst findITerm CLK] getNet]] kind clock
  if {$kind ne "port"} { error "[$inst getName]: its clock starts at no port" }
  dict set flops $inst $clock
}
set lanes [llength [get_ports smp_valid*]]
set chains [expr {$chains_per_lane * $lanes + 1}]
if {[llength [get_ports scan_in*]] != $chains} { error "the design has [llength [get_ports scan_in*]] scan inputs, not $chains" }
set members {}
dict for {inst clock} $flops {
  if {$clock eq "reg_clk"} {
    dict lappend members port $inst
  } elseif {$clock eq "clk"} {
    set group [$inst getGroup]
    set lane 0
    if {$group ne "NULL" && [regexp {^(?:lane|column|channel|spare|bank)(\d)\d*$} [$group getName] -> number]} { set lane $number }
    dict lappend members $lane $inst
  } else {
    error "[$inst getName]: clocked by $clock"
  }
}

# synchronizer first stages
# A first stage loads a constant, an asynchronous input or another clock's register, and
# feeds one register of its own clock. It goes right before that register in the chain, so
# that its output gains no load.
set follower {}
dict for {inst clock} $flops {
  lassign [source_of [[$inst findITerm D] getNet]] kind start
  set crossing [expr {$kind eq "port" && $start in $asynchronous_inputs}]
  if {$kind eq "cell"} {
    set start_master [[$start getMaster] getName]
    if {[string match "sg13g2_tie*" $start_master]} { set crossing 1 }
    if {[dict exists $flops $start] && [dict get $flops $start] ne $clock} { set crossing 1 }
  }
  if {!$crossing} continue
  set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }]
  if {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL" && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    dict set follower $inst [[lindex $loads 0] getInst]
  }
}
dict for {first next} $follower { puts "scan: [$first getName] is a first stage before [$next getName]" }

# Orders flops along rows of bins, west to east and back, from the north down.
proc serpentine {insts bin} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {-int($y / $bin)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc cut {insts parts} {
  set count [llength $insts]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $insts [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $pieces
}

set bin [expr {round(4 * $row_height * [$block getDbUnitsPerMicron])}]
set order {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set insts [lsort -command {apply {{a b} { expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]} }}} [dict get $members $lane]]
  foreach stripe [cut $insts $chains_per_lane] {
    lappend order [serpentine $stripe $bin]
  }
}
lappend order [serpentine [dict get $members port] $bin]

# first stages next to their followers
set placed_first [dict keys $follower]
set order [lmap chain $order {
  set kept {}
  foreach inst $chain {
    if {$inst in $placed_first} continue
    foreach {first next} $follower { if {$next eq $inst} { lappend kept $first } }
    lappend kept $inst
  }
  set kept
}]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes what drove a port's old net once nothing reads it: the RTL's tie and its buffers.
proc drop_unread {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue
  }]
  odb::dbInst_destroy $inst
  foreach input $inputs { drop_unread $input }
}

proc port_location {name} {
  set box [[[[ord::get_db_block] findBTerm $name] getBPins] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 2.0}]
}

# stitching
set chain 0
foreach insts $order {
  set in_name "scan_in\[$chain\]"
  set out_name "scan_out\[$chain\]"
  set in_port [$block findBTerm $in_name]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }
  [[lindex $insts 0] findITerm SCD] connect $in_net
  insert_buffer -net [$in_net getName] -buffer_cell $port_buffer_cell -location [port_location $in_name] \
    -buffer_name "scan_in_buffer_$chain" -net_name "scan_in_net_$chain"

  set previous [lindex $insts 0]
  foreach inst [lrange $insts 1 end] {
    [$inst findITerm SCD] connect [net_of [$previous findITerm Q] "scan_$chain.[$previous getName]"]
    set previous $inst
  }

  set last_net [net_of [$previous findITerm Q] "scan_$chain.[$previous getName]"]
  set out_port [$block findBTerm $out_name]
  set out_net [$out_port getNet]
  $out_port disconnect
  drop_unread $out_net
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm X] connect $out_net
  lassign [port_location $out_name] x y
  $buffer setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED

  puts "scan: chain $chain has [llength $insts] flops"
  incr chain
}
join_regions

write_stage stitch
