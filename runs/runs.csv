run,level,rtl,stage_reached,cells_synth,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization,record
lane-1,flu_lane,front arithmetic before the half-vector split,6_dpl,59090,-0.862,-133.124,-0.569,not routed,not routed,819407,0.480,lane_first_synthesis.rst
lane-2,flu_lane,half-vector stage split,6_dpl,60830,0.333,0.000,-0.636,not routed,not routed,832116,0.481,lane_first_synthesis.rst
top-1,flu_top,first complete top,6_dpl,22449,-0.444,-2.178,-0.366,not routed,not routed,526528,0.642,top_fifo_pairs.rst
top-2,flu_top,first complete top,6_dpl,22449,0.244,0.000,-0.418,not routed,not routed,526552,0.642,top_fifo_pairs.rst
lane-3,flu_lane,Newton step folded into the seed table,6_dpl,60372,0.474,0.000,-0.607,not routed,not routed,828537,0.480,lane_equivalence.rst
lane-4,flu_lane,Newton step folded into the seed table,6_dpl,60372,0.400,0.000,-0.607,not routed,not routed,825521,0.479,lane_equivalence.rst
top-3,flu_top,shared light normalizer,6_dpl,14145,0.221,0.000,-0.190,not routed,not routed,425108,0.635,top_scan_chains.rst
top-4,flu_top,shared light normalizer,6_dpl,14145,0.295,0.000,-0.217,not routed,not routed,425841,0.635,top_corner_rows.rst
