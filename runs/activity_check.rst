=========================================
Activity check of the group clock gates
=========================================

1. Check
========

Release 2.1 stops the clock of each register group behind a gate of its
own (specification, sections 12.2 to 12.5). An enable that is held high,
or that loses its ``!rst_n`` term, changes no port, so the locked bench
passes it. Sign-off's mutant check of release 2.1 left seven such
survivors (run record *Surviving mutants of the bench*, section 10).

The activity check counts the rising edges of each group gate's gated
clock over a stretch of a bench run and compares the count with the one
that the gate's load condition gives. It judges the 46 group gates and
the datapath gate of each lane, in all four lanes, and the 19 gates of
the top's table in section 12.2, 207 gates in all. The expected counts
come from the unit's ports, each lane's ports and the pins of the 16
table macros and 4 FIFO macros alone. The front's phase flags, the
first-slot flags, the ring selects, the datapath gate's hold count, the
skid buffer's count and the fragments in flight are shifted and counted
from the fragment starts, the macro reads and the reset, and never read
from the design.

The locked bench runs inside ``scripts/activity_tb.sv``, which starts the
simulator's own value change dump with ``$dumpvars`` in a bench built with
tracing on (``ACTIVITY_TRACE_FLAGS`` in ``tools/sim.mk``). The check reads
318 of the dumped signals (302 at the flat top) by the names that the
simulator writes: every gated clock at its cell's ``GCLK`` pin, the unit's
control ports, each lane's ``rst_n``, ``frag_valid``, ``frag_write`` and
``res_valid``, and the macros' enable pins. A missing signal, a dump cut
inside a line and a line that cannot be read each fail the run. The flat
netlists name a cell by its instance path, which the dump writes as one
scope. The flat top has no lane ports, so there its lanes are read at
their tables.

2. Expected counts
==================

Edges are counted from P, the edge that loads a lane's port registers,
and s = P + 1 is the fragment start (specification, section 4). The
registers see a core reset from the second edge after ``rst_n`` falls to
the third edge after it rises, through the synchronizer and the register
behind it (Lisbon-FLU ports and registers, section 6.1). Every gate whose
enable holds ``!rst_n`` also pulses at each edge in reset, and a phase
that a reset cuts gives no pulse after it. The rules of the lane's gates
are listed below (specification, section 12.2).

========================================  =======================================================
Lane gates                                Pulses besides reset
========================================  =======================================================
Port gates (3)                            P of every deal and table write
Tag ring entry i (5)                      s of every start written to entry i, the entries taken
                                          in turn from entry 0 after a reset
Light color ring entry i, low and high    Every datapath edge at which the select stands on
(16)                                      entry i, the select moving at every datapath edge
``u_gate_nv_line``                        s + 8 to s + 10
``cross_0``, ``cross_1``, ``view_hold``   s
``square_0``, ``square_1``                s, s + 1, s + 2
``seed``                                  s + 1, s + 3
``norm2``, ``axis_z``                     s + 1
``newton``                                s + 1 to s + 4
``aligned``                               s + 2
``view_scaled``                           s + 4
``scale_0``                               s + 3 to s + 6
``scale_1``, ``scale_2``                  s + 4 to s + 6
``normal``                                s + 5
``out_normal``, ``out_view``, ``out_nv``  s + 7
``u_accum.u_gate_tag``                    s + 17, the first slot
``u_lut.u_gate_write_low``, ``_high``     P + 1 of every table write
``u_datapath_gate``                       s to s + 26
========================================  =======================================================

The rules of the top's gates are listed below (specification, sections
12.2 and 12.4, and Lisbon-FLU ports and registers, section 4).

========================================  =======================================================
Top gates                                 Pulses
========================================  =======================================================
FIFO input register (2)                   Every edge with ``frag_valid`` and the registered
                                          ``frag_ready``, and reset
FIFO read data (2)                        The edge after each macro read
Skid entries 0 and 1 (2 each)             From the skid count, the read data two edges after each
                                          macro read, and the deals
Bus quaternion and tag                    The edge before a deal or table write reaches the
                                          lanes, and reset
Bus view                                  The edge before a deal, and reset
Broadcast (3)                             Every edge with a fragment in flight or being dealt,
                                          and reset
Access copy and read data                 Once for each access that the core takes
RR staging                                Once for each RR word 0 write, and reset
Light normalizer (2)                      27 edges for each DIR_Z write
========================================  =======================================================

At the lanes' ports a deal is ``frag_valid`` without ``frag_write``. At
the flat top a deal is the first of max(N, 1) consecutive reads of every
table, 13 edges after P, and a table write is a macro write 2 edges after
P, with N from the last CTRL write that no core reset met. Where the
design has lane ports, both readings are taken and must agree.

Three counts can only be bounded, and the output says so for each.

* The core takes a request behind a synchronizer, so the access, read
  data, staging and normalizer gates are counted by access. An access
  that a reset can reach, from 8 ``pclk`` cycles before its start to its
  end, may or may not have been taken.
* A deal at a reset's first edge cannot show on the bus, so the skid
  entry 0 gates keep one edge open at each reset.
* At the flat top, a deal that a reset cuts before its first table read
  shows nowhere. The 12 edges before each reset are open for the lane
  gates, and 13 for the skid, bus and broadcast gates.

3. Dump and stretches
=====================

The simulator dumps the whole design whatever scope and levels
``$dumpvars`` names, and it ignores ``$dumpoff``, ``$dumpon``,
``$dumplimit`` and ``$dumpall``. The dump is therefore kept small in two
ways. Tracing keeps seven levels of hierarchy and signals of at most 32
bits, which drops the SRAM models' insides, the light registers' gate
cells and the wide data buses. The deepest signal that the check reads
(a front gate's ``GCLK`` pin) is on the seventh level, and the widest
(``apb_wdata``) has 32 bits. Each dump also starts late and runs to the
end of the run.

A marked run is first run without a dump to find its first power mark,
and the dump starts 20 us before it. The workload's last CTRL write lies
about 10 us before its mark, and the check takes the light count from
it. The 64 edges before the stretch must be at rest: no fragment accepted
or returned at the unit's ports, no FIFO macro or table access, and no
deal or result at the lanes' ports. Nothing is then held or in flight,
and the models start there. Only the entries of the tag ring and the
light color ring are unknown, because a core reset alone sets them, so
every start entry of each ring is tried and the one that fits the most of
its gates is taken.

The core reset run starts its dump at the fall of core reset 44, the
power-on reset counted as the first, and every register's state is known
from there. Its stretch fails unless at least three core resets fall in
it while fragments are accepted and not yet returned, as counted at the
ports. The three stretches are listed below, with ``clk`` at 6.66 ns.

==============  ===============================================  ========  ====================
Run             Stretch                                          Edges     Time
==============  ===============================================  ========  ====================
``idle``        Between the bench's power marks                  3,000     242,457 to 262,437 ns
``core_reset``  From the release of core reset 44 to the end,    8,147     399,030 to 453,286 ns
                18 core resets, 10 with fragments held
``workload``    The traffic window between the power marks       3,201     240,812 to 262,132 ns
==============  ===============================================  ========  ====================

The dump sizes and run times of the RTL's three runs are listed below for
each way of limiting the dump that the simulator allows. The runs went one
at a time on a machine shared with other work, where repeats differed by
up to a third, so the times are a guide only. A marked run also takes its
run without a dump.

=====================================  ==================  ==================  ==================
Dump                                   ``idle``            ``core_reset``      ``workload``
=====================================  ==================  ==================  ==================
Whole run, tracing alone               34.5 MB, 17.0 s     102.5 MB, 32.6 s    89.0 MB, 19.3 s
Whole run, 7 levels and 32 bits        8.9 MB, 15.0 s      31.0 MB, 21.3 s     28.3 MB, 16.8 s
Late start, tracing alone              8.6 MB, 6.3 s       21.7 MB, 9.8 s      63.3 MB, 6.7 s
Late start, 7 levels and 32 bits       2.7 MB, 4.3 s       7.4 MB, 7.9 s       22.1 MB, 5.5 s
(in use)
No dump                                2.7 s               5.1 s               3.2 s
=====================================  ==================  ==================  ==================

The dump's cost lies mostly in the time steps that it writes, so the late
start saves more time than the limits, and the limits more space. The
mutant runs' flat netlists dump less (2.1 to 2.6 MB, 4.3 to 4.7 MB and 7.0
to 7.2 MB).

4. Results on the RTL
=====================

``make activity-check`` passed every gate in all three stretches, and the
bench passed all three runs. Lane 0's counts and the top's are listed
below. Lanes 1 to 3 differ only by their deals. The counts and expected
counts of ``idle`` and ``workload`` are those of the earlier dump, which
the wrapper wrote itself, gate for gate.

========================================  ======  ================  ========
Gate                                      idle    core_reset        workload
========================================  ======  ================  ========
Port gates, each                          0       341               300
Tag ring entries, each                    0       261 to 267        60
Light color ring entries, each            0       332 to 344        360
``u_front.u_gate_newton``                 0       584               1,200
``u_front.u_gate_axis_z``                 0       334               300
``u_accum.u_gate_tag``                    0       324               300
``u_lut.u_gate_write_low``                0       254               0
``u_datapath_gate``                       0       966               2,880
FIFO input register                       0       639               1,197
FIFO read data                            0       6                 858
Skid entry 0                              0       3 (3 to 6)        507
Skid entry 1                              0       3                 173
Bus quaternion                            0       591               1,197
Broadcast                                 0       952               2,981
Access copy                               0       209               42
                                                  (202 to 239)
RR staging                                0       252               0
Light normalizer                          0       648               0
========================================  ======  ================  ========

::

   activity idle: ACTIVITY PASS 207 gates, BENCH PASS
   activity core_reset: ACTIVITY PASS 207 gates, BENCH PASS
   activity workload: ACTIVITY PASS 207 gates, BENCH PASS
   activity: 3 of 3 stretches passed in 20 s

The flat top of mutant number 150, which selects none, is judged from the
tables alone and passes too. Its lane gates are exact in ``idle`` and
``workload`` and bounded in ``core_reset``, for example 558 to 774 for
lane 0's ``newton`` gate against its 584 pulses.

5. Mutants
==========

``make activity-mutants`` ran the check on every survivor of release
2.1's sign-off runs of both levels and on mutant number 150, which selects
none. The outcome of each survivor is listed below.

=========  ======  ============================================  ================================
Level      Mutant  Change                                        Activity check
=========  ======  ============================================  ================================
flu_lane   11      Test enable of ``u_front.u_gate_axis_z``      Fails in all three stretches
                   held at 1
flu_lane   14      Carry term of V.H                             Passes
flu_lane   18      V.H saturation bound                          Passes
flu_lane   96      ``!rst_n`` out of ``u_accum.u_gate_tag``      Fails in ``core_reset``: 77
                                                                 pulses against 324
flu_lane   104     ``phase[1]`` held at 1 in ``newton_load``     Fails in all three stretches
flu_lane   108     ``!rst_n`` out of ``axis_load``               Fails in ``core_reset``: 87
                                                                 pulses against 334
flu_top    21      APB reset synchronizer's first stage          Passes
                   without reset
flu_top    90      ``u_lane3.port_load`` held at 1               Fails in all three stretches
flu_top    96      ``u_lane3.u_front.newton_load`` held at 1     Fails in all three stretches
flu_top    102     ``u_lane0.u_front.phase[1]`` held at 1 in     Fails in all three stretches
                   ``newton_load``
flu_lane   150     None                                          Passes
flu_top    150     None                                          Passes
=========  ======  ============================================  ================================

::

   flu_lane mutant 96 (control): rtl/flu_accum.sv:50: u_accum.rst_n stuck at 1 in '!rst_n', in the logic of u_accum.u_gate_tag.enable
     activity check fails in core_reset
     core_reset: ACTIVITY FAIL 4 of 207 gates, such as u_lane0.u_accum.u_gate_tag 77 expected 324, first missing at 399037.230 ns
   flu_top mutant 90 (control): rtl/flu_lane.sv:83: u_lane3.port_load stuck at 1
     activity check fails in idle, core_reset, workload
     idle: ACTIVITY FAIL 3 of 207 gates, such as u_lane3.u_gate_port_quat 3000 expected 0, first extra at 242460.630 ns

A mutant counts as killed when sign-off caught it or the activity check
fails on it. The caught counts of both levels are listed below (bars: 26
of 30 over all modules, 14 of 20 in control logic).

=========  ========  =================  ===========================
Level      Draw      Sign-off alone     With the activity check
=========  ========  =================  ===========================
flu_lane   all       27 of 30           28 of 30
flu_lane   control   17 of 20           20 of 20
flu_top    all       29 of 30           29 of 30
flu_top    control   17 of 20           20 of 20
=========  ========  =================  ===========================

The run times of both targets are listed below, with two runs at a time.
The mutant runs' dumps are deleted once judged, so the folder holds at
most two of them (about 15 MB) besides the RTL's three (32 MB).

==============================  ============  =====================================
Target                          Wall time     Parts
==============================  ============  =====================================
``make activity-check``         21 s          About 2 s to build, 20 s to run
``make activity-mutants``       2 min 40 s    88 s for the lane, 68 s for the top
==============================  ============  =====================================

6. Notes
========

The first derivation of the light count at the flat top took a CTRL
write that a core reset met but that ended without an error, and
expected two table reads for a deal that read one in ``core_reset``. Such
a write has no lasting effect (Lisbon-FLU ports and registers, section
6.1), and the check now takes no write that a reset meets.

The dump's placement rests on the bench's stimulus. A marked run's dump
is placed from its own run without a dump, so a mutant that moves the
marks moves its dump too. A case file that puts a fragment within 64
edges before a mark, puts the workload's last CTRL write more than 20 us
before its mark, or leaves fewer than three core resets with fragments
held after core reset 44 fails the check rather than passing it. The
rest before a marked stretch is judged at the ports and macros, so a
fragment that stood in the FIFO or the skid buffer through 64 edges with
every lane idle would not be seen there. The models would then disagree
with the first deals, and the check would fail.

Lane mutants 96 and 108 fail in ``core_reset`` alone, since only a reset
shows a missing reset term. The bounds at the flat top are loose in
``core_reset`` (216 open edges), and its lanes' gates are judged exactly
only in ``idle`` and ``workload``, where every top survivor fails. Lane
14 and 18 and top 21 change no gate and keep their written reasons. The
core reset stretch now covers the last 18 core resets rather than all 61,
with one reset of each kind of access that the case catches.

The mutant runs above read release 2.1's sign-off runs. The folders that
``make bench-signoff`` writes in CI were not run here. Not checked are
the release 2.0 gates of the output queue and the light registers (the
latter's cells lie below the seventh level and are not dumped), scan
shift, ``CYCLES_PER_LIGHT`` = 2 and any netlist but sign-off's mutated
designs.
