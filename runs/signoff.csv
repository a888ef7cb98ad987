name,figure,value
flu_lane,bench_cycles_per_fragment,2
flu_lane,bench_latency_cycles,34
flu_lane,bench_power_from_ns,265172
flu_lane,bench_power_to_ns,286735
flu_lane,cell_area_um2,641173
flu_lane,core_area_um2,1.77199e+06
flu_lane,die_area_um2,1.82968e+06
flu_lane,excepted_endpoints,0
flu_lane,exceptions,1
flu_lane,hold_slack_ns,0.068124
flu_lane,period_ns,7.14
flu_lane,power_mw,16.2655
flu_lane,setup_slack_ns,0.05436
flu_lane,synth_cells,43191
flu_lane,timed_endpoints,14044
flu_lane,wire_length_um,2.05082e+06
flu_top,bench_cycles_per_fragment,2
flu_top,bench_latency_cycles,34
flu_top,bench_power_from_ns,265172
flu_top,bench_power_to_ns,286735
flu_top,cell_area_um2,492301
flu_top,core_area_um2,1.27303e+07
flu_top,die_area_um2,1.28886e+07
flu_top,excepted_endpoints,394
flu_top,exceptions,8
flu_top,hold_slack_ns,0.082351
flu_top,max_delays_ns,7
flu_top,period_ns,7.14
flu_top,power_mw,90.7152
flu_top,setup_slack_ns,0.089156
flu_top,synth_cells,14163
flu_top,timed_endpoints,21482
flu_top,wire_length_um,3.5693e+06
