name,figure,value
sirsalis,bench_latency_spread_cycles,1
sirsalis,bench_latency_symbols,79.75
sirsalis,bench_symbol_cycles,40
sirsalis,cell_area_um2,1.2864e+06
sirsalis,core_area_um2,4.0993e+06
sirsalis,die_area_um2,8.47136e+06
sirsalis,excepted_endpoints,8368
sirsalis,exceptions,27
sirsalis,hold_slack_ns,0.132766
sirsalis,max_delays_ns,13.695
sirsalis,multicycles,9
sirsalis,period_ns,8.695
sirsalis,power_mw,57.7715
sirsalis,setup_slack_ns,0.855698
sirsalis,synth_cells,65230
sirsalis,timed_endpoints,82172
sirsalis,wire_length_um,4.36689e+06
sirsalis_130,bench_latency_spread_cycles,1
sirsalis_130,bench_latency_symbols,79.69
sirsalis_130,bench_symbol_cycles,40
sirsalis_130,cell_area_um2,1.31565e+06
sirsalis_130,core_area_um2,4.0993e+06
sirsalis_130,die_area_um2,8.47136e+06
sirsalis_130,excepted_endpoints,8432
sirsalis_130,exceptions,27
sirsalis_130,hold_slack_ns,0.106537
sirsalis_130,max_delays_ns,12.692
sirsalis_130,multicycles,9
sirsalis_130,period_ns,7.692
sirsalis_130,power_mw,65.8076
sirsalis_130,setup_slack_ns,0.333932
sirsalis_130,synth_cells,66090
sirsalis_130,timed_endpoints,82172
sirsalis_130,wire_length_um,4.37507e+06
sirsalis_130_eco,bench_latency_spread_cycles,1
sirsalis_130_eco,bench_latency_symbols,79.69
sirsalis_130_eco,bench_symbol_cycles,40
sirsalis_130_eco,cell_area_um2,1.31565e+06
sirsalis_130_eco,core_area_um2,4.0993e+06
sirsalis_130_eco,die_area_um2,8.47136e+06
sirsalis_130_eco,excepted_endpoints,8432
sirsalis_130_eco,exceptions,27
sirsalis_130_eco,hold_slack_ns,0.106537
sirsalis_130_eco,max_delays_ns,12.692
sirsalis_130_eco,multicycles,9
sirsalis_130_eco,period_ns,7.692
sirsalis_130_eco,power_mw,65.8076
sirsalis_130_eco,setup_slack_ns,0.333932
sirsalis_130_eco,synth_cells,66035
sirsalis_130_eco,timed_endpoints,82172
sirsalis_130_eco,wire_length_um,4.37508e+06
sirsalis_eco,bench_latency_spread_cycles,1
sirsalis_eco,bench_latency_symbols,79.75
sirsalis_eco,bench_symbol_cycles,40
sirsalis_eco,cell_area_um2,1.2864e+06
sirsalis_eco,core_area_um2,4.0993e+06
sirsalis_eco,die_area_um2,8.47136e+06
sirsalis_eco,excepted_endpoints,8368
sirsalis_eco,exceptions,27
sirsalis_eco,hold_slack_ns,0.132766
sirsalis_eco,max_delays_ns,13.695
sirsalis_eco,multicycles,9
sirsalis_eco,period_ns,8.695
sirsalis_eco,power_mw,57.7715
sirsalis_eco,setup_slack_ns,0.855698
sirsalis_eco,synth_cells,64974
sirsalis_eco,timed_endpoints,82172
sirsalis_eco,wire_length_um,4.36689e+06
