=============================
Lisbon-FLU partition budget
=============================

1. Budget
=========

The lane is one hardened block placed four times. Every lane port is
flop to flop across the lane's edge in one ``clk`` cycle, so one budget of
clock latency and port delay serves all four placements. The budget below
is the one the lanes of releases 2.0 and 2.1 are built and signed off to
at the 6.66 ns core clock, and the one the top's clock tree and placement
must meet.

2. Clock latency
================

Latency counts from the lane's ``clk`` pin. The budget and the figures of
the routed lane are listed below, at the slow corner with extracted
parasitics, from the flat run of release 2.0 (run record *Release 2.0:
the 150 MHz speed grade*, section 5). The four placements give the same
figures within 0.03 ns.

=====================================  ==============  =========================
Quantity                               Budget          Routed lane, flat run
=====================================  ==============  =========================
Mean latency to the lane's flops       1.3 ns          1.21 ns
Latency to the table clock pins        1.1 to 1.3 ns   1.11 ns mean
Skew inside the lane                   0.3 ns          0.142 ns (worst lane)
Latest sink in the lane                2.0 ns          1.41 ns (u_lane2)
=====================================  ==============  =========================

The top balances each lane's clock pin against the lane's mean sink
latency, so that the lane flops arrive with the top's own sinks. The four
lane clock pins must lie within 0.1 ns of each other at every corner, and
the top's sinks within 0.1 ns of the lanes' mean.

3. Port delays
==============

The 6.66 ns period less 0.2 ns of setup uncertainty leaves 6.46 ns. The
5% derate on the clock paths that a lane flop and a top flop do not share
takes about 0.3 ns of it on a tree 3.7 ns deep, and the two skew shares
(lane clock pins within 0.1 ns, top sinks within 0.1 ns of the lanes'
mean) take up to 0.2 ns more. The split is made for the longer direction,
the results crossing, which runs 1.6 to 1.7 mm from the result pins of
``u_lane0`` and ``u_lane2`` to the output queue by the color pins.

On a link port the lane keeps 1.46 ns: a result flop drives its pin
through the port buffer (about 0.5 ns of clock to output and 0.3 ns of
buffer and wire at the slow corner), and an input pin reaches its port
flop through the port buffer and the setup time (about 0.7 ns). The top
takes 5.0 ns, of which the derate and the skew shares leave about 4.5 ns
for its flop or its queue's gate, the buffered wire of up to 1.7 mm
(about 1.5 ns on Metal3 to Metal5 with repeaters) and the and-or of the
expected lane in front of the queue.

``rst_n`` is the top's registered core reset. Inside the lane it reaches
every port flop and every spare flop's asynchronous reset, across the
whole lane, so the lane keeps 2.96 ns on it and the top 3.5 ns, enough for
a buffer tree from the reset register in the band to the four lane pins.
The scan inputs share that budget. For hold the top delivers every input
no earlier than 0.2 ns after the mean clock arrival, with hold cells in
the band where needed. The budgets are listed below, from the mean clock
arrival at the lane's port flops.

=======================================================  ==========  ==========  ============
Ports                                                    Min (ns)    Max (ns)    Mode
=======================================================  ==========  ==========  ============
``bc_*``, ``frag_*`` and ``cfg_*`` inputs                0.2         5.0         ``func``
``rst_n``, ``scan_en`` and ``scan_in`` inputs            0.2         3.5         ``func``
Outputs                                                  0.0         5.0         ``func``
Inputs but ``clk``, and outputs                          0.0         10.0        ``shift``
=======================================================  ==========  ==========  ============

The broadcast runs the other way across the same edge. Its register stands
in the band, and any single broadcast register lies at least about 1.6 mm
from three of the lanes, so it has the same 5.0 ns. The top's sinks are
balanced to the lanes' mean and arrive 0.052 ns after it at the slow
corner, which favours the results crossing over the broadcast; both are
checked below.

4. Check in all four placements
===============================

The flat run of the routed top with the four routed lanes (run record
*Release 2.0: the 150 MHz speed grade*, section 5) times every path across a
lane's edge in all four placements, at the slow, typical and fast corners
and in both modes. Every one meets setup and hold. The narrowest link
crossing had 0.646 ns of setup slack at the slow corner
(``u_lane2``'s ``res_valid`` into the dealer's in-flight count) and
0.320 ns of hold slack at the fast corner, against 0.220 ns and 0.262 ns in release 1.3 at 7.14 ns, so the port
budget holds in every placement. The clock budget holds too, as listed
below.

=========================================  ======  =======  ======  ======
Quantity                                   Slow    Typical  Fast    Budget
=========================================  ======  =======  ======  ======
Lane clock pins apart (ns)                 0.045   0.025    0.012   0.1
Top's sinks against the lanes' mean (ns)   0.052   0.026    0.016   0.1
Skew inside a lane, worst lane (ns)        0.142   0.092    0.051   0.3
Narrowest link crossing, setup (ns)        0.646   2.925    4.232   0
Narrowest link crossing, hold (ns)         0.935   0.540    0.320   0
=========================================  ======  =======  ======  ======

5. Release 2.1
==============

Release 2.1 puts the lane's register groups behind 46 gates beside the
datapath gate, at the same level of the lane's tree, so the budget above
stands unchanged. The flat run of release 2.1 (run record *Release 2.1:
power recovery on the 150 MHz grade*, section 8) gives the figures below.

=====================================  ==============  =========================
Quantity                               Budget          Routed lane, release 2.1
=====================================  ==============  =========================
Mean latency to the lane's flops       1.3 ns          1.175 ns (slow view)
Skew inside the lane                   0.3 ns          0.259 ns (every lane)
Latest flop in the lane                2.0 ns          1.42 ns (u_lane1)
Lane clock pins apart                  0.1 ns          0.038 ns
Top sinks against the lanes' mean      0.1 ns          0.081 ns
=====================================  ==============  =========================

The lane's gates fed from ``frag_valid`` stand by the fragment pins, and
their enable keeps +0.053 ns at sign-off within the lane's 1.46 ns share of
the link.

