name,figure,value
nlc,bench_latency_cycles,11
nlc,bench_power_from_ns,4016
nlc,bench_power_to_ns,151738
nlc,bench_throughput_pct,100
nlc,cell_area_um2,473123
nlc,core_area_um2,2.27167e+06
nlc,die_area_um2,2.33662e+06
nlc,excepted_endpoints,23060
nlc,exceptions,13
nlc,hold_slack_ns,0.079142
nlc,max_delays_ns,82.8
nlc,period_ns,12.8
nlc,power_mw,89.2103
nlc,setup_slack_ns,0.362901
nlc,synth_cells,27359
nlc,timed_endpoints,57208
nlc,wire_length_um,2.48606e+06
