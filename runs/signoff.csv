name,figure,value
bert_top,bench_cycles,8820
bert_top,bench_ui_per_cycle,256
bert_top,bench_window_end_ns,5954.9
bert_top,bench_window_start_ns,5709.9
bert_top,cell_area_um2,2915.5
bert_top,core_area_um2,76460.8
bert_top,die_area_um2,77998.8
bert_top,excepted_endpoints,372
bert_top,exceptions,14
bert_top,hold_slack_ns,0.008626
bert_top,max_delays_ns,0.941
bert_top,period_ns,0.941
bert_top,power_mw,116.918
bert_top,setup_slack_ns,0.108926
bert_top,synth_cells,13395
bert_top,throughput_gbps,272.051
bert_top,timed_endpoints,31163
bert_top,wire_length_um,249586
bert_top_eco,bench_cycles,8820
bert_top_eco,bench_ui_per_cycle,256
bert_top_eco,bench_window_end_ns,5954.9
bert_top_eco,bench_window_start_ns,5709.9
bert_top_eco,cell_area_um2,2915.5
bert_top_eco,core_area_um2,76460.8
bert_top_eco,die_area_um2,77998.8
bert_top_eco,excepted_endpoints,372
bert_top_eco,exceptions,14
bert_top_eco,hold_slack_ns,0.008626
bert_top_eco,max_delays_ns,0.941
bert_top_eco,period_ns,0.941
bert_top_eco,power_mw,117.215
bert_top_eco,setup_slack_ns,0.104529
bert_top_eco,synth_cells,13395
bert_top_eco,throughput_gbps,272.051
bert_top_eco,timed_endpoints,31163
bert_top_eco,wire_length_um,249586
bert_top_fix,bench_cycles,8820
bert_top_fix,bench_ui_per_cycle,256
bert_top_fix,bench_window_end_ns,5954.9
bert_top_fix,bench_window_start_ns,5709.9
bert_top_fix,cell_area_um2,2920.81
bert_top_fix,core_area_um2,76460.8
bert_top_fix,die_area_um2,77998.8
bert_top_fix,excepted_endpoints,380
bert_top_fix,exceptions,18
bert_top_fix,hold_slack_ns,0.011145
bert_top_fix,max_delays_ns,0.941
bert_top_fix,period_ns,0.941
bert_top_fix,power_mw,116.479
bert_top_fix,setup_slack_ns,0.104762
bert_top_fix,synth_cells,13859
bert_top_fix,throughput_gbps,272.051
bert_top_fix,timed_endpoints,45654
bert_top_fix,wire_length_um,249897
bert_top_scan,bench_cycles,8820
bert_top_scan,bench_ui_per_cycle,256
bert_top_scan,bench_window_end_ns,5954.9
bert_top_scan,bench_window_start_ns,5709.9
bert_top_scan,cell_area_um2,2915.5
bert_top_scan,core_area_um2,76460.8
bert_top_scan,die_area_um2,77998.8
bert_top_scan,excepted_endpoints,380
bert_top_scan,exceptions,18
bert_top_scan,hold_slack_ns,0.011178
bert_top_scan,max_delays_ns,0.941
bert_top_scan,period_ns,0.941
bert_top_scan,power_mw,116.464
bert_top_scan,setup_slack_ns,0.104561
bert_top_scan,synth_cells,13395
bert_top_scan,throughput_gbps,272.051
bert_top_scan,timed_endpoints,45622
bert_top_scan,wire_length_um,249586
bert_top_vt,bench_cycles,8820
bert_top_vt,bench_ui_per_cycle,256
bert_top_vt,bench_window_end_ns,5954.9
bert_top_vt,bench_window_start_ns,5709.9
bert_top_vt,cell_area_um2,2915.5
bert_top_vt,core_area_um2,76460.8
bert_top_vt,die_area_um2,77998.8
bert_top_vt,excepted_endpoints,372
bert_top_vt,exceptions,14
bert_top_vt,hold_slack_ns,0.011178
bert_top_vt,max_delays_ns,0.941
bert_top_vt,period_ns,0.941
bert_top_vt,power_mw,116.464
bert_top_vt,setup_slack_ns,0.104561
bert_top_vt,synth_cells,13395
bert_top_vt,throughput_gbps,272.051
bert_top_vt,timed_endpoints,31163
bert_top_vt,wire_length_um,249586
lane_tile,bench_cycles,1781
lane_tile,bench_ui_per_cycle,32
lane_tile,cell_area_um2,3091.53
lane_tile,core_area_um2,4627.76
lane_tile,die_area_um2,4934.53
lane_tile,excepted_endpoints,0
lane_tile,exceptions,2
lane_tile,hold_slack_ns,0.005881
lane_tile,lane_throughput_gbps,34.0064
lane_tile,period_ns,0.941
lane_tile,power_mw,10.5956
lane_tile,setup_slack_ns,0.042363
lane_tile,synth_cells,17856
lane_tile,timed_endpoints,14102
lane_tile,wire_length_um,127132
lane_tile_eco,bench_cycles,1781
lane_tile_eco,bench_ui_per_cycle,32
lane_tile_eco,cell_area_um2,3100.68
lane_tile_eco,core_area_um2,4627.76
lane_tile_eco,die_area_um2,4934.53
lane_tile_eco,excepted_endpoints,0
lane_tile_eco,exceptions,2
lane_tile_eco,hold_slack_ns,0.006149
lane_tile_eco,lane_throughput_gbps,34.0064
lane_tile_eco,period_ns,0.941
lane_tile_eco,power_mw,10.6326
lane_tile_eco,setup_slack_ns,0.04107
lane_tile_eco,synth_cells,18142
lane_tile_eco,timed_endpoints,14134
lane_tile_eco,wire_length_um,129567
lane_tile_fix,bench_cycles,1781
lane_tile_fix,bench_ui_per_cycle,32
lane_tile_fix,cell_area_um2,3100.68
lane_tile_fix,core_area_um2,4627.76
lane_tile_fix,die_area_um2,4934.53
lane_tile_fix,excepted_endpoints,0
lane_tile_fix,exceptions,2
lane_tile_fix,hold_slack_ns,0.006161
lane_tile_fix,lane_throughput_gbps,34.0064
lane_tile_fix,period_ns,0.941
lane_tile_fix,power_mw,10.54
lane_tile_fix,setup_slack_ns,0.041495
lane_tile_fix,synth_cells,17783
lane_tile_fix,timed_endpoints,24706
lane_tile_fix,wire_length_um,129576
lane_tile_scan,bench_cycles,1781
lane_tile_scan,bench_ui_per_cycle,32
lane_tile_scan,cell_area_um2,3100.68
lane_tile_scan,core_area_um2,4627.76
lane_tile_scan,die_area_um2,4934.53
lane_tile_scan,excepted_endpoints,0
lane_tile_scan,exceptions,2
lane_tile_scan,hold_slack_ns,0.006162
lane_tile_scan,lane_throughput_gbps,34.0064
lane_tile_scan,period_ns,0.941
lane_tile_scan,power_mw,10.54
lane_tile_scan,setup_slack_ns,0.041483
lane_tile_scan,synth_cells,18142
lane_tile_scan,timed_endpoints,24706
lane_tile_scan,wire_length_um,129567
lane_tile_vt,bench_cycles,1781
lane_tile_vt,bench_ui_per_cycle,32
lane_tile_vt,cell_area_um2,3100.68
lane_tile_vt,core_area_um2,4627.76
lane_tile_vt,die_area_um2,4934.53
lane_tile_vt,excepted_endpoints,0
lane_tile_vt,exceptions,2
lane_tile_vt,hold_slack_ns,0.006162
lane_tile_vt,lane_throughput_gbps,34.0064
lane_tile_vt,period_ns,0.941
lane_tile_vt,power_mw,10.54
lane_tile_vt,setup_slack_ns,0.041483
lane_tile_vt,synth_cells,18142
lane_tile_vt,timed_endpoints,14134
lane_tile_vt,wire_length_um,129567
