=====================================================
Release 2.1: power recovery on the 150 MHz grade
=====================================================

Release 2.1 is the 150 MHz grade of release 2.0 with its power in fragment
traffic brought down below that of the 140 MHz part (release 1.3), laid
out again at both levels from RTL. Every top port behaves as in release 2.0
on every ``clk`` and ``pclk`` edge, the bench, model and existing test
cases are unchanged, and the lane's abstract is release 2.0's. The
specification describes the change in section 12.

1. Measurements before the change
=================================

1.1 Power window
----------------

Sign-off's ``power_mw`` of releases 1.0 to 2.0 averages the whole workload
run, about 262 us, of which the fragment traffic between the bench's marks
``power_from_ns`` and ``power_to_ns`` is 21.3 us. The rest is the APB load
of the tables and lights. Both configurations of the grade now set the
power window to those marks (``[power]`` ``from_ns``/``to_ns``).

Releases 1.3 and 2.0 were measured on that window, each from its commit
in a clone of its own, with only the window added to a copy of its
configuration (``signoff/window/``). The commands were:

::

   # release 1.3: commit 98e8cd5 from release/releases.csv, in a fresh clone
   git checkout 98e8cd5
   make release-eco                     # rebuilds 1.2, matches it (BASE PASS), edits
   signoff run signoff/window/flu_lane.toml -j 5
   signoff run signoff/window/flu_top.toml --only power --out build/signoff_top_w -j 4

   # release 2.0: commit 93437a7 in a fresh clone, with the clean build of
   # its release run as build/
   git checkout 93437a7
   signoff run signoff/window/flu_lane_150.toml --only power -D lane=build/flu_lane \
     --out build/signoff_lane_w -j 4
   signoff run signoff/window/flu_lane_150.toml -D lane=build/flu_lane -j 5
   signoff run signoff/window/flu_top_150.toml --only power -D lane=build/flu_lane \
     -D top=build/flu_top --out build/signoff_top_w -j 4

Release 1.3 was rebuilt by its own Makefile (its start matched release
1.2's base records, ``BASE PASS flu_lane: 114924 cells``, ``BASE PASS
flu_top: 141410 cells``). Release 2.0's levels are the clean build of
``93437a7`` that gave its release record. The top's power run counts a
hardened lane at its own run's figure only when that run passed whole and
judged the same GDS, so the lanes' window runs were also run whole. They
passed every check but ``record`` (the window moves ``power_mw`` off the
recorded whole-run figure) and, at 1.3, ``lock`` (the lock has grown since,
as the README says). The top's own figure therefore comes from its
``--only power`` run, and the unit's figure is the top's own figure plus
four times the lane's, the sum that the top's whole run forms.

The figures on the window are listed below, with sign-off's split.

==============================  ============  ============  ============  ============
Figure (mW)                     1.3 lane      2.0 lane      1.3 top own   2.0 top own
==============================  ============  ============  ============  ============
``power_mw``                    68.906        76.378        37.446        44.865
clock                           8.516         8.814         6.313         7.478
sequential                      26.301        28.022        13.212        13.441
combinational                   23.119        27.652        14.737        20.505
macro                           10.969        11.890        3.184         3.440
internal                        47.095        51.904        19.800        23.941
switching                       21.801        24.464        17.639        20.915
leakage                         0.009         0.010         0.007         0.009
window                          23,000 ns     21,320 ns     23,000 ns     21,320 ns
==============================  ============  ============  ============  ============

The unit draws 37.446 + 4 x 68.906 = 313.07 mW in release 1.3 and
44.865 + 4 x 76.378 = 350.38 mW in release 2.0. Release 1.3's figures are
the goals of release 2.1: ``power_mw`` at most 68.9 in
``signoff/flu_lane_150.toml`` and at most 313.0 in
``signoff/flu_top_150.toml``.

1.2 Breakdown of release 2.0 on the window
------------------------------------------

Sign-off's instance table (``power/instances.tsv``) was summed by unit and
by register group with ``scripts/power_breakdown.py``, which charges each
combinational cell to the registers and macros that it feeds. Clock tree
cells stand apart. The lane's 76.378 mW split by unit as listed below.

================================  =========  ===========================================
Lane unit                         mW         Contents
================================  =========  ===========================================
``u_lut``                         15.851     the four table macros (11.890) and their
                                             read, index and interpolation registers
``u_front``                       12.644     normal, view and N.V on shared multipliers
``u_half``                        10.757     N.H and V.H
clock tree                        8.806      buffers of the lane's tree
light colour line                 6.986      ``color_line``, 8 x 96 flops
``u_shade``                       4.654      light terms
port registers                    3.592      ``frag_*_q``, ``bc_*_q``, ``cfg``
``u_dot_lv``, ``u_dot_nl`` 6.992             dot products
tag store                         2.171      ``tag_line``, 17 x 16 flops
term lines                        1.612      ``nl_line``, ``nv_line``, ``lv_line``
``u_accum``                       1.155      sums and result register
others                            1.2        index, slot control, spare clusters
================================  =========  ===========================================

The top's own 44.865 mW split as ``u_fifo`` 12.376, ``u_collector``
12.101, ``u_dealer`` 8.116, clock tree 7.295, ``u_config`` 2.328,
``u_broadcast`` 2.196 and ``u_apb`` 0.194 mW.

For each register group the table below gives the flops' own power in
release 2.0, the share of the window's 3,201 cycles in which the group's
clock rises (from sign-off's pin activity, ``scripts/load_fractions.py``)
and the share in which it loads a value that is later read. In the window
a lane is dealt a fragment in 9.4% of the cycles (300 fragments) and runs a
light slot in 75% of them, and the unit accepts and deals 1,197 fragments
(37.4% of the cycles). The used shares come from those counts and the load
conditions of section 2.

=================================  =====  ======  =========  ==============
Register group                     Flops  mW      Loads      Loads used
=================================  =====  ======  =========  ==============
Lane ``color_line``                768    6.919   0.90       0.75
Lane ``tag_line``                  272    2.147   0.90       0.094
Lane ``bc_color_q``, ``bc_dir_q``  144    1.517   1.00       0.75
Lane ``nl_line``                   102    0.945   0.90       0.75
Lane dot products (two)            186    1.862   0.90       0.75
Lane ``frag_quat_q``,              128    1.2     1.00       0.094
``frag_view_q``, ``frag_tag_q``
Lane table write data ``u_lut``    72     0.6     1.00       0
Lane front, 16 groups              711    4.6     0.90       0.094 to 0.375
Lane ``nv_line``                   51     0.268   0.90       0.28
Top ``u_collector`` queue          2,048  2.938   0.012      0.012
Top ``u_fifo.skid_data``           256    1.680   1.00       0.158, 0.054
Top ``u_fifo.in_data``             128    1.336   1.00       0.374
Top ``u_fifo.read_data``           128    0.854   1.00       0.268
Top broadcast register             144    1.436   1.00       0.93
Top dealer bus                     128    1.174   1.00       0.374
Top register access, normalizer    ~320   1.5     1.00       0 to 0.013
=================================  =====  ======  =========  ==============

The lane's flops take 28.0 mW and its tree 8.8 mW in every cycle that the
datapath gate is open, which is 90% of the window, although the front's
groups, the tag line and the port registers use one load in eleven. The
plan was set from this table, largest addressable share first: the light
colour line (6.9 mW of flops and about 1.8 mW of its tree's share) as a
ring, the front's groups (4.6 mW), the tag line (2.1 mW) as a ring, the
port registers (1.2 mW) and the N.V line at the lane; the FIFO's read side
(2.5 mW), input register (1.3 mW), dealer bus (1.2 mW) and the register
access and normalizer (1.5 mW) at the top. The broadcast register loads a
used value in 93% of the window and the collector's queue is already
gated, so neither was worked for traffic. The combinational power behind
the gated groups falls with them, because their inputs no longer change.

2. Changes
==========

2.1 RTL
-------

Every change keeps the ports of ``flu_top`` as release 2.0 has them on
every ``clk`` and ``pclk`` edge, and adds and removes no pipeline stage.
The groups, their gates and load conditions are listed in the
specification, section 12.2.

=====================  ====================================================================
Unit                   Change
=====================  ====================================================================
``flu_lane``           Fragment port registers behind three gates on ``frag_valid``; the
                       broadcast registers on the datapath clock; the 17-stage tag line a
                       ring of five entries and the 8-stage light colour line a ring of
                       eight, each entry behind its own gates; the N.V line gated to the
                       three cycles after it changes. 24 gates.
``flu_front``          16 register groups behind 19 gates on the phases whose loads are
                       read. The free clock, ``scan_en`` and the datapath clock are now
                       inputs, so its gates stand beside the datapath gate.
``flu_accum``          The accumulator's tag gated to the first term.
``flu_lut``            The table write entry and data gated to a table write.
``flu_frag_fifo``      Input register on an accept, read data register on an issued
                       read, skid entries on a push or a shift. 8 gates.
``flu_dealer``         Bus registers on a deal or a table write that uses them. 3 gates.
``flu_broadcast``      Sequencer and broadcast register held while no fragment is in
                       flight and none is dealt. 3 gates.
``flu_config``,        Access copy, staging word and read data on their own conditions,
``flu_light_norm``     the normalizer's datapath only while a direction is normalized.
                       5 gates.
=====================  ====================================================================

The lane holds 47 gates (the datapath gate and 46 group gates) over 3,220
flops (3,394 in release 2.0), and the top 99 over 4,635 flops (80). The
bench, the model and the existing cases are unchanged:

::

   $ git diff 93437a7 -- tb model tests/cases
   (only new files: tests/cases/idle_color.hex, idle_frag.hex, idle_ops.hex,
    idle_tables.hex)

The proof for the registers whose load condition changed is the bench:
every dropped load of release 2.0's RTL was replaced by a random value and
all runs passed, and an enable made one cycle too short failed every run
(run record *Checks seen failing*, section 24). The port
traces of all eleven runs at both settings of ``CYCLES_PER_LIGHT`` equal
release 2.0's on every ``clk`` and ``pclk`` edge.

2.2 Flow
--------

The changes to the layout scripts, each with the run that called for it,
are listed below.

===================================================================================================  ==================================================
Change                                                                                               Seen in
===================================================================================================  ==================================================
Routed downsizing stage ``9_recover``: cells one                                                     Section 1.2: the lane's flops and logic of paths
size down in passes where every pin keeps 0.06 ns                                                    with slack. On release 2.0 it took 1.0% of the
plus a guard, judged again on routed wires                                                           lane's cell area and 1.5% of the top's
Clock cells, registers, port nets, synchronizers                                                     Design review I2 (clock-pin slew at typical)
and ties never resized
Cells on port paths held in the downsizing                                                           Downsized repeaters raised the lane view's
                                                                                                     ``scan_in[0]`` setup from 0.31 to 0.98 ns, and the
                                                                                                     top's scan input into ``u_lane2`` missed by
                                                                                                     0.04 ns; at the top the ``frag_valid`` enable path
                                                                                                     fell from +0.049 to +0.020 ns
Downsizing judged within 0.015 ns (setup) and                                                        The lane's ``u_dot_lv`` to ``u_half`` path moved
0.005 ns (hold) of its floors, repair aims 0.01 ns between +0.029 and +0.047 ns from round to round
above                                                                                                of rerouting
Routed repair rounds run until setup reaches the                                                     The lane's first routed build stopped at +0.022 ns
0.06 ns margin, not zero
Hold repair mends only the ends that miss                                                            1,780 hold buffers at the top for one end a few ps
                                                                                                     short after downsizing
Enable paths listed at every stage from placement                                                    Plan (section 15, "Gates in the tree")
A gate fed from an input port stands 20 um inside                                                    Lane port gates (``frag_valid``)
that pin
The top's FIFO input gates left to the placer                                                        At the pins they drove their flops, 1.3 mm away,
                                                                                                     through 1.6 ns of tree and the enable missed by
                                                                                                     0.018 ns; by their flops +0.657 ns
The lane's input nets keep one port buffer each                                                      Setup repair hung ``rst_n``'s gate enables on the
and are held                                                                                         port (sign-off's port buffer check failed)
Pins of both levels placed from release 2.0's                                                        The pin placer follows the netlist and moved most
records (``release/2.0/*.pins``)                                                                     lane pins, so the lane's LEF differed from 2.0's
Chain stitching and floorplan check tell a gated                                                     The register access copy, now gated, took the held
copy of held data from a synchronizer's first                                                        pclk data directly and was taken for a first
stage; the check looks through up to six gates                                                       stage; the check never judged the handshake
                                                                                                     synchronizers, which sit behind a gate
Lane tree bound kept at 0.15 ns                                                                      0.25 ns gave 0.01 ns more setup but spread the
                                                                                                     lane's sinks over 0.370 ns
===================================================================================================  ==================================================

2.3 Attempts that were not kept
-------------------------------

* A lane tree bound of 0.25 ns: +0.011 ns of routed setup and +0.007 ns
  of hold over 0.15 ns on the first pin placement, but with release 2.0's
  pins it spread the lane's flops and table clock pins over 0.370 ns,
  beyond the lane's 0.3 ns share.
* The top's FIFO input gates at the fragment pins (see section 2.2).
* The routed downsizing without the long-net rule: the flow read every
  pin inside the 0.6 ns limit, sign-off read 0.83 ns at two corridor
  repeaters towards ``u_lane2``, whose drivers had been downsized.
* Equivalence against release 2.0's lane: NOT-EQUIVALENT by design
  (section 6).

3. Sign-off
===========

From a clean checkout of ``b8c25b9``, whose RTL, constraints, flow and
sign-off configurations are those of the release commit ``ba3b3f5``, with
an empty build folder, ``make signoff`` built both levels from the RTL in
about 45 minutes and passed every step but the top's sign-off (two rows of
the list of open items at the typical corner had nothing under them, and
sign-off fails such a row) and ``flat-all`` (its utilization check asked
for 52% on the outline that the lane keeps from release 2.0). The list and
the check were corrected, and both steps ran again on the same build at the
release commit. The summary of the steps, with the two runs again, is:

::

   signoff-lane: PASS      SIGNOFF PASS flu_lane_150: 29 passed
   signoff-top: OPEN       SIGNOFF OPEN flu_top_150: 29 passed; open: electrical
   flat-all: PASS          48 of 48 timing, 57 of 57 clock figures, hold buffers, channels
   scan-check: PASS        lane 4 chains, top 6, the lanes' 22 chains through the top
   reset-check: PASS       both benches
   prove-spacing: PASS
   check-floorplan: PASS   83 passed
   check-abstract: PASS    LEF PASS flu_lane: 376 pins and 6 obstruction shapes equal
   check-spares: PASS      11 passed at each level
   base-check: PASS        BASE PASS flu_lane: 121600 cells, flu_top: 150930 cells
   equiv-lane: PASS        EQUIVALENT
   compare-timers: PASS    60 endpoints a level, 0 (lane) and 1 (top) over 0.05 ns

The sign-off command's verdicts, with the power goals, were:

::

   flu_lane_150  power_mw=55.067 (goal 68.9)  setup +0.053  hold +0.058  IR 0.10%
   flu_top_150   power_mw=254.14 (goal 313.0, each lane at 55.07 mW)  setup +0.167  hold +0.060  IR 0.21%
                 electrical: slew/func and slew/shift at slow, 2 pins over
                 (rebuffer19738/A 0.634 ns, rebuffer17331/A 0.606 ns, limit 0.6), open

The ``--release`` runs gave ``SIGNOFF PASS flu_lane_150`` (30
passed) and ``SIGNOFF FAIL flu_top_150`` (30 passed; electrical failed on the
items that the whole run lists as open), and ``make
handoff`` passed 31 of 31 checks with both LEFs equal to release 2.0's.

4. Power
========

4.1 On the traffic window
-------------------------

The figures below are sign-off's, on the window, in mW.

==============================  ============  ============  ============
Figure (mW)                     Release 1.3   Release 2.0   Release 2.1
==============================  ============  ============  ============
Lane ``power_mw``               68.906        76.378        55.067
Lane clock                      8.516         8.814         6.900
Lane sequential                 26.301        28.022        15.785
Lane combinational              23.119        27.652        21.544
Lane macro                      10.969        11.890        10.839
Lane internal / switching       47.095 /      51.904 /      36.724 /
                                21.801        24.464        18.334
Top's own ``power_mw``          37.446        44.865        33.873
Unit (top's run)                313.07        350.38        254.14
Goal                                                        68.9 lane,
                                                            313.0 unit
==============================  ============  ============  ============

The lane's units moved as listed below (mW, logic charged to the
registers it feeds, ``scripts/power_breakdown.py``).

=========================  ============  ============
Lane unit                  Release 2.0   Release 2.1
=========================  ============  ============
``u_lut``                  15.851        13.362
``u_front``                12.644        5.114
``u_half``                 10.757        9.920
clock tree                 8.806         6.712
light colour line, ring    6.986         2.548
``u_shade``                4.654         4.992
port registers             3.592         2.138
dot products               6.992         6.469
tag line, ring             2.171         0.129
term lines                 1.612         1.469
``u_accum``                1.155         1.070
=========================  ============  ============

The lane's registers load on 47% of their clock edges in the window,
against 92% in release 2.0 (``scripts/load_fractions.py``): the colour
ring's entries on 11%, the front's groups on 9 to 38%, the port registers
on 9.4%.

4.2 Idle and whole run
----------------------

The idle figure is the project's own (``make power-idle``): the routed
netlists of both levels run the ``idle`` case, whose window is 3,000
cycles with the clock running, no fragment valid and no APB access, and
the router's power report reads that activity at the typical corner with
the routed parasitics. It is not a sign-off figure.

==============================  ============  ============
Figure (mW)                     Release 2.0   Release 2.1
==============================  ============  ============
Idle, lane                      17.180        3.386
Idle, top's own                 34.955        9.382
Idle, unit                      103.675       22.928
Whole workload run, lane        18.347        7.912
Whole workload run, unit        104.540       44.29
==============================  ============  ============

The whole-run figures of release 2.1 come from sign-off's power check on a
copy of each configuration without the window (``--only power``), the
unit's as the top's own figure plus four lanes.

5. Worst paths and enable paths
===============================

The worst setup paths at sign-off's slow corner in the whole runs are
listed below, with the worst paths that end on a clock gate's enable from
the flow's routed reports (``reports/10_final_enable_slow.txt``).

=====================================================  ==========  ===============================================
Path (sign-off, slow corner)                           Slack       Note
=====================================================  ==========  ===============================================
Lane ``frag_valid`` to ``u_gate_port_view`` enable     +0.053 ns   port gate by the pins (flow +0.098 ns)
Lane ``u_dot_lv.dot`` to ``u_half.numerator_s1``       +0.058 ns   arithmetic, as in release 2.0
Top FIFO macro into ``u_fifo.read_data``               +0.167 ns   worst top path; ``color_ready`` +0.199 ns
Top enables, worst of the flow at final                +1.033 ns   ``10_final_enable_slow.txt``
=====================================================  ==========  ===============================================

6. Equivalence
==============

The placed lane is proved equal to its RTL (``make equiv-lane``,
EQUIVALENT, mode replace, registers free, scan held off). Against release
2.0's lane RTL (``make equiv-release``) the checker pairs registers by
name and finds the changed load conditions as differences: NOT-EQUIVALENT,
340 points differ, 2,838 registers without a partner (the rings and every
gated group), the first at a table macro's write data pin, which now holds
between writes instead of following the bus. The checker cannot take a
gate as its flops' load condition here, so the specification names the
registers whose load condition changed (section 12.5), and the bench is
the proof: every load that a gate drops was replaced by a random value in
a copy of release 2.0's RTL and all eleven runs passed, an enable one cycle
short failed every run, and the port traces of every run at both settings
of ``CYCLES_PER_LIGHT`` equal release 2.0's on every edge. The lane's
``res_color`` and ``res_tag`` may differ from release 2.0's while
``res_valid`` is low; the top takes a result only with ``res_valid``.

7. Flow against sign-off
========================

``make compare-timers`` lists sign-off's 20 worst setup endpoints at the
slow corner and its 20 worst hold endpoints at the fast and slow corners
for each level, beside the flow's slack at the same pins. In the lane all
60 lie within 0.05 ns; the worst setup endpoints are the port gates'
enables (``u_gate_port_view``, ``u_gate_port_quat``), +0.098 ns in the
flow and +0.053 ns at sign-off. At the top one of 60 is apart by more:
``u_config.u_light_norm.product[23]`` (flow +0.098, sign-off +0.201 ns),
read worse by the flow, whose first read of the constraints picks the
port-budget reference register before the wires are loaded (the flow's
later reads give more slack); it was not traced further.

8. Against release 2.0
======================

The figures below are from the clean builds of ``93437a7`` and of this
release, the flat ones from ``make flat-all``.

=========================================  ======================  =======================
Figure                                     Release 2.0             Release 2.1
=========================================  ======================  =======================
Power on the window, lane / unit           76.378 / 350.38 mW      55.067 / 254.14 mW
Power over the whole run, lane / unit      18.347 / 104.54 mW      7.912 / 44.29 mW
Idle power (own), lane / unit              17.180 / 103.675 mW     3.386 / 22.928 mW
Energy a fragment, unit, window            6.24 nJ                 4.53 nJ
Setup at sign-off, lane / top              +0.077 / +0.144 ns      +0.053 / +0.167 ns
Hold at sign-off, lane / top               +0.062 / +0.070 ns      +0.058 / +0.060 ns
Flat setup / hold                          +0.069 / +0.087 ns      +0.056 / +0.069 ns
Insertion, flat                            3.566 ns                3.814 ns
Lane flops' mean latency (slow view)       1.176 ns                1.175 ns
Skew, flat / inside a lane                 0.280 / 0.142 ns        0.381 / 0.259 ns
Lane clock pins apart                      0.045 ns                0.038 ns
Top sinks against the lanes' mean          0.052 ns                0.081 ns
Narrowest crossing, flat                   +0.646 ns               +0.274 ns
Worst top input, sign-off                  +0.254 ns               +0.199 ns (color_ready)
Hold buffers, lane / top                   0.67% / 1.55%           0.62% / 1.50%
IR drop, lane / top                        0.14% / 0.16%           0.10% / 0.21%
Synthesized cells, lane / top              45,197 / 14,751         45,172 / 14,101
Flops, lane / top                          3,394 / 4,635           3,220 / 4,635
Clock gates, lane / top                    1 / 80                  47 / 99
Placed cells, lane / top                   55,424 / 32,942         55,368 / 32,497
Lane utilization at first placement        51.7%                   51.1% (outline held)
Die area, lane / top                       1,780,315 / 12,568,236  unchanged
Wire length, lane / top                    2.107 / 3.694 m         2.179 / 3.637 m
=========================================  ======================  =======================

The lane's setup and the narrowest crossing are lower than release 2.0's:
the lane's worst paths now end at the port gates' enables (+0.053 ns) and
in ``u_half`` (+0.058 ns), and the crossings lose to the deeper top tree
(insertion 3.814 ns) and its offset against the lanes' mean (0.081 ns,
within 0.1 ns). Every figure stays within its limit.

9. Open, failed or not checked
==============================

* The top's routed transition misses of ``tb/pending``: two repeater
  inputs on 700 to 750 um wires of the band and corridor read 0.634 and
  0.606 ns at sign-off's slow corner against 0.6 ns, where the flow reads
  them inside the limit (the flow's timer degrades a slew along a
  resistive wire less than sign-off's, and sign-off's slow extraction takes
  1.12 times the nominal capacitance). Three fixes were tried and not kept:
  judging routed transitions against 0.535 ns gave six misses up to
  0.725 ns, because the setup rounds then placed their repeaters
  differently; a second slew round found nothing to mend; splitting every
  wire over 650 um gave 23 misses up to 0.937 ns and cost the fragment
  input gate's enable 0.03 ns of setup. The top's sign-off is therefore
  SIGNOFF OPEN, and its ``--release`` run, which allows nothing open,
  fails on these items alone.
* The routed downsizing took only a few hundred cells at the top and about
  a thousand in the lane: drivers of long nets, port paths, clock cells and
  registers keep their sizes, and rerouting moves the lane's worst path
  by up to 0.015 ns, within which the stage judges its floor. Setup at
  sign-off is below release 2.0's at the lane (section 8).
* Mutant survivors 11, 96, 104 and 108 of the lane change no port of the
  unit, and sign-off's prover did not settle them; no port test can catch
  them (design review, section 11; run record *Surviving mutants of the
  bench*, section 10).
* The proof of the registers whose load condition changed is the bench;
  the random-load copies and the port-trace comparison are scratch
  simulations outside the project.
* Not run: the kit's extra DRC and density rules, scan capture and ATPG, a
  flat IR analysis over both levels, DRC and LVS of the lanes' contents
  inside the top.
