name,figure,value
attribute_cache,bench_cycles,4050
attribute_cache,bench_hit_latency,15
attribute_cache,bench_park_rate,0.777
attribute_cache,bench_regfile_commit_rate,0.46
attribute_cache,bench_throughput,4
attribute_cache,cell_area_um2,14041.1
attribute_cache,core_area_um2,114568
attribute_cache,die_area_um2,116045
attribute_cache,excepted_endpoints,552
attribute_cache,exceptions,24
attribute_cache,hold_slack_ns,-0.119831
attribute_cache,max_delays_ns,1.176
attribute_cache,period_ns,1.176
attribute_cache,power_mw,171.86
attribute_cache,setup_slack_ns,-0.620432
attribute_cache,synth_cells,85240
attribute_cache,timed_endpoints,59692
attribute_cache,wire_length_um,1.46536e+06
attribute_slice,bench_cycles,4101
attribute_slice,bench_hit_latency,16
attribute_slice,bench_park_rate,0.695
attribute_slice,bench_regfile_commit_rate,0.405
attribute_slice,bench_throughput,4
attribute_slice,cell_area_um2,6585.04
attribute_slice,core_area_um2,16720.6
attribute_slice,die_area_um2,17356
attribute_slice,excepted_endpoints,0
attribute_slice,exceptions,2
attribute_slice,hold_slack_ns,0.004063
attribute_slice,period_ns,1.176
attribute_slice,power_mw,30.6832
attribute_slice,setup_slack_ns,0.005143
attribute_slice,synth_cells,43310
attribute_slice,timed_endpoints,25958
attribute_slice,wire_length_um,285039
