name,figure,value
crx,bench_correction_latency_cycles,357
crx,bench_pair_cycles,1024
crx,bench_symbol_points,256
crx,bench_workload_from_ns,35352.4
crx,bench_workload_to_ns,199967
crx,cell_area_um2,740256
crx,core_area_um2,4.51739e+06
crx,die_area_um2,4.51794e+06
crx,excepted_endpoints,4353
crx,exceptions,34
crx,hold_slack_ns,0.027038
crx,max_delays_ns,12.5
crx,pair_cycles_per_point,4
crx,period_ns,13.333
crx,power_mw,150.32
crx,setup_slack_ns,0.178852
crx,synth_cells,84158
crx,timed_endpoints,37016
crx,wire_length_um,5.35388e+06
