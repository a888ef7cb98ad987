=========================
Top: core clock tree
=========================

1. Cause
========

The top's core clock reaches four lane clock pins, 4,470 top flops, the
clock gates and the FIFO macros. The plan carries it from the west pin on a
trunk of ``sg13g2_buf_16`` about every 400 um to the far lane, and each lane
pin is balanced against the latency inside the lane that its timing views
give. Three ways of building that were tried on the same placement, and the
clock arrival at every register clock pin was read at the slow corner.

The first placed a chain of ten trunk buffers along the corridor's middle
and hung every sink from the nearest one, with a tree built on each
buffer's output net. The tree builder then took the next trunk buffer as
one more sink of each tree and buried it four or five levels deep, so the
clock reached ``u_lane2`` through 38 cells. The lane 2 pin was clocked at
6.26 ns, and the top flops spread from 1.07 to 5.83 ns.

The second gave each trunk buffer a tap buffer of its own, so that the
trunk stayed a chain of ten cells. Each tap's tree was then balanced within
itself, but not against the other taps, and the top flops still spread
from 1.01 to 3.24 ns, by the trunk's delay from the west tap to the east
one.

2. Fix
======

One tree is built from the clock port, with ``sg13g2_buf_16`` at the root
and at most 400 um between two cells of the tree, so that the tree's own
trunk follows the plan's pitch. The tree builder balances every lane pin
against the lane's internal latency from its slow view, so each lane pin
is clocked early by that latency and ``u_lane2`` sets the insertion.

3. Result
=========

The figures are the mean of early and late arrival at each pin, at the slow
corner on estimated wires, after the tree and before timing repair.

==============================  ===============  ===============  ===============
Figure (ns)                     Trunk, sinks     Trunk and taps   One tree
==============================  ===============  ===============  ===============
Top flops, earliest             1.074            1.008            2.967
Top flops, latest               5.827            3.241            3.397
Top flops, spread of means      4.419            2.026            0.112
Lane clock pins                 0.634 to 6.257   0.654 to 1.839   1.740 to 1.960
==============================  ===============  ===============  ===============

With the lane's internal insertion of 1.33 to 1.44 ns added, the lane pins
of the third tree reach their flops at about 3.1 to 3.4 ns, level with the
top flops. The lane pins lie within the plan's 2.5 ns for the top's share,
and the flat insertion of about 3.4 ns lies within the specification's
5.1 ns. The flat skew over both levels is not measured yet, because no flat
timing run has been made.

In the routed top of record, with extracted wires, the top flops are
clocked from 3.091 to 3.605 ns at the slow corner (spread of means
0.180 ns), the lane pins from 1.802 ns, and the APB clock's 92 flops within
0.009 ns of each other.
