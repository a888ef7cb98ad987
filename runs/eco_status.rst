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

On the working build, before the clean checkout, ``make flat-eco`` passed
36 of 36 timing and 57 of 57 clock figures, both hold-buffer levels and
the channels, ``make scan-check-eco`` shifted all 22 chains, and
``make reset-check-eco`` passed both four-state benches on the patched
RTL. The bench, coverage and mutant checks of the patched copy passed
(29 of 30 caught over all modules, 20 of 20 in control logic; survivor 21
of release 1.0 remains), and so did gate simulation (18 of 18).

5. Release run
==============

To be completed from the clean checkout.

6. Before and after
===================

To be completed from the clean checkout.

7. Failed or not checked
========================

To be completed from the clean checkout.
