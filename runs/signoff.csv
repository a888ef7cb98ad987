name,figure,value
flu_lane,bench_cycles_per_fragment,2
flu_lane,bench_latency_cycles,34
flu_lane,bench_power_from_ns,265172
flu_lane,bench_power_to_ns,288172
flu_lane,cell_area_um2,649599
flu_lane,core_area_um2,1.65464e+06
flu_lane,die_area_um2,1.71041e+06
flu_lane,excepted_endpoints,0
flu_lane,exceptions,1
flu_lane,hold_slack_ns,0.07573
flu_lane,period_ns,7.14
flu_lane,power_mw,16.8456
flu_lane,setup_slack_ns,0.052866
flu_lane,synth_cells,43594
flu_lane,timed_endpoints,14116
flu_lane,wire_length_um,2.11093e+06
flu_lane_150,bench_cycles_per_fragment,2
flu_lane_150,bench_latency_cycles,34
flu_lane_150,bench_power_from_ns,240812
flu_lane_150,bench_power_to_ns,262132
flu_lane_150,cell_area_um2,701743
flu_lane_150,core_area_um2,1.72341e+06
flu_lane_150,die_area_um2,1.78031e+06
flu_lane_150,excepted_endpoints,0
flu_lane_150,exceptions,1
flu_lane_150,hold_slack_ns,0.059832
flu_lane_150,period_ns,6.66
flu_lane_150,power_mw,55.789
flu_lane_150,setup_slack_ns,0.067027
flu_lane_150,synth_cells,45172
flu_lane_150,timed_endpoints,13520
flu_lane_150,wire_length_um,2.1905e+06
flu_top,bench_cycles_per_fragment,2
flu_top,bench_latency_cycles,34
flu_top,bench_power_from_ns,265172
flu_top,bench_power_to_ns,288172
flu_top,cell_area_um2,491786
flu_top,core_area_um2,1.19599e+07
flu_top,die_area_um2,1.21134e+07
flu_top,excepted_endpoints,458
flu_top,exceptions,8
flu_top,hold_slack_ns,0.074209
flu_top,max_delays_ns,7
flu_top,period_ns,7.14
flu_top,power_mw,93.503
flu_top,setup_slack_ns,0.034685
flu_top,synth_cells,14450
flu_top,timed_endpoints,21583
flu_top,wire_length_um,3.67567e+06
flu_top_150,bench_cycles_per_fragment,2
flu_top_150,bench_latency_cycles,34
flu_top_150,bench_power_from_ns,240812
flu_top_150,bench_power_to_ns,262132
flu_top_150,cell_area_um2,571979
flu_top_150,core_area_um2,1.24119e+07
flu_top_150,die_area_um2,1.25682e+07
flu_top_150,excepted_endpoints,460
flu_top_150,exceptions,8
flu_top_150,hold_slack_ns,0.074706
flu_top_150,max_delays_ns,6.5
flu_top_150,period_ns,6.66
flu_top_150,power_mw,257.701
flu_top_150,setup_slack_ns,0.132115
flu_top_150,synth_cells,14091
flu_top_150,timed_endpoints,21853
flu_top_150,wire_length_um,3.67947e+06
flu_top_eco,bench_cycles_per_fragment,2
flu_top_eco,bench_latency_cycles,34
flu_top_eco,bench_power_from_ns,265172
flu_top_eco,bench_power_to_ns,288172
flu_top_eco,cell_area_um2,483741
flu_top_eco,core_area_um2,1.19599e+07
flu_top_eco,die_area_um2,1.21134e+07
flu_top_eco,excepted_endpoints,394
flu_top_eco,exceptions,8
flu_top_eco,hold_slack_ns,0.075982
flu_top_eco,max_delays_ns,7
flu_top_eco,period_ns,7.14
flu_top_eco,power_mw,91.6081
flu_top_eco,setup_slack_ns,0.08354
flu_top_eco,synth_cells,14255
flu_top_eco,timed_endpoints,21484
flu_top_eco,wire_length_um,3.53935e+06
