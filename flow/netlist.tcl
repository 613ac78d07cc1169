source [file join [file dirname [info script]] stage.tcl]
set stage $::env(FLOW_STAGE)
read_stage $stage

write_verilog $build/$stage/$design.v
