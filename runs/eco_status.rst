==========================================
Release 1.1: STATUS register by ECO
==========================================

1. Change
=========

Release 1.1 adds the read-only STATUS register at 0x0004 (*Lisbon-FLU
ports and registers*, section 2.1) to the routed top of release 1.0, as
an ECO. The method is given in section 9 of the specification. This
record gives the edit, its runs and the figures before and after it.

``make eco`` applied ``eco/status_model.patch``, ``eco/status_rtl.patch``
and ``eco/status_tb.patch`` to a copy under ``build/eco/src``, synthesized
the patched top for equivalence (14,263 cells, against 14,154 in release
1.0, because a new synthesis builds the read select afresh) and the
edit's module alone, and ran the ECO stage on ``build/flu_top/final.odb``
after checking that the release DEF has the hash of the release run.

2. The edit
===========

The edit's module synthesized to 97 cells of 896 um2. Six of them are
buffers that synthesis put between read data bits [3:1] and [15:13] and
their D inputs, where STATUS reads 0; the ECO stage leaves those six D
inputs on their release nets and adds no buffer, so the edit is 91 gates.
Seven ``a21o``, six ``o21ai`` and three other gates form the last stage of
the read select on the other 16 bits, and a ``nor2b`` clears the error
bit. The ECO stage's record (``reports/11_status_edit.txt``) and sign-off's
frozen check give the figures below.

==========================================  ==========  ===========
Figure                                      ECO stage   Sign-off
==========================================  ==========  ===========
Gates of the edit                           91
Repair buffers on the edit's nets           26
Cells added                                 117         117
Release cells removed, resized, moved       0           0, 0, 0
Release nets whose pins changed             54
New nets                                    117
Nets routed again                           171         435
Fill cells removed and put back             4,450
==========================================  ==========  ===========

The 54 release nets are the outputs of the 37 registers that the edit
reads (the FIFO's level, skid count and read pipeline flags, the dealer's
credit count, the collector's output valid and ``color_valid``, the
access state, direction and address) and the 17 nets that the D inputs of
16 read data bits and of the error bit were on. Sign-off counts 435 nets
with new wires: the 171 of the edit and 264 neighbours that the detailed
router re-wired, in the ECO's three routing rounds, to clear its own
violations around the new wires. Four of these are clock nets
(``clknet_11_3_0_clk``, ``clknet_11_5_0_clk`` and two leaf nets). The
clock tree's cells, places and sinks are unchanged, and the frozen check
passes on it, but the lane clock pins now lie 0.022 ns apart at the slow
corner, against 0.016 ns in release 1.0.

The goals of the ECO's configuration were set from the edit's size
before its whole run: at most 128 cells added (the 91 gates and one
repair buffer for each of the 37 registers whose outputs now also run to
the edit) and at most 513 nets routed again (three times the edit's 171
nets, because trials of the same edit re-wired 1.2 to 1.6 neighbours for
each of its nets).

3. Placement and timing
=======================

The first placement put every new cell at the mean of the pins on its
nets. Chains of new cells between the FIFO, the dealer and the register
access then spread evenly over a millimetre, with a gate of the smallest
size on each long wire, and the first route missed setup by 2.4 ns. A
second version averaged over every pin of a source net, which reach far
from the register, and missed by 4.4 ns after buffering 184 nets. The
stage now places a cell that touches a release net at the mean of the
drivers of those nets, so the counts are added beside their registers
and the last stage of the read select beside the read data register, and
a cell on new nets alone between its neighbours. Where that place lies
over a macro or a halo, the fill is removed around it in a growing window
until the nearest rows hold three times the cell's area.

The three rounds of the run of record ended as below. The first repair
works on wires estimated from the placement, and the edit's long wires
came out slower once routed::

   ECO: 91 cells in the edit netlist, 6 register inputs left as they are
   ECO: 91 cells added, 17 register inputs taken over
   ECO: round 1 starts at setup -0.732 ns, hold 0.048 ns
   ECO: round 2 starts at setup 0.042 ns, hold 0.048 ns

A run that stopped at any positive slack ended at +0.042 ns on an edit
path, where a ``nand3_1`` drove 0.20 pF of wire. Release 1.0's sign-off
read setup 0.023 ns below the flow's figure, so the repair on extracted
wires now aims at 0.15 ns and the stage repeats until setup reaches
0.08 ns. The run of record ends at +0.120 ns and hold +0.078 ns in the
flow, where the worst path is again the release's own in the collector.
Keeping 0.8 ns in hand in the first repair, to cover the gap between
estimated and routed wires, ended the first round at -0.896 ns and was
dropped. A limit of 300 um on the new wires' length buffered 70 nets with
155 cells and still missed by 0.75 ns after the first round, and was
dropped too.

Repair first moved one release buffer (``rebuffer2044``) by one site to
shorten a new wire, which the frozen check failed. Both repairs now run
without cell moves, and every release cell and net is marked untouchable
during repair, except the nets that the edit touches.

4. Checks in the working build
==============================

Before the clean checkout, the working build ran every check of the
ECO's configuration but the function and project groups on the final
edit (``--only logic,timing,layout,goals``, with the goals on the bench's
figures left unmeasured), and every one passed with the figures of
section 6. ``make flat-eco`` and ``make scan-check-eco`` passed there
too. An earlier edit of 97 gates, before the six pass-through buffers
were dropped, had passed the same checks but the macro check. Its run of
the kit's DRC and LVS decks, which without the levels check read the
lanes' contents as well, was stopped unfinished after about 70 minutes,
when the edit changed. That DRC was run on the final edit after the
release run (section 7).

5. Release run
==============

Commit ``4c264d6`` was cloned into an empty folder with an empty build
folder, and the sequence below was run there in this order, with no file
of the checkout changed by hand. The first commit of the clone was
``bd0cd6e``, and the clone was brought to ``4c264d6`` while ``make
signoff`` was still signing off the lane; the commits between them change
only the ECO stage and the ECO's configuration, which ``make signoff``
does not read.

=============================================  ==========  ===========================================
Step                                           Minutes     Result
=============================================  ==========  ===========================================
``make signoff``                               47          SIGNOFF PASS at both levels, every own
                                                           check passes
``make signoff-eco``                           21          SIGNOFF PASS, flat, scan and reset checks
                                                           pass
Release run of the ECO                         14          SIGNOFF PASS
``make handoff-eco``                           3           31 of 31 checks of each hand-off, the
                                                           abstracts equal
=============================================  ==========  ===========================================

The routed DEFs of both levels that ``make signoff`` built are byte for
byte those of release 1.0 (top ``ebec31f1...``, the hash in
``eco/release_1_0.sha256``, which the ECO stage checked before it ran).
The ECO's DEF has the same hash as the working build's (``296159d7...``).
The verdict lines are listed below::

   SIGNOFF PASS flu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS flu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS flu_top_eco: 31 passed; not applicable: rebuilt, faults, record
   flat timing: 36 of 36 figures within target, 0 missed, 0 failures to run
   flat clock: 57 of 57 figures within target, 0 missed, 0 failures to run
   hold buffers: 2 of 2 levels under 10%, 0 missed, 0 failures to run
   scan check flu_top: PASS 6 chains, 4554 flops, 12454 shifts
   reset check flu_reset_tb: PASS flu_top: 1480 core and 529 APB samples known, 12 colors
   SIGNOFF PASS flu_top_eco: 32 passed; not applicable: rebuilt, faults
   check_handoff: 31 passed, 0 failed
   LEF PASS flu_top: 331 pins and 13 obstruction shapes equal

The release run of the ECO is ``signoff run signoff/flu_top_eco.toml
--release``. The first of the three ECO verdicts above is the whole run
with ``--record``,
which wrote the ECO's rows of ``runs/signoff.csv``; the release run then
passed the record check against them. In the whole run, equivalence with
the patched RTL synthesized again passed, the frozen check passed on
ports, pins, pin order, outline, placement and clock tree, and the goals
passed (117 cells added of 128, 435 nets routed again of 513). The
patched bench's nine runs passed on the RTL and in gate simulation (18 of
18), coverage passed, and the mutant draws caught 29 of 30 over all
modules and 20 of 20 in control logic; the one survivor is release 1.0's
survivor 21 of the APB reset synchronizer. ``make signoff``'s lane run
left the three lane survivors 14, 15 and 108, with 7 and 96 caught.

6. Before and after
===================

The figures of release 1.0 and of release 1.1 are listed below, from the
whole sign-off runs and ``make flat-all`` and ``make flat-eco`` of the
clean checkout. Slack is the worst over both modes and all three corners.

==========================================  ============  ============
Figure                                      Release 1.0   Release 1.1
==========================================  ============  ============
Top setup slack (ns)                        0.096         0.084
Top hold slack (ns)                         0.076         0.076
Top total negative slack (ns)               0             0
Top port paths at slow, in / out (ns)       0.256, 0.375  0.223, 0.379
Flat setup, slow (ns)                       0.032         0.032
Flat hold, fast (ns)                        0.085         0.085
Flat insertion, slow (ns)                   3.710         3.711
Flat skew, slow (ns)                        0.325         0.325
Lane clock pins apart, slow (ns)            0.016         0.022
Top sinks against the lanes' mean (ns)      0.016         0.017
Hold buffers of the top's cell area         1.36%         1.36%
Top static IR drop                          0.21%         0.21%
DRC and LVS of the top                      clean         clean
Top cell area (um2)                         482,616       483,741
Top die (um2)                               12,113,399    12,113,399
==========================================  ============  ============

The top's worst setup path is the broadcast from ``u_broadcast.bc_color``
into ``u_lane2`` in both releases. Its net is unchanged. The router
re-wired the clock nets ``clknet_11_3_0_clk`` and ``clknet_11_5_0_clk`` as
neighbours of new wires, which moved the lane clock pins 0.006 ns further
apart and took 0.012 ns from that path. The input port paths lost
0.033 ns, because the written constraints count port delays from the
reference register's clock arrival, which moved with the same nets.

7. Failed or not checked
========================

Trial runs that failed are described in section 3: two placements that
missed setup by 2.4 and 4.4 ns, a run that stopped at +0.042 ns, a first
repair with 0.8 ns in hand, a wire length limit, and a repair that moved a
release buffer, which the frozen check failed.

Not checked: the router's re-wiring of neighbouring nets is not held
back. The closing notes of the sign-off command describe making held nets
special in a scratch session and splicing the changed nets' wires into
the DEF, which was not tried. The top's abstract changed in the antenna
figures of ``scan_mode``, whose net was re-wired. The strict antenna deck,
run on the ECO's GDS after the release run, found no net over its limit
(run record *Strict antenna check of the top's GDS*, section 3). The mutant draws fell on no line
of the STATUS logic; the STATUS cases were seen to fail on faults planted
by hand (the bench's README lists them), except two that no port test
can see: IDLE without its ``color_valid`` term, which differs from the
output register's valid only during a core reset, when every access ends
with ``apb_slverr``, and a STATUS value taken one ``clk`` edge late, since
the edge on which the core takes a request is not visible at the ports.
After the release run, the kit's DRC deck was run on the ECO's top with
the lanes' contents in place (``signoff run signoff/flu_top_eco.toml
--only drc``, which without the levels check does not take the lane as a
signed-off black box; 67 minutes). One rule failed::

   fail rule/metal1_pin_Offgrid: 10240 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (1268.72, 2495.46) in flu_top, ...

The items fall 2,560 in each lane, at the same places in each. The one
traced, at (1,248.72, 327.10) um in ``u_lane3``, lies inside the FR table,
a kit SRAM, at an x of 1,268.721 um, on a 1 nm grid. Sign-off does not
check inside the kit's macros where they stand in a level's own layout,
which is why neither level's run reports them; nested in the lane cell
they are read as the lane's shapes. The other rules of the deck passed.
The lane is unchanged, so release 1.0 holds the same shapes. The kit's
extra DRC and density rules, scan capture and ATPG, and LVS of the lanes'
contents inside the top were not run, as in release 1.0.
