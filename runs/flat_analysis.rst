=================================
Flat analysis of the routed unit
=================================

1. Run
======

The four lane instances and the top were read as one design, each lane
with the netlist and extracted parasitics of the routed lane (one SPEF read
for each instance), and timed with the top's constraints in ``func`` and
``shift`` at the slow and fast corners, one session for each mode and
corner. The clock, hold-buffer and channel figures come from the same
routed databases. The checks were run with ``make flat-all`` at commit
``8059b1a``. The lane's final database was written at 08:50 UTC on
2026-12-21 (input record hash ``23f560f1473e``), and the top's at 09:01 UTC
(input record hash ``b50f232d7b39``), from the lane views of 08:50. The four
checks took 78 s together on 4 threads.

Second run
----------

The checks were run again with ``make flat-all`` at commit ``83e8081``, on
the routed levels that passed their whole sign-off runs: the lane with
every port buffered and the shared-multiplier front, and the top with its
port buffers moved inward and its clock built as one tree from the port.
Timing, hold buffers and channels still meet their targets. The clock
split now misses in two places, as listed below in ns at the slow corner.

====================================  ==========  ==========  ========  =======
Figure                                First run   Second run  Target    Result
====================================  ==========  ==========  ========  =======
Setup WNS, flat, func slow            0.029       0.019       0         met
Hold WNS, flat, func fast             0.093       0.071       0         met
Setup across a lane edge              0.049       0.221       0         met
Hold across a lane edge, fast         0.203       0.280       0         met
Insertion to any sink                 3.605       4.059       5.1       met
Skew over all sinks                   0.441       0.495       0.6       met
Skew inside a lane (worst lane)       0.231       0.221       0.3       met
Skew between the lane clock pins      0.053       0.160       0.1       missed
Top sinks against the lanes' mean     0.115       0.134       0.1       missed
Hold buffers, lane                    0.9%        0.7%        10%       met
Hold buffers, top                     1.5%        1.4%        10%       met
Lane utilization, first placement     48.6%       48.6%       52%       missed
====================================  ==========  ==========  ========  =======

The farthest lane's clock pin (``u_lane2``, 2.560 ns) now arrives 0.16 ns
after the other three (2.401 to 2.442 ns), because the tree from the port
no longer balances the corridor's length against the band. The lanes'
mean therefore lies 0.134 ns before the top's own sinks. Delay cells on
the clock pins of ``u_lane0``, ``u_lane1`` and ``u_lane3``, about 0.14 ns,
would bring the pins within 0.02 ns and the offset to about 0.03 ns, at
the cost of about 0.14 ns of setup on the lanes' results into the
collector (0.221 ns now) and of hold on the broadcast into those lanes
(0.280 ns now at the fast corner). That ECO has not been made.

2. Flat timing
==============

Every mode and corner meets setup and hold flat. The slack in ns is listed
below, with the worst path that crosses a lane boundary beside the worst
overall.

==============  ========  ========  ============  ========  ========  ============
Mode, corner    Setup     Setup     Setup across  Hold      Hold      Hold across
                WNS       TNS       a boundary    WNS       TNS       a boundary
==============  ========  ========  ============  ========  ========  ============
func, slow      0.029     0.000     0.049         0.250     0.000     0.659
func, fast      2.396     0.000     2.396         0.093     0.000     0.203
shift, slow     4.040     0.000     27.111        0.250     0.000     0.659
shift, fast     5.851     0.000     28.826        0.093     0.000     0.203
==============  ========  ========  ============  ========  ========  ============

The worst setup path lies in the collector, as it does when the top is
timed alone (0.029 ns). The worst path across a boundary is the broadcast
into the farthest lane::

   0.049  u_broadcast.bc_color[93]$_DFF_P_/Q -> u_lane2/bc_color_q[93]$_DFF_P_/D
   0.116  u_lane2/u_accum.res_color[21]$_DFF_P_/Q -> u_collector.color_rgb[21]$_DFFE_PP_/D

The narrowest hold across a boundary, at the fast corner, runs from a scan
input of the top to the first flop of a lane chain, and the narrowest hold
of all is inside the collector (0.093 ns).

3. Flat clock
=============

The core clock was read at every flop and SRAM clock pin on ``clk``,
17,982 sinks in all. Insertion is the latest late arrival, and skew is the
spread of the sinks' mean arrivals (early and late averaged, which takes the
5% derates out). The figures by group in ns are listed below.

================  ======  ==============  ============  ==============  ============
Group             Sinks   Insertion,      Mean, slow    Insertion,      Mean, fast
                          slow                          fast
================  ======  ==============  ============  ==============  ============
u_lane0 flops     3,374   3.396           3.199         1.372           1.298
u_lane0 tables    4       3.291           3.043         1.333           1.232
u_lane1 flops     3,374   3.462           3.262         1.399           1.323
u_lane1 tables    4       3.358           3.106         1.359           1.257
u_lane2 flops     3,374   3.440           3.242         1.383           1.309
u_lane2 tables    4       3.336           3.086         1.344           1.242
u_lane3 flops     3,374   3.385           3.189         1.369           1.295
u_lane3 tables    4       3.281           3.033         1.330           1.229
Top FIFO macros   8       3.566           3.344         1.405           1.324
Top flops         4,462   3.605           3.338         1.447           1.342
================  ======  ==============  ============  ==============  ============

The totals and the split of the skew are compared with their targets below.

====================================  ======  ======  ========  =======
Figure (ns)                           Slow    Fast    Target    Result
====================================  ======  ======  ========  =======
Insertion to any sink                 3.605   1.447   5.1       met
Skew over all sinks                   0.441   0.171   0.6       met
Skew inside a lane (worst lane)       0.231   0.096   0.3       met
Skew between the lane clock pins      0.053   0.022   0.1       met
Top sinks against the lanes' mean     0.115   0.035   0.1       missed
====================================  ======  ======  ========  =======

The lane clock pins are clocked at 1.898 to 1.950 ns at the slow corner.

4. Hold buffers
===============

Hold buffers are the cells that hold repair names ``hold<N>`` and every
delay cell (``sg13g2_dlygate*``), since setup repair also places a few
delay cells on the macros' inputs under its own names. Both levels lie far
under the limit, as listed below.

=========  ======  ===============  ===============  =======  ========
Level      Cells   Hold area (um2)  Cell area (um2)  Share    Target
=========  ======  ===============  ===============  =======  ========
flu_lane   552     5,931            643,132          0.9%     under 10%
flu_top    631     7,327            482,396          1.5%     under 10%
=========  ======  ===============  ===============  =======  ========

5. Utilization and channels
===========================

The lane's utilization is read at its global placement (``5_gpl``) as cells
and tables over the core. The gaps between lane instances are read from
the top's routed DEF, and a gap that a lane's pin edge faces is the band of
top logic, not a channel. The figures are listed below.

==========================================  ========  ============  =======
Figure                                      Measured  Target        Result
==========================================  ========  ============  =======
Lane utilization at first placement         48.6%     52%           missed
Channel between u_lane0 and u_lane1         60.0 um   at most 60    met
Channel between u_lane1 and u_lane2         60.0 um   at most 60    met
Band between u_lane0 and u_lane3            300.2 um  (top logic)   shown
==========================================  ========  ============  =======

6. Misses
=========

The top sinks sit 0.115 ns after the lanes' mean at the slow corner, 15 ps
over their share of the skew. The top's tree clocks each lane pin about
1.4 ns ahead of the top flops, close to the latency that the lane's slow
view gives (``max_clock_tree_path``, 1.30 to 1.79 ns with the input slew),
which follows the latest lane sink with the late derate. Flat, the lane
flops are reached 1.29 ns after the lane pin on average, so the lanes' mean
arrives early against the top's own sinks. The tables inside each lane are
a further 0.16 ns early against the lane flops. The total skew still meets
0.6 ns. Balancing the lane pins against the lanes' mean internal latency,
rather than the view's latest, should close the split.

The lane's first placement is at 48.6%, where 52% is planned. The lane's
outline is sized for the synthesized cell area plus 25% growth (``growth``
in the lane's settings), and the tree and repair fill little of that room,
so the final database is at 49.9%. The plan states 52% at the first
placement, so the growth term belongs in that figure or the outline shrinks.

7. Not covered
==============

The typical corner was not timed flat. The top's SPEF holds four nets at
the lanes' ``res_valid`` outputs whose entries the timer sums, with a
warning, and they add under 1 fF each. Drivers whose nets have no load,
such as the FIFO macros' unused read port, carry no parasitics and are
passed. OpenROAD 26Q2 was tried on the same script for the slow clock
figures and left lane nets without parasitics under ``read_spef -path``,
which the annotation check caught, so the place-and-route tool runs these
sessions (``tools/``). Each check was made to fail once on a bad input, as
recorded in ``checks_seen_failing.rst``.
