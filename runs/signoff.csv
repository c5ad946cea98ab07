name,figure,value
rast_lane,bench_latency_cycles,17
rast_lane,bench_prims_per_clock,2
rast_lane,bench_quads_per_clock,4
rast_lane,bench_single_lane_prims_per_clock,0.502
rast_lane,bench_window_end_ns,870
rast_lane,bench_window_start_ns,370
rast_lane,cell_area_um2,6396.86
rast_lane,core_area_um2,10582.2
rast_lane,die_area_um2,11031.3
rast_lane,excepted_endpoints,0
rast_lane,exceptions,4
rast_lane,hold_slack_ns,0.003682
rast_lane,period_ns,1
rast_lane,power_mw,15.5075
rast_lane,setup_slack_ns,0.00528
rast_lane,synth_cells,47118
rast_lane,timed_endpoints,18070
rast_lane,wire_length_um,189634
rast_top,bench_latency_cycles,17
rast_top,bench_prims_per_clock,2
rast_top,bench_quads_per_clock,4
rast_top,bench_single_lane_prims_per_clock,0.502
rast_top,bench_window_end_ns,870
rast_top,bench_window_start_ns,370
rast_top,cell_area_um2,5523.09
rast_top,core_area_um2,117164
rast_top,die_area_um2,118794
rast_top,excepted_endpoints,1292
rast_top,exceptions,27
rast_top,hold_slack_ns,0.002715
rast_top,max_delays_ns,11
rast_top,period_ns,1
rast_top,power_mw,221.04
rast_top,setup_slack_ns,-0.036717
rast_top,synth_cells,21517
rast_top,timed_endpoints,27492
rast_top,wire_length_um,1.0756e+06
