name,figure,value
jujube_src,bench_cycles,9391
jujube_src,bench_demand_latency_cycles,7
jujube_src,bench_promote_latency_cycles,7
jujube_src,bench_releases_per_cycle,3.965
jujube_src,bench_returns_per_cycle,3.967
jujube_src,bench_window_end_ns,7159
jujube_src,bench_window_start_ns,1447
jujube_src,cell_area_um2,10504.3
jujube_src,core_area_um2,184250
jujube_src,die_area_um2,212875
jujube_src,excepted_endpoints,226
jujube_src,exceptions,12
jujube_src,hold_slack_ns,0.007902
jujube_src,max_delays_ns,10.952
jujube_src,period_ns,0.952
jujube_src,power_mw,423.223
jujube_src,setup_slack_ns,0.073566
jujube_src,synth_cells,34080
jujube_src,timed_endpoints,66730
jujube_src,wire_length_um,1.31641e+06
src_slice,bench_cycles,9391
src_slice,bench_demand_latency_cycles,7
src_slice,bench_promote_latency_cycles,7
src_slice,bench_releases_per_cycle,3.965
src_slice,bench_returns_per_cycle,3.967
src_slice,bench_window_end_ns,7159
src_slice,bench_window_start_ns,1447
src_slice,cell_area_um2,11385.4
src_slice,core_area_um2,36118.3
src_slice,die_area_um2,36944.7
src_slice,excepted_endpoints,226
src_slice,exceptions,12
src_slice,hold_slack_ns,0.007663
src_slice,max_delays_ns,10.952
src_slice,period_ns,0.952
src_slice,power_mw,89.3618
src_slice,setup_slack_ns,0.026019
src_slice,synth_cells,68686
src_slice,timed_endpoints,54713
src_slice,wire_length_um,932594
