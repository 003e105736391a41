name,figure,value
nlc,bench_latency_cycles,11
nlc,bench_power_from_ns,4016
nlc,bench_power_to_ns,151738
nlc,bench_throughput_pct,100
nlc,cell_area_um2,487813
nlc,core_area_um2,2.27167e+06
nlc,die_area_um2,2.33662e+06
nlc,excepted_endpoints,23552
nlc,exceptions,13
nlc,hold_slack_ns,0.030527
nlc,max_delays_ns,82.8
nlc,period_ns,12.8
nlc,power_mw,87.9689
nlc,setup_slack_ns,0.038665
nlc,synth_cells,27567
nlc,timed_endpoints,58098
nlc,wire_length_um,2.61982e+06
nlc_eco,bench_latency_cycles,11
nlc_eco,bench_power_from_ns,4016
nlc_eco,bench_power_to_ns,151738
nlc_eco,bench_throughput_pct,100
nlc_eco,cell_area_um2,475118
nlc_eco,core_area_um2,2.27167e+06
nlc_eco,die_area_um2,2.33662e+06
nlc_eco,eco_cells_removed,15
nlc_eco,eco_cells_resized,0
nlc_eco,eco_nets_rerouted,1401
nlc_eco,excepted_endpoints,23124
nlc_eco,exceptions,13
nlc_eco,hold_slack_ns,0.040366
nlc_eco,max_delays_ns,82.8
nlc_eco,period_ns,12.8
nlc_eco,power_mw,89.4765
nlc_eco,setup_slack_ns,0.343325
nlc_eco,synth_cells,27811
nlc_eco,timed_endpoints,57368
nlc_eco,wire_length_um,2.50106e+06
