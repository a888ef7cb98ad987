name,figure,value
flu_lane,bench_cycles_per_fragment,2
flu_lane,bench_latency_cycles,34
flu_lane,bench_power_from_ns,265172
flu_lane,bench_power_to_ns,286735
flu_lane,cell_area_um2,644063
flu_lane,core_area_um2,1.65464e+06
flu_lane,die_area_um2,1.71041e+06
flu_lane,excepted_endpoints,0
flu_lane,exceptions,1
flu_lane,hold_slack_ns,0.077342
flu_lane,period_ns,7.14
flu_lane,power_mw,16.6199
flu_lane,setup_slack_ns,0.041414
flu_lane,synth_cells,43191
flu_lane,timed_endpoints,14044
flu_lane,wire_length_um,2.06982e+06
flu_top,bench_cycles_per_fragment,2
flu_top,bench_latency_cycles,34
flu_top,bench_power_from_ns,265172
flu_top,bench_power_to_ns,286735
flu_top,cell_area_um2,482616
flu_top,core_area_um2,1.19599e+07
flu_top,die_area_um2,1.21134e+07
flu_top,excepted_endpoints,394
flu_top,exceptions,8
flu_top,hold_slack_ns,0.075982
flu_top,max_delays_ns,7
flu_top,period_ns,7.14
flu_top,power_mw,91.5616
flu_top,setup_slack_ns,0.095979
flu_top,synth_cells,14146
flu_top,timed_endpoints,21484
flu_top,wire_length_um,3.50936e+06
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
