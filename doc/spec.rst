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
* If S < 2^20 (|q| below 1/16) the normal is (0, 0, 1.0). This covers
  q = 0 and the midpoint of q and -q.
* Otherwise y and k come from 3.1 for X = S, r = (y * y) >> 17, and
  N_i = clamp(rshift((M_i >> (2k - 17)) * r, 20), -1.0, +1.0).

Each component lies within two LSB of M_i / S.

3.4 Dot products and half-vector terms
--------------------------------------

dot(a, b) = (ax*bx + ay*by + az*bz) >> 14, kept in 17 bits. Every light
cycle forms N.L, N.V and L.V. With s = 2.0 + 2 L.V (in s?.14 units):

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

4. Ports
========

4.1 Top level
-------------

The ports of ``flu_top`` are listed below. Every port but the resets and
scan inputs is sampled or driven by a flop at the boundary.

============================  =====  =====  ===========================================
Port                          Dir    Clock  Function
============================  =====  =====  ===========================================
``clk``                       in            core clock, 140 MHz
``rst_n``                     in            core reset, active low, asynchronous assert
``pclk``                      in            APB clock, 50 MHz
``presetn``                   in            APB reset, active low, asynchronous assert
``frag_valid``                in     clk    fragment offered
``frag_ready``                out    clk    fragment accepted when both are high
``frag_quat[63:0]``           in     clk    quaternion {w, z, y, x}
``frag_view[47:0]``           in     clk    view vector {z, y, x}
``frag_tag[15:0]``            in     clk    returned with the color
``color_valid``               out    clk    color offered
``color_ready``               in     clk    color taken when both are high
``color_rgb[47:0]``           out    clk    {primary RGB, secondary RGB}
``color_tag[15:0]``           out    clk    tag of the fragment
``apb_addr[13:0]``            in     pclk   byte address
``apb_sel``                   in     pclk   APB PSEL
``apb_enable``                in     pclk   APB PENABLE
``apb_write``                 in     pclk   APB PWRITE
``apb_wdata[31:0]``           in     pclk   write data
``apb_rdata[31:0]``           out    pclk   read data, valid with ``apb_ready``
``apb_ready``                 out    pclk   APB PREADY
``apb_slverr``                out    pclk   APB PSLVERR, valid with ``apb_ready``
``scan_mode``                 in            test mode
``scan_en``                   in            scan shift enable
``scan_in[20:0]``             in            chain inputs
``scan_out[20:0]``            out           chain outputs
============================  =====  =====  ===========================================

4.2 Lane
--------

The ports of ``flu_lane`` are listed below. Every input lands on a flop at
the lane's edge and every output leaves from a flop. ``rst_n`` is a
synchronous reset, driven by a flop in the top.

============================  =====  ==============================================
Port                          Dir    Function
============================  =====  ==============================================
``clk``                       in     core clock
``rst_n``                     in     synchronous reset, active low
``bc_valid``                  in     broadcast light is enabled
``bc_light[2:0]``             in     light number
``bc_dir[47:0]``              in     light direction {z, y, x}
``bc_color[95:0]``            in     {ambient, diffuse, specular 0, specular 1}
``frag_valid``                in     this lane takes the fragment bus
``frag_write``                in     the bus carries a table write
``frag_quat[63:0]``           in     quaternion, or table data
``frag_view[47:0]``           in     view vector
``frag_tag[15:0]``            in     tag, or {entry, 6'b0, table}
``cfg_light_count[3:0]``      in     enabled lights, 0 to 8
``cfg_d0_sel[2:0]``           in     D0 input select
``cfg_d0_mode``               in     D0 input mode
``cfg_d1_sel[2:0]``           in     D1 input select
``cfg_d1_mode``               in     D1 input mode
``cfg_fr_sel[2:0]``           in     FR input select
``cfg_fr_mode``               in     FR input mode
``cfg_rr_sel[2:0]``           in     RR input select
``cfg_rr_mode``               in     RR input mode
``res_valid``                 out    result of one fragment
``res_color[47:0]``           out    color
``res_tag[15:0]``             out    tag
``scan_en``                   in     scan shift enable
``scan_in[3:0]``              in     chain inputs
``scan_out[3:0]``             out    chain outputs
============================  =====  ==============================================

A table write sets ``frag_valid`` and ``frag_write`` on all four lanes in
one cycle. ``frag_tag[1:0]`` is the table (0 D0, 1 D1, 2 FR, 3 RR),
``frag_tag[15:8]`` the entry and ``frag_quat`` the data (bits [31:0] for a
scalar table). The ``cfg_*`` inputs change only while no lane holds a
fragment.

5. Registers
============

The APB address is a byte address. Every register is 32 bits wide and
word aligned, and ``apb_addr[1:0]`` is ignored. The map is listed below.

===============  ===========================  ======  ============================================
Address          Register                     Access  Fields
===============  ===========================  ======  ============================================
0x0000           CTRL                         RW      [3:0] light count, [7:4] D0, [11:8] D1,
                                                      [15:12] FR, [19:16] RR
0x0100 + 0x20 n  LIGHTn_DIR_XY (n = 0 to 7)   RW      [15:0] x, [31:16] y
0x0104 + 0x20 n  LIGHTn_DIR_Z                 RW      [15:0] z; writing normalizes the direction
0x0108 + 0x20 n  LIGHTn_AMBIENT               RW      [23:16] R, [15:8] G, [7:0] B
0x010C + 0x20 n  LIGHTn_DIFFUSE               RW      as AMBIENT
0x0110 + 0x20 n  LIGHTn_SPECULAR0             RW      as AMBIENT
0x0114 + 0x20 n  LIGHTn_SPECULAR1             RW      as AMBIENT
0x2000 + 0x800 t TABLEt, entry e at + 8 e     W       word 0 at + 0, word 1 at + 4
===============  ===========================  ======  ============================================

Each 4-bit table field of CTRL holds the input select in bits [2:0] and
the mode in bit 3. A light count above 8 is stored as 8. Every register
resets to 0, so after reset no light is enabled.

A write to LIGHTn_DIR_XY stores x and y as written. A write to
LIGHTn_DIR_Z stores z and replaces (x, y, z) by its normalized value
(3.2). Software writes DIR_XY and then DIR_Z. Reads return the stored
values.

A table write to D0, D1 or FR writes word 0 as the entry. The RR table is
written in two accesses: word 0 is held in a staging register, and the
write of word 1 stores {word 1, staged word 0} as the entry. Table
contents are kept through a core reset and are undefined after power-up.

An access ends with ``apb_slverr`` and has no effect when it addresses no
register, reads a table, writes word 1 of a scalar table, or meets a core
reset (section 7).

6. Operation
============

6.1 Fragment flow
-----------------

A fragment is accepted on a rising edge of ``clk`` with ``frag_valid`` and
``frag_ready`` high. It lands in the input register and goes to the FIFO,
or past it when the FIFO is empty. The dealer hands fragments to lanes 0,
1, 2, 3, 0 and so on, at most one per cycle. A lane with N enabled lights
takes a new fragment at most every max(N, 1) * CYCLES_PER_LIGHT cycles.
The dealer also holds a fragment while the fragments in flight and the
results queued reach 32, so the output queue never overflows.

The broadcast sequencer shows the enabled lights one per cycle in turn on
the broadcast bus. A lane starts a fragment on whatever light is current
and adds up the next N slots. Results reach the collector in deal order,
and the collector checks the lane number of each against its record of
the deal order. ``color_valid`` stays high until the color is taken.

``frag_ready`` is low while the FIFO is full, while a write is being
drained (6.3) and during a core reset.

6.2 Latency
-----------

Latency is the number of ``clk`` rising edges from the one that accepts a
fragment to the one that transfers its color, with ``color_ready`` high.
The registers on the way through an idle unit are listed below.

=======================================  =========  ===================
Step                                     Unit       Cycles
=======================================  =========  ===================
Input register                           top        1
Dealer, fragment bus register            top        1
Lane port registers                      lane       1
Quaternion to normal, view normalization lane       6
N.L, N.V, L.V                            lane       2
N.H, V.H                                 lane       2
Table position                           lane       1
Table read, data registered              lane       2
Interpolation                            lane       1
Light terms                              lane       2
Accumulation, clamp, result register     lane       N + 1 (N >= 1)
Output register                          top        1
Transfer                                 link       1
=======================================  =========  ===================

With eight lights the latency into an idle unit is 29 cycles. A fragment
that finds its lane still busy waits up to 4 more cycles, so the worst
latency of a fragment accepted into an empty FIFO is 33 cycles, within the
limit of 36.

6.3 Writes and the fragment stream
----------------------------------

A write to CTRL, a light register or a table is ordered with the fragment
stream. The core stops accepting fragments, deals every accepted
fragment, waits until no lane holds one, applies the write and then
acknowledges it. Every fragment accepted before the access completes uses
the old value and every one accepted after it uses the new. The drain
waits for space in the output queue, so ``apb_ready`` stays low while the
color link is stalled. Reads and the RR staging write need no drain.

6.4 APB clock crossing
----------------------

An access is carried into the ``clk`` domain by a four-phase handshake.
The ``pclk`` side holds address, data and direction in registers without
reset while its request is high. The core copies them when it takes the
request and raises its acknowledge, which then means busy. The ``pclk``
side drops the request when it sees the acknowledge high. The core drops
the acknowledge when the access is done and the request is low. The
``pclk`` side completes the access one ``pclk`` cycle after it sees the
acknowledge low, and raises a new request only while the synchronized
acknowledge is low. Each direction passes a two-flop synchronizer. An
access takes about 8 ``pclk`` cycles plus the drain.

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a synchronizer
in the ``clk`` domain. Its assertion forces ``frag_ready`` and
``color_valid`` low at once. Every other core register, in the top and in
the lanes, is reset synchronously one cycle later, as timed data, so no
pin of a table macro changes outside its timing window. A core reset
empties the FIFO, the lanes and the output queue and returns CTRL and the
light registers to 0. Table contents are kept.

The core reset also sets a flag in the ``pclk`` domain asynchronously, so
a pulse of any length is seen. The flag reaches the ``pclk`` logic through
a synchronizer. An access that is pending when the flag is seen, or that
starts while it is set, ends with ``apb_slverr``. A light or control write
in such an access has no lasting effect, because the reset restores those
registers. A table write in it may or may not have been applied. The
``pclk`` side clears the flag when it is idle and has seen it set, at most
3 ``pclk`` cycles after the later of the reset's release and the end of a
pending access.

After its reset the core takes no request until the flag, seen through a
synchronizer whose flops reset to 1, has been cleared, and until it has
seen the request low. A request that was high when the reset ended is
never taken.

7.2 APB reset
-------------

``presetn`` clears only the ``pclk`` state machine and the request. A
write that the core has already taken is applied whole, a write not yet
taken is dropped, and no write is applied in part. After the reset the
``pclk`` side takes its acknowledge synchronizer as busy (it resets to 1),
so the next access waits until the core's acknowledge is low.

8. Clocks and test
==================

The clocks are listed below. ``clk`` and ``pclk`` are asynchronous.

=======  ======  ============  ==============  ====================================
Clock    Port    ``func``      ``shift``       Logic
=======  ======  ============  ==============  ====================================
Core     clk     7.14 ns       40 ns           lanes, FIFO, dealer, broadcast, collector
APB      pclk    20 ns         40 ns           APB3 slave
=======  ======  ============  ==============  ====================================

Every flop is replaced by a scan flop. Each lane has 4 chains and the top
has 4 on ``clk`` and 1 on ``pclk``, 21 chains in all. ``scan_in[4k+3:4k]``
and ``scan_out[4k+3:4k]`` belong to lane k, ``scan_in[19:16]`` to the
top's ``clk`` chains and ``scan_in[20]`` to its ``pclk`` chain. Clock gates
are ``sg13g2_slgcp_1`` with ``scan_en`` on the test enable. No SRAM clock
pin is behind a clock gate.

9. Sizing
=========

``CYCLES_PER_LIGHT`` in ``flu_pkg`` is 1. At 2 the sequencer holds each
light for two cycles and raises ``bc_valid`` in the second only, the lane
sums max(N, 1) * 2 slots, and the dealer's interval doubles. Throughput
then halves and the latency exceeds 36 cycles, so only 1 meets the
targets. The lane's arithmetic is the same at both settings: a lane that
shares its multipliers over two cycles is not built.
