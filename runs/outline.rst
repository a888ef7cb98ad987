=======================
Lane and top outlines
=======================

1. Lane outline
===============

The lane's outline is derived from its synthesized area at every run of
the floorplan stage, so that standard cells and tables take 52% of the core
at the first placement. Synthesis leaves out the scan flops, the clock tree
and repair, which are allowed for by a growth of 25% on the cell area. The
top's 3:2 die then fixes the lane's shape, because three lanes and two
60 um channels span the die's width while two lanes and the 300 um band
span its height. With 20 um margins this gives a height of the width less
116.7 um. The core is the outline less 10.08 um on each side (21 sites) and
11.34 um at the top and bottom (3 rows).

The derivation for the run of record is listed below, beside the plan's
first estimate.

==============================  ==============  ==============
Quantity                        First estimate  Run of record
==============================  ==============  ==============
Synthesized cells               18,000          60,372
Synthesized cell area (um2)     about 290,000   731,922
Cell area with 25% growth       360,000         914,903
Tables (um2)                    241,650         241,646
Core at 52% (um2)               1,160,000       2,224,131
Outline (um)                    1,141 x 1,025   1,572.48 x 1,459.08
Core (um)                                       1,552.32 x 1,436.40
Placed utilization                              0.479
==============================  ==============  ==============

The placed utilization counts the cells after scan swap, repair and
detailed placement. It lies below 52% because the clock tree and hold
repair are still to come.

2. Top die
==========

The top's die follows from the lane. Its width is three lanes, two
channels of 60 um and two margins of 20 um, and its height is two thirds
of that, raised to whole rows and to keep the full band where the lane's
rounding needs it (3,258.36 um against 3,251.84 um, a ratio of 0.668). The blocked corner takes the east 40% of the width and the north
half of the height. The figures for the run of record are listed below.

==============================  ==============  ==============
Quantity                        First estimate  Run of record
==============================  ==============  ==============
Die (um)                        3,585 x 2,390   4,877.76 x 3,258.36
Band (y, um)                    1,045 to 1,345  1,479.08 to 1,779.28
Blocked corner from (um)        2,151, 1,195    2,926.56, 1,629.18
Corridor height (um)            150             150.10
==============================  ==============  ==============

3. Tables in the lane
=====================

The reflection table is 784.5 um wide and the three scalar tables 416.6 um
each, so no two rows of the south half can hold all four while every pin
edge faces the logic. They stand in three rows, all flipped (MX) so that
the pins on the macros' bottom edge face north. The reflection table fills
the first row from the west edge. D0 and FR stand at the two ends of the
second row, leaving a gap above the middle of the reflection table's pins,
and D1 stands above D0. Each table keeps a 40 um halo, and the rows are
80 um apart, so the channel under a table's back is a routing channel only.
The reflection table's pins under D0, and D0's pins under D1, run east
along their channels to the free space beside D0 and D1. FR and D1 face
the logic directly.
