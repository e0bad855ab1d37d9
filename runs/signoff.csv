name,figure,value
crx,bench_correction_latency_cycles,357
crx,bench_pair_cycles,1024
crx,bench_symbol_points,256
crx,bench_workload_from_ns,35352.4
crx,bench_workload_to_ns,199967
crx,cell_area_um2,736917
crx,core_area_um2,4.51739e+06
crx,die_area_um2,4.51794e+06
crx,excepted_endpoints,4359
crx,exceptions,34
crx,hold_slack_ns,0.028217
crx,max_delays_ns,12.5
crx,pair_cycles_per_point,4
crx,period_ns,13.333
crx,power_mw,149.11
crx,setup_slack_ns,0.087958
crx,synth_cells,84152
crx,timed_endpoints,37019
crx,wire_length_um,5.29742e+06
