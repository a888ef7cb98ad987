==================================
Lane: equivalence of the placement
==================================

1. Cause
========

The first proof of the placed lane against its RTL had not ended after
14 minutes, and was stopped. Timing repair after global placement had
rebuilt 3,125 cones of logic and swapped pins on 1,290 cells, so the
checker's hints from synthesis no longer matched the placed netlist:

::

   [INFO RSZ-9903] Rebuilt 3125 cones of logic; equivalence checks take longer for it
   eqcheck: the search is at work, 840 s of 1800

2. Fix
======

Timing repair now keeps the logic and its pin order
(``repair_timing -setup -skip_pin_swap``) and only sizes and buffers. The
placed lane is then proved equal to the RTL, with ``scan_en`` held at 0
and the scan outputs taken off both designs:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
   replace, with registers free (not paired one to one), assuming inputs held at
   constants: scan_en=0; ... boxes, compared at their pins alone: 4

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
