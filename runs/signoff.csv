name,figure,value
yarraman_eq,bench_msym_per_s,10.241
yarraman_eq,bench_symbol_cycles,30
yarraman_eq,cell_area_um2,2.02071e+06
yarraman_eq,core_area_um2,4.00112e+06
yarraman_eq,die_area_um2,4.06292e+06
yarraman_eq,excepted_endpoints,25968
yarraman_eq,exceptions,10
yarraman_eq,hold_slack_ns,0.100345
yarraman_eq,max_delays_ns,6.5
yarraman_eq,multicycles,3
yarraman_eq,period_ns,6.51
yarraman_eq,power_mw,78.9206
yarraman_eq,setup_slack_ns,0.239316
yarraman_eq,synth_cells,110660
yarraman_eq,timed_endpoints,79973
yarraman_eq,wire_length_um,7.39916e+06
yarraman_eq_guard,bench_msym_per_s,10.241
yarraman_eq_guard,bench_symbol_cycles,30
yarraman_eq_guard,cell_area_um2,2.02305e+06
yarraman_eq_guard,core_area_um2,4.00112e+06
yarraman_eq_guard,die_area_um2,4.06292e+06
yarraman_eq_guard,excepted_endpoints,26000
yarraman_eq_guard,exceptions,10
yarraman_eq_guard,hold_slack_ns,0.100345
yarraman_eq_guard,max_delays_ns,6.5
yarraman_eq_guard,multicycles,3
yarraman_eq_guard,period_ns,6.51
yarraman_eq_guard,power_mw,79.0771
yarraman_eq_guard,setup_slack_ns,0.016074
yarraman_eq_guard,synth_cells,111076
yarraman_eq_guard,timed_endpoints,80069
yarraman_eq_guard,wire_length_um,7.41403e+06
yarraman_eq_hangover,bench_msym_per_s,10.241
yarraman_eq_hangover,bench_symbol_cycles,30
yarraman_eq_hangover,cell_area_um2,2.02305e+06
yarraman_eq_hangover,core_area_um2,4.00112e+06
yarraman_eq_hangover,die_area_um2,4.06292e+06
yarraman_eq_hangover,excepted_endpoints,26004
yarraman_eq_hangover,exceptions,10
yarraman_eq_hangover,hold_slack_ns,0.100345
yarraman_eq_hangover,max_delays_ns,6.5
yarraman_eq_hangover,multicycles,3
yarraman_eq_hangover,period_ns,6.51
yarraman_eq_hangover,power_mw,79.0778
yarraman_eq_hangover,setup_slack_ns,0.013497
yarraman_eq_hangover,synth_cells,110860
yarraman_eq_hangover,timed_endpoints,80077
yarraman_eq_hangover,wire_length_um,7.41495e+06
