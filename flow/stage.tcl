source [file join [file dirname [info script]] settings.tcl]
source $::env(FLOW_TOOL_COMMANDS)
set build $::env(FLOW_BUILD)

proc stage_database {stage} {
  global build design
  return $build/$stage/$design.odb
}

proc read_stage {stage {sdc ""}} {
  global slow_libs
  foreach lib $slow_libs { read_liberty $lib }
  read_db [stage_database $stage]
  if {$sdc ne ""} { read_sdc $sdc }
  layout_settings
}

# Behind the clock tree a stage times both corners, and the shift mode beside the functional
# one.
proc read_stage_scenes {stage} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
  read_db [stage_database $stage]
  read_constraints
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  layout_settings
}

# Hold into the macros is repaired to a wider margin than elsewhere, by a clock uncertainty on
# their clock pins that only the flow sees.
proc read_constraints {} {
  global func_sdc shift_sdc macro_cell macro_hold_uncertainty
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  set macro_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_cell"] -filter "name == A_CLK"]
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $macro_hold_uncertainty $macro_clocks
  }
  set_mode func
}

# Arrival of a rising clk at a pin, midway between early and late.
proc rising_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { error "no rising clk at $pin in $scene" }
  expr {($early + $late) / 2.0}
}

# Spread of the registers' clock arrivals at each corner, and the macros' lead on their mean.
proc report_clock_arrivals {} {
  global macro_cell clock_gate_cell
  set registers {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in [list $macro_cell $clock_gate_cell]} continue
    lappend registers [get_full_name $pin]
  }
  set macros [lmap pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_cell"] -filter "name == A_CLK"] {
    get_full_name $pin
  }]
  foreach scene {slow fast} {
    set arrivals [lmap pin $registers { rising_arrival $pin $scene }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock %s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $scene \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    foreach pin $macros {
      set arrival [rising_arrival $pin $scene]
      puts [format "clock %s: %s at %.3f ns, %.3f ns ahead of the mean" $scene $pin $arrival [expr {$mean - $arrival}]]
    }
  }
}

proc layout_settings {} {
  global rc_settings cut_resistance signal_layers clock_layers dont_use layer_adjustments
  source $rc_settings
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cut_resistance {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    if {abs([[$tech findLayer $layer] getResistance] - $ohms) > 1e-6} { error "layout: $layer holds no $ohms ohm a cut" }
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  dict for {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
  set_dont_use $dont_use
}

proc write_stage {stage} {
  global build design
  if {[llength [[ord::get_db_block] getRegions]]} { report_region_strays }
  file mkdir $build/$stage
  write_db [stage_database $stage]
  write_def $build/$stage/$design.def
}

# The placer and legalizer keep every region closed to cells outside its group. To let
# buffers and top-level cells stand among the lane's cells, each cell without a group joins
# the region that it stands in or is nearest to, or before placement the one that most of
# its neighbours are in. Unplaced cells are taken in rounds, so that a gate whose neighbours
# have no group yet follows them, and a cell left without any joins its lane, or else the
# register strip.
#
# A repair can move a buffer far from its old sinks and out of its group's region, and
# legalization would then pull it back inside, up to millimetres from its load. A buffer or
# inverter that stands wholly outside its group's region is first taken out of the group, so
# that it joins the region it stands in.
proc join_regions {} {
  set block [ord::get_db_block]
  if {![llength [$block getRegions]]} return
  set regrouped 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || ![$inst isPlaced] || ![is_buffer $inst]} continue
    if {[outside_region $inst [$group getRegion]]} {
      $group removeInst $inst
      incr regrouped
    }
  }
  puts "regions: $regrouped buffers stood wholly outside their group's region and were regrouped"

  set joined 0
  set waiting {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      set region [lindex [nearest_region [$box xMin] [$box yMin] [$box getDX] [$box getDY]] 0]
      [lindex [$region getGroups] 0] addInst $inst
      incr joined
    } else {
      lappend waiting $inst
    }
  }
  while {[llength $waiting]} {
    set left {}
    foreach inst $waiting {
      set chosen [neighbours_group $block $inst]
      if {$chosen eq ""} { lappend left $inst; continue }
      $chosen addInst $inst
      incr joined
    }
    if {[llength $left] == [llength $waiting]} break
    set waiting $left
  }
  foreach inst $waiting {
    if {[regexp {^\\?g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
      set chosen [$block findGroup "lane$lane"]
    } else {
      set chosen [$block findGroup register]
    }
    $chosen addInst $inst
    incr joined
  }
  puts "regions: $joined cells joined a group"
}

# The legalizer keeps every region closed to cells outside its groups, and the regions cover
# nearly every row, so a repair's new cells found no room (hold buffers, and buffers behind tie
# cells). Repairs run with the regions lifted. On a placement the regions are then laid again as
# they were, and join_regions gives each new cell a group. On a routed layout no legalization
# follows the repair, so a new cell can stand across a region's edge, where a later legalization
# could not keep it. The regions have served the placement by then and are not laid again.
proc without_regions {script {layout placed}} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set groups {}
    foreach group [$region getGroups] {
      set members [$group getInsts]
      lappend groups [list [$group getName] [lmap inst $members { $inst getName }]]
      foreach inst $members { $group removeInst $inst }
      odb::dbGroup_destroy $group
    }
    lappend regions [list [$region getName] $boxes $groups]
    odb::dbRegion_destroy $region
  }

  uplevel 1 $script

  if {$layout eq "routed"} {
    puts "regions: [llength $regions] regions lifted from the routed layout"
    return
  }
  foreach entry $regions {
    lassign $entry name boxes groups
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    foreach member $groups {
      lassign $member group_name names
      set group [odb::dbGroup_create $region $group_name]
      foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $group addInst $inst }
      }
    }
  }
  join_regions
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

proc outside_region {inst region} {
  set box [$inst getBBox]
  foreach boundary [$region getBoundaries] {
    if {[$box xMax] > [$boundary xMin] && [$box xMin] < [$boundary xMax]
        && [$box yMax] > [$boundary yMin] && [$box yMin] < [$boundary yMax]} { return 0 }
  }
  return 1
}

# Buffers and inverters left wholly outside their group's region after legalization.
proc report_region_strays {} {
  set strays 0
  foreach inst [[ord::get_db_block] getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || ![$inst isPlaced] || ![is_buffer $inst]} continue
    if {[outside_region $inst [$group getRegion]]} { incr strays }
  }
  puts "regions: $strays buffers stand wholly outside their group's region"
}

# The group that most of a cell's neighbours belong to, or nothing.
proc neighbours_group {block inst} {
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 64} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} { dict incr votes [$group getName] }
    }
  }
  set best 0
  set chosen ""
  dict for {name count} $votes {
    if {$count > $best} { set best $count; set chosen [$block findGroup $name] }
  }
  return $chosen
}

# The region nearest to a cell of the given size at x y, and the nearest place for the
# cell inside it, as {region x y}.
proc nearest_region {x y width height} {
  set best ""
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      set near_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
      set near_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
      set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $region $near_x $near_y] }
    }
  }
  lrange $best 1 3
}

# Resets and scan_en reach most registers. The repair's buffering follows the wire and
# chains its buffers across the die, so these nets get a balanced tree instead: the sinks
# are split by place into at most tree_fanout groups at every level, and each group gets
# a buffer at its middle.
proc build_trees {} {
  global tree_min_loads tree_fanout tree_cell clock_pins tree_count
  set tree_count 0
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tree_cell]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set driver ""
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[[$iterm getMTerm] getName] in $clock_pins} { set clocked 1 }
      }
    }
    if {[llength $loads] < $tree_min_loads || $clocked} continue
    if {$driver ne "" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} continue
    set items [lmap iterm $loads { list {*}[iterm_place $iterm] $iterm }]
    foreach iterm $loads { $iterm disconnect }
    set root [tree_node $block $master "tree_[$net getId]" $items]
    [[lindex $root 2] findITerm A] connect $net
    puts "tree: [$net getName] reaches [llength $loads] pins"
  }
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Returns {x y buffer} for a buffer that drives the items, each {x y iterm-or-buffer}.
proc tree_node {block master name items} {
  global tree_fanout
  set count [llength $items]
  if {$count > $tree_fanout} {
    set depth [expr {int(ceil(log($count) / log($tree_fanout) - 1e-9))}]
    set parts [expr {int(ceil($count / pow($tree_fanout, $depth - 1)))}]
    set items [lmap part [split_items $items [expr {min($parts, $tree_fanout)}]] {
      tree_node $block $master $name $part
    }]
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / double([llength $items]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double([llength $items]))}]
  # the middle of a group can fall on the macro column
  lassign [nearest_region $x $y [$master getWidth] [$master getHeight]] region x y
  global tree_count
  incr tree_count
  set buffer [odb::dbInst_create $block $master "${name}_$tree_count"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block "${name}_net_$tree_count"]
  [$buffer findITerm X] connect $out
  foreach item $items {
    set load [lindex $item 2]
    if {[string match "*dbITerm*" $load]} { $load connect $out } else { [$load findITerm A] connect $out }
  }
  list $x $y $buffer
}

# Splits items into parts of near-equal count, halving across the wider spread each time.
proc split_items {items parts} {
  if {$parts <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {$parts / 2}]
  set cut [expr {round([llength $items] * $first / double($parts))}]
  concat [split_items [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_items [lrange $sorted $cut end] [expr {$parts - $first}]]
}
