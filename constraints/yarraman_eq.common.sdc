set port_period 20.0

# clocks
create_clock -name clk -period $main_period [get_ports clk]
create_clock -name reg_clk -period $port_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the tester holds scan_en for the whole mode: low in functional operation, high while
# the chains shift
set_case_analysis $test_level [get_ports scan_en]
# test_mode is static in each mode, and high only in test, where the reset synchronizers
# follow their reset pins
set_case_analysis $test_level [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set main_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]

# demodulator interface
set demodulator_inputs [get_ports {smp_* tag_*}]
set_input_delay {*}$main_edge -max 2.3 $demodulator_inputs
set_input_delay {*}$main_edge -min 0.0 $demodulator_inputs
set demodulator_outputs [get_ports sym_*]
set_output_delay {*}$main_edge -max 2.6 $demodulator_outputs
set_output_delay {*}$main_edge -min 0.0 $demodulator_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$port_edge -max 9.0 $register_inputs
set_input_delay {*}$port_edge -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port_edge -max 9.0 $register_outputs
set_output_delay {*}$port_edge -min 0.0 $register_outputs

# scan chains, the last one on reg_clk
set chains [llength [get_ports scan_in*]]
set main_scan_in {}
set main_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  lappend main_scan_in [get_ports scan_in\[$chain\]]
  lappend main_scan_out [get_ports scan_out\[$chain\]]
}
set port_scan_in [get_ports scan_in\[[expr {$chains - 1}]\]]
set port_scan_out [get_ports scan_out\[[expr {$chains - 1}]\]]
set_input_delay {*}$main_edge -max [expr {0.4 * $main_period}] $main_scan_in
set_input_delay {*}$main_edge -min 0.0 $main_scan_in
set_output_delay {*}$main_edge -max [expr {0.4 * $main_period}] $main_scan_out
set_output_delay {*}$main_edge -min 0.0 $main_scan_out
set_input_delay {*}$port_edge -max [expr {0.4 * $port_period}] $port_scan_in
set_input_delay {*}$port_edge -min 0.0 $port_scan_in
set_output_delay {*}$port_edge -max [expr {0.4 * $port_period}] $port_scan_out
set_output_delay {*}$port_edge -min 0.0 $port_scan_out

# clk and reg_clk are asynchronous: every crossing ends in a synchronizer or in a register
# that a synchronized level qualifies, so it is bounded to one main period
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# the same bound for crossings into the main domain
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# rst_n and reg_rst_n change at any time and reach only the reset synchronizers, or in
# test mode the registers' reset pins, so their paths get the bound of a crossing
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay 6.5 -ignore_clock_latency -from $reset_inputs
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from $reset_inputs
