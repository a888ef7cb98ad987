=================================
Lane: clock tree and routing
=================================

1. Clock tree
=============

The lane's tree is built on the placed lane with leaves of at most 8 sinks,
the kit's fanout limit, and a skew bound of 0.25 ns, which leaves 0.05 ns of
the lane's 0.3 ns share for routing. All four table clock pins reach
``clk`` through buffers alone, which the stage checks before it builds.
The arrivals of the run of record are listed below (mean of early and
late at each pin, extracted wires).

==================================  ============  ============
Figure (ns)                         Slow          Fast
==================================  ============  ============
Earliest insertion                  1.072         0.441
Latest insertion                    1.428         0.588
Spread over flops and table pins    0.231         0.096
Spread over flops alone             0.082         0.033
==================================  ============  ============

The tables are clocked about 0.15 ns ahead of the flops' mean at the slow
corner, which helps their read paths and costs hold cells on their inputs.

2. Routed timing
================

The first route met setup by 0.214 ns on global routes and missed it by
0.011 ns once extracted, on the half-vector terms of ``u_half``, where a
NOR2 of the smallest size drove 90 fF. Sign-off reads the slow corner with
12% more wire capacitance and the fast corner with 12% less than the kit's
nominal rules, and the flow now scales its extraction alike. The miss then
grew to 0.060 ns.

A routed ECO stage follows detailed routing. Each round extracts the wires,
sizes up the slowest stage of each failing path, lets repair size and
buffer the rest, removes the wires of every net on a changed or moved cell,
and routes them again. It ends when setup, hold and shift-mode hold are met
or after three rounds. Repair alone had left the 0.011 ns miss, since it
weighed the gain against area. The setup margin of repair after the tree
and on global routes was raised from 0.05 to 0.15 ns at the same time.

3. Sign-off's first findings
============================

The first whole sign-off run of the routed lane found three kinds of miss
that the flow had not seen:

* The read data of D0 and RR, whose pins face another table's back, drove
  up to 101 fF against the tables' 64 fF, because the rows stopped 40 um
  from every table and no buffer could stand near those pins. The flow
  also read the reflection table's limit from the platform's view, which
  gives it in farads in a file counted in pF.
* The tied BIST inputs of the tables were driven from a few tie cells
  through long chains, with slews up to 1.37 ns against 0.60 ns.
* Hold in shift mode missed by up to 0.012 ns on 74 lane inputs, since the
  flow repaired hold in func mode only, where inputs arrive 0.2 ns later.

A band of 30 um of cell rows now lies between two rows of tables, beyond
both halos. Every tied macro input gets a tie cell of its own at the pin,
and the chains left without loads are removed (536 pins and 140 cells in
the lane). The flow reads a run-time copy of the platform's view with the
kit's 0.064 pF, and repairs hold in shift mode after func in every repair
stage.

4. Result
=========

The first three runs placed the lane with its first front (65,800 cells
after repair). The last placed the lane with the shared-multiplier front,
which the flow took up with no edit of its scripts, and is the run of
record.

=============================  ============  ============  ============  ============
Figure                         First route   Scaled        Table band,   Shared
                                             wires, ECO    ties, shift   front
=============================  ============  ============  ============  ============
Setup WNS, slow (ns)           -0.011        +0.011        +0.052        +0.044
Hold WNS, fast (ns)            +0.054        +0.092        +0.093        +0.086
Shift hold WNS, fast (ns)      not checked   not checked   +0.046        +0.049
Flow's slew and load misses    142 lines     142 lines     0             0
Over adjusted capacity         290 tracks    250 tracks    178 tracks    203 tracks
Edges short of tracks          0             0             0             0
Router violations              0             0             0             0
Latest insertion, slow (ns)    1.412         1.436         1.436         1.428
Spread of arrivals, slow (ns)  0.214         0.209         0.218         0.231
Cells                          65,780        65,816        66,305        48,838
Utilization                    0.484         0.484         0.488         0.499
=============================  ============  ============  ============  ============

The global route never had an edge short of tracks, and its overflow
against the adjusted capacity sits in one spot of the multipliers. The
ECO took one round in each of the last two runs, from -0.010 ns to the
figures above. The log lines are kept in ``tools/excerpts/lane_route.txt``.
