run,level,rtl,stage_reached,cells_synth,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization,record
lane-1,flu_lane,front arithmetic before the half-vector split,6_dpl,59090,-0.862,-133.124,-0.569,not routed,not routed,819407,0.480,lane_first_synthesis.rst
lane-2,flu_lane,half-vector stage split,6_dpl,60830,0.333,0.000,-0.636,not routed,not routed,832116,0.481,lane_first_synthesis.rst
top-1,flu_top,first complete top,6_dpl,22449,-0.444,-2.178,-0.366,not routed,not routed,526528,0.642,top_fifo_pairs.rst
top-2,flu_top,first complete top,6_dpl,22449,0.244,0.000,-0.418,not routed,not routed,526552,0.642,top_fifo_pairs.rst
lane-3,flu_lane,Newton step folded into the seed table,6_dpl,60372,0.474,0.000,-0.607,not routed,not routed,828537,0.480,lane_equivalence.rst
lane-4,flu_lane,Newton step folded into the seed table,6_dpl,60372,0.400,0.000,-0.607,not routed,not routed,825521,0.479,lane_equivalence.rst
top-3,flu_top,shared light normalizer,6_dpl,14145,0.221,0.000,-0.190,not routed,not routed,425108,0.635,top_scan_chains.rst
top-4,flu_top,shared light normalizer,6_dpl,14145,0.295,0.000,-0.217,not routed,not routed,425841,0.635,top_corner_rows.rst
lane-5,flu_lane,Newton step folded into the seed table,final,60372,-0.011,-0.011,0.054,0 edges short (290 tracks over adjusted),0,836780,0.484,lane_route.rst
lane-6,flu_lane,Newton step folded into the seed table,final,60372,0.011,0.000,0.092,0 edges short (250 tracks over adjusted),0,838079,0.484,lane_route.rst
lane-7,flu_lane,Newton step folded into the seed table,final,60372,0.052,0.000,0.093,0 edges short (178 tracks over adjusted),0,846465,0.488,lane_route.rst
lane-8,flu_lane,shared-multiplier front,final,43195,0.044,0.000,0.086,0 edges short (203 tracks over adjusted),0,643132,0.499,lane_route.rst
top-5,flu_top,shared light normalizer,7_cts,14219,0.207,0.000,0.080,not routed,not routed,469452,0.638,top_clock_tree.rst
top-6,flu_top,shared light normalizer,8_grt,14219,,,,14 edges short (4097 tracks over adjusted),not routed,,,top_corridor.rst
top-7,flu_top,shared light normalizer,final,14219,0.115,0.000,0.095,0 edges short (880 tracks over adjusted),66,484301,0.639,top_corridor.rst
top-8,flu_top,shared light normalizer,final,14219,0.049,0.000,0.104,0 edges short (1009 tracks over adjusted),0,483959,0.639,top_corridor.rst
top-9,flu_top,shared light normalizer with the shared-multiplier lane,final,14219,0.029,0.000,0.093,0 edges short (998 tracks over adjusted),0,482396,0.643,top_corridor.rst
lane-9,flu_lane,shared-multiplier front,final,43195,0.019,0.000,0.090,0 edges short (243 tracks over adjusted),0,641173,0.498,lane_signoff.rst
top-10,flu_top,shared light normalizer with buffered lane ports,9_drt,14171,,,,0 edges short (639 tracks over adjusted),about 120 (stopped),,,top_port_buffers.rst
top-11,flu_top,shared light normalizer with buffered lane ports,final,14171,0.052,0.000,0.087,0 edges short (0 tracks over adjusted),0,485129,0.643,top_port_buffers.rst
top-12,flu_top,shared light normalizer with buffered lane ports,final,14163,0.110,0.000,0.097,0 edges short (903 tracks over adjusted),0,492301,0.644,top_signoff.rst
lane-10,flu_lane,shared-multiplier front on the 52% outline,final,43195,0.032,0.000,0.085,0 edges short (185 tracks over adjusted),0,644063,0.535,closure_outline.rst
top-13,flu_top,five top clk chains on the new outline,final,14154,0.031,0.000,0.089,0 edges short (596 tracks over adjusted),0,483556,0.645,closure_outline.rst
top-14,flu_top,tree against the lanes' mean sink,final,14154,0.135,0.000,0.090,0 edges short,0,482685,0.645,closure_outline.rst
top-15,flu_top,clock trunk on TopMetal1 and TopMetal2,final,14154,0.011,0.000,0.089,0 edges short (1202 tracks over adjusted),0,484115,0.645,closure_outline.rst
top-16,flu_top,lane pin sizing on stale parasitics,final,14154,0.023,0.000,0.089,0 edges short,0,,0.645,closure_outline.rst
top-17,flu_top,lane pin sizing on routed and extracted steps,final,14154,0.119,0.000,0.081,0 edges short (663 tracks over adjusted),0,482616,0.645,closure_outline.rst
release-lane,flu_lane,release 1.0 from a clean checkout,final,43195,0.032,0.000,0.085,0 edges short (185 tracks over adjusted),0,644063,0.535,release_1_0.rst
release-top,flu_top,release 1.0 from a clean checkout,final,14154,0.119,0.000,0.081,0 edges short (663 tracks over adjusted),0,482616,0.645,release_1_0.rst
eco-1,flu_top,STATUS edit at the mean of every pin on its nets,11_status round 2,14263,-2.410,,0.048,0 edges short,,,0.645,eco_status.rst
eco-2,flu_top,source nets averaged over all their pins and a 250 um wire limit,11_status (stopped in legalization),14263,-4.425,-29.4,,,,,,eco_status.rst
eco-3,flu_top,97 gates placed by the drivers of their release nets,final,14263,0.119,0.000,0.078,0 edges short,0,483779,0.645,eco_status.rst
eco-4,flu_top,first repair with 0.8 ns in hand,11_status round 2,14263,0.119,0.000,0.078,0 edges short,0,,0.645,eco_status.rst
eco-5,flu_top,300 um limit on the edit's wires,11_status round 3,14263,-0.188,,0.048,0 edges short,,,0.645,eco_status.rst
eco-6,flu_top,"91 gates, stop at any positive slack",final,14263,0.042,0.000,0.079,0 edges short,0,,0.645,eco_status.rst
release-1.1,flu_top,release 1.1 from a clean checkout,final,14263,0.120,0.000,0.078,0 edges short,0,483741,0.645,eco_status.rst
lane-r12-1,flu_lane,"16 spare clusters flattened, spare reset on rst_n",final,43542,0.030,0.000,0.267,0 edges short,0,652553,0.540,release_1_2.rst
lane-r12-2,flu_lane,"18 clusters flattened, spare reset on rst_n or scan_en",final,43715,0.012,0.000,0.277,0 edges short,0,,0.540,release_1_2.rst
lane-r12-3,flu_lane,"clusters kept as modules, reset on rst_n or scan_en",final,43438,-0.118,-1.021,0.247,0 edges short,0,,0.539,release_1_2.rst
lane-r12-4,flu_lane,"clusters kept as modules, spare reset on rst_n",final,43616,0.028,0.000,0.263,0 edges short,0,649599,0.539,release_1_2.rst
top-r12-1,flu_top,"21 clusters, spare reset on the registered core reset",final,,0.038,0.000,0.252,0 edges short,0,491793,0.645,release_1_2.rst
top-r12-2,flu_top,"spare reset from the synchronizer, scan enable tree at stitching",final,,0.097,0.000,0.284,0 edges short,0,,0.645,release_1_2.rst
top-r12-3,flu_top,"lanes' rst_n from the synchronizer in scan mode, clusters kept as modules",final,14589,-0.011,-0.011,0.248,0 edges short,0,,0.645,release_1_2.rst
top-r12-4,flu_top,"scan-mode repair of the reset bound",final,14589,0.036,0.000,0.282,0 edges short,0,,0.645,release_1_2.rst
top-r12-5,flu_top,"slow edges sized up, one path an endpoint",final,14589,0.027,0.000,0.281,0 edges short,0,,0.645,release_1_2.rst
top-r12-6,flu_top,"slow edges sized up, 20 paths an endpoint, two passes",final,14589,0.020,0.000,0.278,0 edges short,0,494299,0.646,release_1_2.rst
top-r12-7,flu_top,"first stages found through the logic before them",final,14589,0.047,0.000,0.304,0 edges short,0,491786,0.645,release_1_2.rst
release-1.2-lane,flu_lane,release 1.2 from a clean checkout,final,43616,0.028,0.000,0.263,0 edges short,0,649599,0.539,release_1_2.rst
release-1.2-top,flu_top,release 1.2 from a clean checkout,final,14589,0.047,0.000,0.304,0 edges short,0,491786,0.645,release_1_2.rst
top-r13-1,flu_top,"FULL_SEEN edit, read data mux in u_spare_12",final (metal-only edit),14539,-0.329,-0.329,0.304,0 edges short,0,491786,0.645,release_1_3.rst
top-r13-2,flu_top,"read data mux in u_spare_0, beside the register",final (metal-only edit),not recorded,-0.066,-0.066,0.304,0 edges short,0,491786,0.645,release_1_3.rst
top-r13-3,flu_top,"read data bit as inverter and nand in u_spare_0",final (metal-only edit),not recorded,-0.107,-0.107,0.304,0 edges short,0,491786,0.645,release_1_3.rst
top-r13-4,flu_top,"read data bit as nor and inverter; decode copy at the fanout limit",final (metal-only edit),not recorded,0.047,0.000,0.304,0 edges short,0,491786,0.645,release_1_3.rst
top-r13-5,flu_top,"decode copy with a load to spare, diode on the 305 um wire",final (metal-only edit),14479,0.047,0.000,0.304,0 edges short,0,491786,0.645,release_1_3.rst
release-1.3-lane,flu_lane,release 1.2's lane rebuilt from its commit in a clean checkout of release 1.3,final,43616,0.028,0.000,0.263,0 edges short,0,649599,0.539,release_1_3.rst
release-1.3-top,flu_top,release 1.3 from a clean checkout: FULL_SEEN edit of the rebuilt release 1.2 top,final (metal-only edit),14479,0.047,0.000,0.304,0 edges short,0,491786,0.645,release_1_3.rst
lane-r20-1,flu_lane,"release 1.3 RTL at 6.66 ns on release 1.3's outline, reset at 5.0 ns",6_dpl,44889,-0.223,-8.574,,not routed,not routed,648846,0.538,release_2_0.rst
lane-r20-2,flu_lane,"reset at 3.5 ns of the cycle to the top",6_dpl,44889,0.186,0.000,,not routed,not routed,653400,0.541,release_2_0.rst
lane-r20-3,flu_lane,"outline 1393.44 x 1277.64 um, pins by rule",final,44889,0.012,0.000,0.093,0 edges short,not recorded,662652,0.517,release_2_0.rst
top-r20-1,flu_top,"first top at 6.66 ns",final,14835,-0.017,-0.017,0.066,0 edges short,not recorded,534165,,release_2_0.rst
top-r20-2,flu_top,"color_ready selects between next states, one-hot pointers, 0.6 ns transition limit",final,14849,0.054,0.000,0.094,0 edges short,not recorded,,,release_2_0.rst
top-r20-3,flu_top,"fragment link registers in a region above the south pins",8_grt (stopped),14849,-0.148,-0.316,,overflow 825% at the channel,not routed,,,release_2_0.rst
lane-r20-4,flu_lane,"carry-save products in the dot products, shade and front (not taken)",final,47849,0.032,0.000,,0 edges short,not recorded,717154,,release_2_0.rst
top-r20-4,flu_top,"FIFO select folded back into the level adder by synthesis",final,not recorded,-0.311,-0.997,0.090,0 edges short,not recorded,546786,,release_2_0.rst
top-r20-5,flu_top,"FIFO candidates kept as nets",final,not recorded,0.150,0.000,,0 edges short,not recorded,,,release_2_0.rst
lane-r20-5,flu_lane,"tie nets held through placement, a tie a load",final,45221,0.033,0.000,0.253,0 edges short,not recorded,,,release_2_0.rst
lane-r20-6,flu_lane,"tree bounded at 0.15 ns of skew",final,45221,0.069,0.000,0.279,0 edges short,not recorded,,,release_2_0.rst
top-r20-6,flu_top,"top on the lane of lane-r20-6",final,not recorded,0.170,0.000,,0 edges short,not recorded,,,release_2_0.rst
lane-r21-1,flu_lane,"register groups gated, tag and colour rings",final,45196,0.010,0.000,0.264,0 edges short,0,697922,0.545,release_2_1.rst
top-r21-1,flu_top,"fragment path, broadcast and access gated",final,14141,0.089,0.000,0.256,0 edges short,0,569215,0.651,release_2_1.rst
lane-r21-2,flu_lane,"routed downsizing stage, port gates at the pins, port nets held",final,45196,0.022,0.000,0.277,0 edges short,0,695929,0.544,release_2_1.rst
top-r21-2,flu_top,"routed downsizing stage",9_recover,not recorded,-0.037,not recorded,0.089,0 edges short,0,not recorded,,release_2_1.rst
lane-r21-3,flu_lane,"tree bound 0.25 ns, routed repair to the 0.06 ns margin, port paths held",final,45172,0.052,0.000,0.265,0 edges short,0,not recorded,,release_2_1.rst
lane-r21-4,flu_lane,"release 2.0's pins, tree bound 0.15 ns",final,45172,0.047,0.000,0.331,0 edges short,0,not recorded,,release_2_1.rst
top-r21-3,flu_top,"release 2.0's pins, FIFO input gates at the pins",final,not recorded,-0.018,-0.018,0.277,0 edges short,0,not recorded,,release_2_1.rst
top-r21-4,flu_top,"FIFO input gates by their flops",final,not recorded,0.102,0.000,0.291,0 edges short,0,not recorded,,release_2_1.rst
top-r21-5,flu_top,"drivers of long nets kept in the downsizing",final,not recorded,0.098,0.000,0.257,0 edges short,0,568680,,release_2_1.rst
top-r21-6,flu_top,"routed transitions judged at 0.535 ns",final,not recorded,0.091,0.000,0.284,0 edges short,0,not recorded,,release_2_1.rst
top-r21-7,flu_top,"wires over 650 um split after the routed rounds",final,not recorded,-0.000,-0.000,0.303,0 edges short,0,not recorded,,release_2_1.rst
top-r22-1,flu_top,"release 2.1 with two nets rerouted on TopMetal1 and TopMetal2 by ECO",final,14101,0.168,0.000,0.060,0 edges short,0,568680,,release_2_2.rst
lane-r23-1,flu_lane,"the kit's cut resistances in every stage",9_recover (stopped),45172,0.027,0.000,0.046,0 edges short,0,701830,0.513,release_2_3.rst
lane-r23-x1,flu_lane,"as lane-r23-1, the repair's area price raised from the routed repair on",final,45172,0.033,0.000,0.044,0 edges short,0,702900,0.513,release_2_3.rst
lane-r23-x2,flu_lane,"as lane-r23-1, the repair's area price raised from the first placement on",final,45172,-0.050,-0.000,0.062,not recorded,0,700037,not recorded,release_2_3.rst
lane-r23-2,flu_lane,"recovery tolerance 0.025 ns",final,45172,0.067,0.000,0.060,0 edges short,0,701743,0.513,release_2_3.rst
top-r23-1,flu_top,"built against the lane-r23-2 views",final,14091,0.132,0.000,0.075,0 edges short,0,571979,,release_2_3.rst
