source [file join [file dirname [info script]] stage.tcl]
read_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# scan flops
# Each flop takes its mux-D twin, with SCE on scan_en. SCD stays open until the chains
# are stitched after global placement.
set swapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twins [$master getName]]} {
    if {[$master isSequential] && ![$master isBlock] && [$master getName] ni [dict values $scan_twins] && [$master getName] ne $clock_gate_cell} {
      error "[$inst getName]: [$master getName] has no scan twin"
    }
    continue
  }
  # swapMaster needs equal pin counts, so the twin is a new instance that takes over the
  # name, the connections and the group
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins [$master getName]]] "$name.scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $twin rename $name
  if {$group ne "NULL"} { $group addInst $twin }
  [$twin findITerm SCE] connect $enable
  dict incr swapped [$master getName]
}
dict for {name count} $swapped { puts "scan: $count $name to [dict get $scan_twins $name]" }

write_stage scan
