name,figure,value
nlc,bench_latency_cycles,11
nlc,bench_power_from_ns,4016
nlc,bench_power_to_ns,151738
nlc,bench_throughput_pct,100
nlc,cell_area_um2,473059
nlc,core_area_um2,2.27167e+06
nlc,die_area_um2,2.33662e+06
nlc,excepted_endpoints,7528
nlc,exceptions,11
nlc,hold_slack_ns,0.082304
nlc,max_delays_ns,82.8
nlc,period_ns,12.8
nlc,power_mw,88.523
nlc,setup_slack_ns,-0.040369
nlc,synth_cells,27359
nlc,timed_endpoints,33527
nlc,wire_length_um,2.61717e+06
