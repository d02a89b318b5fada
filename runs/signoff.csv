name,figure,value
plane_compressor,bench_header_last_interval_cycles,2
plane_compressor,bench_lanes,6
plane_compressor,bench_latency_cycles,10
plane_compressor,bench_lengths_interval_cycles,2
plane_compressor,bench_same_bin_interval_cycles,2
plane_compressor,bench_steady_end_ns,6235
plane_compressor,bench_steady_start_ns,507
plane_compressor,cell_area_um2,10423.9
plane_compressor,core_area_um2,33870.7
plane_compressor,die_area_um2,34692.4
plane_compressor,excepted_endpoints,624
plane_compressor,exceptions,29
plane_compressor,hold_slack_ns,0.006363
plane_compressor,max_delays_ns,0.937
plane_compressor,period_ns,0.9372
plane_compressor,power_mw,54.8944
plane_compressor,same_bin_lane_cycles_per_item,12
plane_compressor,setup_slack_ns,0.008025
plane_compressor,synth_cells,67446
plane_compressor,timed_endpoints,58125
plane_compressor,wire_length_um,689297
