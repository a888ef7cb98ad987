==================================
Lane: equivalence of the placement
==================================

1. Cause
========

The first proof of the placed lane against its RTL had not ended after
14 minutes, and was stopped. Timing repair after global placement had
rebuilt 3,125 cones of logic and swapped pins on 1,290 cells, so the
checker's hints from synthesis no longer matched the placed netlist. The
router's log counted 3,125 rebuilt cones, and the checker was still
searching at 840 s of its 1,800 s budget. The log lines are kept in
``tools/excerpts/lane_equivalence.txt``.

2. Fix
======

Timing repair now keeps the logic and its pin order
(``repair_timing -setup -skip_pin_swap``) and only sizes and buffers. The
placed lane is then proved equal to the RTL, with ``scan_en`` held at 0
and the scan outputs taken off both designs. The checker's verdict was
equivalent, exit 0, with the four tables compared at their pins.

3. Result
=========

Both runs placed the same synthesized netlist.

==========================  ===================  ===================
Figure                      Rebuilt cones        Logic kept
==========================  ===================  ===================
Placed WNS (ns)             +0.474               +0.400
Placed TNS (ns)             0.000                0.000
Cells after placement       65,576               64,425
Equivalence                 open after 14 min    proved, about 20 s
==========================  ===================  ===================

The proof covers the placed netlist with scan held off. The scan path
itself is not proved, and the chains are traced by the floorplan check.
