name,figure,value
attribute_cache,bench_cycles,4084
attribute_cache,bench_hit_latency,16
attribute_cache,bench_park_rate,0.703
attribute_cache,bench_regfile_commit_rate,0.41
attribute_cache,bench_throughput,4
attribute_cache,cell_area_um2,13560
attribute_cache,core_area_um2,119589
attribute_cache,die_area_um2,121087
attribute_cache,excepted_endpoints,556
attribute_cache,exceptions,24
attribute_cache,hold_slack_ns,-0.005611
attribute_cache,max_delays_ns,1.176
attribute_cache,period_ns,1.176
attribute_cache,power_mw,175.578
attribute_cache,setup_slack_ns,-0.012739
attribute_cache,synth_cells,74039
attribute_cache,timed_endpoints,62266
attribute_cache,wire_length_um,1.12992e+06
attribute_slice,bench_cycles,4084
attribute_slice,bench_hit_latency,16
attribute_slice,bench_park_rate,0.703
attribute_slice,bench_regfile_commit_rate,0.41
attribute_slice,bench_throughput,4
attribute_slice,cell_area_um2,6595.73
attribute_slice,core_area_um2,16720.6
attribute_slice,die_area_um2,17356
attribute_slice,excepted_endpoints,0
attribute_slice,exceptions,2
attribute_slice,hold_slack_ns,0.005462
attribute_slice,period_ns,1.176
attribute_slice,power_mw,30.7749
attribute_slice,setup_slack_ns,0.008193
attribute_slice,synth_cells,43310
attribute_slice,timed_endpoints,26004
attribute_slice,wire_length_um,288606
