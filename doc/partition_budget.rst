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
parasitics.

=====================================  ==============  =========================
Quantity                               Budget          Routed lane, flat run
=====================================  ==============  =========================
Mean latency to the lane's flops       1.3 ns          1.29 ns
Latency to the table clock pins        1.1 to 1.3 ns   about 1.13 ns mean
Skew inside the lane                   0.3 ns          0.231 ns (worst lane)
Latest sink in the lane                2.0 ns          about 1.5 ns (u_lane1)
=====================================  ==============  =========================

The top balances each lane's clock pin against the lane's mean latency to
its flops, so that the lane flops arrive with the top's own sinks. The
four lane clock pins must lie within 0.1 ns of each other at every corner.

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

The flat run of the routed top with the four routed lanes
(``runs/flat_analysis.rst``, second run) times every path across a lane's
edge in all four placements. Every one meets setup and hold at both
corners and in both modes: the narrowest crossing had 0.221 ns of setup
slack at the slow corner and 0.280 ns of hold slack at the fast corner.
The port budget therefore holds in every placement. The clock budget does
not yet: the lane clock pins lay 0.160 ns apart, because the farthest
lane's pin (``u_lane2``) arrives late, against the 0.1 ns allowed. This is
listed as open.
