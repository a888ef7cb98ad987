=================
Release 1.2
=================

1. Release
==========

Release 1.2 of Lisbon-FLU is commit ``34927be``. It is a new
implementation of both levels from RTL, with the STATUS register of
release 1.1 in the RTL and spare cells at both levels for later
metal-only fixes. Ports, pins, outlines, floorplan, clock plan, power grid,
partition budget and every limit are those of release 1.1. The commit was
cloned into an empty folder with an empty build folder, and ``make
signoff``, ``signoff run signoff/NAME.toml --release`` for both levels and
``make handoff`` were run there, in that order, with no file of the
checkout changed by hand.

``make signoff`` took 40 minutes, with the sign-off runs at
``SIGNOFF_THREADS=8``. The verdict lines and the summary are listed
below::

   SIGNOFF PASS flu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS flu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing: 36 of 36 figures within target, 0 missed, 0 failures to run
   flat clock: 57 of 57 figures within target, 0 missed, 0 failures to run
   hold buffers: 2 of 2 levels under 10%, 0 missed, 0 failures to run
   channels: 0 missed
   scan check flu_lane: PASS 4 chains, 3392 flops with 18 spare, 10944 shifts
   scan check flu_top: PASS 6 chains, 4577 flops with 23 spare, 12519 shifts
   reset check flu_reset_tb: PASS flu_top: 1480 core and 529 APB samples known, 12 colors
   reset check flu_lane_reset_tb: PASS flu_lane: 1123 samples known, 12 results
   check_floorplan: 83 passed, 0 open, 0 failed
   LEF PASS flu_lane: 376 pins and 6 obstruction shapes equal
   check_spares flu_lane: 11 passed, 0 failed
   check_spares flu_top: 11 passed, 0 failed
   BASE PASS flu_lane: 114924 cells and the DEF hash match release 1.2
   BASE PASS flu_top: 141410 cells and the DEF hash match release 1.2

Every step of the summary passed. The routed DEFs of the clean build are
byte for byte those of the working build from which the base layer
records were written, which ``base-check`` confirms. ``make handoff``
passed all 31 checks of its checker, and both abstracts equal release
1.1's (``LEF PASS flu_top: 331 pins and 13 obstruction shapes equal``).
The sign-off command's release runs then passed at both levels::

   SIGNOFF PASS flu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS flu_top: 31 passed; not applicable: frozen, rebuilt, faults

The whole sequence took 59 minutes. CI (``.ci/run``) passed 8 of 8 steps in another clean
clone of the same commit with an empty home folder.

2. STATUS in the RTL
====================

The release 1.1 patches of the RTL, the model and the bench were applied
to ``rtl/``, ``model/``, ``tb/`` and ``tests/``, which gave files equal to
the patched copy that release 1.1's build made. The function checks of
the sign-off command (lock, design, bench, coverage, mutants) passed at
both levels on the new RTL in their own folders. The survivors are those
of release 1.1: lane 14, 15 and 108, top 21 (run record *Surviving
mutants of the bench*, section 7). No mutant fell on a spare cluster or its
connections, and no coverage item of the clusters was left open, so the
sign-off configurations list no item for the spares. The structure check
found no unlisted item for the open outputs and tied inputs.

3. Spare cells
==============

The figures below are those of the release run.

=========================================  ==============  ==============
Quantity                                   ``flu_lane``    ``flu_top``
=========================================  ==============  ==============
Clusters in the netlist                    18              21
Clusters needed at 237.5 um, this run      16              20
Spare cells                                288             338
Spare cell area after the scan swap        3,593 um2       4,318 um2
Worst flop to the nearest cluster          236.4 um        230.0 um
Spare flops in chains                      18 of 18        23 of 23
=========================================  ==============  ==============

At the first placement the lane lies at 52.08% with the spare cells and
51.86% without them (``make channels``), on release 1.1's outline. The
worst flop lies 236.4 um from the nearest cluster in the lane and
230.0 um in the top (``make check-floorplan``), at detailed placement.
The top's ``u_spare_0`` stands at the APB slave's placed centre with its
two ``pclk`` flops in the ``pclk`` chain, which has 94 flops.

4. Layout runs
==============

4.1 Spare flop resets
---------------------

The first top placed 21 clusters with their flops reset by the registered
core reset. The scan check failed on three of the five ``clk`` chains
(``scan_out[19] is x after 896 shifts``): that register is itself a scan
flop and shifts with its chain, so it cleared the spare flops during the
shift. The top's spare flops now reset from the core reset synchronizer's
output, which scan mode bypasses to the ``rst_n`` port like every other
asynchronous reset of the top. The lane's ``rst_n`` also comes from that
register, so the top now drives the lanes' ``rst_n`` from the
synchronizer's output in scan mode (``lane_rst_n``). A first fix inside
the lane, ``rst_n`` or ``scan_en`` on the spare flops' reset, gave that
reset a second tree across the die, which missed recovery by 0.118 ns in
the flow, and was replaced.

4.2 Utilization and synthesis
-----------------------------

With the clusters flattened by synthesis, the lane's placed cells grew by
about 3,400 um2 beside the clusters' own 3,600 um2, and utilization at the
first placement reached 52.55%, outside the 52% +/- 0.5 of the
specification's sizing (``channels`` failed it). Synthesis met the clock
with 0.07 ns to spare there, against 0.03 ns in release 1.1. With the
cluster kept as a module of its own, the lane places at 52.08% with the
spare cells and 51.86% without them.

4.3 Scan enable
---------------

The spare flops are held untouchable after the stitching, so the repairs
that build the scan enable's buffers left all 18 of the lane's on the
port's net (19 loads, limit 8), and the floorplan check failed at both
levels. The spare stage now builds the scan enable's buffer tree while
the spare flops are released, with the enable's case analysis lifted for
that repair, so every flop hangs on the tree.

4.4 Reset bound in scan mode
----------------------------

In scan mode ``rst_n`` reaches every asynchronous reset pin through the
synchronizer's bypass, bounded at 7.0 ns. The top's 21 spare flops spread
that net over the die, and the flow, which repairs setup in the functional
mode, left it at 6.99 ns of buffers; sign-off read 0.216 ns over the
bound. The top's tree stage now also repairs setup in shift mode.

4.5 Slow edges
--------------

Sign-off then read the collector's read select at -0.099 ns, where the
flow read +0.10 ns on the same wires. The extracted capacitance of the
nets is the same in both (0.146 pF on ``net10755``); the two timers differ
on stages where a slow edge drives a long wire, such as a ``buf_2`` into
305 fF at 0.94 ns and the ``inv_2`` after it, which sign-off timed at
1.55 ns and the flow at 1.07 ns. The top's ECO stage now sizes up, in two
routed passes, the driver of every edge slower than 0.6 ns on the paths
within 0.3 ns of the clock, up to 20 paths an endpoint (35 drivers).
Sign-off then read +0.054 ns.

5. Trial metal-only edit
========================

The trial was made on a scratch copy of the routed release top, with the
start matched to the base layer record (``BASE PASS flu_top: 141410 cells
and the DEF hash match release 1.2``). A first start, taken before the
top's last rebuild, was refused by the same check with 96,599
differences, which is the guard that section 9.7 of the specification
asks for.

The edit is written as RTL on the ports of cluster ``u_spare_3``
(``trial/spare_trial.patch``): the spare flop takes the AND of two light
colour bits, ``light_color[2][31]`` and ``light_color[3][31]``, whose
registers stand 12.3 and 13.9 um from the cluster's centre, through
``u_nand_0`` and ``u_inv_0``. The flop's output stays open. The patched
RTL was synthesized again as the reference, and ``flow/eco_metal.tcl``
derived the four reconnections below from it.

==========================  ================================  ==========================================
Pin                         From                              To
==========================  ================================  ==========================================
``u_spare_3/u_nand_0/A``    the cluster's tie low             ``u_config.g_light[2].g_color[2].rgb[7]``
``u_spare_3/u_nand_0/B``    the cluster's tie low             ``u_config.g_light[3].g_color[2].rgb[7]``
``u_spare_3/u_inv_0/A``     the cluster's tie low             ``u_nand_0/Y``
``u_spare_3/u_dff/D``       the cluster's tie low             ``u_inv_0/Y``
==========================  ================================  ==========================================

The scratch sign-off configuration (``signoff/trial/flu_top_spare_trial.toml``)
includes the locked limits, keeps ``base_layers``, ``placement``,
``clock_tree``, ``ports``, ``pins`` and ``outline`` in ``[frozen]``, and
sets goals of 0 on cells added, removed, moved and resized and a ceiling
of 15 on nets routed again (the edit's five nets, three times). Its run
passed 31 checks and failed one, ``record``, because ``runs/signoff.csv``
holds no row for a scratch configuration; the trial was not recorded
there, since it is not released. The results are listed below.

==========================================  ================================================
Check or figure                             Trial
==========================================  ================================================
frozen                                      pass, no change in any kept item
equiv (against the resynthesized patch)     pass, 4,577 registers and 100 outputs proved
DRC                                         pass
LVS                                         pass, 141,410 instances, no open or short
Cells added, removed, moved, resized        0, 0, 0, 0
Nets routed again                           5 (ceiling 15): the two register outputs, the
                                            tie net and the two new gate outputs
Clock nets with changed wires               0 of 2,578 (``scripts/compare_clock_wires.py``)
Setup and hold of the whole top             +0.035 ns, +0.074 ns, as before the edit
The edit's own paths, slow corner           setup +5.75 ns, hold +0.50 ns
==========================================  ================================================

Every tie opened and the router reached every spare pin in one pass,
with no hold, antenna or slew fault, so the trial found nothing to change
in the base layers. The method reconnects only spare inputs that the
start ties; a fix that moves an existing cell's pin onto a spare output
is not derived by the script yet.


6. Before and after
===================

The table compares the release runs of release 1.1 (commit ``4c264d6``)
and release 1.2.

========================================  ========================  ========================
Figure                                    Release 1.1               Release 1.2
========================================  ========================  ========================
Setup at slow (sign-off), lane, top       +0.041, +0.084 ns         +0.053, +0.035 ns
Hold (sign-off), lane, top                +0.077, +0.076 ns         +0.076, +0.074 ns
TNS                                       0                         0
Flat setup, flat hold                     +0.032, +0.085 ns         +0.028, +0.089 ns
Flat insertion, slow                      3.711 ns                  3.653 ns
Flat skew, slow                           0.325 ns                  0.396 ns
Lane clock pins apart, slow               0.022 ns                  0.048 ns
Top sinks against the lanes' mean         0.017 ns                  0.087 ns
Top port slack in, out, slow              +0.223, +0.379 ns         +0.065, +0.533 ns
Hold buffers, lane, top                   0.75%, 1.36%              0.65%, 1.30%
Static IR drop, lane, top                 0.18%, 0.21%              0.12%, 0.25%
DRC, LVS                                  clean                     clean
Cells after synthesis, lane, top          43,191, 14,255            43,594, 14,560
Lane utilization at first placement       52.2%                     52.1%
Die, lane, top (um2)                      1,710,413, 12,113,399     1,710,413, 12,113,399
Chains, lane                              843 to 844                848
Chains, top ``clk``, ``pclk``             892 to 894, 92            896 to 899, 94
========================================  ========================  ========================

Five figures got worse, each within its limit. The top's setup fell on
the collector's read select, which the ECO stage's sizing of slow edges
brought from -0.099 ns to +0.035 ns (section 4.5). Its worst input path
was not traced in the release run; in run top-r12-3 it was
``color_ready`` into the output queue's count, at -0.011 ns in the flow
before the later repairs. The top's sinks
lie 0.087 ns from the lanes' mean and the lane clock pins 0.048 ns apart,
against a goal of 0.05 ns for the lane pins that the ECO stage's
balancing steps reach; the top's tree now also balances its 23 spare
flops, which stand near the flops they serve, and a further cause was
not traced. The top's IR drop rose to 0.25%, a sixth of its share of
1.5%; its cause was not traced.

7. Failed or not checked
========================

* The sign-off command's ``record`` check failed in the trial's scratch
  run, which has no row in ``runs/signoff.csv``; it was left so, since
  the trial is not released.
* Not run, as in release 1.1: the kit's extra DRC and density rules,
  scan capture and ATPG, a flat IR-drop analysis over both levels, and
  DRC and LVS of the lanes' contents inside the top.
* The top's flow and sign-off timers disagree on slow edges into long
  wires (section 4.5); the flow's figure can read up to 0.2 ns better
  than sign-off's there, and only the paths within 0.3 ns of the clock
  are sized against it.
* The lane's spare reset in scan mode rests on the top: the lane alone
  cannot keep its spare flops out of reset during a shift, and the
  lanes' chains were not shifted through the top's netlist.
* The architecture gives about 30 clusters in the top and 16 in the
  lane; the placement needed 20 and 16 to 17, and the levels hold 21
  and 18. It also gives the straight-line reach as up to about 330 um of
  wire, where 250 um at 45 degrees is 354 um.

Note on power
=============

The power figures of this record (``power_mw``) average the whole workload
run, about 262 us, of which the fragment traffic between the bench's power
marks is 21.3 us; the rest is the APB load of the tables and lights. They
are not figures of fragment traffic. From release 2.1 sign-off judges
power over the traffic window alone (run record *Release 2.1: power
recovery on the 150 MHz grade*, section 1).
