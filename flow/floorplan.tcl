source [file join [file dirname [info script]] stage.tcl]

foreach lef $lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $build/synth/$design.v
link_design $design
read_sdc $func_sdc
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# outline
# Flops count at the area of their scan twins, which replace them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
lassign $die_size die_width die_height
set sites [expr {round(($die_width - 2 * $margin_x) / $site_width)}]
set rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
if {abs($core_width + 2 * $margin_x - $die_width) > 0.001 || abs($core_height + 2 * $margin_y - $die_height) > 0.001} {
  error "outline: the die of $die_size um holds no whole number of sites and rows"
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# tracks
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# macro column
# Each lane has two facing pairs: the upper macro in R0 with its pins down, the lower one
# mirrored with its pins up. A pair fills its slot, so its channel takes all the height that
# the two macros leave, and the macros of neighbouring slots stand back to back.
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set macro_master [$db findMaster $macro_cell]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set column_left [expr {floor(($core_right - $macro_width) / $site_width) * $site_width}]
set lanes [llength [get_ports smp_valid*]]
set pairs [expr {2 * $lanes}]
# Each lane's rows are split between its two slots. The lower pair's channel holds the DFE, and
# every net of the DFE leaves it through its west mouth, so that slot takes the larger share.
set slot_rows {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_top [expr {$rows - round($lane * $rows / double($lanes))}]
  set lane_bottom [expr {$rows - round(($lane + 1) * $rows / double($lanes))}]
  set middle [expr {$lane_top - round((1.0 - $dfe_slot_share) * ($lane_top - $lane_bottom))}]
  lappend slot_rows [list $lane_top $middle] [list $middle $lane_bottom]
}
set channels {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  lassign [lindex $slot_rows $pair] top_row bottom_row
  set slot_top [expr {$core_bottom + $top_row * $row_height}]
  set slot_bottom [expr {$core_bottom + $bottom_row * $row_height}]
  set channel_bottom [expr {$core_bottom + ceil(($slot_bottom + $macro_height - $core_bottom) / $row_height - 1e-6) * $row_height}]
  set channel_top [expr {$core_bottom + floor(($slot_top - $macro_height - $core_bottom) / $row_height + 1e-6) * $row_height}]
  if {$channel_top - $channel_bottom < $channel_min} {
    error "pair $pair: a slot of [expr {$slot_top - $slot_bottom}] um leaves a channel of [expr {$channel_top - $channel_bottom}] um"
  }
  set lane [expr {$pair / 2}]
  set upper [expr {2 * ($pair % 2)}]
  set lower [expr {$upper + 1}]
  place_macro -macro_name "g_lane\[$lane\].u_lane.u_store.g_bank\[$upper\].u_sram.u_macro" \
    -location [list $column_left $channel_top] -orientation R0 -exact
  place_macro -macro_name "g_lane\[$lane\].u_lane.u_store.g_bank\[$lower\].u_sram.u_macro" \
    -location [list $column_left [expr {$channel_bottom - $macro_height}]] -orientation MX -exact
  lappend channels [list $lane $upper $lower $channel_bottom $channel_top]
}
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# macro keep-outs
# No cell stands within a row of a macro. The channels stay open to their lane.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - [dbu $macro_keepout]}] \
    [expr {max([$box yMin] - [dbu $macro_keepout], [dbu $core_bottom])}] [dbu $core_right] \
    [expr {min([$box yMax] + [dbu $macro_keepout], [dbu $core_top])}]
}

# east edge
# The few tracks between the column and the die's east edge would draw the nets between a
# lane's two channels round the east end of the macros between them, far over their
# capacity. The strip is closed to routing, and those nets pass at the west end.
set die [$block getDieArea]
foreach layer [lrange $track_layers 1 end] {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [dbu [expr {$column_left + $macro_width}]] \
    [$die yMin] [$die xMax] [$die yMax]
}

# channel corners
# Where a channel's edge meets the logic region, the buses of the pin strips turn west and
# the nets between a lane's channels pass round the macros. Placement keeps cells sparse there.
foreach channel $channels {
  foreach edge [lrange $channel 3 4] {
    set corner [odb::dbBlockage_create $block [dbu [expr {$column_left - $corner_west}]] \
      [dbu [expr {$edge - $corner_half_height}]] [dbu [expr {$column_left + $corner_east}]] \
      [dbu [expr {$edge + $corner_half_height}]]]
    $corner setMaxDensity $corner_density
  }
}

# The bank whose pins a store register drives or captures, or -1.
proc bank_of {name} {
  if {[string match {*.u_hold_gate.*} $name]} { return -1 }
  if {[regexp {\.u_store\.g_(?:bank|launch)\[(\d+)\]\.} $name -> bank]} { return $bank }
  if {[regexp {\.u_store\.launch_(data|addr|mask|enable|write)\[(\d+)\]} $name -> field index]} {
    return [expr {$index / [dict get {data 64 addr 8 mask 2 enable 1 write 1} $field]}]
  }
  return -1
}

# lane regions
# Inclusive regions hold each lane's cells in its band west of the column, except the DFE,
# which takes the lower channel. Spread over both channels, its adder paths passed round the
# macros between them. Every macro's launch and capture registers stand in a strip of rows
# along its pin edge, and the rest of the store stands in the band at the channels' mouths.
# Buffers and other cells may still enter any region.
set logic_right [expr {$column_left - $macro_keepout}]
set band_rows [expr {($rows - round($north_strip / $row_height)) / double($lanes)}]
set band_top_row [expr {$rows - round($north_strip / $row_height)}]
set strip_height [expr {$pin_strip_rows * $row_height}]
set bands {}
set dfe_groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set top [expr {$core_bottom + ($band_top_row - round($lane * $band_rows)) * $row_height}]
  set bottom [expr {$core_bottom + ($band_top_row - round(($lane + 1) * $band_rows)) * $row_height}]
  lappend bands [list $bottom $top]
  set region [odb::dbRegion_create $block "lane$lane"]
  odb::dbBox_create $region [dbu $core_left] [dbu $bottom] [dbu $logic_right] [dbu $top]
  set lane_group [odb::dbGroup_create $region "lane$lane"]

  set interiors {}
  set bank_groups {}
  foreach channel $channels {
    lassign $channel channel_lane upper lower channel_bottom channel_top
    if {$channel_lane != $lane} continue
    set lowest [expr {$channel_bottom + $macro_keepout}]
    set highest [expr {$channel_top - $macro_keepout}]
    set interior [list [dbu $logic_right] [dbu [expr {$lowest + $strip_height}]] [dbu $core_right] \
      [dbu [expr {$highest - $strip_height}]]]
    lappend interiors [list $interior $upper $lower]
    set strip [odb::dbRegion_create $block "bank$lane$upper"]
    odb::dbBox_create $strip [dbu $column_left] [dbu [expr {$highest - $strip_height}]] [dbu $core_right] [dbu $highest]
    dict set bank_groups $upper [odb::dbGroup_create $strip "bank$lane$upper"]
    set strip [odb::dbRegion_create $block "bank$lane$lower"]
    odb::dbBox_create $strip [dbu $column_left] [dbu $lowest] [dbu $core_right] [dbu [expr {$lowest + $strip_height}]]
    dict set bank_groups $lower [odb::dbGroup_create $strip "bank$lane$lower"]
  }

  # The upper channel's interior gets a region of its own, with no cells at first, so that the
  # buffers that placement and repair put there stay there.
  lassign $interiors spare dfe
  set region [odb::dbRegion_create $block "channel$lane"]
  odb::dbBox_create $region {*}[lindex $dfe 0]
  set channel_group [odb::dbGroup_create $region "channel$lane"]
  set channel_banks [lrange $dfe 1 2]
  lappend dfe_groups "channel$lane" {*}[lmap bank $channel_banks { string cat bank $lane $bank }]
  set region [odb::dbRegion_create $block "spare$lane"]
  odb::dbBox_create $region {*}[lindex $spare 0]
  odb::dbGroup_create $region "spare$lane"

  set prefix "g_lane\[$lane\]."
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first $prefix $name] != 0 || [[$inst getMaster] isBlock]} continue
    set bank [bank_of $name]
    set unit [lindex [split [string range $name [string length "${prefix}u_lane."] end] .] 0]
    if {$bank >= 0} {
      [dict get $bank_groups $bank] addInst $inst
    } elseif {[regexp {\.u_store\.write_hold\[(\d+)\]} $name -> bit]} {
      # write-back data for the DFE channel's macros wait in that channel, the rest in the band
      if {$bit / 64 in $channel_banks} { $channel_group addInst $inst } else { $lane_group addInst $inst }
    } elseif {[regexp {\.u_store\.g_launch\[(\d+)\]\.u_hold_gate\.} $name -> bank]} {
      # each write-hold gate stands with its registers
      if {$bank in $channel_banks} { $channel_group addInst $inst } else { $lane_group addInst $inst }
    } elseif {$unit in $channel_units} {
      $channel_group addInst $inst
    } else {
      $lane_group addInst $inst
    }
  }
}
# store logic beside its registers
# The muxes ahead of the launch and write-back registers of the DFE channel's macros carry no
# register's name, so they fell to the lane band while their registers wait in the channel,
# and their nets crossed the channel's mouth twice. A store cell whose loads all stand in one
# of the DFE channel's groups joins that group, and rounds follow the cone back until no cell
# moves. The other pair's write-back registers stand in the band, so its muxes stay there.
set moved 0
while 1 {
  set joined 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || ![string match "lane*" [$group getName]] || [[$inst getMaster] isSequential]} continue
    if {![string match {*.u_store.*} [string map {\\ ""} [$inst getName]]]} continue
    set load_groups {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} { lappend load_groups NULL }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend load_groups [[$load getInst] getGroup] }
      }
    }
    set load_groups [lsort -unique $load_groups]
    if {[llength $load_groups] != 1 || $load_groups eq "NULL" || [[lindex $load_groups 0] getName] ni $dfe_groups} continue
    $group removeInst $inst
    [lindex $load_groups 0] addInst $inst
    incr joined
  }
  if {!$joined} break
  incr moved $joined
}
puts "regions: $moved store cells joined the DFE channel's groups of their loads"

set strip_bottom [lindex $bands 0 1]
set region [odb::dbRegion_create $block register]
odb::dbBox_create $region [dbu $core_left] [dbu $strip_bottom] [dbu $logic_right] [dbu $core_top]
set group [odb::dbGroup_create $region register]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach unit $register_units {
    if {[string first "$unit." $name] == 0} { $group addInst $inst }
  }
}

# west pins
# Each lane's 64 pins share its band in the demodulator's order, lane 0 at the north end,
# every bus with its least significant bit first.
set west_order {
  smp_valid 1 smp_i 12 smp_q 12 tag_start 1 tag_end 1 tag_sid 6 tag_mod 3
  sym_valid 1 sym_end 1 sym_soft_i 10 sym_soft_q 10 sym_hard 6
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins {}
  foreach {bus width} $west_order {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend pins "$bus\[[expr {$lane * $width + $bit}]\]"
    }
  }
  lassign [lindex $bands $lane] bottom top
  set pitch [expr {($top - $bottom) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set y [expr {round(($top - ($index + 0.5) * $pitch) / $track_pitch_y) * $track_pitch_y}]
    place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    incr index
  }
}

# north pins
# clk stands over the middle of the logic, the register port and test pins follow it east.
set chains [llength [get_ports scan_in*]]
set north_order {clk reg_clk reg_req reg_we}
for {set bit 0} {$bit < 14} {incr bit} { lappend north_order "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend north_order "reg_wdata\[$bit\]" }
lappend north_order reg_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend north_order "reg_rdata\[$bit\]" }
lappend north_order rst_n reg_rst_n scan_en test_mode
for {set chain 0} {$chain < $chains} {incr chain} { lappend north_order "scan_in\[$chain\]" }
for {set chain 0} {$chain < $chains} {incr chain} { lappend north_order "scan_out\[$chain\]" }
set x [expr {round(($core_left + $logic_right) / 2.0 / $track_pitch_x) * $track_pitch_x}]
set pitch [expr {floor(min($north_pin_pitch, ($logic_right - $x) / [llength $north_order]) / $track_pitch_x) * $track_pitch_x}]
foreach pin $north_order {
  place_pin -pin_name $pin -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

write_stage floorplan
