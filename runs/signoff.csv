name,figure,value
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
