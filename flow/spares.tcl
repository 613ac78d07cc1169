set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_count 0

# The clock net that most of the given scan flops share, followed back through clock gates
# to the clock port, so that spare flops are never gated.
proc common_clock {insts} {
  global scan_twins block clock_gate_cell
  set counts {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] ni [dict values $scan_twins]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} { dict incr counts [$net getName] }
  }
  set best ""
  dict for {name count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} { set best $name }
  }
  if {$best eq ""} { error "spares: no clocked scan flop to follow" }
  set net [$block findNet $best]
  while {[llength [$net getBTerms]] == 0} {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} { set gate [$iterm getInst] }
    }
    if {$gate eq ""} { error "spares: clock net [$net getName] starts at neither a port nor a clock gate" }
    set net [[$gate findITerm CLK] getNet]
  }
  return $net
}

# Places a cell at the next free spot of a cluster laid out in short rows.
proc spare_cell {cell name} {
  global block dbu group spare_row_width row_height spare_count left bottom column
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "spares: no cell $cell" }
  if {$column + [$master getWidth] > round($spare_row_width * $dbu)} {
    set column 0
    incr bottom [expr {round($row_height * $dbu)}]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$left + $column}] $bottom
  $inst setPlacementStatus PLACED
  incr column [$master getWidth]
  $group addInst $inst
  incr spare_count
  return $inst
}

# One cluster near x y (um), in the group of the region there. Inputs are tied low and
# resets high; the flops take the given clock and the scan enable, and are left free of
# dont_touch because the clock tree builder must connect them.
proc spare_cluster {name x y clock} {
  global block dbu group spare_cells spare_row_width row_height core_margin site_width left bottom column
  set enable [[$block findBTerm scan_en] getNet]
  lassign [nearest_region [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($spare_row_width * $dbu)}] [expr {round(4 * $row_height * $dbu)}]] region left bottom
  set group [lindex [$region getGroups] 0]
  set left [expr {round(round($left / double($dbu) / $site_width) * $site_width * $dbu)}]
  set bottom [expr {round(($core_margin + int(($bottom / double($dbu) - $core_margin) / $row_height) * $row_height) * $dbu)}]
  set column 0

  set low {}
  set high {}
  set kept {}
  foreach {cell count} $spare_cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [spare_cell $cell "${name}_[string range $cell 7 end]_$copy"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          CLK { $iterm connect $clock }
          SCE { $iterm connect $enable }
          SCD {}
          RESET_B { lappend high $iterm }
          default { lappend low $iterm }
        }
      }
      if {[[$inst getMaster] isSequential]} {
        [$inst findITerm Q] connect [odb::dbNet_create $block "[$inst getName]_q"]
      } else {
        lappend kept [$inst getName]
      }
    }
  }

  # ties, each for at most eight pins as the library allows
  foreach {cell pins} [list sg13g2_tielo $low sg13g2_tiehi $high] {
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set tie [spare_cell $cell "${name}_[string range $cell 7 end]_[expr {$first / 8}]"]
      set net [odb::dbNet_create $block "[$tie getName]_net"]
      [$tie findITerm [string map {sg13g2_tielo L_LO sg13g2_tiehi L_HI} $cell]] connect $net
      foreach iterm [lrange $pins $first [expr {$first + 7}]] { $iterm connect $net }
      lappend kept [$tie getName]
    }
  }
  set_dont_touch [get_cells $kept]
}

# grid over each lane band
foreach lane_group [$block getGroups] {
  if {![regexp {^lane(\d+)$} [$lane_group getName] -> lane]} continue
  set clock [common_clock [$lane_group getInsts]]
  set box [lindex [[$lane_group getRegion] getBoundaries] 0]
  set width [expr {[$box getDX] / double($dbu)}]
  set height [expr {[$box getDY] / double($dbu)}]
  set columns [expr {max(1, round($width / $spare_pitch))}]
  set rows [expr {max(1, round($height / $spare_pitch))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column_index 0} {$column_index < $columns} {incr column_index} {
      set x [expr {[$box xMin] / double($dbu) + ($column_index + 0.5) * $width / $columns}]
      set y [expr {[$box yMin] / double($dbu) + ($row + 0.5) * $height / $rows}]
      spare_cluster "spare_lane${lane}_[expr {$row * $columns + $column_index}]" $x $y $clock
    }
  }
  puts "spares: lane $lane has a grid of $columns by $rows clusters, clocked by [$clock getName]"
}

# beside the controllers, at the middle of their cells, on their own clock
set units {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_ctrl\.} $name -> lane]} {
    dict lappend units "ctrl_lane$lane" $inst
  } elseif {[string match u_regctl.* $name]} {
    dict lappend units regctl $inst
  }
}
if {[dict size $units] == 0} { error "spares: no controller cells found" }
dict for {unit insts} $units {
  set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $insts { lindex [$inst getLocation] 1 }]
  set clock [common_clock $insts]
  spare_cluster "spare_$unit" [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}] $clock
  puts "spares: cluster beside $unit, clocked by [$clock getName]"
}
puts "spares: $spare_count cells"
