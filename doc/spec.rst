======================================
Lisbon-FLU fragment lighting unit
======================================

1. Overview
===========

Lisbon-FLU is the fragment lighting unit of a handheld GPU. It takes
interpolated fragments from the rasterizer, lights each one with up to
eight directional lights, and returns a primary and a secondary color per
fragment to the texture combiner, in the order the fragments arrived. It
runs at 140 MHz in IHP SG13G2 and sustains one fragment every two cycles
with eight lights.

The unit holds four copies of one hardened lighting lane (``flu_lane``,
instances ``u_lane0`` to ``u_lane3``) and the top logic (``flu_top``). The
top queues fragments in a 256-entry FIFO, deals them to the lanes in
strict round robin, broadcasts one light per cycle to all lanes, and
restores order at the output. An APB3 slave on its own clock loads the
lights, the control register and four interpolated tables in every lane.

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
Each component lies within one LSB of the exact unit vector. The lane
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
lights. A fragment that finds its lane still busy waits up to 4 more
cycles, so the worst latency of a fragment accepted into an empty FIFO is
34 cycles with eight lights, within the limit of 36.

Within the lane, edges are counted from the one that loads the port
registers. The front registers N and V at edge 7 and N.V at edge 8, in
time for the half-vector terms. Slot j of a fragment (j = 0 to S - 1, with
S = max(N, 1) * ``CYCLES_PER_LIGHT``) uses the light held in the broadcast
port registers after edge 7 + j, and ``res_valid`` rises at edge 18 + S.

5. Clocks and test
==================

The clocks are listed below. ``clk`` and ``pclk`` are asynchronous.

=======  ======  ============  ==============  ====================================
Clock    Port    ``func``      ``shift``       Logic
=======  ======  ============  ==============  ====================================
Core     clk     7.14 ns       40 ns           lanes, FIFO, dealer, broadcast, collector
APB      pclk    20 ns         40 ns           APB3 slave
=======  ======  ============  ==============  ====================================

Every flop is replaced by a scan flop. Each lane has 4 chains and the top
has 5 on ``clk`` and 1 on ``pclk``, 22 chains in all, none longer than
1,000 flops. ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` belong to
lane k, ``scan_in[20:16]`` to the top's ``clk`` chains and ``scan_in[21]``
to its ``pclk`` chain. The top's 4,462 ``clk`` flops give its five chains
892 to 894 flops each, near the lanes' 843 or 844. Chains are stitched by
placement, and no chain ends on a synchronizer's first stage. Clock gates
are ``sg13g2_slgcp_1`` with ``scan_en`` on the test enable. No SRAM clock
pin is behind a clock gate.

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
50 cycles. Both exceed the limit of 36, so only 1 meets the targets. The
bench at 2 is recorded in the run record *Bench at CYCLES_PER_LIGHT = 2*.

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
Level                Plan estimate   First complete synthesis    Current
===================  ==============  ==========================  ==============
``flu_lane``         18,000 cells    59,090 cells                43,195 cells
``flu_top`` (own)    12,000 cells    22,449 cells                14,154 cells
===================  ==============  ==========================  ==============

The lane's size is set by its multipliers: about 30 products of 12 to 20
bits for each light and fragment, each about 1,000 cells in this library,
which has no full-adder cell. The top's own logic fell once the light
directions were normalized by a sequential unit with one multiplier. The
limits allow 54,000 cells in the lane and 36,000 in the top.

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
The run of record gives the figures below.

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

The die is a 3:2 rectangle, 4,261.4 x 2,842.6 um (12.11 mm2) in the run
of record, whose north-east corner (40% of the width by half the height,
from x = 2,556.5 um and y = 1,421.3 um) is a placement and routing
blockage held for the texture unit. ``u_lane0``, ``u_lane1`` and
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

The lane's latencies and port delays, and their check in all four
placements, are given in *Lisbon-FLU partition budget*, sections 2 to 4.

The static IR-drop limit of 3% is split into 1.5% in the lane and 1.5% in
the top. TopMetal2 straps cross the south half of the die from west to
east. North of the band they stop at the blocked corner and are fed from
the west edge, and TopMetal1 straps in the top logic tie them to the south
half. Every lane's TopMetal1 straps join the TopMetal2 straps above them.

9. Release 1.1: STATUS register by ECO
======================================

Release 1.1 adds the read-only STATUS register at 0x0004 (*Lisbon-FLU
ports and registers*, section 2.1). It is made as an ECO on the routed top
of release 1.0, because that top is signed off and already placed in the
chip. The lane, its views and every port stay as they are.

9.1 What changes
----------------

STATUS is formed from registers that release 1.0 already holds, so no
flip-flop is added and the clock tree is unchanged. The changes in the
RTL are listed below.

==================  ========================================================
Unit                Change
==================  ========================================================
``flu_frag_fifo``   Fill level out: fill count plus reads in flight and
                    skid buffer
``flu_dealer``      Results owed out: the credit count
``flu_collector``   Output register full out
``flu_config``      Decode of 0x0004 as a valid read, STATUS value into the
                    read data; a write there is still an error
``flu_top``         Connections
==================  ========================================================

9.2 Method
----------

The RTL, model and testbench changes are patches in ``eco/``, and
``make eco`` applies them to a copy under the build folder, so ``rtl/``,
``model/``, ``tb/`` and the flow of release 1.0 are unchanged and
``make signoff`` still rebuilds release 1.0. The ECO stage starts only
from a routed top whose DEF has the hash of the release run.

A new synthesis of the patched top would name every gate of the read
select afresh and replace about 1,000 cells around the light registers.
The release read select is kept instead, and the change is a small edit at
its last stage: the STATUS value, gated by the decode of a read of 0x0004
in the decode state, is ORed into the D inputs of read data bits [21:0],
and the same decode clears that access's error bit. The edit's gates are
written as one small module, synthesized alone, and connected by the ECO
stage to the release registers by their names. Equivalence is proved
against the patched RTL synthesized again.

The ECO stage reads the routed release top, removes fill only around the
places of the new cells, and places each new cell next to the registers
it reads or feeds while every release cell is locked. Repair may then
size the new cells and buffer the nets that the edit touches, and nothing
else. The changed nets are routed incrementally and the gaps are filled
again. The stage repeats repair and routing on extracted wires, at most
twice, until hold is met and setup leaves 0.08 ns, more than the 0.023 ns
by which sign-off read release 1.0 below the flow. Read data bits [3:1]
and [15:13], where STATUS reads 0, keep their release D inputs.

9.3 What stays frozen
---------------------

Sign-off's frozen check compares the ECO top with the routed release top.
Ports, pin shapes, pin order, outline, the placement of every release
cell and the clock tree must be unchanged, because chip integration holds
the block's abstract and its clock budget from release 1.0. The check
does not compare fill, so the fill removed around the new cells needs no
exception. The goals of the ECO's own configuration bound the cells added
and the nets routed again; the figures are recorded in *Release 1.1:
STATUS register by ECO* (run record).
