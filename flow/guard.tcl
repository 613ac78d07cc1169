source [file join [file dirname [info script]] stage.tcl]
set ::clock_tree_built 1
read_stage_scenes eco
set block [ord::get_db_block]
set revision $build/guard/layout
file mkdir $revision

# The guard revision on the frozen routed database. Each lane gets its GUARD register, the
# burst copy of the threshold, the read-back, and the compare that qualifies the update
# enable. The cells are drawn here gate by gate, and the equivalence check proves them
# against the patched RTL.
set flop_cell sg13g2_sdfrbpq_1
set max_fanout 8
set added {}
set lane_of {}

# registers of each lane's control unit, by the names that synthesis gave them
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(g_lane\[\d+\]\.u_lane\.u_ctrl\.[^$]+)\$} $name -> register]} { dict set registers $register $inst }
}

proc register {lane name} {
  global registers
  set key "g_lane\[$lane\].u_lane.u_ctrl.$name"
  if {![dict exists $registers $key]} { error "guard: no register $key" }
  dict get $registers $key
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "guard: [$inst getName]/$pin is not connected" }
  return $net
}

proc output_of {lane name} { pin_net [register $lane $name] Q }

proc new_net {name} {
  global block
  odb::dbNet_create $block $name
}

# a cell with its pins given as {pin net ...}; the output pin is named last
proc gate {lane cell name pins} {
  global block added lane_of
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "eco_guard_${lane}_$name"]
  foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
  lappend added $inst
  dict set lane_of $inst $lane
  return $inst
}

proc gate_net {lane cell name pins output} {
  set net [new_net "eco_guard_${lane}_${name}_net"]
  gate $lane $cell $name [concat $pins [list $output $net]]
  return $net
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

# The nearest net among those given whose driver has a load to spare.
proc spare_net {nets x y} {
  global max_fanout
  set best ""
  foreach net $nets {
    if {[input_count $net] >= $max_fanout} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [inst_center [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  if {$best eq ""} { error "guard: no net with a spare load near $x $y" }
  lindex $best 1
}

# places of the cells before the change
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Clock leaves of clk, and the reset and scan-enable tree nets. The new flops load on any
# edge, so a leaf here drives scan flops alone, and buffers alone lie between it and the
# clock port. A leaf of the tree above the gates would clock a flop about 0.4 ns ahead of
# every other register, and one below a gate would miss the edges of its closed cycles.
proc register_leaf {net} {
  global scan_twins
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] ni [dict values $scan_twins]} { return 0 }
    incr loads
  }
  return [expr {$loads > 0}]
}
proc ungated_clock {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}
set clock_leaves {}
set tree_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clknet_} $name] && [register_leaf $net] && [ungated_clock $net]} { lappend clock_leaves $net }
  if {[regexp {^(tree_\d+)_net_\d+$} $name -> tree]} { dict lappend tree_nets $tree $net }
}
if {[llength $clock_leaves] == 0} { error "guard: no ungated clock leaf of scan flops" }
# The repairs can put buffers and inverters between a tree net and its loads, and an inverter
# above a branch of the tree, with another below it, leaves that branch's nets inverted. A new
# flop takes a net of its anchor's tree with the polarity of the anchor's own pin.
proc inversions {net} {
  set count 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} break
    if {[string match sg13g2_inv_* $master]} { incr count }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  expr {$count % 2}
}
proc tree_of {net} {
  global tree_nets
  set polarity [inversions $net]
  while {![regexp {^(tree_\d+)_net_\d+$} [$net getName] -> tree]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      error "guard: [$net getName] is no tree net"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set nets [lmap candidate [dict get $tree_nets $tree] {
    if {[inversions $candidate] != $polarity} continue
    set candidate
  }]
  if {![llength $nets]} { error "guard: $tree has no net of its loads' polarity" }
  return $nets
}

# A new flop joins a clk leaf with a load to spare, the reset and scan-enable trees of the
# register it stands beside, and the scan chain just ahead of that register.
proc guard_flop {lane name data anchor} {
  global flop_cell clock_leaves
  lassign [inst_center $anchor] x y
  set reset [spare_net [tree_of [pin_net $anchor RESET_B]] $x $y]
  set enable [spare_net [tree_of [pin_net $anchor SCE]] $x $y]
  set clock [spare_net $clock_leaves $x $y]
  set plain [string map {[ _ ] ""} $name]
  set q [new_net "eco_guard_${lane}_${plain}_q"]
  set flop [gate $lane $flop_cell $plain [list D $data CLK $clock RESET_B $reset SCE $enable Q $q]]
  # the database keeps the brackets of a hierarchical name escaped, as synthesis wrote them
  $flop rename [string map {[ \\[ ] \\]} "g_lane\[$lane\].u_lane.u_ctrl.$name"]\$_DFFE_PN0P_
  lassign [inst_center [[$clock getFirstOutput] getInst]] dx dy
  puts [format "guard: %s on %s, %.1f um from its driver, %d loads" [$flop getName] [$clock getName] \
    [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}] [input_count $clock]]
  return $flop
}

remove_fillers
global_route -start_incremental
set anchors {}
set lanes [llength [lsort -unique [lmap key [dict keys $registers] { regsub {\].*} $key {} }]]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set anchor [register $lane {mu_ffe[0]}]

  # The step codes' burst copy holds while burst_start is low: the cell that loads mu_ffe[0],
  # or the one behind its inverter, ANDs the register's own Q with the inverted burst_start.
  set load_cell [[[pin_net $anchor D] getFirstOutput] getInst]
  set pairs {sg13g2_a21o_1 {{A1 A2}} sg13g2_a22o_1 {{A1 A2} {B1 B2}}}
  if {[[$load_cell getMaster] getName] eq "sg13g2_inv_1"} {
    set load_cell [[[pin_net $load_cell A] getFirstOutput] getInst]
    set pairs {sg13g2_a22oi_1 {{A1 A2} {B1 B2}}}
  }
  set hold ""
  set own [output_of $lane {mu_ffe[0]}]
  set master [[$load_cell getMaster] getName]
  foreach pair [expr {[dict exists $pairs $master] ? [dict get $pairs $master] : {}}] {
    lassign $pair first second
    if {[pin_net $load_cell $first] eq $own} { set hold [pin_net $load_cell $second] }
    if {[pin_net $load_cell $second] eq $own} { set hold [pin_net $load_cell $first] }
  }
  # Or the a21o loads the new value, and a nor2b on its B1 keeps the Q while the load net is low.
  set load ""
  if {$hold eq "" && $master eq "sg13g2_a21o_1"} {
    set keeper [[[pin_net $load_cell B1] getFirstOutput] getInst]
    if {[[$keeper getMaster] getName] eq "sg13g2_nor2b_1" && [pin_net $keeper B_N] eq $own} {
      set load [pin_net $keeper A]
    }
  }
  if {$hold eq "" && $load eq ""} {
    error "guard: the load of mu_ffe\[0\] in lane $lane holds its Q by no known cell"
  }

  # GUARD decode, register page offset 0x005
  set addr {}
  for {set bit 0} {$bit < 12} {incr bit} { lappend addr [output_of $lane "request_addr\[$bit\]"] }
  set page [gate_net $lane sg13g2_nor2b_1 page [list A [lindex $addr 11] B_N [output_of $lane request]] Y]
  set high [gate_net $lane sg13g2_nor4_1 high [list A [lindex $addr 10] B [lindex $addr 9] C [lindex $addr 8] D [lindex $addr 7]] Y]
  set middle [gate_net $lane sg13g2_nor4_1 middle [list A [lindex $addr 6] B [lindex $addr 5] C [lindex $addr 4] D [lindex $addr 3]] Y]
  set ones [gate_net $lane sg13g2_and4_1 ones [list A $high B $middle C [lindex $addr 2] D [lindex $addr 0]] X]
  set offset [gate_net $lane sg13g2_nor2b_1 offset [list A [lindex $addr 1] B_N $ones] Y]
  set hit [gate_net $lane sg13g2_and2_1 hit [list A $offset B $page] X]
  set write [gate_net $lane sg13g2_and2_1 write [list A $hit B [output_of $lane request_write]] X]
  set read [gate_net $lane sg13g2_nor2b_1 read [list A [output_of $lane request_write] B_N $hit] Y]

  # GUARD register, its burst copy and its read-back
  set written {}
  set threshold {}
  set flops {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set next [new_net "eco_guard_${lane}_written_next_$bit"]
    set flop [guard_flop $lane "guard_written\[$bit\]" $next $anchor]
    lappend flops $flop
    set q [pin_net $flop Q]
    gate $lane sg13g2_mux2_1 written_mux_$bit [list A0 $q A1 [output_of $lane "request_data\[$bit\]"] S $write X $next]
    lappend written $q

    set next [new_net "eco_guard_${lane}_threshold_next_$bit"]
    set flop [guard_flop $lane "guard\[$bit\]" $next $anchor]
    lappend flops $flop
    set q [pin_net $flop Q]
    if {$hold ne ""} {
      gate $lane sg13g2_mux2_1 threshold_mux_$bit [list A0 [lindex $written $bit] A1 $q S $hold X $next]
    } else {
      gate $lane sg13g2_mux2_1 threshold_mux_$bit [list A0 $q A1 [lindex $written $bit] S $load X $next]
    }
    lappend threshold $q

    set data_flop [register $lane "bus_rdata\[$bit\]"]
    set data [pin_net $data_flop D]
    [$data_flop findITerm D] disconnect
    set merged [gate_net $lane sg13g2_a21o_1 readback_$bit [list A1 $read A2 [lindex $written $bit] B1 $data] X]
    [$data_flop findITerm D] connect $merged
  }

  # skip: a non-zero threshold below the magnitude code
  # The magnitude code stands by the DFE and the update enable by the control unit, up to
  # 650 um apart. A buffer beside each magnitude register drives that wire, so that the
  # register's own small output stage does not.
  set magnitude [lmap bit {0 1 2 3} {
    gate_net $lane sg13g2_buf_4 magnitude_$bit [list A [output_of $lane "magnitude\[$bit\]"]] X
  }]
  foreach bit {0 1 2 3} {
    set above($bit) [gate_net $lane sg13g2_nor2b_1 above_$bit [list A [lindex $threshold $bit] B_N [lindex $magnitude $bit]] Y]
  }
  foreach bit {1 2 3} {
    set equal($bit) [gate_net $lane sg13g2_xnor2_1 equal_$bit [list A [lindex $threshold $bit] B [lindex $magnitude $bit]] Y]
  }
  set greater $above(0)
  foreach bit {1 2 3} {
    set greater [gate_net $lane sg13g2_a21o_1 greater_$bit [list A1 $equal($bit) A2 $greater B1 $above($bit)] X]
  }
  set nonzero [gate_net $lane sg13g2_or4_1 nonzero [list A [lindex $threshold 0] B [lindex $threshold 1] C [lindex $threshold 2] D [lindex $threshold 3]] X]
  set keep [gate_net $lane sg13g2_nand3_1 keep [list A [output_of $lane {frame_step[23]}] B $nonzero C $greater] Y]

  # The update enable loads ~skip at frame cycle 23 in place of 1, so its next state is
  # the old one with the skip taken out.
  set enable_flop [register $lane update_enable]
  set enable_next [pin_net $enable_flop D]
  [$enable_flop findITerm D] disconnect
  set gated [gate_net $lane sg13g2_and2_1 enable [list A $enable_next B $keep] X]
  [$enable_flop findITerm D] connect $gated

  # The new flops join the chain just ahead of mu_ffe[0].
  set scan_in [pin_net $anchor SCD]
  [$anchor findITerm SCD] disconnect
  foreach flop $flops {
    [$flop findITerm SCD] connect $scan_in
    set scan_in [pin_net $flop Q]
  }
  [$anchor findITerm SCD] connect $scan_in
  lappend anchors $anchor
}
puts "guard: [llength $added] cells added in $lanes lanes"


# Each new cell starts at the middle of the old cells that it connects to, and a flop beside
# the register that it joins the chain ahead of. The magnitude buffers stand beside their
# registers and the compare beside the update enable, so that only the buffered code crosses
# the lane. Only new cells move when the rows are legalized.
set new_names [lmap inst $added { $inst getName }]
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $clock_leaves} continue
    foreach other [$net getITerms] {
      if {[[$other getInst] getName] in $new_names} continue
      lassign [inst_center [$other getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set lane [dict get $lane_of $inst]
  if {[[$inst getMaster] getName] eq $flop_cell} {
    lassign [inst_center [lindex $anchors $lane]] x y
  } elseif {[regexp "^eco_guard_${lane}_magnitude_(\\d)\$" [$inst getName] -> bit]} {
    lassign [inst_center [register $lane "magnitude\[$bit\]"]] x y
  } elseif {[regexp "^eco_guard_${lane}_(above|equal|greater|nonzero|keep|enable)" [$inst getName]]} {
    lassign [inst_center [register $lane update_enable]] x y
  } elseif {![llength $xs]} {
    lassign [inst_center [lindex $anchors $lane]] x y
  } else {
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
join_regions
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets of new and moved cells are routed again.
set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  if {[dict exists $places $name]} { incr moved }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "guard: $moved old cells moved, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $revision/drc.rpt -verbose 0

# The revisions share one LEF abstract, whose pins carry the gate and diode areas behind each
# port, so the repair leaves the port nets as the base revision has them.
set port_nets [lmap bterm [$block getBTerms] { $bterm getNet }]
foreach net $port_nets { $net setDoNotTouch 1 }
without_regions { repair_routed $extraction_rules $setup_margin $hold_margin $slew_margin $cap_margin } routed
foreach net $port_nets { $net setDoNotTouch 0 }

filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $revision/drc.rpt -verbose 0
set violations [finish_detailed_route]
set antennas [check_antennas -report_file $revision/antenna.rpt]
set faults [check_routed_wiring]
puts "guard: $violations router violations, $antennas antenna violations, $faults wiring faults"

set total 0
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} { incr total }
}
puts "guard: $total cells added in all, with the repair's"

write_db $revision/$design.odb
write_def $revision/$design.def
write_verilog -remove_cells $fill_cells $revision/$design.v
if {$violations || $antennas || $faults} { error "guard: the layout is not clean" }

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
