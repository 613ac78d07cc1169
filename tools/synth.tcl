lassign $argv netlist sdc
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(FLOW_THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# scan flops come in after the floorplan, clock gates only from the RTL's wrapper
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# lanes and register units stay apart in the netlist's names, for the placement regions
set_keep_hierarchy -in_place eq_lane eq_regport eq_regctl

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top yarraman_eq $sources
read_sdc -read_dir [file dirname $sdc] -read_dir /opt/signoff $sdc

synthesize
report_results
report_cell_usage > [file rootname $netlist].cells.txt
write_netlist -flat -paths $netlist
