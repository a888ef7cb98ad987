=====================================
Bench at ``CYCLES_PER_LIGHT`` = 2
=====================================

1. Run
======

The sizing constant ``CYCLES_PER_LIGHT`` in ``flu_pkg`` is 1 as built.
``make bench-cpl2`` copies ``rtl/`` into ``build/cpl2/rtl``, sets the
constant to 2 in the copy, builds the unchanged testbench on it with the
same simulator options as ``make bench`` and runs all nine bench runs.
The target is not part of CI. It fails when the constant cannot be set,
the build fails, a run ends without a verdict line (a crash, an exit code
or a time-out) or the workload run prints no rate or latency figure. Each
of these was seen to fail once (simulator replaced by ``false``, a
time-out of 1 s, figures read from the ``stalls`` run, and a copy in which
the constant was 4). A run that the bench fails is reported and does not
fail the target.

The figures below come from ``make bench-cpl2`` at commit ``fa3fb03``.
The baseline at setting 1 is ``make bench`` on the same commit.

2. Function
===========

The outcome of each run at both settings is listed below. Every color
and tag that the bench checked matched the reference at setting 2 (1,197
of 1,197 in ``workload`` and 769 of 769 in ``stalls``). The two runs that
fail miss only the latency and rate that their case files expect, which
were written for setting 1.

==============  ===========  ===========  ==========================================
Run             Setting 1    Setting 2    Misses at setting 2
==============  ===========  ===========  ==========================================
``workload``    pass         fail         1 idle latency, 606 latencies over 34
                                          cycles, rate 4.000 over 2.000
``stalls``      pass         fail         8 idle latencies, one at each light count
``apb``         pass         pass
``tables``      pass         pass
``ends``        pass         pass
``precision``   pass         pass
``apb_reset``   pass         pass
``core_reset``  pass         pass
``half``        pass         pass
==============  ===========  ===========  ==========================================

::

   bench-cpl2 workload: FAIL FIGURE power_from_ns 265172 FIGURE cycles_per_fragment 4.000 FIGURE latency_cycles 1074 FIGURE power_to_ns 301736
   BENCH FAIL workload: fragment 0 tag 63b6: latency 38 cycles into an idle unit, expected 30 (cycle 37182, phase 1, op 57, 265475.910 ns)
   bench-cpl2 stalls: FAIL
   BENCH FAIL stalls: fragment 51 tag 455a: latency 24 cycles into an idle unit, expected 23 (cycle 36582, phase 11, op 65, 261191.910 ns)
   bench-cpl2: 7 passed, 2 failed, 0 without verdict

The ``workload`` count comes from a second run of the same build with
``+max_errors=100000``, so that every miss is printed.

3. Throughput and latency
=========================

The figures of the workload run with eight lights are compared below.

==============================  ===========  ===========
Figure (eight lights)           Setting 1    Setting 2
==============================  ===========  ===========
``cycles_per_fragment``         2.000        4.000
``latency_cycles`` (printed)    34           1,074
Latency into an idle unit       30           38
Worst latency, empty FIFO       34           50
==============================  ===========  ===========

The rate of 4.000 cycles a fragment is 35 million fragments per second at
140 MHz, half the specification's figure.

The printed ``latency_cycles`` of 1,074 at setting 2 was not a latency
into an empty FIFO, and the bench now prints 50 (section 6). The bench decides that the FIFO is empty from its own model of the
lane interval, which holds ``CYCLES_PER_LIGHT`` at 1, while the unit
deals at half that rate. The FIFO therefore fills up, and the figure is
the wait behind about 256 queued fragments at 4 cycles each. The worst
latency into an empty FIFO was instead taken from the printed misses. A
fragment met an empty FIFO when the one before it had been dealt by its
accepting edge, and with the color link free a deal comes 37 cycles
before the transfer. A stall can only make this test miss such a
fragment, never add one. Of the 606 fragments, 44 pass the test, and
their worst latency is 50 cycles.

The idle latencies of the ``stalls`` run follow 22 + S cycles, with
S = max(N, 1) * ``CYCLES_PER_LIGHT`` slots, as the specification's
pipeline and latency section gives.

==============  ===========  ===========
Lights          Setting 1    Setting 2
==============  ===========  ===========
1               23           24
2               24           26
3               25           28
4               26           30
5               27           32
6               28           34
7               29           36
8               30           38
==============  ===========  ===========

The fragment that waits longest for its lane finds it busy for S - 4 more
cycles, so the worst latency into an empty FIFO is 2S + 18 cycles. That
is 34 at setting 1 and 50 at setting 2, as measured, against the limit
of 36.

4. Area of the lane
===================

The lane was synthesized once more from the copy at setting 2, with the
same recipe, constraints and libraries as ``make synth-lane``, into
``build/cpl2``. A control synthesis of an unmodified copy in the same
folder gave exactly the figures of ``build/flu_lane``, whose inputs match
the current lane RTL. This synthesis is not a make target.

==============================  ===========  ===========
Lane synthesis                  Setting 1    Setting 2
==============================  ===========  ===========
Cells                           43,195       43,300
Registers                       3,374        3,376
Area with tables (um2)          783,714      785,320
==============================  ===========  ===========

The two added registers are ``slot_count[3]`` and ``gate_count[5]``. The
other 103 cells are combinational, 0.24% of the lane. Part of them widen
the slot counter and the gate hold counter, and the rest is a different
mapping of the unchanged datapath, which the flattened report cannot
separate.

The units that read the constant are listed below. The front, the dot
products, the half-vector terms, the table index, the tables, the light
terms and the accumulators do not read it, and the lane has one set of
each at both settings. At setting 2 the lane evaluates every light twice,
in two slots, and the first result is discarded because ``bc_valid`` is
low in that slot. The arithmetic is therefore not halved, and the area is
not reduced.

=================  =====  ==================================================
Unit               Level  Change at setting 2
=================  =====  ==================================================
``flu_broadcast``  top    Phase register, each light held two cycles,
                          ``bc_valid`` in the second only
``flu_dealer``     top    Lane interval max(N, 1) * 2 cycles, each lane's
                          busy counter one bit wider
``flu_lane``       lane   Slot count max(N, 1) * 2, slot counter and gate
                          hold counter (34 cycles) one bit wider
=================  =====  ==================================================

5. Not run
==========

The top was not synthesized at setting 2, and neither level was placed,
routed or timed at it. The sign-off checks, coverage, mutants, the
four-state reset check, the formal proof of the dealer and gate-level
simulation were not run at setting 2. The rate was measured with eight
lights only. No power figure was taken, although every fragment takes
twice as many slots of the light datapath.

6. Bench deal model at setting 2
================================

The figure of 1,074 cycles was the bench's, not the unit's. The bench's
ideal dealer, which decides which fragments count as accepted into an
empty FIFO, held ``CYCLES_PER_LIGHT`` at 1, so at setting 2 it took each
lane as free every 8 cycles where the dealer frees it every 16. Traced
against the real deals, 606 fragments were counted as accepted into an
empty FIFO and only 47 were, and the worst, fragment 563, was accepted
with 257 fragments in the FIFO and dealt 1,037 cycles later. Deal to color
took 37 cycles for every traced fragment, and every color matched the
model, so the RTL was not at fault. The ideal dealer now takes the setting
from the package, as the table counts already did, and its empty-FIFO set
then equals the real one. Setting 1 is unchanged, and ``make bench`` gives
the same logs there. ``make bench-cpl2`` on the release 1.3 RTL printed::

   bench-cpl2 FIGURE cycles_per_fragment 4.000
   bench-cpl2 FIGURE latency_cycles 50
   bench-cpl2: 8 passed, 2 failed, 0 without verdict

``workload`` and ``stalls`` still fail, on the setting-1 bounds of the
case files (a latency of 34 and an idle latency of 30 cycles), as
allowed. The new ``full_seen`` run passes at setting 2. The lane's RTL is
unchanged, so no equivalence proof against release 1.2's lane was needed.
