=================================
Surviving mutants of the bench
=================================

1. Cause
========

Sign-off's mutant check passed on both levels with the testbench as it
stood, but left seven survivors. The lines below are from
``signoff run signoff/flu_lane.toml --only mutants -j 4`` and the same run
of ``signoff/flu_top.toml``:

::

   survivor 7 (all): rtl/flu_lut.sv:40: u_lut.read stuck at 1 in 'read || (write && (write_table == 2'(table_number)))', in the logic of u_lut.macro_enable
   survivor 14 (all): rtl/flu_half.sv:123: u_half.lifted_half_s1[5] stuck at 0 in 'carry ? 40'(lifted_half_s1) : 40'sd0', in the logic of u_half.product_vh (Yosys's $mux, pin B, bit 5 of 22)
   survivor 15 (all): rtl/flu_half.sv:133: bit 14 of a constant inverted in 'rounded_vh > HIGH', in the logic of u_half.vh (Yosys's $gt, pin B, bit 14 of 17)
   survivor 96 (control): rtl/flu_sram_1p_256x32.sv:17: '~write' stuck at 1 in 'enable & ~write', in the logic of u_lut.u_fr.rdata
   survivor 108 (control): rtl/flu_lane.sv:207: u_accum.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of first_line
   survivor 21 (all): rtl/flu_reset_sync.sv:14: u_apb.u_reset_sync.first_stage is never reset
   survivor 100 (control): rtl/flu_config.sv:232: 'state == DECODE' inverted, in the logic of u_config.staging

Each mutant was traced from its RTL to the ports of ``flu_top``. The top's
control survivor 100 changes a color after a core reset and is now caught.
The other six change nothing that the ports show where the specification
defines it (section 4).

2. Fix
======

The RR staging register is loaded in the decode state of a word 0 write
(``rtl/flu_config.sv``, lines 232 to 234):

::

   if ((state == DECODE) && staging_write) begin
     staging <= wdata;
   end

With the test inverted, the register is loaded in every other state for
as long as the last access taken is a word 0 write of RR. Within that
access this only delays the load by one cycle. The address and data
registers of the access have no reset, however, so after a core reset the
mutant loads the staged word again over the 0 that the reset wrote. The
earlier judgement of this survivor (Mutants of the half-vector terms,
section 4) missed the reset.

The run ``core_reset`` now ends with phase 750. An RR word 0 is staged by
the last access before an idle core reset of 41 ns. CTRL is read at the
release and 9 ``pclk`` cycles later, the lights and CTRL are restored, and
word 1 of the same entry is then written alone. Eight fragments with N =
+Z read that entry through N.V in mode 1. Because a core reset clears the
staging register (Lisbon-FLU ports and registers, section 2), the entry
must hold 0 in its word 0, which carries the red value and delta and the
green value. The generator confirms that all eight fragments change color
when the staged word survives the reset. In the top's mutant run the
bench fails on each of them:

::

   BENCH FAIL core_reset: fragment 1030 tag 9825: expected color 222c2a181830, got 222c2a4f4830 (cycle 64773, phase 750, op 1491, 462475.650 ns)
   BENCH FAIL core_reset: 8 errors

3. Result
=========

The draws did not move between the runs, because the RTL did not change.
The caught counts are listed below (bars: 26 of 30 over all modules and 14
of 20 in control logic).

=========  ========  =====================  =====================
Level      Draw      Before                 After
=========  ========  =====================  =====================
flu_lane   all       27 of 30               27 of 30
flu_lane   control   18 of 20               18 of 20
flu_top    all       29 of 30               29 of 30
flu_top    control   19 of 20               20 of 20
=========  ========  =====================  =====================

The verdict lines before the change were:

::

   flu_lane  all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   flu_lane  control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   flu_top   all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   flu_top   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The verdict lines after it are:

::

   flu_lane  all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   flu_lane  control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   flu_top   all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   flu_top   control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

``make bench`` passed all nine runs, built in its own folder
(``BENCH_DIR=build/tb_mutants/bench``). In the sign-off builds of the runs
above, the nine runs took 8.4 s (lane) and 8.0 s (top) together on a
loaded machine, against 7.6 s and 7.5 s before. ``core_reset`` grew from
0.96 s to 1.32 s in the lane's runs.

4. Survivors that the ports cannot show
=======================================

4.1 Table reads outside the slots
---------------------------------

Survivors 7 and 96 are caught since the specification states when each
table macro is read and written (section 3.5) and the bench counts every
table macro's accesses against it (section 6). The judgement below is
kept as it was made. Survivors 7 and 96 of the lane add macro reads. With ``read`` stuck at 1
every table is read in each cycle in which it is not written
(``rtl/flu_lut.sv``, line 40). With ``~write`` stuck at 1 the FR macro
writes through to its output on a table write (``rtl/flu_sram_1p_256x32.sv``,
line 17):

::

   macro_enable[table_number] <= read || (write && (write_table == 2'(table_number)));
   .A_REN       (enable & ~write),

The output of each macro is sampled on the edge after its read, with no
logic in between (``rtl/flu_lut.sv``, lines 113 to 120). An added read or
write-through changes the output only after that edge, so it never
replaces the word that a slot reads. The words that it does place reach
the light sums in cycles outside every fragment's slots. The sums are
restarted by each fragment's first slot (``rtl/flu_accum.sv``, lines 35 to
43), and the top's collector takes a lane's color only with its
``res_valid`` (``rtl/flu_collector.sv``, lines 37, 94 and 128 to 134). A
table write is applied only while no lane holds a fragment (Lisbon-FLU
ports and registers, section 7), so a write never meets a slot's read.
What changes is the lane's ``res_color`` while ``res_valid`` is low, which
the specification leaves undefined.

4.2 V.H above 1.0
-----------------

Survivors 14 and 15 of the lane sit in the last stage of V.H
(``rtl/flu_half.sv``, lines 123 and 133):

::

   assign product_vh = lifted_half_s1 * $signed({1'b0, reciprocal}) + (carry ? 40'(lifted_half_s1) : 40'sd0) + ROUND;
   vh <= rounded_vh > HIGH ? 17'(HIGH) : rounded_vh < LOW ? 17'(LOW) : 17'(rounded_vh);

V.H depends on L.V alone. ``flu_half`` was simulated in Verilator over all
131,072 values of its 17-bit ``lv`` input, as written and with each
mutant in a copy of the file, in a scratch harness that is not part of the
repository. As written it matched the model at every value, and its
largest V.H was 25,905. Survivor 14 changed V.H only at L.V = 20,258
(17,325 against 17,326), which a light reaches only when its DIR_XY is
written after its DIR_Z. Survivor 15 moves the upper saturation bound from
65,535 to 49,151, which V.H never reaches, and changed nothing. V.H feeds
only the table index (``rtl/flu_lane.sv``, line 283), whose clamp maps
every V.H from 16,383 up to the last table position in both modes
(``rtl/flu_lut_index.sv``, lines 41 to 53). The values 17,325 and 17,326
therefore give the same color.

4.3 Slot-first flags without reset
----------------------------------

Survivor 108 of the lane leaves the first-slot flags without their reset
(``rtl/flu_lane.sv``, lines 206 to 216):

::

   if (!rst_n) begin
     valid_line <= '0;
     first_line <= '0;
     last_line  <= '0;
   end else begin

The datapath clock runs during a reset, and the front's valid flags are
reset, so zeros shift into ``first_line``. A flag left from before the
reset reaches the end of ``first_line`` at the latest 9 edges after the
release. A fragment that the lane takes at the first edge after the
release reaches the front's early outputs 7 edges later and the end of
``first_line`` 17 edges later, at edge 18. A stale flag therefore only
restarts the sums and takes a tag between fragments, and the next real
first slot restarts them again. ``last_line`` keeps its reset, so no
result is raised from the stale flags. As with 4.1, only the lane's
``res_color`` and ``res_tag`` while ``res_valid`` is low change.

4.4 APB reset synchronizer of one stage
---------------------------------------

Survivor 21 of the top leaves the first flop of the APB reset synchronizer
without its reset (``rtl/flu_reset_sync.sv``, lines 14 to 22):

::

   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       first_stage  <= 1'b0;
       second_stage <= 1'b0;
     end else begin
       first_stage  <= 1'b1;
       second_stage <= first_stage;

The flop then holds 1 from its first ``pclk`` edge on, and the APB side
leaves each later reset one ``pclk`` edge after ``presetn`` rises instead
of two. The assertion is still asynchronous. An access whose setup phase
falls in the first two ``pclk`` cycles after the release is taken one
cycle sooner and ends with the same response and effect. The
specification gives the length of an access only as about 9 ``pclk``
cycles, and the clear of the core reset flag and the windows after it
only as upper bounds (Lisbon-FLU ports and registers, sections 5 and 6),
so a release one cycle sooner breaks none of them. The second stage serves
metastability, which a zero-delay simulation does not model.

6. Table access counts
======================

Section 3.5 of the specification now lists the reads and writes of each
table macro: one read of every table in each light slot of a fragment,
one write in every lane for each table write, none while a table is
written and none while the lane holds no fragment. The bench's models of
the two single-port macros count reads and writes at the pins, and every
run checks all 16 table macros against that count. The lane's mutant run
(``signoff run signoff/flu_lane.toml --only mutants -j 4``, at commit
``82b1027``, with the count taken through a bound monitor that commit
``d279768`` moved into the macro models) caught both survivors, and left
three:

::

   PASS  mutants      2 of 2 items passed, 185 s
   survivor 14 (all): rtl/flu_half.sv:123: ...
   survivor 15 (all): rtl/flu_half.sv:133: ...
   survivor 108 (control): rtl/flu_lane.sv:207: ...

In scratch copies of the RTL, survivor 7's change failed all nine runs on
counts such as ``table macro of lane 0 D0: 39918 reads, expected 2400``,
and survivor 96's on ``2656 reads, expected 2400, 256 reads in a write
cycle, expected none``, the latter again with the macro models in place.
Survivors 14, 15 and 108 of the lane and 21 of the top stay listed with
the reasons of section 4.

7. Release 1.2
==============

The release 1.2 RTL holds STATUS and the spare clusters. Its function
checks were run with ``signoff run signoff/flu_lane.toml --only
lock,design,bench,coverage,mutants -j 4`` and the same run of
``signoff/flu_top.toml`` on commit ``fe11c33`` (16 lane clusters), and
every check passed at both levels. The release's RTL (commit
``34927be``, 18 lane clusters and the release's spare resets) passed the
same checks inside the whole sign-off runs of ``make signoff``, with the
same survivors as below. The
draws did not move. Each lane mutant has the number and the change that
it had in the run of section 6, and each top mutant those of the run on
the release 1.1 ECO's patched copy. Against the top's runs of section 3,
only the line numbers in the configuration, collector, dealer and FIFO
files moved with the STATUS lines, so survivor 100 of section 2 is now at
``rtl/flu_config.sv:238``. No mutant of either draw lies in a spare
cluster or in its connections. The survivors were:

::

   survivor 14 (all): rtl/flu_half.sv:123: u_half.lifted_half_s1[5] stuck at 0 in 'carry ? 40'(lifted_half_s1) : 40'sd0', in the logic of u_half.product_vh (Yosys's $mux, pin B, bit 5 of 22)
   survivor 15 (all): rtl/flu_half.sv:133: bit 14 of a constant inverted in 'rounded_vh > HIGH', in the logic of u_half.vh (Yosys's $gt, pin B, bit 14 of 17)
   control: set aside by rule, without proof, and redrawn: 110. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   survivor 108 (control): rtl/flu_lane.sv:207: u_accum.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of first_line
   survivor 21 (all): rtl/flu_reset_sync.sv:14: u_apb.u_reset_sync.first_stage is never reset

The lines that sections 4.2 to 4.4 cite are unchanged in the new RTL, so
survivors 14, 15 and 108 of the lane and 21 of the top stay listed with
those reasons. Lane mutant 110 (``u_lut.u_d1.enable`` stuck at 1 in the
D1 macro's read enable, ``rtl/flu_sram_1p_256x32.sv``, line 17) was set
aside by the command's rule for a RAM's idle pins, and lane mutant 103
and top mutant 17 were proved equivalent. The caught counts are listed
below.

=========  ========  =====================  =====================
Level      Draw      Release 1.1            Release 1.2
=========  ========  =====================  =====================
flu_lane   all       28 of 30               28 of 30
flu_lane   control   19 of 20               19 of 20
flu_top    all       29 of 30               29 of 30
flu_top    control   20 of 20               20 of 20
=========  ========  =====================  =====================

The verdict lines of the release 1.2 runs are:

::

   flu_lane  all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   flu_lane  control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   flu_top   all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   flu_top   control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Coverage passed at both levels without an exclusion, and the spare
clusters left no line or branch unreached. ``make bench`` passed all nine
runs and ``make reset-check`` both benches, once the simulator read the
kit's cell models for the clusters.

8. Release 1.3
==============

The release 1.3 RTL adds FULL_SEEN on the ports of ``u_spare_12`` and
``u_spare_0`` and a ``full`` port of the FIFO. The function checks ran in
the whole sign-off runs of ``make signoff`` (working build of commit
``09e1da6``, same RTL as the release). The lane's draw and its survivors
did not move. The top's draw moved with the RTL: two mutants landed on
the new logic, control mutant 108 (``!write`` stuck at 0 in the STATUS
read decode, ``rtl/flu_config.sv`` line 138) and mutant 15 (the reset pin
of ``u_spare_12``'s flop stuck at 0), and both were caught by the
``workload`` run. The APB reset synchronizer mutant of section 4.4 is now
number 22 of the draw, with the same change. The survivors were:

::

   survivor 14 (all): rtl/flu_half.sv:123: u_half.lifted_half_s1[5] stuck at 0 in 'carry ? 40'(lifted_half_s1) : 40'sd0', in the logic of u_half.product_vh (Yosys's $mux, pin B, bit 5 of 22)
   survivor 15 (all): rtl/flu_half.sv:133: bit 14 of a constant inverted in 'rounded_vh > HIGH', in the logic of u_half.vh (Yosys's $gt, pin B, bit 14 of 17)
   survivor 108 (control): rtl/flu_lane.sv:207: u_accum.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of first_line
   survivor 22 (all): rtl/flu_reset_sync.sv:14: u_apb.u_reset_sync.first_stage is never reset

No survivor lies on a FULL_SEEN line, so survivors 14, 15 and 108 of the
lane and 22 of the top stay listed with the reasons of sections 4.2 to
4.4. The verdict lines are:

::

   flu_lane  all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   flu_lane  control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   flu_top   all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   flu_top   control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

9. Release 2.0
==============

The release 2.0 RTL moves FULL_SEEN into ``flu_config``, ties every spare
cluster again, reworks the collector's and the dealer's next state and adds
two spare clusters to the lane, and the bench gains the ``credit`` run.
The function checks ran in the whole sign-off runs of the clean build of
``93437a7``. The lane's arithmetic is release 1.3's, and its survivors did
not move. The top's APB reset synchronizer mutant of section 4.4 is number
21 of the draw again. The survivors were:

::

   survivor 14 (all): rtl/flu_half.sv:123: u_half.lifted_half_s1[5] stuck at 0 in 'carry ? 40'(lifted_half_s1) : 40'sd0', in the logic of u_half.product_vh (Yosys's $mux, pin B, bit 5 of 22)
   survivor 15 (all): rtl/flu_half.sv:133: bit 14 of a constant inverted in 'rounded_vh > HIGH', in the logic of u_half.vh (Yosys's $gt, pin B, bit 14 of 17)
   survivor 108 (control): rtl/flu_lane.sv:207: u_accum.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of first_line
   survivor 21 (all): rtl/flu_reset_sync.sv:14: u_apb.u_reset_sync.first_stage is never reset

They stay listed with the reasons of sections 4.2 to 4.4. The verdict
lines are:

::

   flu_lane  all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   flu_lane  control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   flu_top   all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   flu_top   control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

A dealer whose credit frees a deal one edge late, which is not in the
draw, passed all ten locked runs; the ``credit`` run fails it (run record
*Checks seen failing*, section 23).

10. Release 2.1
===============

The release 2.1 RTL puts the lane's and the top's register groups behind
gates of their own and turns the tag and light colour lines into rings.
The function checks ran in the whole sign-off runs of the clean build of
``ba3b3f5``. The survivors were:

::

   flu_lane survivor 11 (all): rtl/flu_clock_gate.sv:11: g_color_entry[0].u_gate_color_high.test_enable stuck at 1 at pin SCE of u_front.u_gate_axis_z.u_cell
   flu_lane survivor 14 (all): rtl/flu_half.sv:123: u_half.lifted_half_s1[5] stuck at 0 in 'carry ? 40'(lifted_half_s1) : 40'sd0', in the logic of u_half.product_vh (Yosys's $mux, pin B, bit 5 of 22)
   flu_lane survivor 18 (all): rtl/flu_half.sv:133: bit 14 of a constant inverted in 'rounded_vh > HIGH', in the logic of u_half.vh (Yosys's $gt, pin B, bit 14 of 17)
   flu_lane survivor 96 (control): rtl/flu_accum.sv:50: u_accum.rst_n stuck at 1 in '!rst_n', in the logic of u_accum.u_gate_tag.enable
   flu_lane survivor 104 (control): rtl/flu_front.sv:67: u_front.phase[1] stuck at 1 in '!rst_n || phase[1]', in the logic of u_front.newton_load
   flu_lane survivor 108 (control): rtl/flu_front.sv:66: u_accum.rst_n stuck at 1 in '!rst_n', in the logic of u_front.axis_load
   flu_top  survivor 21 (all): rtl/flu_reset_sync.sv:14: u_apb.u_reset_sync.first_stage is never reset
   flu_top  survivor 90 (control): rtl/flu_lane.sv:83: u_lane3.port_load stuck at 1
   flu_top  survivor 96 (control): rtl/flu_front.sv:67: u_lane3.u_front.newton_load stuck at 1
   flu_top  survivor 102 (control): rtl/flu_front.sv:67: u_lane0.u_front.phase[1] stuck at 1 in '!rst_n || phase[1]', in the logic of u_lane0.u_front.newton_load

Lane 14 and 18 are the two survivors of the last stage of V.H of section
4.2 under their new numbers, and top 21 is the APB reset synchronizer of
section 4.4. The four others are new, and each lies in a gate's enable:

* Lane 11 holds the test enable of ``u_front.u_gate_axis_z``'s cell high,
  so ``axis_z_q`` loads on every edge, as in release 2.0, and still holds
  the value of its own phase when it is read. It adds loads only.
* Lane 96 takes ``!rst_n`` out of the enable of ``u_accum``'s tag gate, so
  the tag does not load during a reset. Only the lane's ``res_tag`` while
  ``res_valid`` is low after a reset can change, and the top takes a
  result only with ``res_valid``.
* Lane 104 holds ``phase[1]`` high in the enable of ``newton_a`` and
  ``newton_b``, which then load on every edge, as in release 2.0. It adds
  loads only.
* Lane 108 takes ``!rst_n`` out of the enable of the gates of ``norm2_q``
  and ``axis_z_q``, whose flops have no reset, so a reset has nothing to
  load there.

The top's draw reads the lane's RTL too, and its three new survivors are
of the same kind: 90 holds the lane port gates' enable high, and 96 and
102 hold the enable of ``newton_a`` and ``newton_b`` high, so those flops
load on every edge, as in release 2.0. No test at the unit's ports can
catch any of these, and sign-off's prover did not settle them within its
time. The bars hold at both levels.
The verdict lines are:

::

   flu_lane  all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   flu_lane  control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   flu_top   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   flu_top   control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

11. Release 2.2
===============

Release 2.2 keeps release 2.1's RTL, and sign-off draws the same mutants
with the same survivors. The project's activity check (run record
*Activity check of the group clock gates*) counts each group gate's
gated-clock pulses against the load conditions, and ``make
activity-mutants`` runs it on every mutant that sign-off left alive, so a
mutant that it fails counts as killed. It fails lane 11 and 104 and the
top's 90, 96 and 102 in all three stretches, because their enables are
held high, and lane 96 and 108 in the core reset stretch alone, because
their gates no longer open during a reset. The tables become:

================  =========  =================  ============================  =====
Level and draw    Drawn      Sign-off alone     With the activity check       Bar
================  =========  =================  ============================  =====
``flu_lane`` all  30         27                 28                            26
``flu_lane``      20         17                 20                            14
control
``flu_top`` all   30         29                 29                            26
``flu_top``       20         17                 20                            14
control
================  =========  =================  ============================  =====

The survivors left are lane 14 and 18, in the last stage of V.H (section
4.2), and top 21, the APB reset synchronizer's first stage (section 4.4),
with the reasons given there. None of them lies in a gate's enable, and
the activity check passes them, as it passes the design with no mutant
chosen.

12. A fault outside the draw: the FIFO's drained term
=====================================================

The one-line fault below, which sign-off's draw does not hold, passed
every bench run of commit ``46a8fd8``:

::

   rtl/flu_frag_fifo.sv:242
   old: assign drained    = !ready_q && (level == 9'd0) && pipe_empty;
   new: assign drained    = !ready_q || (level == 9'd0) && pipe_empty;

An ordered write's hold takes ``ready_q`` low within a cycle of the
core's decode, so under the fault the core finds the FIFO drained as soon
as no dealt fragment is left in the lanes, and applies the write to the
fragments that still wait in the FIFO. The lanes are idle with fragments
in the FIFO for a few cycles after a fragment enters an idle unit, before
its deal, and for as long as the dealer has run out of result credits
behind a stalled or slow color link. No run made an ordered write in the
second case, and none was timed to meet the first: the
``apb`` run's write behind the stalled link finds the FIFO already
empty, and the runs that fill the unit behind the link (``stalls``,
``full_seen``, ``credit``, ``core_reset``) make no ordered write while it
is full.

The run ``held_write`` makes four ordered writes, each once the lanes
have idled behind a stalled color link with fragments in the FIFO: a
light's color with the unit full, a light direction with the FIFO part
full, the control register, and the D1 entry that the held fragments
read most. Then it offers one fragment into an idle unit at a later
point of an ordered write each time, half a ``clk`` period apart over 40
steps, so that one is taken in each cycle around the hold's edge. The
fault fails the run with 328 colors of the first four writes, one color
of the sweep (step 11) and 16 table read counts (run record *Checks seen
failing*, section 28). In a scratch case that holds the sweep alone,
the fault fails step 12 only, so the sweep's catch rests on where the
bench's clock edges fall; the four writes do not.

The RTL passes the run at both settings of ``CYCLES_PER_LIGHT`` (``make
bench`` and ``make bench-cpl2``, where ``workload``, ``stalls`` and
``credit`` miss their setting-1 latency and accept counts as before).
With the run in both levels' bench lists, ``make bench-signoff`` at
commit ``33f20ac`` passed sign-off's lock, design, bench, coverage and
mutant checks at both levels with the survivors of section 11: lane 11,
14, 18 of the whole draw and 96, 104, 108 of the control draw, top 21 and
90, 96, 102. A clean ``make signoff`` of commit ``cede1b4`` rebuilt both
levels with the base layers of release 2.3 (BASE PASS, same DEF hashes)
and failed on the lane's first-placement utilization alone, as release
2.3 does. The whole sign-off runs of commit ``16c6b21`` on those layouts
gave SIGNOFF PASS flu_lane_150 (29 passed) and SIGNOFF PASS flu_top_150
(30 passed).

13. Not checked
===============

The judgements in section 4 rest on the RTL, on the bench passing under
each mutant in sign-off's runs, and for 14 and 15 on the exhaustive
simulation of ``flu_half``. No proof was run on them. The lane's outputs
while ``res_valid`` is low are not checked by any run, because the bench
sees the lane only through the top and the specification does not define
them. The mutants were not run at ``CYCLES_PER_LIGHT`` = 2.
