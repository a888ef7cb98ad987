=================================
Top: rows at the blocked corner
=================================

1. Cause
========

The grid check of the placed top found cells cut off from VSS in the row
just below the blocked corner, east of the notch:

::

   [WARNING PSM-9098] Cut off from the main part of net VSS: 5 part(s) with 5 cell
   and 0 block pins. The largest: (3014.400, 1625.400) - (3031.200, 1629.400) um ...
   [ERROR PSM-0069] Check connectivity failed on VSS.

The rows ran under the corner, and the top rail of the row below the corner
lay on the corner's edge, half inside its routing blockages. The grid
generator left out that rail's vias to the TopMetal1 straps, so the rail
fed nothing.

2. Fix
======

The floorplan shortens every row that reaches the corner, including the
row just below it, to end at the notch. No rail enters the corner, and the
corridor keeps 146 um of rows under it. Detailed placement now ends with a
connectivity check of both supply nets, which fails the stage.

3. Result
=========

==========================  ==============  ==============
Figure                      Full rows       Shortened rows
==========================  ==============  ==============
VDD connectivity            connected       connected
VSS connectivity            5 cells cut     connected
Placed WNS (ns)             +0.307          +0.295
==========================  ==============  ==============
