=============================
Lisbon-FLU partition budget
=============================

1. Budget
=========

The lane is one hardened block placed four times. Every lane port is
flop to flop across the lane's edge in one ``clk`` cycle, so one budget of
clock latency and port delay serves all four placements. The budget below
is the one the lane is built and signed off to, and the one the top's
clock tree and placement must meet.

2. Clock latency
================

Latency counts from the lane's ``clk`` pin. The budget and the figures of
the routed lane are listed below, at the slow corner with extracted
parasitics, from the flat run of record (run record *Closure on the 52%
outline*). The four placements give the same figures within 3 ps.

=====================================  ==============  =========================
Quantity                               Budget          Routed lane, flat run
=====================================  ==============  =========================
Mean latency to the lane's flops       1.3 ns          1.34 ns
Latency to the table clock pins        1.1 to 1.3 ns   1.17 ns mean
Skew inside the lane                   0.3 ns          0.225 ns (worst lane)
Latest sink in the lane                2.0 ns          1.55 ns (u_lane3)
=====================================  ==============  =========================

The top balances each lane's clock pin against the lane's mean sink
latency, so that the lane flops arrive with the top's own sinks. The four
lane clock pins must lie within 0.1 ns of each other at every corner, and
the top's sinks within 0.1 ns of the lanes' mean.

3. Port delays
==============

The 7.14 ns period less 0.2 ns of setup uncertainty leaves 6.94 ns. The
top takes 4.4 ns of it for its flop's clock-to-output and the wire to the
lane pin, and the lane keeps 2.54 ns from its pin to its port flop. For an
output the lane takes its flop and the wire to its pin within 2.54 ns, and
the top keeps 4.4 ns. For hold the top delivers an input no earlier than
0.2 ns after the mean clock arrival. The budgets are listed below, from
the mean clock arrival at the lane's port flops.

==========================================  ==========  ==========  ============
Ports                                       Min (ns)    Max (ns)    Mode
==========================================  ==========  ==========  ============
Inputs but ``clk``                          0.2         4.4         ``func``
Outputs                                     0.0         4.4         ``func``
Inputs but ``clk``, and outputs             0.0         10.0        ``shift``
==========================================  ==========  ==========  ============

4. Check in all four placements
===============================

The flat run of the routed top with the four routed lanes (run record
*Closure on the 52% outline*) times every path across a lane's edge in
all four placements, at the slow, typical and fast corners and in both
modes. Every one meets setup and hold. The narrowest crossing had
0.220 ns of setup slack at the slow corner and 0.262 ns of hold slack at
the fast corner, so the port budget holds in every placement. The clock
budget holds too, as listed below.

=========================================  ======  =======  ======  ======
Quantity                                   Slow    Typical  Fast    Budget
=========================================  ======  =======  ======  ======
Lane clock pins apart (ns)                 0.016   0.012    0.009   0.1
Top's sinks against the lanes' mean (ns)   0.016   0.001    0.004   0.1
Skew inside a lane, worst lane (ns)        0.225   0.146    0.091   0.3
Narrowest crossing, setup (ns)             0.220   1.669    2.284   0
Narrowest crossing, hold (ns)              0.789   0.451    0.262   0
=========================================  ======  =======  ======  ======
