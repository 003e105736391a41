name,figure,value
nlc,bench_latency_cycles,11
nlc,bench_power_from_ns,4016
nlc,bench_power_to_ns,151738
nlc,bench_throughput_pct,100
nlc,cell_area_um2,478003
nlc,core_area_um2,2.46858e+06
nlc,die_area_um2,2.53628e+06
nlc,excepted_endpoints,7412
nlc,exceptions,11
nlc,hold_slack_ns,0.087118
nlc,max_delays_ns,82.8
nlc,period_ns,12.8
nlc,power_mw,90.4391
nlc,setup_slack_ns,0.166667
nlc,synth_cells,27359
nlc,timed_endpoints,33487
nlc,wire_length_um,2.77928e+06
