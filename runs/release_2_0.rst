=====================================
Release 2.0: the 150 MHz speed grade
=====================================

1. Sign-off
===========

Release 2.0 of Lisbon-FLU is commit ``93437a7``. It is the same unit
closed at a 6.66 ns core clock, implemented again from RTL at both levels
as a new base layer, and signed off with the grade's own limits
(``flu_lane_150``, ``flu_top_150``). The commit was cloned into an empty
folder with an empty build folder, and ``make signoff``, ``signoff run
signoff/NAME.toml --release`` for both levels and ``make handoff`` were
run there, with no file of the checkout changed by hand.

``make signoff`` took 44 minutes at its default thread counts. The
verdict lines and the summary are listed below::

   SIGNOFF PASS flu_lane_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS flu_top_150: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat timing: 48 of 48 figures within target, 0 missed, 0 failures to run
   flat clock: 57 of 57 figures within target, 0 missed, 0 failures to run
   hold buffers: 2 of 2 levels under 10%, 0 missed, 0 failures to run
   channels: 0 missed
   scan check flu_lane: PASS 4 chains, 3394 flops with 20 spare, 10956 shifts
   scan check flu_top: PASS 6 chains, 4635 flops with 23 spare, 12675 shifts
   scan check flu_top_lanes: PASS 22 chains, 18211 flops with 103 spare, 14625 shifts
   reset check flu_reset_tb: PASS flu_top: 1952 core and 698 APB samples known, 12 colors, 3 STATUS reads known
   reset check flu_lane_reset_tb: PASS flu_lane: 1123 samples known, 12 results
   check_floorplan: 83 passed, 0 open, 0 failed
   LEF PASS flu_lane: 376 pins and 6 obstruction shapes equal
   check_spares flu_lane: 11 passed, 0 failed
   check_spares flu_top: 11 passed, 0 failed
   BASE PASS flu_lane: 119132 cells and the DEF hash match release 2.0
   BASE PASS flu_top: 151461 cells and the DEF hash match release 2.0
   Verdict: EQUIVALENT (exit 0) ... mode settled, with registers free ...
   flu_lane: 60 endpoints, 1 apart by more than 0.05 ns, 0 not in the flow's list
   flu_top: 60 endpoints, 1 apart by more than 0.05 ns, 0 not in the flow's list

Every step of the summary passed, the dealer spacing proof included. The
routed DEFs of the clean build are byte for byte those of the working
build from which the base layer records were written. The ``--release``
runs followed, each with its own output folder::

   SIGNOFF PASS flu_lane_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS flu_top_150: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` then wrote every view and checked it::

   check_handoff: 31 passed, 0 failed
   LEF PASS flu_lane: 376 pins and 6 obstruction shapes equal
   LEF PASS flu_top: 331 pins and 13 obstruction shapes equal

CI (``.ci/run`` with an empty HOME) passed 8 of 8 steps in a clean clone
of ``93437a7`` in 11 minutes, as it had on ``4375b0e``.

A first clean run, of ``4375b0e``, built byte for byte the same levels
and passed every step but two. Its top sign-off stopped at once, because
a sign-off run of an earlier clone that had not been ended was still
writing into the same output folder; run again alone in that clone it gave
``SIGNOFF PASS flu_top_150: 30 passed``. Its timer comparison failed on
three of the top's 20 worst hold endpoints that the flow's list of 400 a
group did not hold; ``93437a7`` lists 5,000 a group. Its lane's
``--release`` run passed (``SIGNOFF PASS flu_lane_150: 30 passed``).

2. Changes
==========

2.1 RTL
-------

The bench, the model and the existing test cases are release 1.3's. The
difference from release 1.3's commit in those folders is the project's
list of open items, which replaces ``signoff/pending`` and holds no row,
and the case files of the new run ``credit``::

   $ git diff --stat 98e8cd5 -- tb model tests/cases
    tb/pending                    |    5 +
    tests/cases/credit_color.hex  |  683 ++++++++++++++++++++++++++++
    tests/cases/credit_frag.hex   |  683 ++++++++++++++++++++++++++++
    tests/cases/credit_ops.hex    |  144 ++++++
    tests/cases/credit_tables.hex | 1005 +++++++++++++++++++++++++++++++++++++++++
    5 files changed, 2520 insertions(+)

Every other file of ``tb/`` equals the lock (``signoff lock``: 0 of 10
locked files missing or changed).

Every port behaves as in release 1.3 on every ``clk`` edge, and no stage
was added or removed. The changes are listed below by unit; the
specification gives them in section 11.2.

=================  ==========================================================  ===========================
Unit               Change                                                      Reason
=================  ==========================================================  ===========================
``flu_config``     FULL_SEEN as an ordinary register beside STATUS; every      Release 1.3's spare-cell
                   spare cluster tied again                                    logic returns to the RTL
``flu_frag_fifo``  Both next levels formed without ``frag_valid`` and kept as  ``frag_valid`` into
                   nets, the accept selects                                    ``frag_ready``: -0.017,
                                                                               later -0.311 ns
``flu_collector``  Next state for both values of ``color_ready``, one-hot      H2 and H3: ``color_ready``
                   read and write pointers and expected lane,                  and the read select
                   ``result_released``
``flu_dealer``     Credit test subtracts ``result_released``                   ``color_ready`` reaches no
                                                                               dealer register
``flu_lane``       Two more spare clusters (20)                                Reach on the larger outline
=================  ==========================================================  ===========================

The lane's arithmetic is release 1.3's. A carry-save form of the dot
products, the shade's first specular product and the front's N.V, with
131 more flops and 6.6% more cells, was synthesized and laid out: the
synthesis estimate's worst internal path moved from -0.047 to +0.013 ns,
but the routed lane's setup came out at +0.032 ns against +0.030 ns for
the unchanged RTL on the same flow, and the equivalence checker could not
prove the moved registers against release 1.3 in one step (no answer on
about 713 register bits). It was not taken.

2.2 Constraints and budgets
---------------------------

The core clock is 6.66 ns, and the bound on the resets and the clock
crossings 6.5 ns. The lane gives the top 5.0 ns of a link and 3.5 ns of
``rst_n`` and the scan inputs (*Lisbon-FLU partition budget*). Both levels
set a 0.6 ns transition limit in both modes, which the sign-off command
judges too.

2.3 Flow
--------

The changes to the layout scripts, each with the run that called for it,
are listed below.

=================================================  ==================================================
Change                                             Seen in
=================================================  ==================================================
Lane outline 1,393.44 x 1,277.64 um, pins placed   First placement at 54.1% on release 1.3's outline
by rule                                            (51.7% on the new one)
Lane reset budget 3.5 ns to the top                Recovery into the lane's spare flops -0.22 ns
                                                   with the reset at 5.0 ns
Synchronizer stages joined by bare wires from      Placement buffered a first stage, and scan
global placement on                                stitching stopped
Every stage held to the 0.6 ns transition limit,   Release 1.2's slow-edge sizing pass; it sized no
slow-edge sizing pass removed                      driver in either round on the first routed top
Scan enable repaired at every stage                48 lane pins at up to 0.958 ns at sign-off
Tie nets held through placement, one tie a load    25 lane and 76 top RESET_B pins at up to 1.11 ns
Routed repair keeps 0.06 ns of setup               Sign-off read 0.042 ns less than the flow
Lane tree bounded at 0.15 ns of skew               0.315 ns over the lane's sinks with a tie a load
=================================================  ==================================================

A region that held the fragment link's input registers above its south
pins, as the plan suggests, was tried on the top: it doubled the wires
through the 60 um channel between ``u_lane0`` and ``u_lane1``, because the
input register feeds both the FIFO macros and the dealer's bypass, and
global routing overflowed there at 825% of the tracks. The registers stand
by the FIFO macros, and the fragment inputs keep +0.254 (the worst input) ns at the slow
corner.

3. Worst paths
==============

The worst paths of each level at the first synthesis at 6.66 ns and at
each placement that decided something are listed below, with the slack at
the slow corner.

=============================  ========  =============================================================  ==========
Run                            Level     Worst path                                                     Slack (ns)
=============================  ========  =============================================================  ==========
First synthesis, estimate      lane      ``u_dot_lv.product_s1`` from ``bc_dir_q`` (16x16 product)      -0.047
First synthesis, estimate      top       ``u_config.u_light_norm.product`` from its multiplier          +0.22
First placement, old outline   lane      ``rst_n`` into ``u_spare_14/u_dff`` (recovery)                 -0.223
Placement, reset at 3.5 ns     lane      ``u_half.residue_s1`` into ``u_half.vh``                       +0.186
First routed top               top       ``frag_valid`` into ``u_fifo.frag_ready``                      -0.017
Routed top, FIFO select        top       ``frag_valid`` into ``u_fifo.level[8]`` (folded into adder)    -0.311
Routed top, kept candidates    top       FIFO macro read into ``u_fifo.read_data``                      +0.150
Release, routed                lane      ``u_half`` stage 1 into ``u_half.numerator_s1[44]``            +0.077
Release, routed                top       ``color_ready`` into ``u_collector.color_rgb[42]``             +0.144
=============================  ========  =============================================================  ==========

4. Flow against sign-off
========================

``make compare-timers`` lists sign-off's 20 worst setup endpoints at the
slow corner and its 20 worst hold endpoints at the fast and slow corners
for each level, beside the flow's slack at the same pins (the flow's
routed, extracted database with both corners loaded). The summary is
listed below.

=========  =======  ===========================  ======================  =========
Level      Check    Flow minus sign-off (ns)     Over 0.05 ns            Endpoints
=========  =======  ===========================  ======================  =========
flu_lane   setup    -0.064 to +0.007             1                       20
flu_lane   hold     -0.014 to +0.016             0                       40
flu_top    setup    -0.127 to +0.022             1                       20
flu_top    hold     -0.034 to +0.047             0                       40
=========  =======  ===========================  ======================  =========

Both endpoints over 0.05 ns are read worse by the flow than by sign-off:

* Lane, ``u_front.out_nv[16]`` (flow +0.082, sign-off +0.146 ns). The
  flow's path starts at ``u_front.scale_b[0][1]``, as sign-off's does,
  and runs through 40 gates; it launches at 1.407 ns and captures at
  1.260 ns with 0.065 ns of reconvergence credit. Sign-off writes no
  report of this path (its setup report holds its 10 worst), so the
  difference could be traced to the clock's share only as far as the
  flow's side.
* Top, ``u_collector.color_rgb[27]`` (flow +0.199, sign-off +0.326 ns).
  The flow's worst path into this register starts at a lane's result
  register, whose clock the flow takes from the lanes' timing view with
  the tree delay moved to the lanes' mean sink (as the top's tree is
  balanced); sign-off's worst path into it starts at ``color_ready`` and
  reads the view as written. Flat, with both levels' wires, that lane path
  keeps +0.743 ns.

The worst endpoints of both levels differ by at most 0.042 ns otherwise,
inside the flow's routed setup margin of 0.06 ns.

5. Flat timing
==============

The flat run reads both routed levels with their extracted wires, the top
and the four lanes, and times every path in both modes at the slow,
typical and fast corners. Its figures are listed below (``flat-all`` of
``make signoff``).

=======================================  ======  =======  ======  =======
Figure (ns)                              Slow    Typical  Fast    Limit
=======================================  ======  =======  ======  =======
Setup, ``func``                          0.069   1.500    2.136   0
Hold, ``func`` and ``shift``             0.275   0.164    0.087   0
Setup, ``shift``                         1.887   3.726    4.734   0
Narrowest lane link, setup               0.646   2.925    4.232   0
Narrowest lane link, hold                0.935   0.540    0.320   0
Insertion to any sink                    3.566   2.182    1.417   5.1
Skew over every core sink                0.280   0.162    0.092   0.6
Skew inside a lane, worst lane           0.142   0.092    0.051   0.3
Lane clock pins apart                    0.045   0.025    0.012   0.1
Top's sinks against the lanes' mean      0.052   0.026    0.016   0.1
=======================================  ======  =======  ======  =======

The narrowest link is ``u_lane2``'s ``res_valid`` into the dealer's
in-flight count, 1.6 mm across the band. The top's sinks arrive 0.052 ns
after the lanes' mean at the slow corner, the direction that favours the
results crossing (H3). Hold buffers take 0.67% of the lane's cell area and
1.55% of the top's, and the channels between the south lanes are 60.0 um.

6. Ports
========

The top's port paths at the slow corner, from the hand-off's SDC of the
``func`` mode with the grade's budgets (fragments 3.2 ns, colors 2.9 ns,
APB 10 ns, every other port half its clock's period), are listed below.

==========================  =============  =============
Ports                       Setup (ns)     Hold (ns)
==========================  =============  =============
Inputs, slow corner         +0.254         +0.422
Outputs, slow corner        +0.415         +0.429
Inputs, fast corner         +2.154         +0.133
Outputs, fast corner        +2.150         +0.139
==========================  =============  =============

Release 1.3's worst input, ``color_ready`` into the output queue's count
at +0.065 ns, now only selects at the collector's registers, and every
input keeps at least +0.254 ns at 0.48 ns less of a cycle.

7. Against release 1.3
======================

The figures of release 2.0 beside those of release 1.3 are listed below.
Those of release 1.3 come from its clean run (run record *Release 1.3:
FULL_SEEN by a metal-only ECO*), those of release 2.0 from the clean run
of section 1.

=========================================  ======================  ======================
Figure                                     Release 1.3             Release 2.0
=========================================  ======================  ======================
Core clock period                          7.14 ns                 6.66 ns
Setup, lane and top (sign-off)             +0.053, +0.035 ns       +0.077, +0.144 ns
Hold, lane and top (sign-off)              +0.076, +0.074 ns       +0.062, +0.070 ns
Total negative slack                       0                       0
Flat setup and hold, worst corner          +0.028, +0.089 ns       +0.069, +0.087 ns
Insertion, flat, slow                      3.653 ns                3.566 ns
Skew over every core sink, flat, slow      0.396 ns                0.280 ns
Lane clock pins apart, slow                0.048 ns                0.045 ns
Top's sinks against the lanes' mean        0.087 ns                0.052 ns
Narrowest lane link, flat, slow            +0.220 ns               +0.646 ns
Port slack at slow, in and out             +0.065, +0.533 ns       +0.254, +0.415 ns
Hold buffers, lane and top                 0.65%, 1.30%            0.67%, 1.55%
Static IR drop, lane and top               0.12%, 0.25%            0.14%, 0.16%
Cells after synthesis, lane and top        43,594, 14,450          45,197, 14,751
Lane utilization at first placement        52.1%                   51.7%
Die area, lane                             1,710,413 um2           1,780,315 um2
Die area, top                              12,113,399 um2          12,568,236 um2
Wire length, lane and top                  2.111, 3.676 m          2.107, 3.694 m
Power at the workload, a lane and top      16.8, 93.5 mW           18.3, 104.5 mW
=========================================  ======================  ======================

The top's worst path moved from the collector's read select and
``color_ready`` (+0.035 and +0.065 ns at 7.14 ns) to ``color_ready`` into
the output register (+0.144 ns at 6.66 ns), and the narrowest link from
+0.220 to +0.646 ns, although the cycle is 0.48 ns shorter. The lane's
clock tree is tighter (0.142 ns over its sinks), and every figure stays
within its limit.

8. Not checked
==============

The following were not run or not judged:

* The kit's extra DRC rules and its density rules, which the sign-off
  command leaves out of a release of over 10,000 cells, and DRC and LVS of
  the lanes' contents inside the top, which sign-off takes as signed-off
  black boxes.
* Scan capture and ATPG; the chains were shifted only.
* A flat IR-drop analysis over both levels; each level's drop is its own
  run's.
* The carry-save rework of the lane's products was laid out once and
  dropped; its equivalence with release 1.3 was not proved (section 2.1).
* The fragment link's registers stand by the FIFO macros, not by the
  south pins as the plan suggests (section 2.3).
* The floorplan check's failure on a chain that ends on a real
  synchronizer's first stage was not shown again after it learned to pass
  spare flops.
* The four mutants that survive are those of release 1.3, with the same
  arguments (run record *Surviving mutants of the bench*, section 9).

Note on power
=============

The power figures of this record (``power_mw``) average the whole workload
run, about 262 us, of which the fragment traffic between the bench's power
marks is 21.3 us; the rest is the APB load of the tables and lights. They
are not figures of fragment traffic. From release 2.1 sign-off judges
power over the traffic window alone (run record *Release 2.1: power
recovery on the 150 MHz grade*, section 1).
