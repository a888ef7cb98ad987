================================
Lisbon-FLU ports and registers
================================

This document gives what is seen at the ports and registers of the
lighting unit, fully enough to verify it. The arithmetic, the pipeline and
the implementation are in the specification.

1. Ports
========

1.1 Top level
-------------

The ports of ``flu_top`` are listed below. Every port but the resets and
scan inputs is sampled or driven by a flop at the boundary.

============================  =====  =====  ===========================================
Port                          Dir    Clock  Function
============================  =====  =====  ===========================================
``clk``                       in            core clock, 150 MHz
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
``scan_in[21:0]``             in            chain inputs
``scan_out[21:0]``            out           chain outputs
============================  =====  =====  ===========================================

1.2 Lane
--------

The ports of ``flu_lane`` are listed below. Every input lands on a flop at
the lane's edge and every output leaves from a flop. ``rst_n`` is a
synchronous reset, driven by a flop in the top. It also resets the lane's
spare flops asynchronously, so in scan mode the top drives it from the
core reset synchronizer's output, which then follows the ``rst_n`` port of
the top.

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
fragment. A lane receives a fragment at most once in any four cycles,
because the dealer serves the four lanes in strict round robin, and at
most once in max(N, 1) * ``CYCLES_PER_LIGHT`` cycles. ``bc_light`` is not
used inside the lane, which follows the broadcast's order alone.
``res_color`` and ``res_tag`` are defined only while ``res_valid`` is high
(section 12.5 of the specification).

2. Registers
============

The APB address is a byte address. Every register is 32 bits wide and
word aligned, and ``apb_addr[1:0]`` is ignored. The map is listed below.

=================  ===========================  ======  ============================================
Address            Register                     Access  Fields
=================  ===========================  ======  ============================================
0x0000             CTRL                         RW      [3:0] light count, [7:4] D0, [11:8] D1,
                                                        [15:12] FR, [19:16] RR
0x0004             STATUS                       R       [0] IDLE, [1] FULL_SEEN, [12:4] FIFO_LEVEL,
                                                        [21:16] IN_FLIGHT
0x0100 + 0x20 n    LIGHTn_DIR_XY (n = 0 to 7)   RW      [15:0] x, [31:16] y
0x0104 + 0x20 n    LIGHTn_DIR_Z                 RW      [15:0] z; writing normalizes the direction
0x0108 + 0x20 n    LIGHTn_AMBIENT               RW      [23:16] R, [15:8] G, [7:0] B
0x010C + 0x20 n    LIGHTn_DIFFUSE               RW      as AMBIENT
0x0110 + 0x20 n    LIGHTn_SPECULAR0             RW      as AMBIENT
0x0114 + 0x20 n    LIGHTn_SPECULAR1             RW      as AMBIENT
0x2000 + 0x800 t   TABLEt, entry e at + 8 e     W       word 0 at + 0, word 1 at + 4
=================  ===========================  ======  ============================================

Each 4-bit table field of CTRL holds the input select in bits [2:0] and
the mode in bit 3. A light count above 8 is stored as 8. Every register
and the RR staging register reset to 0 on a core reset, so after reset no
light is enabled. Unused bits read as 0.

A write to LIGHTn_DIR_XY stores x and y as written. A write to
LIGHTn_DIR_Z stores z and replaces (x, y, z) by its normalized value
(section 3.2 of the specification). Software writes DIR_XY and then DIR_Z. Reads return the stored
values.

A table write to D0, D1 or FR writes word 0 as the entry. The RR table is
written in two accesses: word 0 is held in a staging register, and the
write of word 1 stores {word 1, staged word 0} as the entry. Table
contents are kept through a core reset and are undefined after power-up.

An access ends with ``apb_slverr`` and has no effect when it addresses no
register, reads a table, writes word 1 of a scalar table, writes STATUS,
or meets a core reset (section 6).

2.1 STATUS
----------

STATUS shows whether the unit holds any fragment and where the fragments
wait, so that software can see the unit idle before it stops ``clk``
between frames, see how far the FIFO has filled behind a stalled color
link, and see whether the unit has throttled the rasterizer since it last
looked. Its fields and the registers that they are formed from are listed
below. Bits [3:2], [15:13] and [31:22] read as 0.

==========  ============  ===========  =====================================================
Bits        Field         Range        Formed from
==========  ============  ===========  =====================================================
[0]         IDLE          0 or 1       1 when FIFO_LEVEL and IN_FLIGHT are 0 and
                                       ``color_valid`` is low
[1]         FULL_SEEN     0 or 1       1 when the FIFO has been full on at least one ``clk``
                                       edge since the last STATUS read or core reset
                                       (release 1.3)
[12:4]      FIFO_LEVEL    0 to 258     Fragments accepted and not yet dealt: the FIFO's fill
                                       count (input register and macro entries) plus the
                                       macro reads in flight and the two-entry skid buffer
[21:16]     IN_FLIGHT     0 to 33      Fragments dealt and not yet taken at the color port:
                                       the dealer's count of results owed (lanes, collector
                                       and the 32-entry output queue) plus the output
                                       register
==========  ============  ===========  =====================================================

FIFO_LEVEL plus IN_FLIGHT is the number of fragments accepted and not yet
taken at the color port. With ``color_ready`` held low the unit fills to
291 fragments, and STATUS then reads FIFO_LEVEL = 258 and IN_FLIGHT = 33.

A read of STATUS needs no drain and never stops the fragment stream. It
returns the counts as they stand after the ``clk`` edge on which the core
takes the request, as every register read does. A read taken while the
unit empties shows the counts at that edge, and IDLE is 1 from the edge on
which the last color has been taken. Because APB3 issues one access at a
time, STATUS cannot be read while a write waits for its drain behind a
stalled color link (section 4), so software reads STATUS before it issues
the write.

A write to STATUS ends with ``apb_slverr`` and has no effect, as a write
to an address without a register does. Such a write is not
ordered with the fragment stream, so it starts no drain and does not hold
``frag_ready`` low.

After a core reset STATUS reads IDLE = 1, FULL_SEEN = 0 and both counts 0,
from the first access that the cleared core reset flag lets through
(section 6.1) until the first fragment is accepted. An access that meets
the core reset ends with ``apb_slverr`` as any other. An APB reset leaves
the counts as they are.

2.2 FULL_SEEN
-------------

The FIFO is full on a ``clk`` edge when its fill count (the input register
and the macro entries, without the reads in flight and the skid buffer
that FIFO_LEVEL adds) is 256 before that edge, which is when
``frag_ready`` is low for lack of space, whatever else holds it low as
well. Every such edge
sets FULL_SEEN. The edge on which the core captures the read data of a
STATUS read clears it, and that read returns FULL_SEEN as it stood before
that edge, together with the counts, as section 2.1 gives them. The
capture edge is the first ``clk`` edge after the one on which the core
takes the request. Where the FIFO is full on the capture edge itself, that
edge sets the bit again, so the next read returns 1 and no full edge goes
unreported.

Only a STATUS read clears the bit. A read of any other register leaves it,
and so does a write to STATUS, which ends with ``apb_slverr`` and has no
effect as before. A core reset clears FULL_SEEN at once and holds it clear
until the reset ends. The FIFO is empty from the reset until fragments are
accepted again, so the first STATUS read after a core reset returns 0
unless 256 fragments have been accepted since. An APB reset leaves
FULL_SEEN as it is. The one exception is a STATUS read that the APB reset
cuts off after the core's synchronizer has sampled its request. The core
still takes that read after the reset and its capture edge clears the bit,
but the value that it captured never reaches software. The next STATUS read
then returns 0 unless the FIFO has been full on an edge since. A read cut
before that is dropped and leaves the bit.

A driver that polls STATUS while the rasterizer stalls therefore sees
FULL_SEEN = 1 on every read while the FIFO stays full, since each capture
edge finds it full again, and 1 on the first read after it drains if it
was full on any edge since the previous read.

3. Fragment and color links
===========================

A fragment is accepted on a rising edge of ``clk`` with ``frag_valid`` and
``frag_ready`` high. ``frag_valid`` may fall before the fragment is
accepted. It lands in the input register and goes to the FIFO, or past it
when the FIFO is empty. The dealer hands fragments to lanes 0,
1, 2, 3, 0 and so on, at most one per cycle. A lane with N enabled lights
takes a new fragment at most every max(N, 1) * CYCLES_PER_LIGHT cycles.
The dealer also holds a fragment while the fragments in flight and the
results queued reach 32, so the output queue never overflows.

The broadcast sequencer shows the enabled lights one per cycle in turn on
the broadcast bus. A lane starts a fragment on whatever light is current
and adds up the next N slots. Results reach the collector in deal order,
and the collector checks the lane number of each against its record of
the deal order. ``color_valid`` stays high until the color is taken.

``frag_ready`` is low while the FIFO is full, during a core reset, and
from the moment the core takes a write request that is ordered with the
stream until the core has applied the write and sees access pending low
(sections 4 and 5). A fragment can be accepted again from the fifth
``clk`` edge after ``rst_n`` rises, and from the fifth or sixth ``clk``
edge after the ``pclk`` edge that completes the write. With a full FIFO,
``frag_ready`` rises on the same ``clk`` edge as the deal that takes a
fragment out of the FIFO, so a waiting fragment is accepted on the next
edge. A credit freed by a result that is loaded into the output register
allows a deal on the next edge, when the lane next in turn is free. The
latency of a fragment is given in section 4 of the specification.

4. Writes and the fragment stream
=================================

A write to CTRL, a light register or a table is ordered with the fragment
stream. The core stops accepting fragments, deals every accepted
fragment, waits until no lane holds one, applies the write and then
acknowledges it. Every fragment accepted before the access completes uses
the old value and every one accepted after it uses the new. To keep this
true across the clock crossing, the ``pclk`` side holds a third
synchronized signal, access pending, high from its request until it
completes the access. Section 3 gives how long ``frag_ready`` stays low
for an ordered write. The drain waits for space in the output queue, so
``apb_ready`` stays low while the color link is stalled and the unit
holds more than 33 fragments. Reads need no drain. The RR staging write
and a write that its decode ends with ``apb_slverr`` (section 2) are not
ordered. They start no drain and leave ``frag_ready`` alone. A DIR_Z
write also waits for the normalization of the new direction, 27 ``clk``
cycles, before it is acknowledged.

5. APB clock crossing
=====================

An access is carried into the ``clk`` domain by a four-phase handshake.
The ``pclk`` side holds address, data and direction in registers without
reset while its request is high. The core copies them when it takes the
request and raises its acknowledge, which then means busy. The ``pclk``
side drops the request when it sees the acknowledge high. The core drops
the acknowledge when the access is done and the request is low. The
``pclk`` side completes the access one ``pclk`` cycle after it sees the
acknowledge low, and raises a new request only while the synchronized
acknowledge is low. Each signal passes a two-flop synchronizer.

The length of an access is counted in ``pclk`` cycles from the edge that
samples its setup phase to the edge on which ``apb_ready`` is high. The
handshake's core side runs on ``clk``, so the length depends on the core
clock. It is listed below for ``pclk`` at 20 ns and the unit empty, at the
rated ``clk`` frequencies and any phase between the two clocks. An
ordered write adds the drain (section 4) to these figures, and an access
around a reset of either domain follows section 6 instead.

=====================================  ===================  ===================
Access                                 ``clk`` at 140 MHz   ``clk`` at 150 MHz
=====================================  ===================  ===================
Read, or write other than DIR_Z        8 to 10              8 to 10
DIR_Z write                            17                   16
=====================================  ===================  ===================

The slave starts an access from its setup phase, or from its access phase
when the setup phase fell while the slave was still held by its reset
synchronizer.

6. Resets
=========

6.1 Core reset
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
starts while it is set, ends with ``apb_slverr``. An access pending at a
core reset ends within 6 ``pclk`` cycles of the reset's assertion. Because
the flag and the acknowledge cross separately, an access ends with
``apb_slverr`` for certain when the reset asserts less than 2 ``pclk``
cycles after its setup phase, or when the access completes more than 4
``pclk`` cycles after the reset asserts. Between these bounds it may end
either way. A light or control write in such an access has no lasting
effect, because the reset restores those registers. A table write in it
may or may not have been applied. The ``pclk`` side clears the flag when
it is idle and has seen it set, at most 3 ``pclk`` cycles after the later
of the reset's release and the end of a pending access. The slave sees the
cleared flag through its synchronizer, so an access that starts within 5
``pclk`` cycles of that point may still end with ``apb_slverr``, and one
that starts later ends normally. An access that starts while the flag is
set moves the clear to its end, and both bounds then count from that end.
An APB reset during a core reset delays the clear until both have ended.

After its reset the core takes no request until the flag, seen through a
synchronizer whose flops reset to 1, has been cleared, and until it has
seen the request low. A request that was high when the reset ended is
never taken.

6.2 APB reset
-------------

``presetn`` clears only the ``pclk`` state machine and the request. A
request that the core's synchronizer has sampled before ``presetn``
asserts is still taken after the reset. Such a write is applied whole, and
such a STATUS read clears FULL_SEEN (section 2.2). A request cut before
that is dropped. After the reset the ``pclk`` side takes its acknowledge
synchronizer as busy (it resets to 1), so the next access waits until the
core's acknowledge is low.

7. Where requests meet
======================

The cases in which two requests can meet on one register, table or link
are listed below with their outcome.

============================================  =================================================================
Case                                          Outcome
============================================  =================================================================
APB write against fragment traffic            Ordered: fragments accepted before the access completes use the
                                              old value, those after it the new (section 4)
APB read against fragment traffic             Free: a read does not stop the fragment stream and returns the
                                              value in force when the core takes the request; for STATUS,
                                              the counts after that ``clk`` edge (section 2.1)
STATUS read against a write on a stalled      Never meet: APB3 issues one access at a time, so the read
color link                                    waits until the write has completed
Two APB accesses                              Never overlap: APB3 issues one access at a time
Table write against table reads               Never meet: the write is applied only while no lane holds a
                                              fragment, so no read is in flight
RR staging write against an RR entry write    Ordered by APB: the entry write uses the staged word 0 in force
                                              when the core takes it
``color_ready`` low against dealing           The dealer stops while fragments in flight and queued results
                                              reach 32, so no result is dropped; with more than 33 fragments
                                              held, a pending ordered write waits (``apb_ready`` stays low)
                                              until the link moves
APB access against a core reset               The access ends with ``apb_slverr``; a CTRL or light write has no
                                              lasting effect; a table write may or may not be applied
                                              (section 6.1)
APB access against an APB reset               A request that the core's synchronizer has sampled before
                                              ``presetn`` asserts is still taken, so a write is applied whole
                                              and a STATUS read clears FULL_SEEN; a request cut before that is
                                              dropped (section 6.2)
Fragment against a core reset                 Fragments accepted before the reset give no color after it;
                                              ``frag_ready`` and ``color_valid`` are low during the reset
Full FIFO against the clearing STATUS read    The capture edge returns the bit as it stood before it and sets
                                              it again, so the next read returns 1 (section 2.2)
STATUS write against FULL_SEEN                The write ends with ``apb_slverr`` and leaves FULL_SEEN as it is
Read of another register against FULL_SEEN    FULL_SEEN stays as it is; only a STATUS read clears it
Core reset against FULL_SEEN                  Cleared at once and held clear until the reset ends; the first
                                              STATUS read that the cleared flag lets through returns 0, with
                                              IDLE = 1 and both counts 0
APB reset against FULL_SEEN                   Kept, except after a STATUS read that the core's synchronizer
                                              has sampled before ``presetn`` asserts: the core still takes it
                                              and clears the bit, and the next read returns 0 unless the FIFO
                                              has been full since (section 2.2)
First access after an APB reset               Ends normally once the core's acknowledge is low, and a STATUS
                                              read returns FULL_SEEN as kept through the reset
Both resets at once                           Each behaves as alone; the flag clears once both have ended
============================================  =================================================================
