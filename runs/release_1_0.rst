=================
Release 1.0
=================

1. Release
==========

Release 1.0 of Lisbon-FLU is commit ``a1729b2``. It was cloned into an
empty folder with an empty build folder, and ``make signoff``, ``make
handoff`` and ``signoff run signoff/NAME.toml --release`` for both levels
were run there, in that order, with no file of the checkout changed by
hand. Every level ends in SIGNOFF PASS, every own check passes and
``signoff/pending`` holds no row. CI (``.ci/run``) passed 8 of 8 steps in
another clean clone of the same commit, with an empty home folder.

The same sequence was run first on commit ``f5bc374``, before the bench
gained its phase for the reflection table's staging register (run record
*Surviving mutants of the bench*). It gave the same verdicts, the same
routed layouts and views of the same sizes, and the top's control mutant
100 still survived there. The release moved to the commit with the
stronger bench.

2. make signoff
===============

``make signoff`` built both levels to GDS from the checkout, ran the
sign-off command at both levels and then the project's own checks. It
took 46 minutes, with the sign-off runs at ``SIGNOFF_THREADS=6``. The
verdict lines and the summary are listed below::

   SIGNOFF PASS flu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS flu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing: 36 of 36 figures within target, 0 missed, 0 failures to run
   flat clock: 57 of 57 figures within target, 0 missed, 0 failures to run
   channels: 0 missed
   scan check flu_lane: PASS 4 chains, 3374 flops, 10896 shifts
   scan check flu_top: PASS 6 chains, 4554 flops, 12454 shifts
   reset check flu_reset_tb: PASS flu_top: 1480 core and 529 APB samples known, 12 colors
   reset check flu_lane_reset_tb: PASS flu_lane: 1123 samples known, 12 results
   check_floorplan: 81 passed, 0 open, 0 failed
   signoff-lane: PASS
   signoff-top: PASS
   flat-all: PASS
   scan-check: PASS
   reset-check: PASS
   prove-spacing: PASS
   check-floorplan: PASS

The dealer spacing proof passed its base case and its induction step. The
routed DEF of each level is byte for byte the one of the closure runs
(run record *Closure on the 52% outline*), so every layout figure there
holds for the release. The sign-off command's record check found the
figures of ``runs/signoff.csv`` unchanged.

3. make handoff
===============

``make handoff`` wrote the views below into ``build/handoff`` in
92 seconds, and its checker passed all 31 checks::

   check_handoff: 31 passed, 0 failed

The views and their sizes are listed below.

=========================================  ==============
View                                       Bytes
=========================================  ==============
``clock/clock_fast.rpt``                   2,852
``clock/clock_slow.rpt``                   2,852
``clock/clock_typ.rpt``                    2,833
``gds/flu_lane.gds``                       52,713,334
``gds/flu_top.gds``                        100,136,648
``lef/flu_lane.lef``                       192,761
``lef/flu_top.lef``                        174,091
``lib/flu_lane_fast.lib``                  1,300,608
``lib/flu_lane_slow.lib``                  1,302,341
``lib/flu_lane_typ.lib``                   1,298,820
``lib/flu_top_fast.lib``                   1,121,256
``lib/flu_top_slow.lib``                   1,102,434
``lib/flu_top_typ.lib``                    1,115,143
``netlist/flu_top.v``                      14,649,857
``netlist/flu_top_power.v``                21,127,263
``sdc/flu_top_func.sdc``                   151,448
``sdc/flu_top_shift.sdc``                  151,689
``spef/flu_lane_fast.spef``                61,434,480
``spef/flu_lane_slow.spef``                61,434,480
``spef/flu_lane_typ.spef``                 61,434,479
``spef/flu_top_fast.spef``                 54,477,971
``spef/flu_top_slow.spef``                 54,477,971
``spef/flu_top_typ.spef``                  54,477,970
=========================================  ==============

4. Release runs
===============

The release runs of the sign-off command, which hold the release bars
and allow nothing open, ended as follows. The lane's took 15 minutes
and the top's 14, with ``-j 10``::

   SIGNOFF PASS flu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS flu_top: 31 passed; not applicable: frozen, rebuilt, faults

Both also passed the record check against ``runs/signoff.csv`` and the
goals on the die area, and the top's check of levels found the lane
signed off on the same RTL and GDS. Two notes of the top's run bear on
what the figures mean. The equivalence check rests 21 of 16,214 compare
points, in the light normalizer's product register, on 20,000 random
cycles rather than a proof. The static IR drop is computed with ideal
supplies on the TopMetal2 pin shapes.

5. Not run
==========

The kit's extra DRC rules and its density rules were not run, as the
sign-off command leaves them out of a release of over 10,000 cells. No
scan capture simulation or ATPG was run. The strict antenna deck was run
on the top's GDS of the closure runs, whose layout the release build
repeats (run record *Strict antenna check of the top's GDS*), not on the
release build's own stream. ``make bench-cpl2`` was not run on the
release commit. No chip-level route to the color pins through the
abstract's pin-access strip was tried.

Note on power
=============

The power figures of this record (``power_mw``) average the whole workload
run, about 262 us, of which the fragment traffic between the bench's power
marks is 21.3 us; the rest is the APB load of the tables and lights. They
are not figures of fragment traffic. From release 2.1 sign-off judges
power over the traffic window alone (run record *Release 2.1: power
recovery on the 150 MHz grade*, section 1).
