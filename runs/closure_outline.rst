============================
Closure on the 52% outline
============================

1. Outline
==========

The lane's first placement sat at 48.6% of its core, because its outline
allowed 25% growth on the synthesized cell area while the scan swap and
the repair at placement add about 14%. With 14% in ``flow/flu_lane.tcl``
the lane became 1,367.0 x 1,251.2 um and the top's die, which follows
from it, 4,261.4 x 2,842.6 um. Both levels were rebuilt to GDS from the
same RTL, and the first placement of the lane lies at 52.2% (``make
channels``)::

   FIGURE lane_first_utilization 0.5225
   note: cells 622851 um2, tables 241646 um2, core 1654642 um2
   FIGURE channel_u_lane0_u_lane1_um 60.00
   FIGURE channel_u_lane1_u_lane2_um 60.00
   channels: 0 missed

The top's four ``clk`` chains became five in the same rebuild, with
892 to 894 flops each, and its ``pclk`` chain is ``scan_in[21]``.

2. Flat clock
=============

On the new outline the tree of record left the lane clock pins 0.114 ns
apart and the top's own sinks 0.117 ns after the lanes' mean at the slow
corner, against 0.1 ns each (runs top-13 and top-14 of the runs table).
Two causes were found in the reports.

* The tree builder balanced each lane pin against the latest sink of the
  lane's timing view. Each lane view session now writes the lane's mean,
  earliest and latest sink latency beside the view, and the top's stages
  read a copy whose clock-tree delays are moved to the mean. The top's
  offset fell to 0.059 ns, and the pins stayed 0.114 ns apart.
* The routed branches to ``u_lane1`` and ``u_lane2`` came out 0.14 to
  0.18 ns slower than their placement estimate, against 0.08 ns for the
  near lanes. Their routes run up to 40% longer than the distance between
  their buffers, where the band and corridor are crowded.

A trunk on TopMetal1 and TopMetal2 was tried for the second cause (top-15).
Its routed branches were longer still, the pins lay 0.110 ns apart and the
top 0.156 ns after the lanes, and setup fell to 0.011 ns, so it was
dropped. The fix kept sizes the clock buffers that drive at most four
loads on the way to the latest or earliest lane pin, after detailed
routing, one buffer a step, each step routed and extracted again. A first
version sized several buffers on one extraction (top-16). Its nets lost
their parasitics when a cell was replaced, so it judged the pins
0.039 ns apart while the flat run found 0.096 ns. The version of record
takes one buffer a routed step and needed three::

   Clock: step 0, lane pins 0.120 ns apart, top sinks 0.097 ns after the lanes' mean
   Clock: clkbuf_leaf_1_clk on the way to u_lane3 from sg13g2_buf_16 to sg13g2_buf_8
   Clock: step 1, lane pins 0.125 ns apart, top sinks 0.095 ns after the lanes' mean
   Clock: clkbuf_leaf_1_clk on the way to u_lane3 from sg13g2_buf_8 to sg13g2_buf_4
   Clock: step 2, lane pins 0.106 ns apart, top sinks 0.084 ns after the lanes' mean
   Clock: clkbuf_7_0_0_clk on the way to u_lane0 from sg13g2_buf_8 to sg13g2_buf_4
   Clock: step 3, lane pins 0.017 ns apart, top sinks 0.057 ns after the lanes' mean

These in-session figures count late arrivals at the lane pins. ``make
flat-clock`` on the routed levels, with the typical corner added, gives
the figures below. Delay cells on the lane clock pins, the last resort,
were not needed.

=======================================  ======  ===========  ===========  ===========
Figure (ns)                              Target  Slow         Typical      Fast
=======================================  ======  ===========  ===========  ===========
Lane clock pins apart                    0.1     0.016        0.012        0.009
Top's sinks against the lanes' mean      0.1     0.016        0.001        0.004
Skew over every sink                     0.6     0.325        0.199        0.119
Skew inside a lane, worst lane           0.3     0.225        0.146        0.091
Insertion to the latest sink             5.1     3.710        2.272        1.472
=======================================  ======  ===========  ===========  ===========

3. Before and after
===================

The whole sign-off run of each level ended in SIGNOFF PASS on the new
outline, the lane in 12 minutes and the top in 14 with ``-j 10``, on the
working build at commit ``b02f2c7``::

   SIGNOFF PASS flu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS flu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures before come from the signed-off levels of the earlier
outline (``runs/lane_signoff.rst``, ``runs/top_signoff.rst``,
``runs/flat_analysis.rst``), those after from these runs, ``make
flat-all`` and the flow's reports.

=================================  =====================  =====================  =====================  =====================
Figure                             Lane before            Lane after             Top before             Top after
=================================  =====================  =====================  =====================  =====================
Outline (um)                       1,411.2 x 1,296.5      1,367.0 x 1,251.2      4,393.9 x 2,933.3      4,261.4 x 2,842.6
Die area (um2)                     1,829,677              1,710,413              12,888,598             12,113,399
Utilization at first placement     48.6%                  52.2%
Setup slack, sign-off (ns)         0.054                  0.041                  0.089                  0.096
Total negative slack (ns)          0                      0                      0                      0
Hold slack, sign-off (ns)          0.068                  0.077                  0.082                  0.076
Global route, edges short          0                      0                      0                      0
Router violations                  0                      0                      0                      0
Sign-off DRC                       pass                   pass                   pass                   pass
Hold-buffer share of cell area     0.7%                   0.75%                  1.4%                   1.36%
Static IR drop                     0.15%                  0.18%                  0.20%                  0.21%
Flat lane pins apart, slow (ns)                                                  0.160                  0.016
Flat top offset, slow (ns)                                                       0.134                  0.016
=================================  =====================  =====================  =====================  =====================

Flat setup and hold are met in both modes at all three corners: setup
0.032 ns and hold 0.242 ns in ``func`` at the slow corner, hold 0.085 ns at
the fast corner, and the narrowest lane crossing 0.220 ns of setup and
0.262 ns of hold.

4. Not run
==========

The kit's extra DRC rules and its density rules were left out, as the
sign-off command leaves them out of a release of over 10,000 cells
(``[decks] extra_rules = false``). These runs were made on the working
build. The clean-checkout run of ``make signoff`` is recorded in
``runs/release_1_0.rst``.
