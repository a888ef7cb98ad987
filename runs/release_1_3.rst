==========================================
Release 1.3: FULL_SEEN by a metal-only ECO
==========================================

1. Release
==========

Release 1.3 of Lisbon-FLU is commit ``98e8cd5``. It adds STATUS bit 1,
FULL_SEEN, by a metal-only ECO of release 1.2's top, on release 1.2's base
layers, with release 1.2's lane. The commit was cloned into an empty
folder with an empty build folder, and ``make signoff``, ``signoff run
signoff/NAME.toml --release`` for both levels and ``make handoff`` were
run there, in that order, with no file of the checkout changed by hand.

``make signoff`` took 48 minutes, with the sign-off runs at
``SIGNOFF_THREADS=10``, of which the start's rebuild took 10 and the
edit one. The
verdict lines and the summary are listed below::

   BASE PASS flu_lane: 114924 cells and the DEF hash match release 1.2
   BASE PASS flu_top: 141410 cells and the DEF hash match release 1.2
   finish: 16 pins, 6 of 6 candidate nets proved
   SIGNOFF PASS flu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS flu_top: 31 passed; not applicable: rebuilt, faults, record
   flat timing: 36 of 36 figures within target, 0 missed, 0 failures to run
   flat clock: 57 of 57 figures within target, 0 missed, 0 failures to run
   hold buffers: 2 of 2 levels under 10%, 0 missed, 0 failures to run
   channels: 0 missed
   scan check flu_lane: PASS 4 chains, 3392 flops with 18 spare, 10944 shifts
   scan check flu_top: PASS 6 chains, 4577 flops with 23 spare, 12519 shifts
   scan check flu_top_lanes: PASS 22 chains, 18145 flops with 95 spare, 14445 shifts
   reset check flu_reset_tb: PASS flu_top: 1952 core and 698 APB samples known, 12 colors, 3 STATUS reads known
   reset check flu_lane_reset_tb: PASS flu_lane: 1123 samples known, 12 results
   check_floorplan: 83 passed, 0 open, 0 failed
   LEF PASS flu_lane: 376 pins and 6 obstruction shapes equal
   check_spares flu_lane: 11 passed, 0 failed
   check_spares flu_top: 12 passed, 0 failed
   BASE PASS flu_top: 141410 cells match release 1.2, wires not compared
   2578 clock nets compared, 22 other nets with changed wires
   CLOCK WIRES PASS

Every step of the summary passed, the dealer spacing proof included. The
top's run froze base layers, placement, clock tree, ports, pins and
outline against the rebuilt start with 0 changes each, and its goals
read 0 cells added, removed, moved and resized and 22 nets rerouted (at
most 45). Its equivalence check proved all 4,577 registers, 100 outputs
and 2,452 macro inputs of the edited top equal to the patched RTL
synthesized again. The rebuilt start and the edited top are byte for byte
those of the working build.

The ``--release`` runs followed, each at ``-j 10`` with its own output
folder, the top's with the rebuilt lane (``-D
lane=build/release_1_3/flu_lane``), in 17 and 18 minutes::

   SIGNOFF PASS flu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS flu_top: 32 passed; not applicable: rebuilt, faults

``make handoff`` then wrote the views of the edited top and checked each,
and compared both abstracts with release 1.2's::

   check_handoff: 31 passed, 0 failed
   LEF PASS flu_lane: 376 pins and 6 obstruction shapes equal
   LEF PASS flu_top: 331 pins and 13 obstruction shapes equal

Its port paths at the slow corner keep +0.065 ns of setup at the inputs
and +0.533 ns at the outputs, as in release 1.2. CI (``.ci/run`` with an
empty HOME, ``make ci``) passed 8 of 8 steps in a clean clone of
``98e8cd5`` in 11 minutes.

A first clean clone of ``98e8cd5`` gave the same verdicts for ``make
signoff`` and the lane's ``--release`` run; its build was lost before its
top's ``--release`` run ended, and the clone and every run above were
made again from an empty build folder.

2. Start
========

``make start`` read release 1.2's commit from ``release/releases.csv``,
took its sources out of the repository's history with ``git archive`` into
``build/start/src``, and ran that release's own Makefile (``final-lane
views-lane final-top``) without this run's flags. Both rebuilt levels then
matched the records of ``release/1.2/`` in every cell and in the DEF's
hash::

   BASE PASS flu_lane: 114924 cells and the DEF hash match release 1.2
   BASE PASS flu_top: 141410 cells and the DEF hash match release 1.2

3. Edit
=======

The patched RTL of ``rtl/`` was synthesized as release 1.2's flow
synthesizes the top (14,479 cells, 4,577 registers), and
``scripts/eco_derive.py`` derived the edit from it and the start's routed
netlist. Every register, macro and output port kept its function but read
data bit 1, whose D the patch drives from a spare cell. The edit reconnects
16 pins on 10 spare cells of two clusters, and moves one pin of the start,
as listed below (``build/release_1_3/derive/derive.txt``).

=======================================  =====================  ====================================
Pin                                      From                   To
=======================================  =====================  ====================================
``u_config.read_data[1]`` D              ``_01646_``            ``u_spare_0/u_inv_0`` Y
``u_spare_0/u_nor_0`` A                  tie of ``u_spare_0``   ``_01646_``, the old D net (proved)
``u_spare_0/u_nor_0`` B                  tie                    ``u_spare_0/u_inv_1`` Y
``u_spare_0/u_inv_0`` A                  tie                    ``u_spare_0/u_nor_0`` Y
``u_spare_0/u_inv_1`` A                  tie                    ``u_spare_12/u_nand_1`` Y
``u_spare_0/u_diode`` A                  tie                    ``u_spare_12/u_nand_1`` Y
``u_spare_12/u_nand_0`` A                tie of ``u_spare_12``  ``net9216``, access decode (proved)
``u_spare_12/u_nand_0`` B                tie                    ``_00659_``, STATUS read (proved)
``u_spare_12/u_inv_1`` A                 tie                    ``u_spare_12/u_nand_0`` Y
``u_spare_12/u_a21oi`` A1                tie                    ``u_spare_12/u_dff`` Q
``u_spare_12/u_a21oi`` A2                tie                    ``u_spare_12/u_nand_0`` Y
``u_spare_12/u_a21oi`` B1                tie                    ``u_fifo.level[8]`` Q
``u_spare_12/u_inv_0`` A                 tie                    ``u_spare_12/u_a21oi`` Y
``u_spare_12/u_dff`` D                   tie                    ``u_spare_12/u_inv_0`` Y
``u_spare_12/u_nand_1`` A                tie                    ``u_spare_12/u_inv_1`` Y
``u_spare_12/u_nand_1`` B                tie                    ``u_spare_12/u_dff`` Q
=======================================  =====================  ====================================

The three combinational nets were proved before routing. Each candidate
and the patched net were written as two cones cut at registers, macros
and ports, and the equivalence checker proved all six pairs (two or three
candidates a net), for example::

   cone 000: checker exit 0
   EQUIVALENT (mode settled)
   # cone 000: patch _01496_ against start _01646_ (126.9 um), result 0
   # cone 001: patch _00907_ against start net9216 (158.8 um), result 0
   # cone 004: patch _00934_ against start _00659_ (422.9 um), result 0

``flow/eco_metal.tcl`` applied the edit, removed the wires of the 15
touched nets, routed them incrementally with no router violation, and
found all 141,410 cells of the start unchanged in master, place,
orientation and status. The router re-wired 22 nets, the 15 of the edit
and 7 neighbours, and no clock net
(``CLOCK WIRES PASS``, 2,578 clock nets compared).

4. Timing of the new paths
==========================

Four forms of the read data bit were routed, each judged on the new path
from the read select into read data bit 1, which release 1.2 left with
about 0.6 ns. Every other new path has more than 0.8 ns.

==============================================  =================  ==================
Form of the read data bit                       Flow's setup (ns)  Sign-off setup (ns)
==============================================  =================  ==================
mux in ``u_spare_12``                           -0.329             not run
mux in ``u_spare_0``                            -0.066             -0.058
inverter and nand in ``u_spare_0``              -0.107             not run
nor and inverter in ``u_spare_0``               +0.080             not in the 20 worst
==============================================  =================  ==================

Sign-off's timing lists only its 20 worst paths, and the edit's are not
among them. ``make eco-paths`` therefore times the paths through the
output of each of the nine used spare cells flat, with both levels'
routed netlists and extractions, at the slow and the fast corner in
sessions of their own, as the flat checks do. It ran on the clean build
of ``98e8cd5`` (section 1) with the script of the commit after it, and
found every path constrained and met
(``build/release_1_3/eco_paths/eco_paths_func_*.rpt``)::

   eco paths func slow: worst setup 0.081 ns
   eco paths func slow: worst hold 0.597 ns
   eco paths func fast: worst setup 4.489 ns
   eco paths func fast: worst hold 0.206 ns

=========================  ==============  =============  ===============================
Output                     Setup, slow     Hold, fast     Worst setup path ends at
=========================  ==============  =============  ===============================
``u_spare_12/u_nand_0``    +1.210          +0.654         read data bit 1
``u_spare_12/u_inv_1``     +1.210          +0.832         read data bit 1
``u_spare_12/u_a21oi``     +1.965          +0.296         ``u_spare_12/u_dff``
``u_spare_12/u_inv_0``     +1.965          +0.296         ``u_spare_12/u_dff``
``u_spare_12/u_dff`` Q     +5.049          +0.206         read data bit 1
``u_spare_12/u_nand_1``    +1.210          +0.453         read data bit 1
``u_spare_0/u_inv_1``      +1.210          +0.453         read data bit 1
``u_spare_0/u_nor_0``      +0.081          +0.451         read data bit 1
``u_spare_0/u_inv_0``      +0.081          +0.451         read data bit 1
=========================  ==============  =============  ===============================

The worst, +0.081 ns, is release 1.2's decode of read data bit 1 from the
address register (``_01646_``), now through the nor and the inverter;
the new decode of the STATUS read reaches the same register with
+1.210 ns. The flop's worst hold path is into the scan input of the next
flop of its chain. The flat figure agrees with the flow's +0.080 ns.

The mux drove both long wires through its own slow output, and the nand's
falling edge at 0.33 ns slew raised the flop's setup time from 0.38 to
0.43 ns. The nor and inverter put the fast inverter on the wire back to
the register. The worst path of the top is elsewhere, as in release 1.2.
A first run took the nearest copy of the access decode (``net7154``),
which then drove 9 pins, and sign-off's fanout check failed it; the
derivation now takes a candidate with a load to spare (``net9216``).

5. Wires
========

The wire table of the edited top
(``build/release_1_3/flu_top/reports/eco_final_wires.txt``) gives each
edited net's length in the start and after the edit, its slow-corner stage
delay and its worst antenna ratios, against 200. The new wires are given
in the specification, section 9.8. The longest are the FIFO's level bit 8
(162 to 506 um), the STATUS read decode (71 to 459 um) and the wire of
``~(clear & full_seen)`` from ``u_spare_12`` to ``u_spare_0`` (305 um).
That wire reached a cumulative ratio of 204 without the diode and 78 with
it. The flow's own antenna check found no violation, and sign-off's
antenna check passed.

6. Before and after
===================

The figures of release 1.2's and release 1.3's clean runs are listed
below.

==============================================  ==================  ==================
Figure                                          Release 1.2         Release 1.3
==============================================  ==================  ==================
Setup at slow, lane and top (sign-off)          +0.053, +0.035 ns   +0.053, +0.035 ns
Hold, lane and top (sign-off)                   +0.076, +0.074 ns   +0.076, +0.074 ns
TNS at slow, top (sign-off)                     0                   0
Flat setup and hold, three corners              +0.028, +0.089 ns   +0.028, +0.089 ns
Flat insertion and skew, slow                   3.653, 0.396 ns     3.653, 0.396 ns
Lane clock pins apart, top against the lanes    0.048, 0.087 ns     0.048, 0.087 ns
Hold buffers, lane and top                      0.65%, 1.30%        0.65%, 1.30%
IR drop, lane and top                           0.12%, 0.25%        0.12%, 0.25%
DRC and LVS, both levels                        clean               clean
Cells of the routed top                         141,410             141,410
Top cells after synthesis (sign-off's count)    14,560              14,450
Wire length of the top (sign-off)               3,674,340 um        3,675,670 um
Top power at the workload (sign-off)            93.50 mW            93.50 mW
==============================================  ==================  ==================

The top's synthesized count is that of the reference netlist, the patched
RTL synthesized again, whose read data select came out 110 cells smaller.
The routed top holds the same cells as release 1.2. The edit's own slowest
path is 0.08 ns at the flow's timing and lies outside sign-off's 20 worst,
so the top's worst path and every flat figure are release 1.2's.

7. Failed, open or not run
==========================

* The first clean run of this release (commit ``09e1da6``) was stopped
  in its top's sign-off and run again on ``98e8cd5``: CI on the commit
  before had failed its floorplan check on the top that it lays out from
  the patched RTL, where repair buffers under ``u_spare_12``'s name
  stretched the cluster's box (256.7 um). The check now measures from the
  clusters' fixed cells (218.9 um on that layout, 230.0 um on release 1.3,
  as before).
* Sign-off's timing reports its 20 worst paths, and the edit's are not
  among them. Their slacks come from the project's flat timing
  (``make eco-paths``, section 4), not from the sign-off command.
* Not run, as in release 1.2: the kit's extra DRC and density rules, scan
  capture and ATPG, flat IR over both levels, DRC and LVS of the lanes'
  contents inside the top.
* The derivation's candidate search compares functions on 4,096 patterns
  and only then proves. A net of the start that equals the patched net but
  has another cone (another set of registers) is not found; the
  derivation then stops rather than building the decode from registers on
  spare gates, which it cannot derive by itself.
* A layout of the patched RTL from scratch, a later base layer, has repair
  buffers under the used clusters' names, which the spare check would
  count as extra cells. Release 1.3 runs the spare check on the edited
  start only, where there are none.

Note on power
=============

The power figures of this record (``power_mw``) average the whole workload
run, about 262 us, of which the fragment traffic between the bench's power
marks is 21.3 us; the rest is the APB load of the tables and lights. They
are not figures of fragment traffic. From release 2.1 sign-off judges
power over the traffic window alone (run record *Release 2.1: power
recovery on the 150 MHz grade*, section 1).
