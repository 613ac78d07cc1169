name,figure,value
yarraman_eq,bench_msym_per_s,10.241
yarraman_eq,bench_symbol_cycles,30
yarraman_eq,cell_area_um2,1.92211e+06
yarraman_eq,core_area_um2,4.00112e+06
yarraman_eq,die_area_um2,4.06292e+06
yarraman_eq,excepted_endpoints,25552
yarraman_eq,exceptions,10
yarraman_eq,hold_slack_ns,0.053149
yarraman_eq,max_delays_ns,6.5
yarraman_eq,multicycles,3
yarraman_eq,period_ns,6.51
yarraman_eq,power_mw,100.434
yarraman_eq,setup_slack_ns,0.270188
yarraman_eq,synth_cells,107433
yarraman_eq,timed_endpoints,78629
yarraman_eq,wire_length_um,7.50725e+06
yarraman_eq_guard,bench_msym_per_s,10.241
yarraman_eq_guard,bench_symbol_cycles,30
yarraman_eq_guard,cell_area_um2,1.92414e+06
yarraman_eq_guard,core_area_um2,4.00112e+06
yarraman_eq_guard,die_area_um2,4.06292e+06
yarraman_eq_guard,excepted_endpoints,25584
yarraman_eq_guard,exceptions,10
yarraman_eq_guard,hold_slack_ns,0.053557
yarraman_eq_guard,max_delays_ns,6.5
yarraman_eq_guard,multicycles,3
yarraman_eq_guard,period_ns,6.51
yarraman_eq_guard,power_mw,100.594
yarraman_eq_guard,setup_slack_ns,0.174535
yarraman_eq_guard,synth_cells,107478
yarraman_eq_guard,timed_endpoints,78725
yarraman_eq_guard,wire_length_um,7.52637e+06
yarraman_eq_hangover,bench_msym_per_s,10.241
yarraman_eq_hangover,bench_symbol_cycles,30
yarraman_eq_hangover,cell_area_um2,1.92414e+06
yarraman_eq_hangover,core_area_um2,4.00112e+06
yarraman_eq_hangover,die_area_um2,4.06292e+06
yarraman_eq_hangover,excepted_endpoints,25588
yarraman_eq_hangover,exceptions,10
yarraman_eq_hangover,hold_slack_ns,0.053555
yarraman_eq_hangover,max_delays_ns,6.5
yarraman_eq_hangover,multicycles,3
yarraman_eq_hangover,period_ns,6.51
yarraman_eq_hangover,power_mw,100.595
yarraman_eq_hangover,setup_slack_ns,0.174547
yarraman_eq_hangover,synth_cells,107907
yarraman_eq_hangover,timed_endpoints,78733
yarraman_eq_hangover,wire_length_um,7.52692e+06
