lassign $argv netlist sdc
set sources [lrange $argv 2 end]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $::env(FLOW_THREADS)

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# scan flops come in after the floorplan, clock gates only from the RTL's wrapper
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Every unit is built in place, so each cell carries its unit's path, which the placement
# regions go by. Placed trials came out with a third of the congestion of lanes built whole.
set_keep_hierarchy -in_place eq_lane eq_notch eq_ffe eq_cmul_array eq_dfe_slicer eq_coef_store \
  eq_lane_ctrl eq_regport eq_regctl

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top yarraman_eq $sources
read_sdc -read_dir [file dirname $sdc] -read_dir /opt/signoff $sdc

# the stages guide the equivalence check and leave the netlist as it is
synthesize -stages [file dirname $netlist]/stages
report_results
report_cell_usage > [file rootname $netlist].cells.txt
write_netlist -flat -paths $netlist
