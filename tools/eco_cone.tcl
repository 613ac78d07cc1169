lassign $argv netlist cone
set cells [lrange $argv 2 end]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# the spare clusters' gates alone; their flops are mapped by the layout's ECO stage
set_dont_use [get_lib_cells sg13g2_*]
unset_dont_use $cells

read_rtl -top eco_cone $cone
synthesize -goal area
report_cell_usage
write_netlist -flat $netlist
