================================
Top: corridor and color pins
================================

1. Cause
========

The first global route of the top took the lane's layer adjustments
(Metal2 0.65, Metal3 0.50, 0.15 above). It ended with 4,097 tracks over the
adjusted capacity on 1,968 gcell edges, 14 of them with more wires than
free tracks, and the repair's incremental route then stopped on congestion.
The congestion report placed 1,300 of its 1,360 entries in the corridor
under the blocked corner (x 2,800 to 3,300 um, y 1,400 to 1,650 um), most
of them horizontal on Metal3, and the tightest gcell at the corridor's
mouth beside the color pins, at 168% of what detailed routing can fill.

The corridor is 150 um tall. Its horizontal tracks on Metal3 and Metal5
number about 714, and the lane 2 buses need about 370 of them, as the plan
counts. Half of Metal3 held back left about 480, and the corridor's own
repeaters and boundary registers take their share of the rest. The color
pins stood 0.84 um apart, two Metal3 tracks, from 5 um above the corridor's
top edge, so their wires turned right where the lane 2 buses enter the
band.

2. Fix
======

The top keeps back less of each layer (Metal2 0.30, Metal3 0.15, Metal4
0.15, 0.10 above), since the heavy cuts serve the detailed routing of the
lane's dense logic and starve the top's long parallel buses. The color
pins stand six Metal3 tracks (2.52 um) apart and start 40 um above the
corner's lower edge. The global route now stops the stage on any gcell
edge with more wires than free tracks, where it only warned before.

Detailed routing of the result left 66 shorts, one on every color pin:
the router counts a wire's end on the pin's edge as touching the corner's
Metal3 obstruction, which abutted the pins. The corner's obstruction on the
color pins' layer now starts one track east of the corner's edge.

3. Result
=========

The first three runs placed the top around the lane with its first front.
The last placed it around the lane with the shared-multiplier front, whose
smaller outline gives a die of 4,393.92 x 2,933.28 um, and is the run of
record.

=================================  ============  ============  ============  ============
Figure                             Lane's cuts   Lighter cuts  Corner edge   Smaller lane
                                                               moved
=================================  ============  ============  ============  ============
Tracks over adjusted capacity      4,097         922           1,009         998
Edges short of tracks              14            0             0             0
Tightest gcell (% of fillable)     168           155           139           128
Router violations                  not routed    66            0             0
Setup WNS, slow (ns)               not routed    +0.115        +0.049        +0.029
Hold WNS, fast (ns)                not routed    +0.095        +0.104        +0.093
=================================  ============  ============  ============  ============

The tightest gcell still lies in the corridor, and 0.8% of the die of
record lies above what detailed routing can fill, which the router cleared
in six rounds. The log lines are kept in ``tools/excerpts/top_route.txt``.
