======================================
Lisbon-FLU fragment lighting unit
======================================

1. Overview
===========

Lisbon-FLU is the fragment lighting unit of a handheld GPU. It takes
interpolated fragments from the rasterizer, lights each one with up to
eight directional lights, and returns a primary and a secondary color per
fragment to the texture combiner, in the order the fragments arrived. It
runs at 150 MHz in IHP SG13G2 and sustains one fragment every two cycles
with eight lights. Releases 1.0 to 1.3 run at 140 MHz, and release 2.0 is
the 150 MHz grade (section 11). Release 2.1 is the same grade with its
power in fragment traffic brought down to that of the 140 MHz part
(section 12).

The unit holds four copies of one hardened lighting lane (``flu_lane``,
instances ``u_lane0`` to ``u_lane3``) and the top logic (``flu_top``). The
top queues fragments in a 256-entry FIFO, deals them to the lanes in
strict round robin, broadcasts one light per cycle to all lanes, and
restores order at the output. An APB3 slave on its own clock loads the
lights, the control register and four interpolated tables in every lane,
and reads back a status register that shows whether the unit holds any
fragment and where the fragments wait. Both levels hold clusters of spare
cells, so that a later fault can be fixed in the metal layers alone.

The bit-exact behaviour of every datapath step is given by the reference
model, ``model/flu_model.py``, which follows the rules of this document.
The ports, registers and the behaviour seen at them are given in
*Lisbon-FLU ports and registers*.

2. Number formats
=================

All values are two's complement unless marked unsigned. The formats are
listed in the table below.

=====================  ======  =========  ===============================
Quantity               Bits    Format     Range
=====================  ======  =========  ===============================
Quaternion component   16      s1.14      (x, y, z, w), any length
View vector component  16      s1.14      (x, y, z), any length
Light direction        16      s1.14      normalized when written
Normal, view (lane)    16      s1.14      [-1.0, +1.0]
Dot product            17      s2.14      sign, two integer bits
Table position         14      u0.14      [0, 1 - 2^-14]
Table value            12      u0.12      [0, 4095/4096]
Color channel          8       u0.8       0 to 255
=====================  ======  =========  ===============================

Vectors are packed with x in the lowest 16 bits: ``frag_quat`` is
{w, z, y, x}, ``frag_view`` and ``bc_dir`` are {z, y, x}. A color word is
{R, G, B}, 8 bits each, R in the high byte.

3. Arithmetic
=============

3.1 Reciprocal square root
--------------------------

One unit serves every normalization. For an unsigned input X >= 2^14 it
returns y and k with 1/sqrt(X) = y * 2^(-17-k):

#. e is the position of the leading one of X, and k = floor(e/2).
#. The mantissa m = X >> (2k - 14) lies in [2^14, 2^16).
#. The seed y0 = round(32768 / sqrt((i + 0.5) / 64)) is read from a
   192-entry table at i = m >> 8 (64 to 255).
#. One Newton step in fixed point, with every shift truncating:
   s = (y0 * y0) >> 14, p = (m * s) >> 12, c = 3 * 2^18 - p,
   y = (y0 * c) >> 17.

Round-half-up shifts below are written rshift(a, n) = (a + 2^(n-1)) >> n.

3.2 Vector normalization
------------------------

For a vector v of three 16-bit components, Q = vx^2 + vy^2 + vz^2. If
Q < 2^16 the result is (0, 0, 1.0). Otherwise each component is
clamp(rshift(v_i * y, k + 3), -1.0, +1.0), with y and k from 3.1 for X = Q.
Each component lies within 1.14 LSB of the exact unit vector. The lane
normalizes the view vector this way, and the top normalizes each light
direction when it is written.

3.3 Quaternion to normal
------------------------

The normal is +Z rotated by the quaternion q = (x, y, z, w), divided by
S = x^2 + y^2 + z^2 + w^2, so that a quaternion of any length gives a
unit normal:

* Mx = 2(xz + wy), My = 2(yz - wx), Mz = w^2 + z^2 - x^2 - y^2.
* If S < 2^20 (length of q below 1/16) the normal is (0, 0, 1.0). This covers
  q = 0 and the midpoint of q and -q.
* Otherwise y and k come from 3.1 for X = S, r = (y * y) >> 17, and
  N_i = clamp(rshift((M_i >> (2k - 17)) * r, 20), -1.0, +1.0).

Each component lies within two LSB of M_i / S.

3.4 Dot products and half-vector terms
--------------------------------------

dot(a, b) = (ax*bx + ay*by + az*bz) >> 14, kept in 17 bits. N and V are
unit vectors, and a light direction is one after its DIR_Z write. Before
that write its x and y are stored as written, so its length can reach 3,
and the sums still fit in 17 bits.
The front forms N.V once for each fragment, and every light cycle forms
N.L and L.V. The sum s = 2.0 + 2 L.V is
formed with 14 fraction bits, s = 2^15 + 2 L.V:

* If s < 2^8, the light is opposite the view and N.H = V.H = 0.
* Otherwise y and k come from 3.1 for X = s << 8, and
  N.H = rshift((N.L + N.V) * y, k + 6), V.H = rshift((1.0 + L.V) * y, k + 6),
  each saturated to 17 bits.

3.5 Tables
----------

Each lane holds four tables of 256 entries. Each table's input is chosen
by a 3-bit select (0 N.H, 1 V.H, 2 N.V, 3 N.L, 4 L.V, 5 to 7 read as 0)
and a mode bit:

* Mode 0 clamps the input to [0, 1.0 - 2^-14].
* Mode 1 maps [-1, +1] onto the table: (x + 1.0) >> 1, then the same clamp.

The clamped 14-bit position gives index = position >> 6 (8 bits) and
fraction = position & 63. So +1.0 reads entry 255 with the
full fraction 63, and a negative input in mode 0 reads entry 0 with
fraction 0.

An entry of the three scalar tables (D0, D1, FR) is 32 bits: value in
[11:0], signed delta in [23:12], [31:24] unused. The result is
clamp(value + ((delta * fraction) >> 6), 0, 4095). An entry of the RGB
reflection table (RR) is 64 bits: channel c (R = 0, G = 1, B = 2) has its
value in [20c+11:20c] and an 8-bit signed delta in [20c+19:20c+12];
[63:60] are unused. Each channel is interpolated as above.

Every table is one single-port macro in each lane. The accesses of each
macro are listed below, with N the number of enabled lights. Because a
table write waits until the unit is drained, no fragment is in any lane
while a table is written.

====================================  =========================================
Event                                 Accesses of each table macro of the lane
====================================  =========================================
Fragment dealt to the lane            max(N, 1) x ``CYCLES_PER_LIGHT`` reads,
                                      one in each light slot
Table write over APB (D0, D1, FR)     one write of that table in every lane
RR word 1 written over APB            one write of RR in every lane
RR word 0 written over APB            none (the word is staged in the top)
Cycle of a table write                no read of the macro written
Cycle with no fragment in the lane    no read
====================================  =========================================

3.6 Light terms and accumulation
--------------------------------

Each light has a direction and four colors: ambient A, diffuse D,
specular 0 S0 and specular 1 S1. For every channel c of one light:

* nl = clamp(N.L, 0, 1.0)
* primary_c = A_c + ((D_c * nl) >> 14)
* spec0 = (S0_c * d0) >> 12, reflection = (rr_c * d1) >> 12,
  spec1 = (S1_c * reflection) >> 12
* secondary_c = ((spec0 + spec1) * fr) >> 12 if N.L > 0, else 0

where d0, d1, fr and rr_c are the interpolated table results. The lane
sums both terms over the enabled lights in 12-bit accumulators, which
cannot overflow, so the order of the lights does not matter. Each sum is
clamped to 255. The result is {primary R, G, B, secondary R, G, B}.

With no light enabled, every fragment takes one light slot in which the
broadcast is marked invalid, and its color is 0.

4. Pipeline and latency
=======================

Latency is the number of ``clk`` rising edges from the one that accepts a
fragment to the one that transfers its color, with ``color_ready`` high.
The accepting edge loads the input register. The registers passed after
it through an idle unit are listed below.

=======================================  =========  ===================
Step                                     Unit       Cycles
=======================================  =========  ===================
Dealer, fragment bus register            top        1
Lane port registers                      lane       1
Normal and view vector (front)           lane       7
N.L, L.V                                 lane       2
N.H, V.H                                 lane       2
Table position                           lane       1
Table read, data registered              lane       2
Interpolation                            lane       1
Light terms                              lane       2
Accumulation, clamp, result register     lane       N + 1 (N >= 1)
Output register                          top        1
Transfer                                 link       1
=======================================  =========  ===================

The latency through an idle unit is 22 + max(N, 1) cycles, 30 with eight
lights. A fragment that finds its lane still busy waits up to
max(4, P - 4) more cycles, with P = max(N, 1) x ``CYCLES_PER_LIGHT``, so
the worst latency of a fragment accepted into an empty FIFO is 34 cycles
with eight lights, within the limit of 36. With N lights the unit
sustains min(1, 4 / P) fragments a cycle.

Within the lane, edges are counted from the one that loads the port
registers. The front registers N and V at edge 7 and N.V at edge 8, in
time for the half-vector terms. Slot j of a fragment (j = 0 to S - 1, with
S = max(N, 1) * ``CYCLES_PER_LIGHT``) uses the light held in the broadcast
port registers after edge 7 + j, and ``res_valid`` rises at edge 18 + S.

The STATUS register (*Lisbon-FLU ports and registers*, section 2.1) holds
one bit of state, FULL_SEEN, in the register ``full_seen`` of
``flu_config`` (section 11.2). Release 1.3 held it in a spare flop of the
top (section 9.8). Its other fields are formed in ``flu_config`` from
counts that the top keeps for its own flow control, listed below, and it
is read through the same read data register as every other register.

=================  ===========================================  ==============
Unit               Count or flag                                Field
=================  ===========================================  ==============
``flu_frag_fifo``  Fill level: the fill count (input register   FIFO_LEVEL
                   and macro entries) plus the macro reads in
                   flight and the two-entry skid buffer
``flu_dealer``     Results owed: the credit count less          IN_FLIGHT
                   ``result_released``, fragments dealt and
                   not yet loaded into the output register
``flu_collector``  Output register full                         IN_FLIGHT
``flu_top``        ``color_valid``                              IDLE
``flu_frag_fifo``  Fill count bit 8, which sets                 FULL_SEEN
                   ``full_seen`` in ``flu_config``
=================  ===========================================  ==============

5. Clocks and test
==================

The clocks are listed below. ``clk`` and ``pclk`` are asynchronous.
Releases 1.0 to 1.3 run ``clk`` at 7.14 ns in ``func``.

=======  ======  ============  ==============  ====================================
Clock    Port    ``func``      ``shift``       Logic
=======  ======  ============  ==============  ====================================
Core     clk     6.66 ns       40 ns           lanes, FIFO, dealer, broadcast, collector
APB      pclk    20 ns         40 ns           APB3 slave
=======  ======  ============  ==============  ====================================

Every flop is replaced by a scan flop, the spare flops included. Each
lane has 4 chains and the top has 5 on ``clk`` and 1 on ``pclk``, 22
chains in all, none longer than 1,000 flops. ``scan_in[4k+3:4k]`` and
``scan_out[4k+3:4k]`` belong to lane k, ``scan_in[20:16]`` to the top's
``clk`` chains and ``scan_in[21]`` to its ``pclk`` chain. The lane's 3,220
flops (3,394 in release 2.0), 20 of them spare, give its chains 805 flops
each. The top's 4,541 ``clk`` flops, 21 of them spare, give its five
chains about 908 each, and its ``pclk`` chain holds 94 flops, 2 of them
spare. The room left before a chain is added is given in sections 11.4
and 12.6. Chains are
stitched by place after the spare clusters are placed (section 9.5), and
no chain ends on a synchronizer's first stage. Clock gates are
``sg13g2_slgcp_1`` with ``scan_en`` on the test enable, and the register
groups that they stop are given in section 12.2. No SRAM clock pin is
behind a clock gate.

6. Sizing
=========

``CYCLES_PER_LIGHT`` in ``flu_pkg`` is 1. At 2 the sequencer holds each
light for two cycles and raises ``bc_valid`` in the second only, the lane
sums max(N, 1) * 2 slots, and the dealer's interval doubles. The lane's
per-light arithmetic (N.L, L.V, the half-vector terms, the tables and the
light terms) is neither shared nor halved at 2. Every light is evaluated
in both of its slots and the first result is dropped, so the lane keeps
its size (43,300 cells in synthesis against 43,195, as two counters gain
a bit each). Throughput halves to one fragment every 4 cycles with eight
lights, the latency through an idle unit becomes 22 + 2 max(N, 1) cycles
(38 with eight lights), and the worst latency into an empty FIFO becomes
50 cycles with eight lights. Both exceed the limit of 36, so only 1 meets
the targets. The bench at 2 is recorded in the run record *Bench at
CYCLES_PER_LIGHT = 2*.

The per-fragment front (``flu_front``) shares its multipliers over four
cycles, because a lane receives a fragment at most once in any four
cycles. The dealer serves the four lanes in strict round robin and deals
at most one fragment a cycle. One Newton unit, three scale units and four
squarers form the normal, the view vector and N.V of one fragment in
turn. A formal proof of the dealer shows that no lane receives a fragment
sooner between two resets (``tests/formal``). A reset clears the lanes
together with the dealer, so a deal just before it and one just after it
never meet in a front.

The first synthesis of each level is compared with the plan's estimate
below. The lane's planned size is corrected to its synthesized size,
because ``CYCLES_PER_LIGHT`` = 1 is the only setting that meets the
targets, and nothing is padded or cut.

===================  ==============  ==========================  ==============
Level                Plan estimate   First complete synthesis    Release 1.0
===================  ==============  ==========================  ==============
``flu_lane``         18,000 cells    59,090 cells                43,195 cells
``flu_top`` (own)    12,000 cells    22,449 cells                14,154 cells
===================  ==============  ==========================  ==============

The lane's size is set by its multipliers: about 30 products of 12 to 20
bits for each light and fragment, each about 1,000 cells in this library,
which has no full-adder cell. The top's own logic fell once the light
directions were normalized by a sequential unit with one multiplier. The
limits allow 54,000 cells in the lane and 36,000 in the top.

The STATUS read path adds a few gates to the top, and every spare cluster
adds 16 cells, 18 for ``u_spare_0`` of the top. The lane's 20 clusters add
320 cells (18 clusters and 288 cells before release 2.0) and the top's 21
add 338, well inside both limits.

7. Floorplan
============

7.1 Lane
--------

The lane's outline is fixed at RTL freeze so that cells and tables take
52% of the core at the first global placement, counted after the scan
swap and the repair that the placement step makes. That growth was
measured on the earlier, larger outline: 618,000 um2 of cells at first
placement against 542,237 um2 synthesized, or 14%. The outline
therefore allows 14% growth on the synthesized area, and the core is
(1.14 x cells + tables) / 0.52. The top's 3:2 die ties the lane's height
to its width: three lanes, two 60 um channels and two 20 um margins span
the die's width, while two lanes, the 300 um band and the margins span
its height. The core is the outline less 10.08 um at each side and
11.34 um at the top and bottom.

The utilization check (``make channels``) passes when the first placement
lies within half a point of 52%, that is from 51.5% to 52.5%. On the new
outline the cells grew by 14.9%, and the first placement lies at 52.2%.
The lane's run of record of releases 1.0 and 1.1 gives the figures below.

==========================  ==============  ======================  ======================
Quantity                    Plan estimate   Earlier outline         Run of record
==========================  ==============  ======================  ======================
Synthesized cell area       about 290,000   542,237 um2             542,237 um2
Cells at first placement                    about 618,000 um2       622,851 um2
Tables                      241,650 um2     241,646 um2             241,646 um2
Outline                     1,141 x 1,025   1,411.2 x 1,296.5 um    1,367.0 x 1,251.2 um
Lane die area                               1,829,677 um2           1,710,413 um2
Utilization, first place    52%             48.6%                   52.2%
==========================  ==============  ======================  ======================

From release 1.2 on, the outline is no longer derived from the synthesized
area at each run. It is fixed at its release size, 1,367.04 x 1,251.18 um,
which is the outline of release 1.1, so that the top's floorplan and the
lane's abstract keep their shape. The floorplan stage still prints the
share of the core that the synthesized cells with 14% growth and the
tables would take, to show how far the design has moved from the size
that fixed the outline. The utilization at the first placement of release
1.2, with the spare cells, is given in section 9.5. Release 2.0 sizes the
outline again, to 1,393.44 x 1,277.64 um, from the cells of its 6.66 ns
synthesis (section 11.3).

The reflection table is 784.5 um wide and the scalar tables 416.6 um, so
they stand in three rows in the south half, all mirrored so that the pins
on the macros' bottom edge face north toward the logic. The reflection
table fills the west of the first row. D0 and FR stand at the two ends of
the second row, and D1 above D0 in the third. The tables are 118.8 um
tall, each keeps a 40 um halo, and the rows lie 110.2 um apart, so a
30.2 um band of cell rows runs between two rows of tables beyond both
halos. The pins of every table therefore meet cell rows 40 um away, in
that band or in the free east part of the first and third rows. The band
holds the registers that take each table's read data. The signal pins
are spread along the north edge with ``clk`` at its middle. The lane
routes on Metal1 to Metal5, its grid is Metal5 straps across the tables'
supply pins, and its supply pins are TopMetal1 straps.

7.2 Top
-------

The die is a 3:2 rectangle whose north-east corner (40% of the width by
half the height) is a placement and routing blockage held for the texture
unit. It measures 4,340.6 x 2,895.5 um in release 2.0 and 4,261.4 x
2,842.6 um (12.11 mm2) in releases 1.0 to 1.3. The coordinates below are
those of releases 1.0 to 1.3, with the corner from x = 2,556.5 um and
y = 1,421.3 um, and move with the lanes' outline. ``u_lane0``, ``u_lane1`` and
``u_lane2`` form the south row, 60 um apart. ``u_lane3`` stands mirrored
in the north-west, facing the band. The band of top logic runs between
them from y = 1,271.2 um to 1,571.4 um, 300 um tall, and a 150 um corridor
continues it under the blocked corner to ``u_lane2``. The FIFO macros
stand in back-to-back pairs in the north-east region beside the corner,
with the APB slave and the light and control registers. The fragment pins
lie on the south edge in the channel between ``u_lane0`` and ``u_lane1``,
the color pins on the corner's west edge, APB, clocks and resets on the
west edge at the band, and the scan pins on the north edge. The top
routes up to TopMetal2 and keeps its signals off the lanes.

The wires crossing each narrow place are compared below with the tracks on
Metal3 and Metal5 (0.42 um) for a horizontal run and Metal2 and Metal4
(0.48 um) for a vertical one. The counts are nets whose pins lie on both
sides of the cut in the routed top of record, from
``scripts/crossings_tracks.py``. The router also has TopMetal1 and
TopMetal2 there, and the top's global route has no overflow.

===========================================  ======  ======  =====
Place                                        Wires   Tracks  Use
===========================================  ======  ======  =====
Band east of ``u_lane0`` and ``u_lane3``     672     1,428   47%
Corridor at the blocked corner               604     714     85%
Channel between ``u_lane0`` and ``u_lane1``  131     250     52%
===========================================  ======  ======  =====

7.3 Pins
--------

From release 2.0 on, the floorplan places the pins of both levels by
rule, on the sides given in sections 7.1 and 7.2, because the new outline
moves every edge. The lane's ``clk`` pin stands at the middle of its north
edge on Metal4. The pin placer puts the other lane pins on Metal2 and
Metal4, each group within its share of the north edge, as listed below.

===================================  ==================
Group                                Share of the edge
===================================  ==================
``frag_*``                           0.03 to 0.29
``bc_*``                             0.31 to 0.48
``rst_n``, ``cfg_*``, ``scan_en``    0.52 to 0.58
``res_*``                            0.60 to 0.80
``scan_in*``, ``scan_out*``          0.82 to 0.86
===================================  ==================

In the top, the color pins are drawn on Metal3 on the blocked corner's
west edge, six tracks (2.52 um) apart from 40 um above the corner, and
held fixed. That edge lies inside the die, where the pin placer does not
reach, and the start keeps them clear of the corridor's mouth, where the
buses of ``u_lane2`` turn into the band. The pin placer puts the fragment
pins on the south edge in the channel between ``u_lane0`` and ``u_lane1``,
the clocks, resets and APB pins on the west edge at the band, and the
scan pins on the north edge east of ``u_lane3``, up to the corner.

Releases 1.2 and 1.3 read each pin's layer and shape from a record of the
routed pins of release 1.1, so that chip integration kept those pins on
an unchanged outline.

8. Clock tree and power
=======================

``clk`` enters on the west edge at the band. A tree of ``sg13g2_buf_16``
and smaller buffers, no more than 400 um apart, runs along the band and
the corridor to the four lane clock pins, the top's flops and the FIFO
macros. Each lane's own tree is built once inside the abstract. The top's
tree balances each lane's clock pin against the lane's mean sink latency,
which the flow reads from a copy of the lane's timing view whose
clock-tree delays are moved from the earliest and latest sink to the mean.
Only the flow reads that copy. Sign-off and the flat checks read the
lane's own views and netlist. The routed branches to the far lanes run
longer than their placement estimate where the band and corridor are
crowded. After detailed routing, in the flow's repair stage on the routed
database, the clock buffers that drive at most four loads on the way to
the latest or earliest lane pin are therefore sized, one buffer at a
time, each step routed and extracted again and judged on the slow
corner's late arrivals, until the pins lie within 0.05 ns or ten steps
have been made. The run of record took three steps.

The skew target of 0.6 ns over every core flop and SRAM clock pin is
shared out as 0.3 ns inside a lane, 0.1 ns between the four lane clock
pins, 0.1 ns between the top's own sinks and the lanes' mean and 0.1 ns
in reserve. Insertion is at most 2.0 ns in the lane and 2.5 ns in the
top, against 5.1 ns in all. The flat run of record gives the figures
below, from ``make flat-clock`` with extracted parasitics.

========================================  ======  =====  =======  =====
Quantity                                  Target  Slow   Typical  Fast
========================================  ======  =====  =======  =====
Insertion to the latest sink (ns)         5.1     3.710  2.272    1.472
Skew over every sink (ns)                 0.6     0.325  0.199    0.119
Skew inside a lane, worst lane (ns)       0.3     0.225  0.146    0.091
Lane clock pins apart (ns)                0.1     0.016  0.012    0.009
Top's sinks against the lanes' mean (ns)  0.1     0.016  0.001    0.004
Latest lane clock pin (ns)                2.5     2.069  1.261    0.816
========================================  ======  =====  =======  =====

Three ways to meet the two 0.1 ns shares were tried on this outline. A
tree balanced against the latest sink of the lane's view left the pins
0.114 ns apart and the top 0.117 ns after the lanes. The mean-sink view
brought the top to 0.059 ns but left the pins 0.114 ns apart. A trunk
routed on TopMetal1 and TopMetal2 gave longer routed branches, pins
0.110 ns apart and the top 0.156 ns late, and was dropped. The routed
sizing step closes both shares without added cells, so no lane result
loses setup slack to delay cells on the lane clock pins.

Every clock gate of a lane is fed from the lane's ``clk`` pin at one
level of its tree. Up to release 2.0 the lane held a single gate, the
datapath gate ``u_datapath_gate``, which runs the light datapath for 26
cycles after every fragment start and never closes in traffic with eight
lights. From release 2.1 the lane holds 46 group gates beside it at the
same level (section 12.2), so no gate stands behind another and the
lane's tree gains no level.

The lane's latencies and port delays, and their check in all four
placements, are given in *Lisbon-FLU partition budget*, sections 2 to 4.

The static IR-drop limit of 3% is split into 1.5% in the lane and 1.5% in
the top. TopMetal2 straps cross the south half of the die from west to
east. North of the band they stop at the blocked corner and are fed from
the west edge, and TopMetal1 straps in the top logic tie them to the south
half. Every lane's TopMetal1 straps join the TopMetal2 straps above them.

From release 2.1, sign-off's power figure of both levels covers the
fragment traffic of the workload run alone, not the whole run
(section 12.1).

9. Spare cells
==============

Both levels hold spare cells from release 1.2 on, so that a fault found
after the release can be fixed by a change of the metal layers alone
(section 9.6). The cells are grouped in clusters. A cluster is one
instance of ``flu_spare_cluster``, named ``u_spare_<n>`` at each level,
which instantiates library cells as the clock gate wrapper does.
Synthesis keeps every cell of it.

9.1 Cluster
-----------

The cells of one cluster are listed below with the area of each cell in
the kit's slow-corner Liberty. The flop is counted as the scan flop that
the scan stage puts in its place.

==========================  =====  ===========  ==========================================
Cell                        Count  Each (um2)   Use in a fix
==========================  =====  ===========  ==========================================
``sg13g2_nand2_1``          2      7.2576       two-input logic
``sg13g2_nor2_1``           2      7.2576       two-input logic
``sg13g2_inv_1``            2      5.4432       inversion
``sg13g2_a21oi_1``          1      9.0720       complex gate
``sg13g2_o21ai_1``          1      9.0720       complex gate
``sg13g2_xor2_1``           1      14.5152      complex gate
``sg13g2_mux2_1``           1      18.1440      select
``sg13g2_buf_2``            1      9.0720       repeater for a new load
``sg13g2_dlygate4sd3_1``    1      16.3296      hold delay on a new path
``sg13g2_antennanp``        1      5.4432       antenna diode on a new long wire
``sg13g2_sdfrbpq_1``        1      63.5040      one state bit on ``clk``
``sg13g2_tiehi``            1      7.2576       the cluster's own tie high
``sg13g2_tielo``            1      7.2576       the cluster's own tie low
==========================  =====  ===========  ==========================================

A cluster holds 16 cells in 199.58 um2, and 185.07 um2 before the scan
swap, when its flop is still a ``sg13g2_dfrbpq_1`` of 48.9888 um2. The
top's ``u_spare_0`` holds two more scan flops on ``pclk``, 18 cells in
326.59 um2. The delay cell serves a new path that needs hold delay, as a
path into a table input does (up to 0.91 ns at the slow corner), and the
diode a long new wire on a small gate input.

9.2 Ties and open outputs
-------------------------

The wrapper has a port for every input and output of its cells and for
its two ties (``tie_hi``, ``tie_lo``). The parent connects every input of
a cluster to that cluster's own ``tie_lo`` and leaves every output open.
A cluster without ``pclk`` flops has its ``pclk`` and ``prst_n`` ports
tied in the same way. The tie nets are held untouchable from the RTL on,
so no buffer or second tie cell is put on them.

The ties stand in the parent, and not inside the wrapper, so that a fix
can name the spare cells that it uses. Its RTL change is written on the
ports of one cluster: it drives the inputs that it needs from its own
logic in place of ``tie_lo`` and reads the outputs. The resynthesized RTL
then holds the same cells and registers under the same names as the
edited layout, and equivalence proves the fix register by register. With
the ties inside the wrapper, the reference would hold the spare flop with
D tied low beside a new register, and that proof would fail. Because every
input is tied by the cells of its own cluster, a fix opens connections
inside the cluster that it uses and nowhere else.

The open outputs and tied inputs raise structure items in sign-off, and
mutants and coverage items that no test can reach. The sign-off
configuration of each level lists every such item with its reason, and
the mutant draw is left as it is.

9.3 Spare flops
---------------

The spare flop of every cluster is clocked by the level's core clock on a
branch without a clock gate, and reset asynchronously by the level's
synchronized core reset. In the top that is the output of the core reset
synchronizer, which scan mode bypasses to the ``rst_n`` port, as for every
other asynchronous reset of the top. The registered copy of it that
resets the core shifts with its chain, and would clear the spare flops
during a shift. In the lane it is the lane's ``rst_n`` port. The top
drives the lanes' ``rst_n`` from the registered copy, and in scan mode
from the synchronizer's output, so that no shift clears a lane's spare
flops either. Its D input is tied low. The clock tree therefore
balances it with the other sinks, and a fix that uses it changes no clock
net. The top's ``u_spare_0``, beside the APB slave, holds two more flops
on ``pclk``, reset by the synchronized ``presetn``. A fix in the register
access can then add a ``pclk`` state bit or a synchronizer stage, where a
``clk`` spare flop would add an unsynchronized crossing and the wrong
reset.

The scan stage swaps every spare flop for ``sg13g2_sdfrbpq_1``, like any
other flop, and each joins a chain of its own clock, the two ``pclk``
flops the ``pclk`` chain. The chains test them, and a fix rewires only the
functional D input of the flop that it uses.

From the floorplan to the end of routing the flow holds the spare cells,
and the nets that join only cells of one cluster (its ties and open
outputs), as untouchable. Without that, dead-logic removal would delete
every cluster, because no output has a load, buffer removal would take
the spare buffer, and tie repair would give each tied input a tie cell of
its own. Scan replacement skips an untouchable flop, so the marks on the
spare flops and their nets are lifted for the scan swap and again for the
stitching, and set again after each. The scan enable's buffer tree is
built during the stitching, so the spare flops hang on it like every
other flop. The clusters are fixed only after the
swap, because the scan flop is 16.80 um wide against 12.96 um and would
overlap its neighbour if its place were already fixed.

9.4 Reach
---------

Every flop of a level must lie within 250 um of the centre of a cluster,
measured in a straight line, and the floorplan check
(``scripts/check_floorplan.py``) reports the worst flop at both levels.
Along the routing, a flop at 250 um can be up to 354 um of wire from the
cluster (250 um at 45 degrees), which a ``_1`` gate drives in a few
hundred picoseconds at the slow corner. That delay is accepted to hold the
lane's utilization near 52%. A grid that held 250 um along the routing
would need about 30 clusters in the lane.

9.5 Placement and number of clusters
------------------------------------

The clusters are placed from the placed logic, in the flow's spare stage
right after the first global placement, because no logic has a place
before it. A site is first put at the placed centre of each group of the
logic most likely to change, listed below. The site of the first group
takes ``u_spare_0``, which in the top is the cluster with the ``pclk``
flops.

==============  ========================================================
Level           Groups, in order
==============  ========================================================
``flu_lane``    control (``gate_count``, ``slot_*`` and the valid, first
                and last lines), table index (``u_lut_index``),
                accumulators (``u_accum``)
``flu_top``     register access with the ``pclk`` flops (``u_apb``),
                dealer, collector, broadcast
==============  ========================================================

Sites are then added one at a time while a flop lies beyond 95% of the
reach (237.5 um) from every site. For each new site the stage takes
points around the farthest flop, at its place and at 0.3, 0.6 and 0.85 of
237.5 um from it in 16 directions, finds the legal footprint nearest to
each (see below), and keeps the one that covers the farthest flop and the
most flops that no site covers yet. Reach counts from the footprint, so a
site that falls on a table counts from where its cluster can stand. The
5% margin keeps within 250 um the flops that detailed placement and
repair move later. The sites so found are the clusters that the placement
needs. Each level holds one cluster more than the most that a placement
of release 1.2 needed, and the extra ones go to the flop farthest from
every site. Release 2.0's lane holds 20 for its larger outline (section
11.3). The stage fails when the level needs more clusters than its
netlist holds, and again when the placed clusters leave a flop beyond
250 um.

Each cluster fills two abutting rows beside its site, widest cells first,
in a footprint of 57 sites (27.36 um) by 7.56 um, and 92 sites
(44.16 um) for ``u_spare_0``. The footprint must lie on rows over its
whole width, which keeps it clear of the tables, macros and their halos.
It must also stay clear of blockages and at least 5 um from the other
clusters. The first such place found in rings around the site is taken,
and its cells are set firm. The scan chains are then stitched, the spare
flops included. Fill is placed later in the flow, after the clusters, so
a metal-only fix leaves the fill as it is. The stage lists every cluster
with its site, place and cells, and the worst flop, in
``build/<level>/reports/spare_clusters.txt``.

The placements of release 1.2 gave the figures below. The number needed
moves by one or two between runs as the logic's placement moves; the lane
needed 17 in one run with an earlier choice of sites.

==========================================  ==============  ==============
Quantity                                    ``flu_lane``    ``flu_top``
==========================================  ==============  ==============
Clusters needed at 237.5 um, most seen      17              20
Clusters needed at 237.5 um, release run    16              20
Clusters in the netlist                     18              21
Worst flop to the nearest cluster           236.4 um        230.0 um
Cluster area                                3,592 um2       4,318 um2
Cells added                                 288             338
==========================================  ==============  ==============

The lane's clusters take 0.22% of its core of 1,654,642 um2. At the first
placement of release 1.2 the lane lies at 52.08% with the spare cells
and 51.86% without them, on the unchanged outline.

9.6 Later metal-only ECOs
-------------------------

Sections 9.6 and 9.7 describe the metal-only ECO stage as release 1.3 used
it. Its scripts stand in the commit of release 1.3 and left the main line
with release 2.0, whose base layers are recorded at its release in the
same way.

A fix after release 1.2 that fits the spare cells is made as a metal-only
ECO. It may use any spare cell of the level, and of a spare flop its
functional D input and its output. It connects them with new wires and
removes the ties from the inputs that it uses, and it changes no cell,
place or fill. Its RTL change is written on the ports of the clusters that
it uses (section 9.2), and that RTL, synthesized again, is the reference
of its equivalence check. Its start is the routed database of release 1.2,
which the repository does not hold. The release's commit stands in
``release/releases.csv``, because tags are not carried into every clone,
and the ECO takes the sources of that commit out of the repository's
history, runs their own Makefile to rebuild both levels, and goes on only
when the rebuilt start matches the base layer record (section 9.7).

The edit is derived by ``scripts/eco_derive.py`` from the synthesized
patched netlist and the start's routed netlist, and never written by
hand. Registers, latches, clock gates and macros are matched by name, the
suffix of the register's inference aside. Every input of each of them, and
every output port, must have the same function in both netlists, or be
driven by a spare cell in the patched one, in which case the pin moves
from its present net onto that spare cell's output. Every input of a used
spare cell is then mapped to one of the sources listed below.

========================================  ==================================================
Source in the patched netlist             Net of the start that the input moves to
========================================  ==================================================
The other tie of its own cluster          That tie's net
An output of a spare cell                 That output's net, made where the start has none
A register, a macro or an input port,     The net of that output or port, by name
alone or through buffers
A combinational net                       A net with the same function on the same
                                          registers and ports, and a load to spare, which
                                          the equivalence checker has proved equal
========================================  ==================================================

Functions are compared on 4,096 patterns of the leaves, in four blocks
of different densities of ones, so that wide decodes are seen. A
combinational net of the start is only a candidate until it is proved: for
each, the fan-in cone of the patched net and that of the candidate, cut at
registers, macros and ports, are written as two small netlists, and the
equivalence checker must prove them equal before the edit is written.
Up to three candidates are tried, nearest to the spare cell first, and a
candidate whose driver already has the library's fanout limit of 8 loads
is not taken. The derivation stops on anything that it cannot map: a
register or macro that one netlist lacks or holds as another cell, a
changed function that no spare cell drives, a used spare input that the
start does not tie, a net of the patch with no candidate, a candidate that
is not proved, or a net that the edit would take over the fanout limit.

The layout script (``flow/eco_metal.tcl``) reads the derived edit, lifts
the untouchable marks from the used cells and the touched spare nets,
reconnects the pins, removes the wires of every touched net and routes
those nets again incrementally. It stops when any cell of the start has
changed master, place, orientation or status.

The ECO has its own sign-off configuration, with the same locked limits
and the settings listed below.

============================================  ==============================================
Setting                                       Value
============================================  ==============================================
``[frozen]`` ``start``                        The rebuilt routed DEF of release 1.2, matched
                                              to the base layer record
``[frozen]`` ``keep``                         ``base_layers``, ``placement``,
                                              ``clock_tree``, ``ports``, ``pins``,
                                              ``outline``
``[frozen]`` ``except``                       The spare cells used, with the reason, only
                                              where a check needs it
Goals ``cells_added``, ``cells_removed``,     0
``cells_moved``, ``cells_resized``
Goal ``nets_rerouted``                        A ceiling set from the edit's nets before
                                              the run
============================================  ==============================================

The router must leave as they are the wires of the clock nets and of every
net that the ECO does not touch. The frozen clock tree compares cells,
places and sinks but not wires, so a project check
(``scripts/compare_clock_wires.py``) compares the wires of every clock net
with the start. The spare check takes the used spare pins from the patched
netlist and compares each with the edited netlist, an input by the
function of its net and an output by its loads, and holds every other
spare to its ties and open outputs as before.

9.7 Base layer record
---------------------

The base layers of a level are every cell's master, name, place and
orientation, fill included, which a metal-only ECO must not change. At
the release, ``scripts/base_layers.py`` reads the routed DEF of each level
and writes its record to ``release/1.2/flu_lane.base`` and
``release/1.2/flu_top.base``. A record begins with the lines listed below.

===============  ==============================================================
Line             Value
===============  ==============================================================
``level``        Design name of the level
``release``      1.2
``def_sha256``   SHA-256 of the routed DEF file
``base_sha256``  SHA-256 of the cell lines that follow
``cells``        Number of cell lines
``units``        DEF database units per micron
``kit``          Newest heading of the kit's change log and the file's SHA-256,
                 because the kit carries no version file
``tools``        Versions of synthesis, layout, equivalence checker and simulator
===============  ==============================================================

A line ``components`` follows, and then one line for every component of
the DEF, sorted by name: name, master, x and y in database units,
orientation and placement status.

A rebuild from the release's commit can differ from the release, because
a changed tool, kit or thread count moves thousands of cells, and the
frozen check of an ECO would then compare the ECO with that rebuild and
pass. A later
ECO therefore rebuilds both levels from that commit and runs
``scripts/base_layers.py check`` on each rebuilt routed DEF against its
record before any edit. The check passes only when every cell and the DEF
hash match the record. Otherwise it fails and lists the cells removed,
added, of another master, moved, turned or of another status (the first
20), and notes any kit or tool version that differs. It also fails when
the cells match and the DEF hash differs, since the start then differs
from the released DEF in its wires or elsewhere, and when a file or line
cannot be read. A top with a metal-only edit of the release is compared on
its cells alone, since its wires differ by design.

9.8 Release 1.3: FULL_SEEN
--------------------------

Release 1.3 adds STATUS bit 1, FULL_SEEN (*Lisbon-FLU ports and registers*,
section 2.2), by a metal-only ECO of the release 1.2 top. The lane is
untouched. The RTL change stands in ``rtl/flu_top.sv``, ``flu_config.sv``
and ``flu_frag_fifo.sv``. It brings out the FIFO's fill count bit 8
(``full``), the access decode (``access_decode``, the DECODE state), the
STATUS read decode (``status_read``, a read of 0x0004) and read data bit
1's own next value, and takes that bit's D from the top. The state bit is
the spare flop of ``u_spare_12``, which stands between the FIFO's level
register and the read data register, and its next state is
``full | (full_seen & ~clear)``, where ``clear`` is ``access_decode &
status_read``. Read data bit 1 takes ``full_seen`` on the clearing edge and
its own next value otherwise. That value is 0 on a STATUS read, so the bit
is the OR of the two, made in ``u_spare_0``, the cluster nearest the read
data register. The cells and their inputs are listed below.

=========================  ==========================  ============================================
Cell                       Output                      Inputs
=========================  ==========================  ============================================
``u_spare_12/u_nand_0``    ``~clear``                  access decode (start net ``net9216``),
                                                       STATUS read decode (``_00659_``)
``u_spare_12/u_inv_1``     ``clear``                   ``~clear``
``u_spare_12/u_a21oi``     ``~next``                   A1 ``full_seen``, A2 ``~clear``, B1 the
                                                       FIFO's level bit 8 (``u_fifo.level[8]``)
``u_spare_12/u_inv_0``     ``next``                    ``~next``
``u_spare_12/u_dff``       ``full_seen``               D ``next``; clock, reset and scan as before
``u_spare_12/u_nand_1``    ``~(clear & full_seen)``    ``clear``, ``full_seen``
``u_spare_0/u_inv_1``      ``clear & full_seen``       ``~(clear & full_seen)``
``u_spare_0/u_nor_0``      ``~D``                      A the bit's own next value (``_01646_``,
                                                       the old D net), B ``clear & full_seen``
``u_spare_0/u_inv_0``      D of read data bit 1        ``~D``
``u_spare_0/u_diode``      none (a diode)              ``~(clear & full_seen)``
=========================  ==========================  ============================================

Read data bit 1's D moves from ``_01646_``, the output of the read
select's last gate, onto ``u_spare_0/u_inv_0``, and ``_01646_`` moves onto
``u_spare_0/u_nor_0``. The three combinational nets of the start were each
proved equal to the patched net before routing. ``net9216`` is a buffered
copy of the access decode, taken because the nearest copy already drove 8
pins.

The read select had 0.6 ns to spare into read data bit 1 in release 1.2,
and it is the only new path that is not short of work: ``_01646_`` now
drives 128 um to ``u_spare_0`` and the nor and inverter drive 120 um back.
A mux in ``u_spare_12`` missed setup by 0.33 ns at the flow's timing, the
same mux in ``u_spare_0`` by 0.058 ns at sign-off, and an inverter and a
nand in ``u_spare_0`` by 0.107 ns at the flow's timing, because the nand's
slow falling edge raised the flop's setup time. The nor and inverter leave
0.08 ns at the flow's timing, and +0.081 ns timed flat with both levels'
extractions (``make eco-paths``). Every other new path starts at a
register or at the decode and has more than 0.8 ns at the flow's timing
and at least 1.2 ns flat; every path through the edit keeps at least
0.206 ns of hold at the fast corner.

Every new wire is listed below with its routed length, the slow corner's
delay from its driver's latest input (a register's clock) to its latest
load, and its worst partial and cumulative antenna ratios on a metal
layer, against the limit of 200, from the ECO's wire table
(``build/release_1_3/flu_top/reports/eco_final_wires.txt``).

==========================  ============  ===========  ==========  =======  ==========
Net                         Length in     Length (um)  Delay (ns)  Partial  Cumulative
                            start (um)
==========================  ============  ===========  ==========  =======  ==========
``u_fifo.level[8]``         161.9         505.5        0.711       57.7     70.8
``net9216`` (decode)        435.5         449.3        0.723       112.8    150.8
``_00659_`` (STATUS read)   71.0          459.1        0.684       32.9     40.2
``_01646_`` (old D)         3.5           127.7        0.415       33.2     35.4
``~(clear & full_seen)``    none          304.7        0.568       66.4     77.7
D of read data bit 1        none          120.0        0.169       45.8     106.8
``full_seen``               46.2          52.9         0.436       17.8     26.4
``next``                    none          28.6         0.134       21.7     23.3
``~clear``                  none          13.0         0.304       4.7      5.8
``~next``                   none          15.8         0.223       10.2     11.2
``clear``                   none          10.0         0.112       5.0      7.6
``clear & full_seen``       none          5.5          0.167       4.2      5.3
``~D``                      none          7.3          0.182       3.8      5.9
==========================  ============  ===========  ==========  =======  ==========

Without the diode, the 305 um wire of ``~(clear & full_seen)`` reached a
cumulative ratio of 204 at the inverter's input, so ``u_spare_0``'s diode
stands on it. The spare flop's old wire is its scan connection, and the two
tie nets only lose pins. No hold buffer or delay cell was needed: the
fastest new path, from ``full_seen`` into its own D, has 0.30 ns of hold
at the fast corner.

The spare flop resets from the core reset synchronizer's output, at once
as ``rst_n`` asserts, while the FIFO's level register clears on the next
edge from the registered core reset. No port shows the difference. The
flop is held clear from the assertion, so its value in the cycle before
the level register clears never reaches a read, and no STATUS read is
decoded during a core reset, since the core takes no request until the
cleared core reset flag lets one through. When the reset ends, the flop
leaves reset one cycle before the level register, whose synchronous reset
holds it at 0 through that cycle. The flop's first edge out of reset
therefore samples an empty FIFO, which takes at least 256 accepted
fragments to fill, so it stays 0 until the FIFO has really been full. A
reset shorter than a cycle is stretched by the synchronizer and behaves
the same.

The spare flop stays in its chain, and shifting uses its scan input, not
its functional D. The read data crossing into ``pclk`` is unchanged,
because bit 1 changes only on the edge on which the other bits are
captured. Release 2.0 moves FULL_SEEN into an ordinary register of
``flu_config`` with the same behaviour at the ports (section 11.2).

10. Release history
===================

The releases of the unit are listed below. Each one's commit also stands
in ``release/releases.csv``, which the metal-only ECO reads, because tags
are not carried into every clone.

=======  ===========================  ==================================  ===================================
Release  Commit                       Made as                             Change
=======  ===========================  ==================================  ===================================
1.0      ``a1729b2``                  Full implementation of both levels  First release
1.1      ``4c264d6``                  ECO on the routed top of release    STATUS register at 0x0004, lane
                                      1.0                                 unchanged
1.2      ``34927be``                  Full implementation of both levels  STATUS in the RTL, spare cells
                                      from RTL                            (section 9), outline, pins and
                                                                          ports of release 1.1
1.3      ``98e8cd5``                  Metal-only ECO of the release 1.2   STATUS FULL_SEEN (section 9.8),
                                      top, rebuilt from its commit        lane and base layers of 1.2
2.0      ``93437a7``                  Full implementation of both levels  150 MHz grade (section 11), ports
                                      from RTL                            and registers of release 1.3
2.1      ``ba3b3f5``                  Full implementation of both levels  Power in fragment traffic
                                      from RTL                            (section 12), ports and registers
                                                                          of release 2.0
2.2      ``fe782c5``                  Metal-only ECO of the release 2.1   Two transition pins of the top
                                      top, rebuilt from the flow          (section 13), lane, netlist and
                                                                          base layers of release 2.1
2.3      ``ba6ca3d``                  Full implementation of both levels  The kit's via resistances in every
                                      from RTL                            stage (section 14), RTL, ports and
                                                                          registers of release 2.2
=======  ===========================  ==================================  ===================================

Release 1.1 kept the RTL and scripts of release 1.0, so that they still
rebuilt release 1.0, and applied its RTL, model and testbench changes as
patches to a copy. It kept the release 1.0 read select and ORed the gated
STATUS value into the D inputs of read data bits [21:0], 117 cells added
to the routed top, proved equal to the patched RTL synthesized again. Its
run record is *Release 1.1: STATUS register by ECO*. Release 1.2 folds that
change into the RTL, model and testbench and removes the ECO stage and its
sign-off configuration. Each level signs off with its own configuration,
and the project's floorplan and abstract checks hold the ports, pins and
outlines of release 1.2 to those of release 1.1.

Release 1.3 holds the patched RTL in ``rtl/`` at its commit, and
``make signoff`` there rebuilds it: the start from release 1.2's commit, the base check, the
derived edit and the sign-off of both levels with every own check. A
layout of that RTL from scratch would be a later base layer, not release
1.3, and its run record is *Release 1.3: FULL_SEEN by a metal-only ECO*.

Release 2.0 is a new implementation of both levels from the RTL at
6.66 ns, and ``make signoff`` builds both levels from scratch. The
metal-only edit stage of release 1.3 leaves the main line and stays
buildable from that release's commit. The run record of release 2.0 is
*Release 2.0*.

Release 2.1 is again a new implementation of both levels from the RTL at
6.66 ns, with the register groups of section 12 behind their own clock
gates, and ``make signoff`` builds both levels from scratch. Release 2.0
stays buildable from its commit.

Release 2.2 reroutes two nets of release 2.1's routed top in metal alone.
Its RTL, constraints and flow are release 2.1's, so ``make signoff``
builds both levels from scratch as release 2.1 did, matches them to the
base layer records in ``release/2.1`` and only then runs the edit and the
sign-off of both levels with every own check. Its run record is *Release
2.2: the top's transition items closed by ECO*.

Release 2.3 is a new implementation of both levels from the RTL of
release 2.2, and ``make signoff`` builds both levels from scratch. The
edit stage of release 2.2 leaves the main line and stays buildable from
that release's commit. Its run record is *Release 2.3: the kit's cut
resistances in every stage*.

11. Release 2.0: 150 MHz grade
==============================

11.1 Grade
----------

Release 2.0 is the 150 MHz speed grade of the unit. Both levels are
implemented again from RTL for a 6.66 ns core clock, and the unit
sustains 75 million fragments a second with eight lights. The 140 MHz
part stays release 1.3, which is rebuilt from its commit.

Every port behaves cycle for cycle as in release 1.3 on every ``clk``
edge. The latencies of section 4, one fragment every two cycles with eight
lights, the registers and the STATUS fields, FULL_SEEN included, are
unchanged, and no pipeline stage is added or removed. The registers that
the release adds or re-encodes are given in section 11.2, and none of
them is seen at a port. On the ``pclk`` side the outcomes stay within the
ranges that *Lisbon-FLU ports and registers* gives, but a faster ``clk``
shortens the core's part of an access. A write of a light direction, for
example, waits 27 ``clk`` cycles, about 13 ns less than at 140 MHz, so
``apb_ready`` can rise one ``pclk`` cycle sooner.

The testbench is locked as release 1.3 has it, and the reference model
and the existing test cases are unchanged. The main bench runs ``clk`` at
6.66 ns through its period argument. The locked reset benches still run
``clk`` at 7.14 ns. That does not weaken them, because the four-state
reset check is a zero-delay simulation whose outcome does not depend on
the period. The run ``credit`` is new in this release (section 11.2).

The lane's arithmetic is that of release 1.3. A carry-save form of the
dot products, the shade and the front's N.V was tried, gave no measurable
slack after layout for 6.6% more cells, and was not taken. The lane
gains speed from synthesis at the new clock and from its layout, and the
top from the changes of section 11.2.

The figures that differ from release 1.3 are listed below.

==============================================  ==========================  ==========================
Quantity                                        Release 1.3                 Release 2.0
==============================================  ==========================  ==========================
Core clock in ``func``                          7.14 ns                     6.66 ns
Fragments a second, eight lights                70 million                  75 million
Bound on the resets and the clock crossings     7.0 ns                      6.5 ns
Top's share of a lane link (``bc_*``,           4.4 ns                      5.0 ns
``frag_*``, ``cfg_*`` and the outputs)
Top's share of ``rst_n`` and the lane's scan    4.4 ns                      3.5 ns
inputs
Transition limit, both modes                    none in the constraints     0.6 ns
Lane outline                                    1,367.04 x 1,251.18 um      1,393.44 x 1,277.64 um
Top die                                         4,261.4 x 2,842.6 um        4,340.6 x 2,895.5 um
Spare clusters in the lane                      18                          20
Lane flops                                      3,392                       3,394
Top ``clk`` flops                               4,483                       4,541
==============================================  ==========================  ==========================

Setup uncertainty leaves 6.46 ns of the cycle. The lane keeps 1.46 ns of
it on a link for its port buffer, the wire to its edge flop and the setup.
``rst_n`` reaches every spare flop across the lane, so the lane keeps
2.96 ns on it and on the scan inputs. The derivation and its check in all
four placements are given in *Lisbon-FLU partition budget*.

Both levels' constraints set a 0.6 ns transition limit in both modes,
which the sign-off command also judges. Every electrical repair of the
flow from placement on, the routed rounds included, keeps edges 10%
inside it. In release 1.2 the flow read slow edges into long
wires up to 0.2 ns better than sign-off, and a sizing pass on the routed
top covered the difference. With the limit that pass found no edge to
size, and it is removed.

11.2 Changes by unit
--------------------

The registers that release 2.0 adds or re-encodes are listed below. All
of them are in the top, which gains 58 ``clk`` flops.

=================  ======================  ===============================  =============================  =====
Unit               Register                Release 1.3                      Release 2.0                    Flops
=================  ======================  ===============================  =============================  =====
``flu_config``     ``full_seen``           Spare flop ``u_spare_12/u_dff``  Ordinary register              +1
``flu_frag_fifo``  ``level``               Next value formed with the       Two next values, the accept    0
                                           accept                           selects
``flu_collector``  ``write_select``        ``write_pointer``, 5-bit binary  One-hot, 32 bits               +27
``flu_collector``  ``read_select``         ``read_pointer``, 5-bit binary   One-hot, 32 bits               +27
``flu_collector``  ``expected_lane``       2-bit count                      One-hot, 4 bits                +2
``flu_collector``  ``result_released``     None                             Release of the previous cycle  +1
``flu_dealer``     ``credit_count``        ``credit_used``                  Holds the last release until   0
                                                                            the next edge
=================  ======================  ===============================  =============================  =====

**flu_config.** FULL_SEEN is an ordinary register beside STATUS in the
access logic. Every edge on which the FIFO's fill count bit 8 is set sets
it. The edge on which the core captures the read data of a STATUS read
clears it, unless the FIFO is full on that edge. The same edge loads
STATUS into the read data register, so the read returns the bit as it
stood before that edge.
The register is reset asynchronously by the core reset synchronizer's
output, as the spare flop of release 1.3 was, so the reset behaviour of
section 9.8 still holds. Read data bit 1 takes its value through the
ordinary read select again, and the clusters ``u_spare_0`` and
``u_spare_12`` return to spare use with their ties, as in release 1.2.

**flu_frag_fifo.** The first top layout at 6.66 ns missed by 0.017 ns
from ``frag_valid`` through the level adder into ``frag_ready``. The FIFO
now forms both next levels from registered state, ``level_kept`` without
an accepted fragment and ``level_taken`` with one, and the accept, the
only term that ``frag_valid`` enters, selects between them at ``level``
and at ``frag_ready``. Both registers take the values of release 1.3 on
every edge.

**flu_collector.** The collector decides every register that
``color_ready`` affects one cycle ahead. For each value of
``color_ready`` it forms the next queue count, the next read and write
pointers, the next output valid and the output register's load from
registered state. ``color_ready`` only selects between the two at those
registers, which stand beside the color pins. The output queue's read and
write pointers are one-hot 32-bit registers in place of 5-bit binary ones,
so the read select into the output register is an and-or under single
register bits. The expected lane is a one-hot 4-bit register in place of
a 2-bit count, so an arriving result passes one and-or on its way to the
queue entries and their gate enables. Synthesized alone, the deepest path
from ``color_ready`` falls from 11 to 4 gates and the read select from 9
to 6. A new register, ``result_released``, holds whether a result was
loaded into the output register in the previous cycle. ``color_valid``,
``color_rgb`` and ``color_tag`` take the same values on every edge as in
release 1.3.

**flu_dealer.** The dealer takes the release from ``result_released``, so
``color_ready`` reaches no register of the dealer. Its credit counter
(``credit_count``) still includes that release for one cycle, and the
dealer subtracts ``result_released`` when it tests for a free credit and
when it forms the results owed. A credit therefore frees a deal on the
same edge as before, and STATUS IN_FLIGHT is unchanged. The count is at
most one above the queue's depth of 32, so the credit test is a single
gate on two of its bits and ``result_released``.

None of the ten locked runs could tell a dealer whose credit frees a deal
one edge late from the RTL. The run ``credit`` stalls the color link until
32 results are owed and the FIFO is full, then opens it for exact windows
of 1 to 24 cycles at one and eight lights, and checks how many fragments
have been accepted by a fixed later cycle, with STATUS reads at the limit
between windows. It relies on ``frag_ready`` rising on the edge of the
deal that takes a fragment out of a full FIFO (*Lisbon-FLU ports and
registers*, section 3). A dealer one edge late fails every window.

11.3 Outline, pins and spare cells
----------------------------------

The lane's outline is sized again from the cells of the 6.66 ns synthesis,
with the aspect that the top's 3:2 die gives, so that the first placement
lies at 51.7% of the core (51.5% without the spare cells). On the outline
of release 1.3 it lay at 54.1%. The lane's die of 1,780,315 um2 stays within the grade's area goal of
1,880,000 um2, and the top's die grows with the lanes. Because every edge
moves, the pins of both levels are placed by their edge and their share
of it, as in release 1.0, and no longer read from the records of release
1.1 (section 7.3).

On the new outline a flop near the lane's south edge lay 238.8 um from
the nearest of 18 clusters, beyond the placement's aim of 237.5 um, so
the lane holds 20 clusters. The two new ones add 32 cells, 2 of them
spare flops. The top keeps its 21 clusters.

Timing-driven global placement buffered a reset synchronizer's first
stage, after which the scan stitching found no second stage. The nets
between the two stages of every synchronizer are therefore held as bare
wires from global placement on, and released for the stitching alone.

A tie cell's net carries no edge in the flow's timing, so buffers on it
are never repaired, and sign-off read edges of up to 1.11 ns on such
trees. Tie nets are held through global placement, and every load then
gets a tie of its own beside it; the spare clusters keep their own ties.
The lane's clock tree is bounded at 0.15 ns of skew, which keeps its flops
and table clock pins within 0.142 ns at the slow corner, inside the
lane's 0.3 ns share.

11.4 Scan headroom
------------------

Scan chains stay at most 1,000 flops, so the lane's 4 chains can hold
4,000 flops and the top's 5 ``clk`` chains 5,000 before a chain is added.
At release 1.3 that left the lane room for 608 more flops and the top for
517 more ``clk`` flops. Release 2.0 spends that room as listed below.

==================================  ==============  ==============
Quantity                            ``flu_lane``    ``flu_top``
==================================  ==============  ==============
Flops at release 1.3                3,392           4,483
Added by the collector              0               57
Added for FULL_SEEN                 0               1
Added in spare clusters             2               0
Flops at release 2.0                3,394           4,541
Room left before a chain is added   606             459
==================================  ==============  ==============

FULL_SEEN counts as an added flop because the spare flop that held it in
release 1.3 returns to spare use. The ``pclk`` chain keeps its 94 flops.

12. Release 2.1: power recovery
===============================

12.1 Power window
-----------------

Release 2.1 is the 150 MHz grade of release 2.0 with its power in
fragment traffic brought down to that of the 140 MHz part, release 1.3.
Every port of ``flu_top`` behaves as in release 2.0 on every ``clk`` and
``pclk`` edge, with the same latencies, throughput and registers, and no
pipeline stage is added or removed. The power is saved by stopping the
clock of each register group in the cycles in which it would load a value
that nothing uses (sections 12.2 to 12.4).

From release 2.1, sign-off's power figure (``power_mw``) of both levels
covers the fragment traffic of the workload run alone. The grade's
sign-off configuration of each level sets the power window to the two
marks that the run prints, ``power_from_ns`` and ``power_to_ns``. At
6.66 ns the window runs from 240,812 ns to 262,132 ns, which is 3,201
cycles. Release 1.3's run at 7.14 ns has its window from 265,172 ns to
288,172 ns.

The power figures of releases 1.0 to 2.0 average the whole workload run
of about 262 us, of which the fragment traffic takes 21.3 us (8%). The
rest is the APB load of the tables and lights, so those figures mostly
measure the table load. They give 18.3 mW a lane and 104.5 mW for the
unit in release 2.0, and 16.8 mW and 93.5 mW in release 1.3, and cannot
be compared with figures on the window.

Releases 1.3 and 2.0 were built again from their commits and measured on
the window, and release 1.3's figures are the goals of release 2.1. The
figures are listed below. The unit's figure is the top's own power plus
four times the lane's, as the top's sign-off run counts it. The goals
stand as ``power_mw`` goals in the grade's sign-off configurations.

=====================  ============  ============  ====================
Figure on the window   Release 1.3   Release 2.0   Goal of release 2.1
=====================  ============  ============  ====================
Lane                   68.906 mW     76.378 mW     at most 68.9 mW
Top's own              37.446 mW     44.865 mW
Unit                   313.07 mW     350.38 mW     at most 313.0 mW
=====================  ============  ============  ====================

12.2 Clock gating by group
--------------------------

In release 2.0 the lane's only clock gate is the datapath gate
(section 8). In traffic a lane starts a fragment every N cycles, well
within the gate's 26 cycles, so that gate never closes and every lane
flop takes every edge, although many registers hold a value that is used
once a fragment. The top's input
register, the dealer's bus registers and the broadcast registers load on
every edge in the same way. Release 2.1 puts each such group behind a
gate of its own, which is enabled only on the edges whose value is used
later. A group of fewer than about 8 flops keeps its select. The gates
follow the rules below.

* Every gate is ``flu_clock_gate`` (``sg13g2_slgcp_1``) with ``scan_en``
  on its test enable.
* The lane's group gates are fed from ``clk`` beside the datapath gate,
  at the same level of the lane's tree, so the tree gains no level.
* The enable of every gate whose flops have a reset includes ``!rst_n``,
  so that the synchronous reset reaches every gated flop. In the lane
  every enable includes it.
* A gate drives at most 8 loads, as every clock net does, so it takes at
  most 64 flops, and a larger group is split between two gates.
* A gate's latch must see its enable settle before the rising edge at
  the gate, so enables are formed from registered state. The port gates
  are the exception. They take ``frag_valid`` (the lane's input, or the
  top's input for the input register) through one gate level and stand by
  the pins.

The lane's gates are listed below with the groups that they clock and the
condition that opens them besides ``!rst_n``. ``phase[k]`` is the front's
phase flag k cycles after a fragment start, and ``first_line`` is the
lane's line of first-slot flags.

========================================  ==================================  =========  ==========================================
Instance                                  Group                               Flops      Enable besides ``!rst_n``
========================================  ==================================  =========  ==========================================
``u_gate_port_quat``                      ``frag_quat_q``                     64         ``frag_valid``
``u_gate_port_view``                      ``frag_view_q``                     48         ``frag_valid``
``u_gate_port_tag``                       ``frag_tag_q``, ``frag_write_q``    17         ``frag_valid``
``g_tag_entry[i].u_gate_tag_entry``       Tag ring entry i (i = 0 to 4)       16 each    Fragment start and ``tag_write_select[i]``
``g_color_entry[i].u_gate_color_low``     Light color ring entry i, bits      48 each    Datapath gate's enable and
                                          [47:0] (i = 0 to 7)                            ``color_select[i]``
``g_color_entry[i].u_gate_color_high``    The same entry, bits [95:48]        48 each    As ``u_gate_color_low``
``u_gate_nv_line``                        ``nv_line``                         51         ``first_line[0]``, ``[1]`` or ``[2]``
``u_front.u_gate_cross_0``, ``_1``        ``cross_q``                         34 each    Fragment start
``u_front.u_gate_view_hold``              ``view_hold``                       48         Fragment start
``u_front.u_gate_square_0``, ``_1``       ``square_sum_q[0]``, ``[1]``        34 each    Fragment start, ``phase[1]`` or
                                                                                         ``phase[2]``
``u_front.u_gate_seed``                   ``seed_q``                          15         ``phase[1]`` or ``phase[3]``
``u_front.u_gate_norm2``                  ``norm2_q``                         33         ``phase[1]``
``u_front.u_gate_axis_z``                 ``axis_z_q``                        34         ``phase[1]``
``u_front.u_gate_newton``                 ``newton_a``, ``newton_b``          32         ``phase[1]`` to ``phase[4]``
``u_front.u_gate_aligned``                ``aligned_q``                       60         ``phase[2]``
``u_front.u_gate_view_scaled``            ``view_scaled_q``                   51         ``phase[4]``
``u_front.u_gate_scale_0``                ``scale_a[0]``, ``scale_b[0]``      38         ``phase[3]`` to ``phase[6]``
``u_front.u_gate_scale_1``, ``_2``        ``scale_a``, ``scale_b`` of units   38 each    ``phase[4]`` to ``phase[6]``
                                          1 and 2
``u_front.u_gate_normal``                 ``normal_q``                        48         ``phase[5]``
``u_front.u_gate_out_normal``             ``out_normal``                      48         ``phase[7]``
``u_front.u_gate_out_view``               ``out_view``                        48         ``phase[7]``
``u_front.u_gate_out_nv``                 ``out_nv``                          17         ``phase[7]``
``u_accum.u_gate_tag``                    ``tag``                             16         ``term_first`` (first slot)
``u_lut.u_gate_write_low``                ``entry``, ``data[31:0]``           40         Table write
``u_lut.u_gate_write_high``               ``data[63:32]``                     32         Table write
========================================  ==================================  =========  ==========================================

The datapath gate is unchanged. The broadcast port registers
(``bc_valid_q``, ``bc_dir_q`` and ``bc_color_q``, 145 flops) move from
``clk`` onto the datapath clock, because the lane reads them only while
the datapath runs, and the gate opens at the fragment start, seven cycles
before the first slot takes a light. ``frag_valid_q`` and the
configuration registers stay on ``clk``. The port gates' enable has the
lane's 1.46 ns share of the link less the tree below the gate, which is
why those gates are placed by the pins.

The top's gates are listed below. The gates of release 2.0, on the output
queue entries and the light registers, are unchanged. ``head_take`` is a
deal from the FIFO's head, and the broadcast's condition is given in
section 12.4.

==============================================  ==============================  =========  ========================================
Instance                                        Group                           Flops      Enable
==============================================  ==============================  =========  ========================================
``u_fifo.u_gate_input_quat``, ``_view_tag``     ``in_data``                     64 each    An accept (``frag_valid`` and
                                                                                           ``ready_q``, one gate level after the
                                                                                           pin) or reset
``u_fifo.u_gate_read_quat``, ``_view_tag``      ``read_data``                   64 each    A macro read in flight
                                                                                           (``read_pending``)
``u_fifo.u_gate_skid0_quat``, ``_view_tag``     ``skid_data[0]``                64 each    Read data into an empty skid buffer
                                                                                           and not dealt, read data while entry 0
                                                                                           is dealt, or the shift from entry 1
                                                                                           on a deal
``u_fifo.u_gate_skid1_quat``, ``_view_tag``     ``skid_data[1]``                64 each    Read data while entry 0 is held and
                                                                                           not dealt
``u_dealer.u_gate_bus_quat``                    ``bus_quat``                    64         ``head_take``, a table write or reset
``u_dealer.u_gate_bus_view``                    ``bus_view``                    48         ``head_take`` or reset
``u_dealer.u_gate_bus_tag``                     ``bus_tag``                     16         ``head_take``, a table write or reset
``u_broadcast.u_gate_bc_dir``                   ``bc_dir``                      48         Broadcast running or reset
``u_broadcast.u_gate_bc_color_high``, ``_low``  ``bc_color``                    48 each    Broadcast running or reset
``u_config.u_gate_access``                      ``addr``, ``wdata``, ``write``  45         The core takes a request (``take``)
``u_config.u_gate_staging``                     ``staging``                     32         Decode of an RR word 0 write, or reset
``u_config.u_gate_read_data``                   ``read_data``, ``error``        33         Decode state
``u_config.u_light_norm.u_gate_multiplier``     Multiplier and product stages   60         ``start`` or ``step`` not 0
``u_config.u_light_norm.u_gate_accumulator``    ``accumulator``                 34         ``start`` or ``step`` not 0
==============================================  ==============================  =========  ========================================

The share of the window's 3,201 cycles in which the main top groups load
a value is listed below for both releases.

=============================================  ============  ============
Group                                          Release 2.0   Release 2.1
=============================================  ============  ============
Input register (``in_data``)                   100%          37%
Dealer's bus registers                         100%          37%
Broadcast registers                            100%          93%
Light normalizer                               100%          0%
FIFO read data register                        100%          26.8%
Skid entry 0                                   83.8%         15.8%
Skid entry 1                                   89.2%         5.4%
=============================================  ============  ============

The FIFO macros are unchanged. They are already written only when the
bypass is not taken and read only for an entry that is dealt, and a read
that waited for a deal would leave a fragment written while the lanes are
busy with no head, so that no deal would ever come.

12.3 Tag ring and light color ring
----------------------------------

Up to release 2.0 a fragment's tag waits in a line of 17 registers of 16
bits, which shifts on every datapath edge from the fragment start to the
first term. Release 2.1 keeps the tags in a ring of five 16-bit entries.
A one-hot write select advances at each fragment start, and the entry
that it selects takes the tag. A one-hot read select advances at
``first_line[9]``, the first term, 17 cycles after the start, and its
entry gives the tag to ``u_accum``. Both selects reset to entry 0 with
``rst_n``. Starts come at least four cycles apart, so at most five tags
are live, and the fifth is written at the first one's seventeenth edge,
just before it is read. A ring of four entries was seen to fail the runs
``stalls`` and ``half`` with overrun tags.

The light colors wait in a ring of eight 96-bit entries in place of the
8 x 96 shifting line. A one-hot select moves on every datapath edge, as
the line shifted, and the selected entry takes ``bc_color_q``. The read
takes the entry that is about to be overwritten, which holds exactly the
value that the line would have shifted to its end. Each entry therefore
loads once in eight datapath edges, behind its two gates.

12.4 Broadcast hold
-------------------

The broadcast stops while no lane holds a fragment (the dealer's
``in_flight`` count is 0) and no fragment is being dealt. The sequencer's
light and phase registers keep an enable, ``bc_valid`` and ``bc_light``
keep a select, and ``bc_dir`` and ``bc_color`` stop behind their gates.
Reset opens the gates, so the broadcast leaves reset holding light 0. The
broadcast moves again on the deal, 9 cycles before that lane's first
light slot, and goes on from the light that it holds.

A fragment can therefore start on another light than in release 2.0, and
in the workload run all 1,197 deals do. Its color does not depend on the
light at which it starts, for the reasons below.

* The lane adds the integer terms of the consecutive slots after the
  start (section 4), one term for each enabled light, and the sums cannot
  overflow (section 3.6), so the order of the lights does not change
  them.
* Each sum saturates only after the last term is added.
* With ``CYCLES_PER_LIGHT`` = 2 the sequencer raises ``bc_valid`` in the
  second cycle of each light only, and any 2N consecutive cycles hold
  each light's valid cycle exactly once.
* A light beyond a new light count, left in a held sequencer by a CTRL
  write, is broadcast at most ``CYCLES_PER_LIGHT`` cycles after the
  resume, before any slot reads the broadcast.

A sequencer that was made to jump to a random light on every held cycle
gave identical ports.

12.5 Registers whose load condition changed
-------------------------------------------

The registers whose load condition differs from release 2.0 are listed
below. The rings replace the lines that they name, and their selects
(``tag_write_select``, ``tag_read_select`` and ``color_select``) are new.

==================  ==========================================  ==============================  ==============================
Unit                Registers                                   Release 2.0                     Release 2.1
==================  ==========================================  ==============================  ==============================
``flu_lane``        ``frag_quat_q``, ``frag_view_q``,           Every edge                      ``frag_valid``
                    ``frag_tag_q``, ``frag_write_q``
``flu_lane``        ``bc_valid_q``, ``bc_dir_q``,               Every ``clk`` edge              Every datapath edge
                    ``bc_color_q``
``flu_lane``        ``tag_line`` (17 x 16 bits), replaced by    Shifts on every datapath edge   Written at a fragment start
                    ``g_tag_entry[0..4].tag``                                                   (section 12.3)
``flu_lane``        ``color_line`` (8 x 96 bits), replaced by   Shifts on every datapath edge   One entry on every datapath
                    ``g_color_entry[0..7].color``                                               edge (section 12.3)
``flu_lane``        ``nv_line``                                 Every datapath edge             ``first_line[0..2]``
``flu_front``       ``cross_q``, ``square_sum_q``, ``seed_q``,  Every datapath edge, some       Their phases (section 12.2)
                    ``norm2_q``, ``axis_z_q``, ``newton_a``,    through a select
                    ``newton_b``, ``view_scaled_q``,
                    ``scale_a``, ``scale_b``, ``normal_q``,
                    ``out_normal``, ``out_view``
``flu_front``       ``view_hold``, ``aligned_q``, ``out_nv``    Fragment start, ``phase[2]``,   The same, or reset
                                                                ``phase[7]``
``flu_accum``       ``tag``                                     ``term_first``                  ``term_first`` or reset
``flu_lut``         ``entry``, ``data``                         Every edge                      Table write or reset
``flu_frag_fifo``   ``in_data``                                 Every edge                      Accept or reset
``flu_frag_fifo``   ``read_data``                               Every edge                      ``read_pending``
``flu_frag_fifo``   ``skid_data[0]``, ``skid_data[1]``          A select, on most edges         Push or shift (section 12.2)
``flu_dealer``      ``bus_quat``, ``bus_view``, ``bus_tag``     Every edge                      Deal, table write or reset
``flu_broadcast``   ``phase``, ``light``, ``bc_valid``,         Every edge                      Broadcast running or reset
                    ``bc_light``, ``bc_dir``, ``bc_color``
``flu_light_norm``  Multiplier, product and accumulator         Every edge                      ``start`` or ``step`` not 0
==================  ==========================================  ==============================  ==============================

The lane's ``res_valid`` is the same as in release 2.0 on every edge, and
its ``res_color`` and ``res_tag`` are the same whenever ``res_valid`` is
high. While ``res_valid`` is low they may differ from release 2.0.
``res_tag`` differs after a reset, because the gate of ``u_accum``'s tag
opens during reset. ``res_color`` differs between fragments, because the
broadcast registers hold while the datapath clock is stopped and the
running sums take other values. The top takes a lane's result only with
``res_valid``, so no port of the unit shows either.

The equivalence checker pairs registers by name and cannot take a gate
as the load condition of its flops, so it finds every changed condition
as a difference. Against release 2.0's lane it reports 340 points that
differ and 2,838 registers without a partner (the rings and every gated
group), the first difference at a table macro's write data pin
``A_DIN``, which now holds between writes. The proof for the registers
above is therefore the testbench, locked as release 2.0 has it, and port
traces, in which every port of ``flu_top`` is the same as in release 2.0
on every ``clk`` and ``pclk`` edge in all 11 runs, at both settings of
``CYCLES_PER_LIGHT``. The placed lane is still proved equal to its own
RTL.

12.6 Size and scan headroom
---------------------------

The synthesized figures of both levels are listed below against release
2.0.

=============================================  ==============  ==============
Quantity                                       Release 2.0     Release 2.1
=============================================  ==============  ==============
Lane cells in synthesis                        45,197          45,196
Lane flops                                     3,394           3,220
Lane clock gates                               1               47
Top cells in synthesis (own logic)             14,751          14,141
Top flops, ``clk`` and ``pclk``                4,635           4,635
Top clock gates                                80              99
Top's own ``clk`` flops on the free clock      1,320           332
=============================================  ==============  ==============

The lane holds 174 flops fewer, because the tag line's 272 flops give way
to the ring's 80 and its 10 select flops, and the color ring adds an 8-bit
select. The lane's four chains therefore hold 805 flops each and leave
room for 780 more flops before a chain is added. The top's flops are
unchanged, so its room stays at 459 ``clk`` flops (section 11.4). The
lane's synthesis estimate misses 6.66 ns by 0.08 ns on the unchanged
output path of ``res_tag``, as release 2.0's did, and the top's meets it
by 0.21 ns.

13. Release 2.2: transition items closed by ECO
===============================================

Release 2.2 is release 2.1 with two nets of its routed top rerouted in
metal alone. Release 2.1's top read two repeater inputs above sign-off's
0.6 ns transition limit at the slow corner, on long wires of the band
between the lanes. Every cell, place and fill cell of both levels, the
netlist, the lane and both abstracts are release 2.1's.

13.1 Transition at the end of a long wire
------------------------------------------

The two nets are listed below as release 2.1 routed them, with sign-off's
slow extraction and timer beside the flow's. Lengths are in um,
resistance in ohms, capacitance in fF and transitions in ns.

===============================  ==========================  ==========================
Figure                           ``net19731``                ``net17322``
===============================  ==========================  ==========================
Driver, load                     ``rebuffer19737``           ``rebuffer17328``
                                 (``sg13g2_inv_8``),         (``sg13g2_inv_8``),
                                 ``rebuffer19738/A``         ``rebuffer17331/A``
                                 (``sg13g2_inv_4``, 10.8)    (``sg13g2_inv_1``, 2.8)
Wire on Metal2 to Metal5         120 / 363 / 176 / 304       102 / 248 / 387 / 496
Cuts on Via1 to Via4             2 / 28 / 42 / 28            2 / 12 / 30 / 38
Resistance, sign-off / flow      2,440 / 617                 2,193 / 703
Capacitance, sign-off / flow     251.4 / 258.7               276.8 / 277.5
Transition at the driver         0.192 / 0.283               0.209 / 0.280
Transition at the load           0.634 / 0.324               0.606 / 0.325
===============================  ==========================  ==========================

Both extractions take the kit's nominal rules and scale capacitance by
1.12 at the slow corner, so the capacitance agrees within 3%. The
resistance does not. The flow reads the platform's correlation values,
which leave 2 ohms a cut on Via1 to Via4 in the database (0.4 and 0.22 on
the two top vias), while sign-off sets the kit's own values of 20 ohms
(4 and 2.2) before it extracts. A router that changes layer every 10 um
therefore costs each of these nets about 1,500 to 1,800 ohms that the
flow does not see. With the resistance missing, the flow's driver sees
the whole load and its far end follows closely. With it, the driver is
shielded and the edge degrades along the wire, by 0.44 and 0.40 ns.
The same extraction with the kit's cut values reads 0.640 and 0.598 ns at
the two pins, within 0.01 ns of sign-off.

From release 2.3 the flow extracts with the kit's cut resistances at
every stage (section 14.1). The constraints are still read before the
wires are loaded, so the port budgets' reference is taken from the
placed tree.

13.2 Edit
---------

Each listed net is rerouted on TopMetal1 and TopMetal2, which the top may
use over the band and the lanes, so that its cuts fall to two via stacks
and its wire to about a fortieth of Metal2 to Metal5's resistance a
micron. The edit is judged with the kit's cut resistances and the slow
corner's 1.12 on capacitance, against 0.55 ns at the listed pin, 0.05 ns
under the limit. The nets are listed below before and after, as the edit
reads them and, in the last row, as sign-off does.

===============================  ==========================  ==========================
Figure                           ``net19731``                ``net17322``
===============================  ==========================  ==========================
Length before, after             963 / 1,073 um              1,234 / 958 um
Cuts before, after               100 / 24                    82 / 24
TopMetal1 and TopMetal2 after    341 + 673 um                235 + 688 um
Transition at the pin, before    0.640 ns                    0.598 ns
Transition at the pin, after     0.251 ns                    0.244 ns
At sign-off, before and after    0.634 / 0.238 ns            0.606 / 0.224 ns
===============================  ==========================  ==========================

No cell is added, removed, moved or resized, and no other net's wire
changes: every clock net keeps its wires, as section 9.6 asks of a
metal-only ECO. The router would otherwise move the wires of other
nets, held ones too, to make way for the new via stacks, so the two nets
are routed in a separate session in which every other net stands as a
fixed special net, and their wires are then copied into the routed top.

13.3 Activity of the group gates
--------------------------------

The group gates of section 12.2 are seen only in power, so a gate whose
enable is held high, or has lost its ``!rst_n`` term, changes no port.
The project's own activity check counts each gate's gated clock pulses in
the bench's activity dump over the idle case, a core reset in mid-traffic
and the traffic window of the workload run, and compares them with the
counts that the load conditions of section 12.5 give from the stimulus and
the ports.

14. Release 2.3: the kit's via resistance in every stage
========================================================

Release 2.3 has the RTL, constraints and outlines of release 2.2, and
both levels are laid out afresh with the parasitics below.

14.1 Parasitics
---------------

Every stage that reads the constraints, and the lane's timing views,
takes the platform's layer resistance and capacitance for its estimates
and then each cut's resistance from the technology LEF, so the flow's
estimates, repairs and extractions see the cuts that sign-off sees. The
values are listed below.

========================  ==================
Cut                       Resistance a cut
========================  ==================
Via1 to Via4              20 ohms
TopVia1                   4 ohms
TopVia2                   2.2 ohms
========================  ==================

The final extraction of each level uses the kit's nominal rules and
writes the slow and fast corners with the capacitance scaled by 1.12 and
0.88. The flat clock and timing checks and the hand-off's SPEF read these
files. On the same wires the flow's extractor gives 1% to 10% more
capacitance than the one that sign-off runs, so the flow's slack and the
flat figures lie up to 0.15 ns on the safe side of sign-off's.

14.2 Clock
----------

The flat run of record gives the figures below, from ``make flat-clock``.

========================================  ======  =====  =======  =====
Quantity                                  Target  Slow   Typical  Fast
========================================  ======  =====  =======  =====
Insertion to the latest sink (ns)         5.1     4.176  2.565    1.662
Skew over every core sink (ns)            0.6     0.410  0.225    0.127
Skew inside a lane, worst lane (ns)       0.3     0.200  0.125    0.099
Spread of the four lane clock pins (ns)   0.1     0.014  0.011    0.007
Top sinks against the lanes' mean (ns)    0.1     0.029  0.000    0.009
========================================  ======  =====  =======  =====

14.3 Lane utilization
---------------------

The lane keeps release 2.0's outline, 1,393.44 x 1,277.64 um, and the top's
die is derived from it (section 7.2). Release 2.1's clock gating left the
lane fewer cells, so its first placement fills 51.3% of the core, under
the 51.5% to 52.5% of section 7.1. The item is open. A lane sized for 52%
would shrink the top's die and change the abstract that chip integration
holds.
