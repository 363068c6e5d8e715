name,figure,value
attribute_slice,bench_cycles,4050
attribute_slice,bench_hit_latency,15
attribute_slice,bench_park_rate,0.777
attribute_slice,bench_regfile_commit_rate,0.46
attribute_slice,bench_throughput,4
attribute_slice,cell_area_um2,6473.56
attribute_slice,core_area_um2,16422.9
attribute_slice,die_area_um2,17024.8
attribute_slice,excepted_endpoints,0
attribute_slice,exceptions,2
attribute_slice,hold_slack_ns,0.007854
attribute_slice,period_ns,1.176
attribute_slice,power_mw,30.5501
attribute_slice,setup_slack_ns,0.014259
attribute_slice,synth_cells,43310
attribute_slice,timed_endpoints,25958
attribute_slice,wire_length_um,276403
