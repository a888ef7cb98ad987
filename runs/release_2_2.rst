=====================================================
Release 2.2: the top's transition items closed by ECO
=====================================================

Release 2.2 is release 2.1 with two nets of its routed top rerouted in
metal alone, so that the top signs off with nothing open. Every cell,
place and fill cell of both levels, the netlist, the lane and both
abstracts are release 2.1's. The specification describes the change in
section 13.

1. Cause
========

Release 2.1's top read two pins over the 0.6 ns transition limit at the
slow corner in both modes, and no other pin at any corner or mode (the
``--release`` run of ``flu_top_150`` on the clean build of ``ba3b3f5``):

::

   rebuffer19738/A                         0.600000    0.633988   -0.033988 (VIOLATED)
   rebuffer17331/A                         0.600000    0.606447   -0.006447 (VIOLATED)

``make slew-cause`` puts the two nets side by side as sign-off and the flow
read them. Sign-off's figures come from its own extraction read by its own
timer, which reproduces its report within 0.001 ns; the flow's from its
final slow-corner extraction read by its own timer. Lengths are in um,
resistance in ohms, capacitance in fF and transitions in ns.

===============================  ==========================  ==========================
Figure                           ``net19731``                ``net17322``
===============================  ==========================  ==========================
Driver                           ``rebuffer19737/Y``,        ``rebuffer17328/Y``,
                                 ``sg13g2_inv_8``            ``sg13g2_inv_8``
Load                             ``rebuffer19738/A``,        ``rebuffer17331/A``,
                                 ``sg13g2_inv_4``, 10.8 fF   ``sg13g2_inv_1``, 2.8 fF
Wire on Metal2 / 3 / 4 / 5       119.5 / 362.9 / 175.8 /     102.1 / 247.7 / 387.1 /
                                 303.8 (962.0)               496.4 (1,233.2)
Cuts on Via1 / 2 / 3 / 4         2 / 28 / 42 / 28 (100)      2 / 12 / 30 / 38 (82)
Resistance, sign-off / flow      2,440 / 617                 2,193 / 703
Capacitance, sign-off / flow     251.4 / 258.7               276.8 / 277.5
Transition at the driver,        0.192 / 0.283               0.209 / 0.280
sign-off / flow
Transition at the load,          0.634 / 0.324               0.606 / 0.325
sign-off / flow
===============================  ==========================  ==========================

Both extractions take the kit's nominal rules and write ``*C_UNIT 1.12 PF``
at the slow corner, so capacitance agrees within 3%, and the plan's
reading that sign-off scales capacitance where the flow does not is not
borne out. Resistance differs by a factor of 3.1 to 4.0. The flow sources
the platform's ``setRC.tcl`` for its estimates, and that leaves 2 ohms a
cut on Via1 to Via4 (0.4 and 0.22 on TopVia1 and TopVia2) in the database,
which the flow's extraction then uses. Sign-off sets the kit's values, 20
ohms (4 and 2.2), before it extracts. The router changed layer about every
10 um on both nets, so 100 and 82 cuts at 18 ohms each account for at
least 98% of the gap. The flow's driver sees the whole capacitance through
the missing resistance, so it reads a slower edge at the driver and almost
none of the degradation along the wire. With the kit's cut values the
flow's own extraction and timer read 0.640 and 0.598 ns at the two pins
(``eco_slew_start``), within 0.008 ns of sign-off.

Four more inverter-driven nets of 907 to 1,233 um with 80 to 100 cuts
read 0.535 to 0.543 ns at sign-off and 0.261 to 0.292 ns in the flow
(section 4). They are inside the limit and not listed.

2. The first change of the next base layer
==========================================

Not made in release 2.2, because each would move every repeater of the
routed setup rounds:

* Every extraction of the flow (``extract_corners``) sets the kit's cut
  resistances from the technology LEF before it extracts, after the
  correlation values have served the estimates of placement and global
  routing, so that the routed stages repair what sign-off reads.
* The flow's first read of the constraints after the tree picks the
  reference register of the port budgets before wires are loaded. The
  routed stages read the constraints again once the extraction is read, so
  that the reference and the budgets come from the routed tree (in release
  2.1 this made the flow up to 0.1 ns pessimistic on a few top ports).

3. The ECO
==========

3.1 Stage
---------

``make release-eco`` runs after the routed top of the committed flow,
whose inputs are release 2.1's. It first checks both routed levels
against ``release/2.1`` (``BASE PASS flu_lane: 121600 cells and the DEF
hash match release 2.1``, ``BASE PASS flu_top: 150930 cells and the DEF
hash match release 2.1``), and then runs three sessions on the start's
database (``flow/eco_slew.tcl``):

* ``eco_slew_start`` sets the kit's cut resistances, read from the
  technology LEF, extracts and reads the listed pins as sign-off does.
* ``eco_slew_scratch`` makes every other net with wire special, so that the
  router treats its wires as fixed, routes the listed nets on TopMetal1 and
  TopMetal2 by an incremental global route and a detailed route, and writes
  their wires.
* ``eco_slew`` copies those wires into the start, checks that every cell's
  master, place, orientation and status is unchanged, saves the database,
  extracts with the kit's cut values and judges each listed pin against
  0.55 ns and every pin against the limit. A miss removes the saved
  database and fails the stage.

The pins come from ``eco/slew_pins.txt``, written by
``scripts/eco_pins.py`` from sign-off's transition reports of release
2.1's ``--release`` run. ``flow/eco_final.tcl`` then writes the final
database, DEF, netlist and the flow's extraction, as the flow's last stage
does, and ``make eco-wires`` compares every net's wires with the start.

3.2 Edit
--------

The two nets before and after, read with the kit's cut resistances
(``reports/eco_slew_edit.txt``):

::

   stage   net                driver          cell             length cuts      cap     drv     pin
   start   net19731           rebuffer19737/Y sg13g2_inv_8      962.7 100   0.2695  0.1985  0.6403
   start   net17322           rebuffer17328/Y sg13g2_inv_8     1234.3  82   0.2802  0.2108  0.5984
   edited  net19731           rebuffer19737/Y sg13g2_inv_8     1072.9  24   0.2249  0.2464  0.2511
   edited  net17322           rebuffer17328/Y sg13g2_inv_8      957.8  24   0.1762  0.2413  0.2437

The layers of each net before and after, lengths in um:

===========  =================================  ==================================================
Net          Release 2.1                        Release 2.2
===========  =================================  ==================================================
net19731     Metal2 120.0, Metal3 363.1,        TopMetal2 672.6, TopMetal1 340.8, Metal5 51.8,
             Metal4 175.8, Metal5 303.8         Metal4 2.4, Metal3 4.0, Metal2 1.2
net17322     Metal2 102.1, Metal3 247.7,        TopMetal2 688.1, TopMetal1 234.6, Metal5 21.7,
             Metal4 388.2, Metal5 496.4         Metal4 2.9, Metal3 9.6, Metal2 0.7
===========  =================================  ==================================================

Each net now climbs to the thick layers through a via stack at each end
(12 of its 24 cuts) and changes between TopMetal1 and TopMetal2 six times
to pass the supply straps and the fixed wires on TopMetal2, which makes
the first net 110 um longer than before. The pins keep 0.30 and 0.31 ns
of margin under the aim. The drivers see less resistance and read slower
edges than before (0.246 and 0.241 against 0.199 and 0.211 ns), well
inside the limit, and the wires carry 45 and 104 fF less capacitance. No
cell changed, so the frozen-cell figures are 0 added, 0 removed, 0 moved
and 0 resized, and ``release/2.2`` holds no new base record.

``make eco-wires`` on the result:

::

   2839 clock nets compared, 2 other nets with changed wires
     rerouted net17322
     rerouted net19731
   CLOCK WIRES PASS

3.3 Attempts that were not kept
-------------------------------

=================================================  ==========================================================
Attempt                                            Result
=================================================  ==========================================================
The listed nets rerouted in the start itself,      0.246 and 0.197 ns at the pins, but 120 other nets had
limited to TopMetal1 and TopMetal2                 new wires: the router moves wires of other nets to make
                                                   way for the via stacks
Every other net held (``dont_touch``) during the   86 other nets and the clock net ``clknet_7_2_0_clk``
route                                              still moved, each by a short jog beside a new via
The same, with the start measured in a session     66 other nets and the same clock net moved. Extraction
of its own                                         drops the router's patches, which accounted for the rest
The listed nets limited to TopMetal1 and        0.307 and 0.256 ns on 42 and 44 cuts, only the two nets
TopMetal2 by a per-net layer command of the        changed. Not kept, because that command is the router's
router, every other net special                    own and the flow keeps to OpenROAD's commands; the kept
                                                   stage narrows the scratch session's layers instead
Nets near the new route lent to routing            The detailed router found no access to 19 pins under the
blockages and detached while it routed             blockages, and once Metal1 and Metal2 were left open it
                                                   routed the detached nets again from scratch
=================================================  ==========================================================

4. Transitions of the two timers
================================

``make compare-timers`` now also lists sign-off's 20 worst transition pins
of each level and mode at the slow corner beside the flow's reading at the
same pins. Sign-off's side is read by the open timer from sign-off's own
extraction, constraints and libraries, and must reproduce every pin of
sign-off's report within 0.001 ns. The func and shift tables are the same
at both levels. The lane's 20 pins agree within 0.008 ns. The top's table
on release 2.2, func mode:

::

    limit  signoff     flow     diff  pin
    0.600    0.553    0.538   -0.016  _16174_/A1
    0.600    0.548    0.042   -0.506  u_collector.g_entry[24].u_gate.u_cell/SCE  over
    0.600    0.541    0.284   -0.258  rebuffer19596/A  over
    0.600    0.541    0.513   -0.027  load_slew9159/A
    0.600    0.540    0.039   -0.501  u_collector.g_entry[19].u_gate.u_cell/SCE  over
    0.600    0.539    0.292   -0.247  rebuffer19532/A  over
    0.600    0.539    0.261   -0.277  rebuffer19436/A  over
    0.600    0.537    0.536   -0.002  rebuffer17220/Y
    ...
    0.600    0.534    0.004   -0.530  u_fifo.u_gate_input_quat.u_cell/SCE  over
    0.600    0.534    0.000   -0.534  fanout9948/A  over
   flu_top func: 20 pins, 14 apart by more than 0.03 ns, 0 not in the flow's reading; sign-off's report of 1 lines reproduced within 0.001 ns

Two causes account for all 14 differences over 0.03 ns:

* Long inverter-driven repeater wires of the band (``rebuffer19596``,
  ``19532`` and ``19436``, 907 to 1,000 um with 80 to 100 cuts), read
  0.25 to 0.28 ns better by the flow for the cut resistance of section 1.
  On release 2.1 the two listed pins stood at the head of this table
  (0.634 against 0.324 and 0.606 against 0.325 ns). In release 2.2 they
  read 0.238 and 0.224 ns at sign-off and leave the 20 worst.
* The scan enable's tree and the test enable pins (``SCE``) of clock gates
  and scan flops: the flow reads its constraints with ``scan_en`` and
  ``scan_mode`` held by case analysis, so its timer gives those nets
  almost no transition, while sign-off's timer propagates one from the
  port. Read with the test controls released, the flow gives 0.538 ns
  against sign-off's 0.548 ns at the worst of them. This is a difference of
  the two readings of the constraints, not of the layout.

5. Sign-off
===========

The clean build was made from a clean checkout of ``fe782c5`` with an
empty build folder. ``make signoff`` built both levels from the RTL,
matched them to ``release/2.1`` and ran the ECO and every step, and every
step passed:

::

   SIGNOFF PASS flu_lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS flu_top_150: 31 passed; not applicable: rebuilt, faults, record
   flat timing: 48 of 48 figures within target, 0 missed, 0 failures to run
   flat clock: 57 of 57 figures within target, 0 missed, 0 failures to run
   scan check flu_top_lanes: PASS 22 chains, 17515 flops with 103 spare, 14625 shifts
   check_floorplan: 83 passed, 0 open, 0 failed
   BASE PASS flu_top: 150930 cells match release 2.1, wires not compared
   2839 clock nets compared, 2 other nets with changed wires
   activity idle: ACTIVITY PASS 207 gates, BENCH PASS
   activity core_reset: ACTIVITY PASS 207 gates, BENCH PASS
   activity workload: ACTIVITY PASS 207 gates, BENCH PASS

The top's frozen check passed 6 of 6 items with the goals met (0 cells
added, removed, moved and resized, 2 nets rerouted against a ceiling of
6), and the power goals hold at both levels. Both ``--release`` runs on
the same build passed (``SIGNOFF PASS flu_lane_150: 30 passed`` and
``SIGNOFF PASS flu_top_150: 32 passed``), with ``tb/pending`` empty.
``make handoff`` passed (``check_handoff: 31 passed, 0 failed``, ``LEF PASS
flu_lane: 376 pins and 6 obstruction shapes equal``, ``LEF PASS flu_top:
331 pins and 13 obstruction shapes equal``). CI (``.ci/run`` with an
empty HOME) passed 10 of 10 steps in another clean clone of ``fe782c5``.

The release is compared with release 2.1 below. Release 2.1's figures are
those of its clean build, release 2.2's those of the clean build named
above.

=========================================  ======================  ======================
Figure                                     Release 2.1             Release 2.2
=========================================  ======================  ======================
Worst transition at sign-off, slow, top    0.634 ns                0.553 ns
(both modes)                               (``rebuffer19738/A``)   (``_16174_/A1``)
Worst transition, typical and fast, top    0.523 / 0.443 ns        0.448 / 0.380 ns
Worst transition at sign-off, lane         0.472 ns                0.472 ns
Setup at slow, lane / top                  +0.0526 / +0.1674 ns    +0.0526 / +0.1675 ns
Hold, lane / top                           +0.0582 / +0.0600 ns    +0.0582 / +0.0600 ns
Flat setup / hold, both modes, 3 corners   +0.056 / +0.069 ns      +0.056 / +0.069 ns
Port skew at sign-off, lane / top          0.044 / 0.112 ns        0.044 / 0.112 ns
Narrowest lane link, flat, slow            +0.274 ns               +0.274 ns
Insertion / skew, flat, slow               3.814 / 0.381 ns        3.814 / 0.381 ns
Hold buffers, lane / top                   0.62% / 1.50%           0.62% / 1.50%
Static IR drop, lane / top                 0.10% / 0.21%           0.10% / 0.21%
Power on the window, lane / unit           55.067 / 254.142 mW     55.067 / 254.134 mW
Nets rerouted                              none                    2
Cells added, removed, moved, resized       none                    0, 0, 0, 0
=========================================  ======================  ======================

The worst transition at the top falls from 0.634 to 0.553 ns, and the
two edited pins read 0.238 and 0.224 ns. Every other figure is release
2.1's within 0.0001 ns and 0.008 mW: the top's setup gains 0.0001 ns,
its hold is unchanged, and the unit's power falls by 0.008 mW, because
the two nets now carry 45 and 104 fF less wire. The lane is release 2.1's lane, and
its figures are the same to every digit.

6. Activity check and mutants
=============================

The activity check (run record *Activity check of the group clock gates*)
runs the locked bench with the simulator's value change dump, seven levels
deep, over the idle case (3,000 edges), the core reset case from its 44th
reset (18 resets, 10 of them with fragments held) and the workload's
traffic window (3,201 edges), and compares the pulses of all 207 group
gates of the four lanes and the top with the counts that the load
conditions give from the stimulus, the unit's and the lanes' ports and the
macro pins. It runs in CI and in ``make signoff``. On the RTL every gate
passes. ``make activity-mutants`` runs it on each mutant that sign-off's
mutant check left alive (run record *Surviving mutants of the bench*,
section 11):

::

   flu_lane   all             27         1  28 of 30   26
   flu_lane   control         17         3  20 of 20   14
   MUTANTS PASS flu_lane in 84 s
   flu_top    all             29         0  29 of 30   26
   flu_top    control         17         3  20 of 20   14
   MUTANTS PASS flu_top in 55 s

The columns are the draw, sign-off's kills, the activity check's further
kills, the total and the bar. Lane 14 and 18 and top 21 survive, with the
reasons of that record's section 11, and the design with no mutant chosen
passes at both levels.

7. Open, failed or not checked
==============================

* The flow still reads long repeater wires optimistic at the slow corner,
  because its database holds the platform's cut resistances; four more such
  nets read 0.535 to 0.543 ns at sign-off, inside the limit. The change of
  section 2 is left to the next base layer.
* The transition tables flag the scan enable's tree and test enable pins,
  which the flow reads under case analysis. They are inside the limit at
  sign-off (at most 0.548 ns).
* The activity check bounds, rather than counts, a few gates: the
  register access copies and skid entry 0 around a reset, and in the
  top's flat mutant design the lane gates in the 216 edges before each
  reset. Release 2.0's own gates (output queue entries, light registers),
  scan shift and ``CYCLES_PER_LIGHT`` = 2 are not checked by it. The start
  entries of the tag and light colour rings in the idle and workload
  stretches are fitted to the pulses, not derived.
* The ECO's scratch session narrows the whole design's signal layers and
  makes every other net special; only the two listed nets are routed
  there, and the copied wires are checked by the final stage's DRC and
  antenna checks and by sign-off, not by a comparison with the scratch
  session's geometry.
* Not run: the kit's extra DRC and density rules, scan capture and ATPG, a
  flat IR analysis over both levels, DRC and LVS of the lanes' contents
  inside the top, the idle power of the edited top (its cells and activity
  are release 2.1's).
