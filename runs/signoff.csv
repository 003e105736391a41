name,figure,value
nlc,bench_latency_cycles,11
nlc,bench_power_from_ns,4016
nlc,bench_power_to_ns,151738
nlc,bench_throughput_pct,100
nlc,cell_area_um2,473105
nlc,core_area_um2,2.27167e+06
nlc,die_area_um2,2.33662e+06
nlc,excepted_endpoints,7240
nlc,exceptions,11
nlc,hold_slack_ns,0.080359
nlc,max_delays_ns,82.8
nlc,period_ns,12.8
nlc,power_mw,89.2099
nlc,setup_slack_ns,0.36667
nlc,synth_cells,27359
nlc,timed_endpoints,33419
nlc,wire_length_um,2.48605e+06
