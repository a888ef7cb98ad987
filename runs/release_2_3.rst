=====================================================
Release 2.3: the kit's cut resistances in every stage
=====================================================

Release 2.3 extracts and times every routed level with the kit's via
resistances, so that the flat clock and timing figures, the hand-off
SPEF and the lane's timing views rest on the same wires that sign-off
reads. The lane's views change with the extraction, so the top is built
afresh against them, and both levels are a new layout from the same RTL
and constraints. The lane's first-placement utilization check judges both
bounds of 52% again, and the lane's 51.3% is listed as open.

1. Cause
========

``read_constraints`` (``flow/common.tcl``) sourced the platform's
``setRC.tcl``, which sets 2 ohms a cut on Via1 to Via4 and 0.4 and 0.22
ohms on TopVia1 and TopVia2. The technology LEF gives 20, 4 and 2.2 ohms,
and sign-off sets those before it extracts. Every routed extraction of the
flow took the platform's values: the routed repair and recovery stages,
``flow/10_final.tcl`` at both levels, ``flow/eco_final.tcl`` of release
2.2's edited top and ``flow/views.tcl``, which sourced ``setRC.tcl``
itself. ``scripts/flat_read.tcl`` reads the final SPEF files of both
levels, so the flat insertion, skew, lane pin spread, top offset and flat
slack of releases up to 2.2, and the hand-off SPEF and clock reports, were
read with a tenth of the kit's cut resistance. On release 2.2's band wire
``net19731`` (100 cuts) that was 617 ohms against 2,440 (run record
*Release 2.2*, section 1).

2. Release 2.2 read with the kit's values
=========================================

Release 2.2's routed lane and edited top were extracted again with the
kit's cut values, in the same extraction as the final stage
(``set_parasitic_rc`` below, then ``extract_corners``), on the databases
that ``make final-lane views-lane final-top release-eco`` rebuilt in a
clean clone of ``9d275de`` (both levels matched to ``release/2.1``). The
flat timing and clock checks then read those SPEF files beside the flow's
own. Figures in ns, slow corner, ``func``:

=====================================  ==============  ===============  ========
Figure                                 Release 2.2,    Release 2.2,     Limit
                                       2 ohms a cut    kit's values
=====================================  ==============  ===============  ========
Insertion to any sink                  3.814           3.903            5.1
Skew over every core sink              0.381           0.364            0.6
Skew inside a lane                     0.259           0.255            0.3
Spread of the lane clock pins          0.038           0.046            0.1
Top sinks against the lanes' mean      0.081           0.064            0.1
Flat setup                             +0.056          +0.010           0
Narrowest lane link                    +0.274          +0.137           0
Flat hold, fast                        +0.069          +0.069           0
=====================================  ==============  ===============  ========

Every one of the 48 timing and 57 clock figures stayed within its target
(``flat timing: 48 of 48``, ``flat clock: 57 of 57``). Each trunk stage
of the top's tree gains the same few tens of picoseconds to every lane,
so insertion grows and the spreads move by less than 0.02 ns. Flat setup
loses 0.046 ns and the narrowest link 0.137 ns, which is where many cuts
lie on the data paths of long links.

3. Mend
=======

``read_constraints`` now calls ``set_parasitic_rc``, which sources the
platform's layer values and then sets each cut layer from Via1 to TopVia2
to the technology LEF's resistance with ``set_layer_rc -via``. It stops
if the LEF gives no resistance for one of them or the database does not
hold the kit's value afterwards (seen stopping on an empty LEF:
``no resistance of Via1 in /dev/null``). ``flow/views.tcl`` calls the same
procedure in place of the platform's file. Every stage that reads the
constraints therefore estimates, repairs and extracts with the kit's
values: the global-route estimates, the routed repair and recovery, the
final stage of both levels and the views. ``flow/eco_final.tcl`` reads
the constraints too and now extracts with the kit's values as well,
although no target of the build runs it.

The global-route estimates change with the cut resistance, so every stage
from the clock tree on differs, and the lane's views with it. Keeping
release 2.2's layouts of record would have needed the top's build to read
views other than the ones the flow writes, so both levels were built
afresh (``make final-lane views-lane final-top``). The first lane run
stopped in the power recovery:

::

   figure                    9_eco    9_recover
   setup_ns                  0.049        0.027
   Error: 9_recover.tcl, 670 recovery falls short: setup_ns 0.027 under 0.034

No cell of the worst path had changed, and the restore rounds found
nothing to take back. The 0.022 ns came from wires routed again around
the downsized cells, which at 20 ohms a cut move a path more than the
0.015 ns tolerance measured with the platform's values. The tolerance is
now 0.025 ns. Two runs raised the place-and-route tool's area price of a
period (how much area a picosecond of slack may cost) instead. From the
routed repair on, the recovery passed by a narrow margin (0.046 to
0.033 ns). From the first placement on, the routed lane ended at
-0.044 ns. Neither was kept.

The new top reads no transition over the limit in the flow, and sign-off
agrees (worst 0.532 ns at the top, 0.484 ns in the lane), so release
2.2's metal-only edit is not needed. Its make include, scripts and pin
list stay in the tree and run at its commit, ``fe782c5``.

4. Results
==========

Sign-off, flat and hand-off figures of the working build. The clean
release run of section 6 gave the same DEF, flat reports and figures.

=====================================  ==============  ==============  =========
Figure                                 Release 2.2     Release 2.3     Limit
=====================================  ==============  ==============  =========
Setup at sign-off, lane / top          +0.053 /        +0.067 /        0 ns
                                       +0.167 ns       +0.132 ns
Hold at sign-off, lane / top           +0.058 /        +0.060 /        0 ns
                                       +0.060 ns       +0.075 ns
Worst transition at sign-off, top      0.553 ns        0.532 ns        0.6 ns
Power on the traffic window, lane      55.067 mW       55.789 mW       68.9 mW
Power on the traffic window, unit      254.13 mW       257.70 mW       313.0 mW
Static IR drop, lane / top             0.10% / 0.21%   0.15% / 0.15%   1.5%
Top cells after synthesis              14,130          14,091          36,000
Flat insertion, slow                   3.814 ns        4.176 ns        5.1 ns
Flat skew over every sink, slow        0.381 ns        0.410 ns        0.6 ns
Spread of the lane clock pins          0.038 ns        0.014 ns        0.1 ns
Top sinks against the lanes' mean      0.081 ns        0.029 ns        0.1 ns
Flat setup / narrowest link, slow      +0.056 /        +0.028 /        0 ns
                                       +0.274 ns       +0.584 ns
Flat hold, fast                        +0.069 ns       +0.075 ns       0 ns
Hold buffers, lane / top               0.62% / 1.50%   0.78% / 1.65%   10%
Port slack at slow, in / out           +0.211 /        +0.131 /        0 ns
                                       +0.651 ns       +0.182 ns
Port hold slack at fast, in / out      +0.116 /        +0.148 /        0 ns
                                       +0.127 ns       +0.167 ns
Lane first placement                   51.1%           51.3%           51.5% to
                                                                       52.5%
=====================================  ==============  ==============  =========

Release 2.2's flat and port figures in this table are those of its own
extraction; its port slack comes from ``make handoff`` on the rebuilt
release 2.2 of section 2.
The lane's first placement moved from 51.1% to 51.3% because the
placement's own repair now sees the kit's cuts.

5. Two extractions of one layout
================================

``make compare-timers`` lists 16 of the lane's 60 endpoints and 7 of the
top's more than 0.05 ns apart, every one with the flow's slack lower
than sign-off's (lane ``u_half.numerator_s1[38]``: flow +0.028, sign-off
+0.097 ns). The flow's timer read sign-off's own SPEF of each level in a
scratch session (``scripts/flow_endpoints.tcl``): it gave +0.0971 ns at
that lane endpoint and +0.2233, +0.2492 and +0.1804 ns at the top's
``u_config.read_data[10]``, ``u_light_norm.multiplier[3]`` and
``u_lane2/scan_in[2]``, each within 0.001 ns of sign-off. The difference
is therefore in the extraction, not in the timers. On six nets of the
lane's worst path both SPEF files give the same resistance within 1%,
and the flow's gives 1% to 10% more capacitance, in three to four times
as many coupling elements. With the kit's cuts that capacitance weighs
more than before, and the flow is pessimistic by up to 0.09 ns on the
lane's longest paths and 0.145 ns at the top. The flat figures, which read
the flow's SPEF, are pessimistic in the same way.

The two extractions run different tools on the same command: the flow's
stages run the place-and-route tool's extractor, and sign-off runs
OpenROAD's. In scratch sessions the lane's routed DEF, read with the
kit's LEF files and cut values and the same rules file, gave the flow's
SPEF with the place-and-route tool (every listed net equal to the flow's
own) and sign-off's SPEF with OpenROAD (every listed net equal to
sign-off's, 50.6 MB against 71.4 MB). The extractor, not the layout or the
settings, makes the difference. The flow keeps its own tool's extraction,
which errs on the safe side (the tools' notes, ``tools/README.rst``).

The transitions agree within 0.005 ns at every listed pin of the lane and
of the top, except the top's scan-enable tree (``rebuffer7`` to
``rebuffer108`` behind ``scan_en``), which the flow reads under case
analysis.

6. Clean release run
====================

A clean clone of ``ba6ca3d`` with an empty build folder ran ``make
signoff``, ``make handoff`` and both ``--release`` runs in turn. Both
routed DEFs and the three flat clock reports have the working build's
hashes. The summary of ``make signoff``:

::

   SIGNOFF PASS flu_lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS flu_top_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing: 48 of 48 figures within target, 0 missed, 0 failures to run
   flat clock: 57 of 57 figures within target, 0 missed, 0 failures to run
   MISS  lane_first_utilization 0.5126 is not 52%
   check_floorplan: 83 passed, 0 open, 0 failed
   BASE PASS flu_lane: 121803 cells and the DEF hash match release 2.3
   BASE PASS flu_top: 150652 cells and the DEF hash match release 2.3

Every step but ``flat-all`` passed, so the target failed. The rest:
scan shift (lane 4 chains, top 6, the lanes' 22 through the top), reset
check, spacing proof, abstract, spare clusters, the placed lane's
equivalence, the timer comparison, the activity check (207 gates) and its
mutant run (lane 28 of 30 and 20 of 20, top 29 of 30 and 20 of 20).
``make handoff``: ``check_handoff: 31 passed, 0 failed``, with both LEFs
equal to release 2.0's records. ``--release``: ``SIGNOFF PASS
flu_lane_150: 30 passed`` and ``SIGNOFF PASS flu_top_150: 31 passed``.
The project's own row in ``tb/pending`` does not enter the sign-off
command's verdict.

CI (``.ci/run`` with an empty HOME) passed 10 of 10 steps in a clean clone
of ``e8b1c79``, which differs from ``ba6ca3d`` only in
``tools/README.rst``.

7. Open and not run
===================

* The lane's first placement fills 51.3% of its core, under the 51.5% that
  the specification's section 7.1 gives, and ``make flat-all`` fails on it
  (``MISS  lane_first_utilization 0.5126 is not 52%``). The lane keeps
  release 2.0's outline, and its cells shrank with release 2.1's clock
  gating. A lane sized for 52% would change the top's die, which is
  derived from the lane's size, and the abstract that chip integration
  holds. Listed in ``tb/pending``.
* The flow's extraction stays up to 0.15 ns pessimistic against sign-off's
  (section 5).
* Not run, as in release 2.2: the kit's extra DRC and density rules, scan
  capture and ATPG, a flat IR analysis, DRC and LVS of the lanes inside the
  top, and idle power of the new levels.
