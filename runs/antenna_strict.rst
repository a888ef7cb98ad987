=====================================
Strict antenna check of the top's GDS
=====================================

1. Run
======

The kit's antenna deck counts a gate as protected when any diode joins
its net, even one that only a higher metal reaches, so the sign-off
command's antenna check and the kit's deck pass nets that a strict count
fails. A run-time copy of the deck, never committed, was made strict by
counting no diode as protection. It was run on the top's routed GDS with
the four lanes merged, the GDS of the routed levels of record. The stream
of the release build holds the same layout, as KLayout's layout compare
of the two found, and differs only in the dates of its records::

   klayout -b -r strict.drc -rd input=flu_top.gds -rd topcell=flu_top \
     -rd report=antenna.lyrdb

Each run took 29 minutes on one core and 4 GB. The limit of the deck is a
cumulative metal ratio of 200. Two more copies lowered that limit to 150
and to 100, so that the ratios of the nets near the limit are reported
too.

2. Results
==========

The results of the three runs are listed below. A gate and layer pair is
one item of the report.

=============  ==============  =============================================
Metal limit    Items           Worst cumulative metal ratio
=============  ==============  =============================================
200            0               none over 200
150            1,485           199.53, a gate inside the lane cell at
                               (526.5, 669.7) um of the top
100            5,881
=============  ==============  =============================================

No net is over 200, so none needed a fix, and none is between 200 and the
220 that the closing notes allow. The worst net of the top's own logic has
a ratio of 198.74, at (2,072.2, 1,416.2) um in the band. 120 gates have a
ratio over 180: 96 in the top's own logic and 24 inside the lane cell,
which the deck reports once for the cell rather than once an instance.
The via and contact rules (Ant.a, Ant.c, Ant.d) gave no item in any run.

3. Release 1.1
==============

The same two copies of the deck (limits 200 and 150) were run on the top's
GDS of release 1.1, streamed from the ECO's routed DEF of the working
build, whose hash equals that of the clean checkout's (run record
*Release 1.1: STATUS register by ECO*). Each run took 44 minutes on one
core and 3.7 GB. The limit of 200 again gave no item. At the limit of
150 the report holds 1,511 items against 1,485 of release 1.0, from the
ECO's new and re-wired nets. Read the same way for both reports, taking
each item's largest metal ratio, 178 items lie over 180 against 168, and
the worst item is the same in both streams.

4. Not run
==========

The strict copy was not run on the lane's own GDS. The lane's nets are
inside the top's GDS and were judged there.
