============================
Lisbon-FLU integration notes
============================

1. Block
========

Lisbon-FLU is delivered to the chip as one hardened block, ``flu_top``, a
4,261.44 x 2,842.56 um rectangle in IHP SG13G2 whose north-east corner is
kept clear for the texture unit. The block holds four routed copies of the
lighting lane ``flu_lane``, the top logic and 20 SRAM macros. It has one
supply pair (``VDD``, ``VSS``), two asynchronous clocks (``clk`` at
140 MHz and ``pclk`` at 50 MHz) and one reset for each clock. The function
of every port and register is given in *Lisbon-FLU ports and registers*,
and the floorplan in *Lisbon-FLU fragment lighting unit*, section 7.

The signal pins lie on four edges, as listed below. Coordinates are in um
from the block's south-west corner, read from the abstract of the
hand-off (``lef/flu_top.lef``).

==========================================  ============================  ================  ==================================
Group                                       Edge                          Layers            Place (um)
==========================================  ============================  ================  ==================================
Fragment link                               South                         Metal2, Metal4    x 1,415.90 to 1,446.82
Color link                                  West edge of the corner       Metal3            x 2,556.48, y 1,461.08 to 1,625.08
APB, ``clk``, ``pclk``, resets              West, at the band             Metal3, Metal5    y 1,271.24 to 1,571.32
Test                                        North                         Metal2, Metal4    x 1,447.10 to 2,556.10
Supplies                                    West and east (section 6)     TopMetal2         every strap
==========================================  ============================  ================  ==================================

2. Delivered views
==================

2.1 Contents
------------

``make handoff`` reads the routed levels and the flat clock reports as
they stand and writes the views into ``build/handoff`` (``HANDOFF`` names
another folder). It never starts the flow, and it fails on a missing input
or a failed check of the views. The views are listed below. The corners
are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C,
with the SRAM models at -55 C).

===========  ==============================================  ==================================================
Folder       Files                                           Content
===========  ==============================================  ==================================================
``gds``      ``flu_lane.gds``, ``flu_top.gds``               Routed streams. The top's holds the lane, the
                                                             cells and the SRAM macros.
``lef``      ``flu_lane.lef``, ``flu_top.lef``               Abstracts of both levels
``lib``      ``flu_lane_{slow,typ,fast}.lib``,               Timing models of both levels at three corners
             ``flu_top_{slow,typ,fast}.lib``
``netlist``  ``flu_top.v``, ``flu_top_power.v``              Routed netlists of both levels in one file, the
                                                             lane module once, without and with supply pins
``spef``     ``flu_lane_{slow,typ,fast}.spef``,              Parasitics. The lane's file serves each of the
             ``flu_top_{slow,typ,fast}.spef``                four instances.
``sdc``      ``flu_top_func.sdc``, ``flu_top_shift.sdc``     Constraints of each mode with every delay as a
                                                             number (section 4.2)
``clock``    ``clock_{slow,typ,fast}.rpt``                   Flat clock reports (section 3.2)
(top)        ``inputs.sha256``, ``views.sha256``             Hashes of the inputs and of the views
===========  ==============================================  ==================================================

Each SPEF is one nominal extraction, used as it is for the typical corner
and with its capacitance scaled by 1.12 for the slow corner and 0.88 for
the fast corner. The Liberty views were written without the
``set_driving_cell`` lines, so that no driver is counted into the port
arcs. ``views.sha256`` is written only once all 31 checks of the views
have passed, as they did on the routed levels of record.

2.2 Estimates
-------------

The figures that rest on an abstract are estimates, and are marked so in
this document. They are listed below. No figure rests on a typical-only
model, because the kit has slow, typical and fast models of every cell and
SRAM macro used.

==========================================  ==================================================
Figure                                      Reason
==========================================  ==================================================
Every arc of the Liberty views              Abstract timing models. The top's models also
                                            leave out the bounds between ``clk`` and ``pclk``.
Port slack of the lane scan ports           Timed through the lane's Liberty view
Static IR drop of the top                   Lanes taken as blocks
Static IR drop of the unit                  Sum of the two levels, not a flat analysis
==========================================  ==================================================

2.3 Layout of record
--------------------

The views come from the routed levels of record on the 52% outline, a lane
of 1,367.04 x 1,251.18 um and a top die of 4,261.44 x 2,842.56 um
(*Closure on the 52% outline*, section 1). The whole sign-off runs, the
flat checks, the scan shift simulation and the hand-off read the same
routed databases of both levels, and the view files are named by their
place in the hand-off folder.

Both levels end in SIGNOFF PASS. The figures of the two whole sign-off
runs and of ``make hold-buffers`` are listed below (*Closure on the 52%
outline*, section 3, read from ``build/signoff_lane/report.json`` and
``build/signoff_top/report.json``).

==========  ==============  ==========  ==========  ==============  ===============
Level       Checks passed   Setup (ns)  Hold (ns)   Static IR drop  Hold buffers
                                                                    (of cell area)
==========  ==============  ==========  ==========  ==============  ===============
flu_lane    29              0.041       0.077       0.18%           0.75%
flu_top     30              0.096       0.076       0.21%           1.36%
==========  ==============  ==========  ==========  ==============  ===============

Setup and hold are the worst slack over both modes and all three corners,
and the IR drop is that of the worse supply net (section 6.3). Checks that
do not apply to a level are not counted. The top's sign-off times the
lanes by their Liberty views, and section 4.4 gives the flat figures.

3. Clocks
=========

3.1 Clock entry
---------------

Both clocks enter on the west edge at the band of top logic, each on one
Metal3 pin. ``clk`` runs on a trunk of ``sg13g2_buf_16`` along the band
and the corridor to the four lane clock pins, the top's flops and the FIFO
macros. ``pclk`` clocks only the APB slave in the top. The entry is listed
below, from ``lef/flu_top.lef``.

=========  =====================  ===============  ================  =======
Clock      Pin, y (um)            ``func`` period  ``shift`` period  Sinks
=========  =====================  ===============  ================  =======
``clk``    1,571.12 to 1,571.32   7.14 ns          40 ns             17,982
``pclk``   1,508.96 to 1,509.16   20 ns            40 ns             92
=========  =====================  ===============  ================  =======

The clocks are asynchronous. Every path between them is bounded at 7.0 ns
and has no hold check, because each signal that crosses passes a two-flop
synchronizer or is held stable by the handshake.

3.2 Latency inside the unit
---------------------------

The latency below counts from the block's ``clk`` pin to every flop and
SRAM clock pin, flat over both levels with extracted parasitics and the 5%
derates. Insertion is the latest late arrival of a group. The mean is the
average over the group of each sink's early and late arrival. The figures
are listed below in ns, read from ``build/flat/clock_slow.rpt``,
``clock_typ.rpt`` and ``clock_fast.rpt`` (``make flat-clock``). The slow
and fast reports are copied into the hand-off as ``clock/``.

==================  =====  ==========  ========  ==========  ========  ==========  ========
Group               Sinks  Insertion,  Mean,     Insertion,  Mean,     Insertion,  Mean,
                           slow        slow      typical     typical   fast        fast
==================  =====  ==========  ========  ==========  ========  ==========  ========
``u_lane0`` flops   3,374  3.604       3.390     2.218       2.087     1.445       1.362
``u_lane0`` tables  4      3.404       3.222     2.089       1.976     1.367       1.292
``u_lane1`` flops   3,374  3.604       3.390     2.217       2.086     1.442       1.359
``u_lane1`` tables  4      3.404       3.222     2.088       1.975     1.364       1.289
``u_lane2`` flops   3,374  3.619       3.404     2.223       2.092     1.443       1.361
``u_lane2`` tables  4      3.419       3.236     2.094       1.981     1.365       1.290
``u_lane3`` flops   3,374  3.622       3.407     2.229       2.097     1.451       1.369
``u_lane3`` tables  4      3.423       3.240     2.100       1.987     1.373       1.298
Top flops           4,462  3.710       3.414     2.272       2.091     1.471       1.359
FIFO macros         8      3.560       3.342     2.174       2.035     1.413       1.319
==================  =====  ==========  ========  ==========  ========  ==========  ========

The totals of the same reports are compared below with the limits of the
specification and their shares. All 57 figures that the run judges were
within their limits.

=====================================  ======  =======  ======  ========
Figure (ns)                            Slow    Typical  Fast    Limit
=====================================  ======  =======  ======  ========
Insertion to any sink                  3.710   2.272    1.471   5.1
Skew over all sinks                    0.325   0.199    0.119   0.6
Skew inside a lane (worst lane)        0.225   0.146    0.091   0.3
Spread of the four lane clock pins     0.016   0.012    0.009   0.1
Top sinks against the lanes' mean      0.016   0.001    0.004   0.1
=====================================  ======  =======  ======  ========

``pclk`` reaches the 92 flops of the APB slave with a mean of 0.618 ns
and an insertion of 0.654 ns at the slow corner, and 0.255 ns and
0.269 ns at the fast corner (the routed top alone,
``build/flu_top/reports/10_final_clock.txt``).

3.3 Chip clock tree
-------------------

The port budgets of section 4 count from the clock arrival at the
reference registers of section 4.2, which lie nearest the mean arrival at
the top's own registers. On ``clk`` that mean is 3.414 ns (slow) and
1.359 ns (fast) after the pin, and on ``pclk`` 0.618 ns and 0.255 ns. The
chip's tree must therefore reach the unit's clock pins that much earlier
than the chip registers that drive or capture the fragment, color and APB
links, so that those registers and the unit's port registers are clocked
together. The balance must hold at both corners. At the fast corner the
unit's inputs keep 0.112 ns of hold slack and its outputs 0.125 ns
(section 4.3). A chip register that launches into the unit earlier than
the reference by more than that slack plus its own clock-to-output and
wire delay breaks hold. So does a capturing register that is clocked later
than the reference by more than the slack plus the wire delay, less its
own hold time.

The insertion inside the unit (3.710 ns at the slow corner) meets the
5.1 ns limit alone, and the chip's own latency up to the pins comes on top
of it.

A tree builder that reads the Liberty views finds this latency as the
clock-tree-path arcs of ``clk`` and ``pclk``. They are estimates and
differ from the flat figures, which are the ones to balance against. Their
values at zero input slew (rising edge) are listed below, from
``lib/flu_top_*.lib``.

=========  ========  ==================  ==================
Clock      Corner    Min path (ns)       Max path (ns)
=========  ========  ==================  ==================
``clk``    slow      3.077 (estimate)    3.401 (estimate)
``clk``    typical   1.891 (estimate)    2.089 (estimate)
``clk``    fast      1.241 (estimate)    1.360 (estimate)
``pclk``   slow      0.465 (estimate)    0.473 (estimate)
``pclk``   typical   0.298 (estimate)    0.302 (estimate)
``pclk``   fast      0.207 (estimate)    0.210 (estimate)
=========  ========  ==================  ==================

4. Port timing
==============

4.1 Budgets
-----------

The budgets of the specification are the chip's share of each port path.
For an input, the chip's register, its clock-to-output delay and the wire
must deliver the data no earlier than the reference arrival and no later
than the maximum below. For an output, the wire and the setup of the chip's
capturing register may take at most the maximum. Every input is driven by
``sg13g2_buf_4`` and every output is loaded with 20 fF. The budgets are
listed below, from ``constraints/flu_top.sdc``.

===============  ===============================================  ======  =========  ==========  =====
Group            Ports                                            Clock   ``func``   ``shift``   Min
                                                                          max (ns)   max (ns)    (ns)
===============  ===============================================  ======  =========  ==========  =====
Fragment link    ``frag_valid``, ``frag_quat[63:0]``,             clk     3.2        10.0        0.0
                 ``frag_view[47:0]``, ``frag_tag[15:0]`` in,
                 ``frag_ready`` out
Color link       ``color_ready`` in, ``color_valid``,             clk     2.9        10.0        0.0
                 ``color_rgb[47:0]``, ``color_tag[15:0]`` out
APB              ``apb_addr[13:0]``, ``apb_sel``,                 pclk    10.0       10.0        0.0
                 ``apb_enable``, ``apb_write``,
                 ``apb_wdata[31:0]`` in,
                 ``apb_rdata[31:0]``, ``apb_ready``,
                 ``apb_slverr`` out
Test controls    ``scan_mode``, ``scan_en`` in                    clk     3.57       10.0        0.0
Core chains      ``scan_in[20:0]`` in, ``scan_out[20:0]`` out     clk     3.57       10.0        0.0
APB chain        ``scan_in[21]`` in, ``scan_out[21]`` out         pclk    10.0       10.0        0.0
===============  ===============================================  ======  =========  ==========  =====

The test budgets are half the period in ``func`` (3.57 ns on ``clk``,
10 ns on ``pclk``). ``rst_n`` and ``presetn`` are not timed against a
clock. Each is bounded at 7.0 ns from its pin, with clock latency ignored,
and has no hold check, because it is asserted asynchronously and released
through a synchronizer.

4.2 Written constraints
-----------------------

The source constraints choose their reference register by a query on the
routed layout. The files in ``sdc/`` hold the result as plain numbers, and
need neither the source file nor any procedure of the sign-off command.
Every port delay is written with ``-reference_pin``, so it counts from the
clock arrival at one named register of the top. That register is the top
register on its clock whose arrival lies nearest the mean arrival of the
top's own registers at both corners. On the routed levels of record it is
``u_collector.g_entry[18].data[10]$_DFF_P_/CLK`` for ``clk`` (240 ports)
and ``u_apb.hold_addr[10]$_DFFE_PP_/CLK`` for ``pclk`` (85 ports). The
name can change with every routing of the top. Each file also holds the
clocks, uncertainty (0.2 ns setup, 0.05 ns hold), the 5% derates, the case
analysis of ``scan_mode`` and ``scan_en``, the drivers, the loads and the
bounds of section 4.1.

The driver lines name the slow cell library
(``-library sg13g2_stdcell_slow_1p08V_125C``), so a session that reads a
written file must have loaded that library, also when it times only the
fast corner.

The hand-off times the layout once on the source constraints and once on
each written file alone, and the slack of both sessions agreed in every
figure of section 4.3.

4.3 Port slack
--------------

The worst slack over all input ports and over all output ports of the
routed top is listed below, in ns, with the lanes timed by their Liberty
views. Fragment, color and APB paths end at registers of the top. The
hand-off's sessions time the slow and fast corners, and the figures are
read from its ``reports/sdc_func_source.slack`` and
``reports/sdc_shift_source.slack``.

=======  ======  ============  =============  ============  =============
Mode     Corner  Input setup   Output setup   Input hold    Output hold
=======  ======  ============  =============  ============  =============
func     slow    0.256         0.375          0.454         0.414
func     fast    2.290         2.283          0.112         0.125
shift    slow    4.133         26.805         0.454         0.414
shift    fast    5.905         28.713         0.112         0.125
=======  ======  ============  =============  ============  =============

Where the worst path runs through a lane's chain ports, the figure rests on
the lane's Liberty view and is an estimate. Section 4.4 gives the flat
figures of the same paths.

4.4 Flat timing
---------------

``make flat-timing`` reads the routed netlists and parasitics of the top
and of the four lanes into one session for each mode and corner, with the
source constraints of the top. Setup and hold were met in both modes at
all three corners, and the total negative slack was 0 in every session
(*Closure on the 52% outline*, section 3). The worst slack over all paths
and over the paths that cross a lane boundary is listed below, in ns, from
``build/flat/timing_*.rpt``.

=======  =======  ======  ======  ===============  ==============
Mode     Corner   Setup   Hold    Setup across a   Hold across a
                                  lane boundary    lane boundary
=======  =======  ======  ======  ===============  ==============
func     slow     0.032   0.242   0.220            0.789
func     typical  1.612   0.161   1.669            0.451
func     fast     2.283   0.085   2.283            0.262
shift    slow     4.133   0.242   26.794           0.789
shift    typical  5.270   0.161   28.099           0.451
shift    fast     5.905   0.085   28.713           0.262
=======  =======  ======  ======  ===============  ==============

The worst setup path at the slow corner lies inside the lanes
(``u_dot_lv`` to ``u_half``). The narrowest crossing there runs from a
lane's color result register to the top's output queue.

5. Resets
=========

5.1 Reset behaviour
-------------------

Each reset is active low, asserted asynchronously and released through a
synchronizer in its own clock domain. The two may be asserted and released
in any order, and each then behaves as if alone. Both must be asserted at
power-up. ``pclk`` may start after the core has left its reset. Until the
first access the core works with the reset configuration. What each
clears is listed below, from *Lisbon-FLU ports and registers*, section 6.

=============  ======  ==================================================  ==============================
Reset          Clock   Clears                                              Keeps
=============  ======  ==================================================  ==============================
``rst_n``      clk     FIFO, lanes and output queue. CTRL and the light    Table contents
                       registers return to 0. Sets the error flag in the
                       ``pclk`` domain.
``presetn``    pclk    The APB state machine and the request. A request    Every core register
                       that the core's synchronizer has sampled before
                       ``presetn`` asserts is still taken, so a write is
                       applied whole and a STATUS read clears FULL_SEEN.
                       A request cut before that is dropped.
=============  ======  ==================================================  ==============================

The assertion of ``rst_n`` forces ``frag_ready`` and ``color_valid`` low at
once. Every other core register is reset synchronously on a later ``clk``
edge, so ``clk`` must run while ``rst_n`` is low. In the four-state reset
check every control output was known from the third ``clk`` edge of the
reset onward (*Control outputs after reset*). Table contents are undefined
after power-up, so every table must be loaded before the first fragment. A
table write reaches all four lanes at once.

5.2 First access after a reset
------------------------------

The first access that the chip may make after each reset is listed below.
``T`` is the release of the reset, and cycles are ``pclk`` cycles.

==============  ================  ==============================================================
Reset           Port              First access
==============  ================  ==============================================================
``rst_n``       Fragment link     On the first ``clk`` edge with ``frag_valid`` and ``frag_ready``
                                  high, at the earliest the fifth ``clk`` edge after T.
``rst_n``       Color link        Fragments accepted before the reset return no color.
                                  ``color_valid`` is low during the reset.
``rst_n``       APB               With no access pending, the flag clears by T + 3 and an access
                                  that starts after T + 8 ends normally. One that starts earlier
                                  may end with ``apb_slverr``. An access pending at the reset ends
                                  with ``apb_slverr``. An access that starts while the flag is set
                                  ends with ``apb_slverr`` and moves the clear to its end, and
                                  T + 3 and T + 8 then count from that end. An APB reset during
                                  the core reset moves T to its own release.
``rst_n``       Registers         CTRL and the lights read 0, so no light is enabled and every
                                  color is 0 until they are written. A table write that met the
                                  reset may or may not have been applied.
``presetn``     APB               An access may start in the first ``pclk`` cycle after T. It
                                  waits with ``apb_ready`` low until the core's acknowledge is
                                  low. A request that the core's synchronizer has sampled before
                                  ``presetn`` asserts is still taken, so a write is applied whole
                                  and a STATUS read clears FULL_SEEN. A request cut before that
                                  is dropped.
==============  ================  ==============================================================

Note that a write to CTRL, a light or a table drains the unit and waits for
space in the output queue, so ``apb_ready`` stays low while ``color_ready``
is low and the unit holds more than 33 fragments (*Lisbon-FLU ports and
registers*, section 4). An APB master must not wait on such a write while
it holds the color link stalled.

6. Power
========

6.1 Supply pins and grid
------------------------

The unit has one supply domain with the nets ``VDD`` and ``VSS``. The
grid of each level is listed below, from ``flow/flu_top.tcl``,
``flow/3_pdn_top.tcl`` and the delivered abstracts.

============  =================  =======================================================
Level         Layer              Straps
============  =================  =======================================================
Top pins      TopMetal2          Horizontal, 4.0 um wide, 60 um pitch for each net, the
                                 nets interleaved 30 um apart. South of y = 1,421.28 um,
                                 23 ``VDD`` and 24 ``VSS`` straps cross from the west
                                 edge to the east edge. North of it, 24 ``VDD`` and 23
                                 ``VSS`` straps run from the west edge to x = 2,554.48 um.
Top logic     TopMetal1          Vertical, 2.2 um wide, 75.6 um pitch. They tie the
                                 northern straps to the southern ones.
Top logic     Metal1             Rails, 0.44 um
FIFO macros   Metal5             3.0 um wide, 20 um pitch, joined to TopMetal1
Lane pins     TopMetal1          Vertical, 2.2 um wide, 75.6 um pitch, 18 ``VDD`` and 18
                                 ``VSS`` in each lane, joined to the TopMetal2 straps
                                 that cross the lane
============  =================  =======================================================

6.2 Chip connection
-------------------

The TopMetal2 straps are the block's only supply pins, and the abstract
also gives a 2 um piece of each strap at every die edge that it reaches.
The chip's grid must join every strap of both nets at the west edge, and
the straps south of y = 1,421.28 um also at the east edge. The northern
straps end 2 um short of the blocked corner and are fed from the west edge
alone. The top's sign-off takes every strap as an ideal supply along its
whole length, so the drop along the straps and in the chip's grid up to
them is not within the unit's figures and must be held by the chip.

6.3 Static IR drop
------------------

The IR-drop limit of 3% is split into 1.5% in the lane and 1.5% in the
top, because the drops of the two levels add. The figures of the whole
sign-off runs, static with ideal supplies at each level's own pins, are
listed below (*Closure on the 52% outline*, section 3, read from
``build/signoff_lane/report.json`` and ``build/signoff_top/report.json``).

===========  ======  ========  ====================  =======================
Level        Share   Net       Drop                  Worst point (um, in
                                                     the level's own frame)
===========  ======  ========  ====================  =======================
flu_lane     1.5%    ``VDD``   0.142% (1.70 mV)      352.3, 1,232.5
flu_lane             ``VSS``   0.183% (2.20 mV)      356.1, 1,235.9
flu_top      1.5%    ``VDD``   0.209% (2.51 mV)      2,210.9, 1,285.0
                               (estimate)
flu_top              ``VSS``   0.161% (1.93 mV)      1,434.8, 41.2
                               (estimate)
Sum          3%      ``VDD``   0.351% (estimate)
Sum                  ``VSS``   0.344% (estimate)
===========  ======  ========  ====================  =======================

The sum adds the worst point of each level, which need not lie in the same
place, so it bounds the unit's drop from above. No flat analysis of both
levels was run.

7. Blocked corner
=================

The north-east corner belongs to the texture unit. Nothing of the unit is
placed or routed there. Its place in the die and its treatment are listed
below, from ``build/flu_top/final.def``, the hand-off's abstract and the
top's GDS.

=========================  ============================================================
Item                       Value
=========================  ============================================================
Die                        x 0 to 4,261.44 um, y 0 to 2,842.56 um
Corner                     x 2,556.48 to 4,261.44 um, y 1,421.28 to 2,842.56 um
                           (1,704.96 x 1,421.28 um)
Layout                     Placement blockage, and routing obstructions on Metal1 to
                           TopMetal2. On Metal3 the obstruction starts 0.42 um east of
                           the edge, so that wires can end on the color pins.
Supply straps              End at x = 2,554.48 um
GDS                        No shape more than 1 um inside the corner's edges, except
                           on the boundary layer
Abstract                   Obstructed on every routing layer over the whole block,
                           the corner included, except the pin-access strip
Pin-access strip           Open on Metal2 and Metal3, x 2,556.48 to 2,576.48 um,
                           y 1,451.08 to 1,635.08 um
Color pins                 Metal3, 0.2 x 1.0 um, ending on the corner's west edge at
                           2.52 um pitch, from the south: ``color_valid`` (y 1,461.08),
                           ``color_ready``, ``color_tag[15:0]``, ``color_rgb[47:0]``
                           (up to y 1,625.08)
=========================  ============================================================

The strip lies along the corner's west edge and runs over the span of the
color pins and 10 um beyond each end, so a chip router can reach every
color pin from the corner on Metal2 and Metal3. The texture unit's own
abstract must leave the strip clear on those two layers. Outside the strip
the corner stays obstructed on all seven routing layers, and the abstract
is the whole rectangle, so the chip's floorplan must allow the texture
unit to overlap the block's abstract in the corner. The hand-off checks
that the strip is open on Metal2 and Metal3 and touches every color pin,
and that the rest of the corner and the top's own area are obstructed
(*Hand-off checks seen failing*, section 3). No chip-level route to the
color pins through the strip was tried.

The GDS row comes from a region query of ``gds/flu_top.gds`` in KLayout.

8. Test
=======

8.1 Modes
---------

The unit is fully scanned, with ``sg13g2_slgcp_1`` clock gates whose test
enable is ``scan_en``. The test ports stand on the north edge. The two
timed modes are listed below.

=========  =============  ===========  ========  =========  ========================
Mode       ``scan_mode``  ``scan_en``  ``clk``   ``pclk``   Reset pins
=========  =============  ===========  ========  =========  ========================
func       0              0            7.14 ns   20 ns      Through the synchronizers
shift      1              1            40 ns     40 ns      Held high by the tester
=========  =============  ===========  ========  =========  ========================

In ``shift`` the reset pins bypass both synchronizers and drive the
asynchronous resets directly, so the tester must hold ``rst_n`` and
``presetn`` high while the chains shift. The lane has no ``scan_mode``
port and sees only ``scan_en``.

8.2 Chains
----------

The unit has 22 chains. No chain mixes clocks or levels. The chains are
listed below, with lengths from ``build/flu_lane/reports/scan_chains.txt``
and ``build/flu_top/reports/scan_chains.txt``.

=======================  ===========================  ======  ==========================
Ports                    Owner                        Clock   Flops per chain
=======================  ===========================  ======  ==========================
``scan_in[4k+3:4k]``     ``u_lane<k>``, k = 0 to 3    clk     843, 844, 843, 844
``scan_in[20:16]``       Top                          clk     894, 892, 892, 892, 892
``scan_in[21]``          Top (APB slave)              pclk    92
=======================  ===========================  ======  ==========================

Each chain leaves on the ``scan_out`` bit of the same index. The unit holds
18,050 scan flops, and the longest chain needs 894 shift cycles, 35.8 us
at 40 ns. The chains are stitched by placement, so their order can change
whenever a level is placed again. The chain records stand in the reports
named above and are not part of the hand-off.

8.3 Shift simulation
--------------------

``make scan-check`` shifts through every chain of the routed netlists in
four states with the kit's cell models and no timing, with the chain
records that placement wrote. The lane and the top are shifted alone, the
top holding the lanes by their ports, and the top is shifted again with
the lane's netlist in its four instances. There all 22 chains run from the
top's ports, and the lanes take their reset, scan enable and clock from
the top. The three levels passed on release 1.3, as listed below.

=============  ======  ==============================================  =======
Level          Chains  Flops per chain                                 Shifts
=============  ======  ==============================================  =======
flu_lane       4       848 each (3,392 in all)                         10,944
flu_top        6       899, 896, 896, 896, 896 on ``clk``, 94 on       12,519
                       ``pclk`` (4,577 in all)
flu_top_lanes  22      the top's 6 and 16 lane chains of 848           14,445
                       (18,145 in all)
=============  ======  ==============================================  =======

::

   scan check flu_lane: PASS 4 chains, 3392 flops with 18 spare, 10944 shifts
   scan check flu_top: PASS 6 chains, 4577 flops with 23 spare, 12519 shifts
   scan check flu_top_lanes: PASS 22 chains, 18145 flops with 95 spare, 14445 shifts

The check was seen to fail on a top netlist with a broken link in the
chain of ``scan_in[20]``, and, at the third level, on a top netlist whose
lanes take ``rst_n`` from the registered core reset, where the first spare
flop of every lane chain lost the pattern.

8.4 Not run
-----------

No ATPG was run, and no capture through the functional logic was
simulated.

9. Release 1.1
==============

Release 1.1 adds the read-only STATUS register at 0x0004 (*Lisbon-FLU
ports and registers*, section 2.1). Software can read it to see that the
unit holds no fragment before ``clk`` is stopped between frames, and how
far the FIFO has filled behind a stalled color link. It is made as an ECO
on the routed top of release 1.0 (specification, section 10). The ports,
pin shapes, outline, blocked corner, supply pins, clock entry, resets,
scan chains and port budgets are those of release 1.0, so the block's
place and wiring in the chip do not change.

At tag 1.1, ``make handoff-eco`` writes the views of release 1.1 into
``build/handoff_1_1`` by the same recipe and checks, and compares the
top's abstract with release 1.0's. The views are listed below by whether
they changed, from the hashes of the two hand-offs of one clean build.

===============================================  =========  ====================================================
Views                                            Release    Difference from release 1.0
                                                 1.1
===============================================  =========  ====================================================
``gds/flu_top.gds``                              changed    The ECO's cells and wires
``netlist/flu_top.v``, ``flu_top_power.v``       changed    The ECO's cells in the top module
``spef/flu_top_{slow,typ,fast}.spef``            changed    New and re-wired nets
``lib/flu_top_{slow,typ,fast}.lib``              changed    Arc values of the re-wired port and clock nets
``sdc/flu_top_func.sdc``, ``flu_top_shift.sdc``  changed    Same delays, counted from another reference
                                                            register nearer the clock's new mean arrival
``clock/clock_{slow,typ,fast}.rpt``              changed    Lane clock pins 0.022 ns apart (0.016 before)
``lef/flu_top.lef``                              changed    Antenna figures of pin ``scan_mode`` only; pins,
                                                            obstructions and outline equal, as checked
``gds/flu_lane.gds``, ``lef/flu_lane.lef``,      same       The lane is untouched
``lib/flu_lane_*.lib``,
``spef/flu_lane_*.spef``
===============================================  =========  ====================================================

The top's timing differs from release 1.0 by the ECO's new paths, which
end at the read data register inside the unit, and by the neighbouring
nets that the router wired again. Setup at the top's worst path, the
broadcast into ``u_lane2``, is 0.084 ns against 0.096 ns, and the lane
clock pins lie 0.022 ns apart against 0.016 ns; every figure of sections
3 and 4 stays within its limit, and the flat clock reports give the new
values.

10. Release 1.2
===============

Release 1.2 is a new layout of both levels from RTL, for a new mask set.
It holds the STATUS register of release 1.1 in the RTL, with the same
register map and behaviour, and spare cells at both levels, so that a
fault found later can be fixed in the metal layers alone. For the chip the
block keeps its outline, ports, pin shapes, blocked corner, supply pins,
clock and reset entry, scan ports and port budgets. The hand-off compares
both abstracts with release 1.1's and finds the outline, every pin and
every obstruction equal. Every cell of both levels has a new place, so
every view of the hand-off changes, and the chip's LVS, DRC and timing
must read the new views.

The figures that change for integration are listed below, from the
release runs of both releases (run record *Release 1.2*).

=============================================  ==============  ==============
Figure                                         Release 1.1     Release 1.2
=============================================  ==============  ==============
Setup at slow, top (sign-off)                  +0.084 ns       +0.035 ns
Hold, top (sign-off)                           +0.076 ns       +0.074 ns
Flat insertion to any core sink, slow          3.711 ns        3.653 ns
Flat skew over every core sink, slow           0.325 ns        0.396 ns
Lane clock pins apart, slow                    0.022 ns        0.048 ns
Top sinks against the lanes' mean, slow        0.017 ns        0.087 ns
Port slack, in and out, slow                   +0.223 ns,      +0.065 ns,
                                               +0.379 ns       +0.533 ns
Scan flops, lane and top                       3,374, 4,554    3,392, 4,577
=============================================  ==============  ==============

Each lane holds 18 spare clusters and the top 21, placed so that every
flop lies within 250 um of one (*Lisbon-FLU fragment lighting unit*,
section 9). The spare flops are scan flops in the existing 22 chains, so
the chains are 18 flops longer in each lane and 23 in the top, and a
pattern set of release 1.1 does not apply. In scan mode the lanes' reset
now follows the top's ``rst_n`` port through the core reset synchronizer's
bypass, as every asynchronous reset of the top already did.

A later fix that fits the spare cells is made as a metal-only ECO of this
block. It rebuilds the routed levels from the release's commit, stops unless
they match the base layer record of release 1.2 (``release/1.2/``), and
changes only wires and vias. The chip then takes a new stream of the
block, whose base layers are those of release 1.2, with the same abstract.
A trial of that method on a scratch copy (run record *Release 1.2*,
section 5) changed no cell, place, fill or clock wire.

11. Release 1.3
===============

Release 1.3 changes the metal layers of the top alone. Its base layers
(every cell, place and fill cell) are release 1.2's, and the lane is
release 1.2's in full, so the chip keeps every mask below the first metal
and takes a new stream of the top only. The outline, pins, blocked
corner, supply pins, clock and reset entry, scan ports and port budgets
are unchanged, and both abstracts equal release 1.2's in outline, pins and
obstructions. The flat netlist gains no cell: ten spare cells of two
clusters are connected and lose their ties.

For software, STATUS gains bit 1, FULL_SEEN, which reads 1 when the FIFO
has been full on at least one ``clk`` edge since the last STATUS read or
core reset (*Lisbon-FLU ports and registers*, section 2.2). A STATUS read
clears it, so only one agent should read STATUS where FULL_SEEN matters.
Other registers, the register map and every other field are unchanged,
and software that ignores bit 1 sees no change.

For test, the used spare flop stays in its chain, so the chains and their
lengths are those of release 1.2. A pattern set for release 1.2 shifts
through release 1.3, but its capture responses differ where the used
spare cells feed flops, since they now carry logic.

The figures that change are listed in the run record *Release 1.3:
FULL_SEEN by a metal-only ECO*, whose before and after table compares the
release runs of both releases.

12. Release 2.0
===============

Release 2.0 is the 150 MHz grade of the unit: ``clk`` runs at 6.66 ns, and
both levels are new base layers, implemented again from RTL. Sections 1 to
9 describe release 1.0's block, and the figures below replace theirs for
release 2.0. The chip takes every mask of the block anew. The block is a
4,340.64 x 2,895.48 um rectangle (12,568,236 um2) whose north-east corner,
40% of the width by half the height, is kept clear for the texture unit
as before. The lane is 1,393.44 x 1,277.64 um. The ports, their names,
directions and budgets are unchanged, and so are the supply straps' layers
and pitch, but every pin has moved with the outline, as listed below from
the hand-off's abstract.

==========================================  ============================  ================  ==================================
Group                                       Edge                          Layers            Place (um)
==========================================  ============================  ================  ==================================
Fragment link                               South                         Metal2, Metal4    x 1,430.40 to 1,473.12
Color link                                  West edge of the corner       Metal3            x 2,603.50, y 1,487.64 to 1,651.44
APB, ``clk``, ``pclk``, resets              West, at the band             Metal3, Metal5    y 1,297.80 to 1,597.68
Test                                        North                         Metal2, Metal4    x 1,473.60 to 2,603.52
==========================================  ============================  ================  ==================================

``clk`` enters at y = 1,597.68 and ``pclk`` at y = 1,552.32 on Metal3. The
port budgets of section 4.1 hold at 6.66 ns: fragments 3.2 ns, colors
2.9 ns and APB 10 ns. The bound on the resets and on every path between
``clk`` and ``pclk`` is 6.5 ns, and every other port, the test ports
included, is held to half the period of its own clock, so ``scan_in[21]``,
``scan_out[21]`` and ``presetn`` keep 10 ns of ``pclk`` and the ``clk``
test ports 3.33 ns. The hand-off's Liberty, SDC and clock reports are
those of the grade; insertion inside the block is at most 3.566 ns at the
slow corner (section 3.2's figures do not apply to release 2.0). Both
constraints set a 0.6 ns transition limit, which the block meets at every
pin.

For software the unit is unchanged: the register map, every field of
STATUS (FULL_SEEN included) and every ``clk`` latency are those of release
1.3. A faster ``clk`` shortens the core's part of an APB access, so an
access that waits on the core, a write of a light direction for example,
can end one ``pclk`` cycle sooner, within the ranges of *Lisbon-FLU ports
and registers*. Software that polls ``apb_ready`` or STATUS needs no change.

For test, the chains keep their ports and clocks. The lane's four chains
hold 848 or 849 flops and the top's five ``clk`` chains 907 to 911, within
the 1,000 of the plan. Patterns must be generated again for the new
netlist.

A metal-only fix of release 2.0 starts from its base layer records in
``release/2.0``, as release 1.3 started from release 1.2's.

13. Release 2.1
===============

Release 2.1 is the 150 MHz grade with its power in fragment traffic below
that of the 140 MHz part. Both levels are new base layers, implemented
again from RTL, with the outline, pins, obstructions and supply straps of
release 2.0: the lane's and the top's abstracts equal release 2.0's
records, so the chip's floorplan and routing to the block stand. The
ports, their budgets, the register map and every ``clk`` latency are
release 2.0's, and every port behaves as in release 2.0 on every ``clk``
and ``pclk`` edge. The chip takes every mask of the block anew, and test
patterns must be generated again for the new netlist (the lane's four
chains now hold 805 flops each).

Power is now given over the fragment traffic of the workload run, between
the bench's two power marks (21,320 ns at 6.66 ns), and no longer as the
average of the whole run, which the APB table load fills to 92%. The
figures of earlier releases in sections 1 to 12 are whole-run averages.
The figures on the window, at the typical corner, are listed below.

=========================  ============  ============  ============
Figure                     Release 1.3   Release 2.0   Release 2.1
=========================  ============  ============  ============
Lane                       68.906 mW     76.378 mW     55.067 mW
Unit                       313.07 mW     350.38 mW     254.14 mW
Unit, idle (own figure)    not measured  103.68 mW     22.928 mW
=========================  ============  ============  ============

The idle figure is the project's own, over 3,000 cycles with the clock
running, no fragment valid and no APB access. In idle the lanes' gated
groups, the FIFO's input register and the fragment bus stop, so the
rasterizer's values on the fragment inputs while ``frag_valid`` is low no
longer reach the core. The supply grid and its drop limits are unchanged.

14. Release 2.2
===============

Release 2.2 is release 2.1 with two nets of the top rerouted in metal
alone, ``net19731`` and ``net17322``, two repeater wires of about 730 um in
the band between the lanes. They now run on TopMetal1 and TopMetal2 above
the band, so their far-end transitions at the slow corner fall from 0.634
and 0.606 ns to 0.238 and 0.224 ns at sign-off. No cell is added, removed, moved
or resized, no other net's wire changes and every clock net keeps its
wires, so the netlist, both abstracts (LEF equal to release 2.0's
records), the Liberty views of the lane, the port budgets and the timing
at the ports are release 2.1's.

The chip takes again the top's stream, its DEF and its SPEF, which differ
from release 2.1 in those two nets alone, on Metal2 to TopMetal2. The
lane's stream and views, the netlists and the test patterns of release
2.1 stand. Release 2.2's hand-off SPEF of the top holds the platform's 2
ohms a cut on Via1 to Via4. From release 2.3 every hand-off SPEF takes the
kit's values (section 15).

15. Release 2.3
===============

Release 2.3 has the RTL, ports, registers, port budgets and outlines of
release 2.2, and both levels are laid out afresh. Both abstracts equal
release 2.0's records. The chip takes every view again: the streams,
netlists, Liberty views, SPEF, constraints and clock reports, and new
test patterns, because the scan chains are stitched by location in each
new placement.

15.1 Parasitics
---------------

Every SPEF of the hand-off is the flow's extraction with the kit's cut
resistances (20 ohms on Via1 to Via4, 4 ohms on TopVia1 and 2.2 ohms on
TopVia2) and its nominal rules, scaled by 1.12 and 0.88 for the slow and
fast corners as section 2.1 gives. On the same wires this extraction reads
1% to 10% more capacitance than sign-off's, so the flat figures below err
on the safe side. A chip-level extraction should use the kit's cut values
too.

15.2 Layout of record
---------------------

Both levels end in SIGNOFF PASS. The figures of the two whole sign-off
runs and of ``make hold-buffers`` are listed below.

==========  ==============  ==========  ==========  ==============  ===============
Level       Checks passed   Setup (ns)  Hold (ns)   Static IR drop  Hold buffers
                                                                    (of cell area)
==========  ==============  ==========  ==========  ==============  ===============
flu_lane    29              0.067       0.060       0.15%           0.78%
flu_top     30              0.132       0.075       0.15%           1.65%
==========  ==============  ==========  ==========  ==============  ===============

Flat over both levels the worst setup is +0.028 ns at the slow corner, the
narrowest lane link +0.584 ns, and the worst hold +0.075 ns at the fast
corner (``make flat-timing``). At the ports the slow corner leaves
+0.131 ns of setup slack on the inputs and +0.182 ns on the outputs, and
the fast corner +0.148 ns and +0.167 ns of hold slack
(``reports/sdc_func_source.slack`` of the hand-off).

15.3 Clock latency
------------------

The latency from the block's ``clk`` pin, flat over both levels, is
listed below in ns, from ``clock_slow.rpt``, ``clock_typ.rpt`` and
``clock_fast.rpt`` of ``make flat-clock``, whose slow and fast reports the
hand-off copies into ``clock/``. Insertion and mean are defined as in
section 3.2.

==================  =====  ==========  ========  ==========  ========  ==========  ========
Group               Sinks  Insertion,  Mean,     Insertion,  Mean,     Insertion,  Mean,
                           slow        slow      typical     typical   fast        fast
==================  =====  ==========  ========  ==========  ========  ==========  ========
``u_lane0`` flops   3,220  3.970       3.714     2.468       2.321     1.635       1.526
``u_lane0`` tables  4      3.872       3.618     2.397       2.248     1.561       1.472
``u_lane1`` flops   3,220  3.981       3.724     2.469       2.322     1.634       1.525
``u_lane1`` tables  4      3.882       3.628     2.399       2.249     1.560       1.471
``u_lane2`` flops   3,220  3.956       3.700     2.460       2.313     1.632       1.523
``u_lane2`` tables  4      3.857       3.604     2.389       2.240     1.558       1.469
``u_lane3`` flops   3,220  3.971       3.715     2.468       2.321     1.635       1.526
``u_lane3`` tables  4      3.872       3.618     2.397       2.248     1.562       1.472
Top flops           4,541  4.176       3.742     2.565       2.319     1.662       1.515
FIFO macros         8      3.916       3.662     2.417       2.263     1.582       1.486
==================  =====  ==========  ========  ==========  ========  ==========  ========

The totals are compared below with the limits. All 57 figures that the
run judges were within their limits.

=====================================  ======  =======  ======  ========
Figure (ns)                            Slow    Typical  Fast    Limit
=====================================  ======  =======  ======  ========
Insertion to any sink                  4.176   2.565    1.662   5.1
Skew over all sinks                    0.410   0.225    0.127   0.6
Skew inside a lane (worst lane)        0.200   0.125    0.099   0.3
Spread of the four lane clock pins     0.014   0.011    0.007   0.1
Top sinks against the lanes' mean      0.029   0.000    0.009   0.1
=====================================  ======  =======  ======  ========

``pclk`` reaches the 94 flops of the APB slave with a mean of 0.761 ns and
an insertion of 0.804 ns at the slow corner, and 0.327 ns and 0.345 ns at
the fast corner (the routed top alone, ``10_final_clock.txt``).

The chip's tree is balanced as section 3.3 describes, against a mean
arrival at the top's own registers of 3.742 ns (slow) and 1.515 ns (fast)
on ``clk``, and 0.761 ns and 0.327 ns on ``pclk``. The insertion inside
the unit, 4.176 ns at the slow corner, meets the 5.1 ns limit alone.

The clock-tree-path arcs of the top's Liberty views at zero input slew
(rising edge) are listed below. They are estimates, and the flat figures
above are the ones to balance against.

=========  ========  ==================  ==================
Clock      Corner    Min path (ns)       Max path (ns)
=========  ========  ==================  ==================
``clk``    slow      3.424 (estimate)    3.832 (estimate)
``clk``    typical   2.139 (estimate)    2.361 (estimate)
``clk``    fast      1.414 (estimate)    1.539 (estimate)
``pclk``   slow      0.637 (estimate)    0.646 (estimate)
``pclk``   typical   0.411 (estimate)    0.417 (estimate)
``pclk``   fast      0.288 (estimate)    0.293 (estimate)
=========  ========  ==================  ==================

16. Open points
===============

Both levels of release 2.3 pass sign-off at the grade's limits. One
target of the unit is open: the lane's first placement fills 51.3% of its
core against the 52% of the plan, because the lane keeps release 2.0's
outline and the top's die is derived from it. Sections 2 to 8 give the
figures of release 1.0's layout where sections 10 to 15 do not restate
them. The following were not run, or are left to the chip:

* LVS of the top's stream with the lane's contents in place. Sign-off
  checks the lane's stream alone and takes the lane as a black box in the
  top's. The hand-off's streams are copies of those two streams. The
  kit's extra rules and its density rules were run on neither level.
* DRC of the top's stream with the lane's contents in place was run on
  release 1.1 only. It fails rule 3.1 (metal1_pin_Offgrid) on 10,240 pin
  shapes inside the kit's single-port SRAM layouts in the lanes, which
  lie on a 1 nm grid and which sign-off does not check inside a kit macro
  at a level's own layout. A chip-level DRC that reads the lanes flat
  will report them unless it takes the kit's macros as black boxes too
  (run record *Release 1.1: STATUS register by ECO*, section 7).
* A flat IR-drop analysis of both levels (section 6.3).
* A chip-level route to the color pins through the pin-access strip
  (section 7).
* ATPG and capture (section 8.4). The lanes' chains are shifted through
  the top's netlist with the lanes' netlists in place since release 1.3.
* Holding every wire of the start during a metal-only ECO with the
  router's own session. In release 1.3 the router re-wired 7 neighbouring
  nets beside the 15 that the edit touched, and no clock net. Release 2.2
  routes its two nets in a separate session in which every other net is
  special, and no other wire changed.

