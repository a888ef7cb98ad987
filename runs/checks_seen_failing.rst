=============================
Checks seen failing
=============================

1. Post-placement checks
========================

The check that CI runs after global placement (``flow/check_gpl.tcl``, make
target ``gpl-lane``) was run once on a broken copy of the lane's
``5_gpl.odb``. The copy had D0 unfixed and moved onto D1, one NAND cell's
VDD pin disconnected, and constraints without output delays and with a
false path to a port that does not exist. It failed on every fault, with
exit code 1:

::

   FAIL constraint: [WARNING STA-0366] port 'no_such_port' not found.
   FAIL constraint: [WARNING STA-0473] set_false_path does nothing: one of its lists is empty.
   FAIL timing: unconstrained endpoints
   FAIL timing: check_setup
   FAIL macro: u_lut.u_d0.u_macro is PLACED, not fixed
   FAIL macro: u_lut.u_d1.u_macro overlaps u_lut.u_d0.u_macro
   FAIL supply: _057204_/VDD is not on a POWER net
   check_gpl: 7 failures

The grid's own connectivity check (``check_power_grid -floorplanning``)
passed on that copy, because it judges the straps and rails before the
cells are legal. The pin-by-pin supply check is what caught the open pin.

2. Floorplan and scan check
===========================

``scripts/check_floorplan.py`` was run once on a copy of the placed lane
DEF with D0 turned to R0 and the clock pin moved to the west edge. It
failed on both, with exit code 1:

::

   FAIL  flu_lane: table u_lut.u_d0.u_macro orientation  N, FS puts the pins on the north edge
   FAIL  flu_lane: signal pins on the north edge  1 elsewhere, such as clk
   FAIL  flu_lane: clock pin at the middle  x 0.0 of 1574.4

The check names were later given keys for the pending list
(``floorplan.flu_lane.table_u_lut_u_d0_u_macro_orientation`` and so on).

On the real placed levels it fails today on the top's four ``clk``
chains, which hold about 1,115 flops each against the limit of 1,000
(``top_scan_chains.rst``). A row of ``signoff/pending`` whose key (with
``*``) matches a failing check turns it into an open item, and a row that
matches no failing check fails.

3. Checks of the clock tree, route and GDS stages
=================================================

Each check below was run once on a bad input and failed as listed.

=====================================  ==========================================  ===============================================
Check                                  Bad input                                   Outcome
=====================================  ==========================================  ===============================================
Ungated table clock pins (``7_cts``)   D0's clock pin moved onto the output of     ``u_datapath_gate.u_cell (sg13g2_slgcp_1)``
                                       the light datapath's clock gate             returned for D0 alone, which stops the stage
Global route overflow (``8_grt``)      The top's first global route log, with 14   14 edges short of tracks returned, which stops
                                       gcell edges short of tracks                 the stage, and an empty log fails as unread
Placed cells without layout            The lane's placed DEF with the kit's        Failed, naming the kit memories' empty corner
(``gds.py``)                           memories, before only placed masters were   and edge cells, and later the top's DEF with
                                       judged, and the top with a relative lane    the lane's LEF unread: ``1 placed cells have no
                                       LEF path                                    layout, such as ['flu_lane']``, exit 1
=====================================  ==========================================  ===============================================

KLayout ends a script that raises ``SystemExit`` with status 0, so the GDS
script leaves through ``sys.exit(1)`` instead. This was seen with a probe
script before the GDS script relied on it.

4. Scan shift and four-state reset checks
=========================================

``make scan-check`` was run on three bad inputs of the lane and one of the
routed top with its six chains, each in a build folder of its own given
by ``SCAN_BUILD``. Every run failed, with exit code 2 from make:

=====================================  ==========================================  ===============================================
Bad input                              Change                                      Outcome
=====================================  ==========================================  ===============================================
Netlist with a broken link             Flop 500 of chain 1 takes its scan data     ``scan_out[1] is 0 after 844 shifts, expected
                                       from flop 498, so flop 499 drops out        1``, and the flops after it hold the wrong bits
Chain record with two flops swapped    Flops 101 and 102 of chain 0 exchanged in   ``flop 101 of the record holds 1 after pass 3``,
                                       the record, netlist unchanged               19 failures in all
Chain record newer than the netlist    The record written after the netlist, as    ``scan_chains.txt is newer than final.v``
                                       in a rerun of placement                     before any simulation
Top netlist with a broken link         Flop 400 of the top's chain 20 takes its    ``scan_out[20] is 0 after 892 shifts, expected
                                       scan data from flop 398, so flop 399 drops  1``, and the later shifts of that chain fail
                                       out
=====================================  ==========================================  ===============================================

The second case shifts correctly at ``scan_out``, since a swap inside a
chain keeps its length. Only the per-flop codes of the passes catch it.

``make reset-check`` was run with ``RESET_RTL_DIR`` on a copy of the RTL in
which the lane's ``slot_busy`` flop had lost its reset. Both benches failed
in the traffic phase, while the idle phase after reset still passed,
because the light datapath's clock is gated while the lane is idle:

::

   RESET FAIL color_valid is unknown (phase 3, 3391.500 ns)
   RESET FAIL frag_ready is unknown (phase 3, 3405.780 ns)
   RESET FAIL res_valid is unknown (phase 3, 2349.060 ns)
   0 passed, 2 failed

A first attempt removed the reset of ``finished`` in ``flu_accum`` instead.
That copy passed, and rightly, because ``finished`` is loaded in every
cycle from a flop that is reset, so it is known one edge after the reset.

5. Flat checks across the levels
================================

Each flat check was run once on a bad input made under ``build/flat/bad``
from the routed levels, by overriding ``LANE``, ``TOP`` or ``FLAT`` on the
make command line or by calling the script on a changed DEF. Every run
exited non-zero, as listed below.

=====================================  ==========================================  ===============================================
Check                                  Bad input                                   Outcome
=====================================  ==========================================  ===============================================
Flat timing (``flat-timing``)          The top's slow SPEF, ``*C_UNIT 20 PF``      Twelve misses at the slow corner, such as
                                       in place of 1.12                            ``flat_setup_wns_func_slow_ns -179.350``
Flat clock (``flat-clock``)            The lane's fast SPEF, ``*C_UNIT 12 PF``     ``flat_clock_skew_fast_ns 1.258 is above 0.6``
                                       in place of 0.88                            and seven more misses
Flat clock, reading                    The lane's placed netlist (``6_dpl.v``)     ``driver u_lane0/_39999_/Y has loads but no
                                       beside its routed SPEF                      extracted wire``, before any figure
Figures of a session                   A figure written as ``n/a``, and one        ``line not understood`` and seven figures
                                       session's file removed                      missing, each a failure
Hold buffers (``hold-buffers``)        The lane's DEF with every synthesized cell  ``hold_buffer_share_flu_lane 0.5801 is not
                                       renamed ``hold<N>``                         under 0.1``
Channels (``channels``)                The top's DEF with ``u_lane1`` 20 um east   ``channel_u_lane0_u_lane1_um 80.00 is over 60``,
                                                                                   and a missing DEF fails as unread
=====================================  ==========================================  ===============================================

On the real levels the clock check misses the top sinks' offset against the
lanes' mean at the slow corner, and the channel check misses the lane's
utilization at its first placement (``flat_analysis.rst``).

6. Dealer spacing proof
=======================

``make prove-spacing`` proves by k-induction that a fragment deal to a lane
(``bus_valid`` set and ``bus_write`` clear) is never followed by another to
the same lane in the next three cycles, and that at most one lane is dealt
a fragment in a cycle. Reset is asserted in the first cycle, and every
input of the dealer is free after it, reset included. A reset clears the
record of recent deals, because the lanes share the dealer's reset and
drop a fragment in flight. On the dealer as it stands both the basecase and
the induction pass, and the induction closes at step 4:

::

   engine_0.induction: ##   0:00:00  Temporal induction successful.
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The target was then run on three bad inputs made under ``build/formal/bad``,
each given by ``SPACING_JOB`` as a copy of the job file with one change.
Every run failed, with exit code 2 from make, as listed below.

=====================================  ==========================================  ===============================================
Bad input                              Change                                      Outcome
=====================================  ==========================================  ===============================================
Dealer with a stuck pointer            A copy of the dealer in which               ``DONE (FAIL, rc=2)``, with lane 0 dealt a
                                       ``next_lane`` never advances                fragment in steps 2 and 3 at zero lights
Spacing tightened to five cycles       ``SPACING`` set to 5 by ``read_slang -G``   ``DONE (FAIL, rc=2)``, with lanes 0 to 3 dealt
                                                                                   in steps 2 to 5 and lane 0 again in step 6
Induction too shallow                  ``depth 2`` in place of 8                   ``DONE (UNKNOWN, rc=4)``, the basecase passing
                                                                                   and the induction failing on an unreached state
=====================================  ==========================================  ===============================================

The second counterexample shows that a spacing of exactly four cycles is
reached, so the proof is not vacuous. With fewer than four lights the
lane interval does not hold the dealer back, and it deals one fragment
every cycle. The proof covers the dealer alone, with ``light_count`` free
up to 15. The lane's port registers and the front after them are not in
it.

7. Abstract signal layers
=========================

The floorplan check read every ``LAYER`` word inside a pin of the lane's
abstract, so the routed lane's antenna lines (``ANTENNAMAXCUTCAR ... LAYER
TopVia1``) counted as pin layers and failed it. It now reads only the
layers of the pin shapes, and passes on the routed lane (Metal2 and
Metal4). A copy of the abstract with its Metal4 pin shapes moved to
TopMetal1 fails it::

   FAIL  floorplan.flu_lane.abstract_signal_layers  Metal2 TopMetal1

8. Abstract of release 1.1 against release 1.0
==============================================

``scripts/compare_lef.py``, which ``make handoff-eco`` runs on the top's
abstracts of the two releases, was run on release 1.0's abstract against
itself and then against three bad copies: every rectangle's first
coordinate shifted, one obstruction rectangle removed, and a file that
does not exist. It passed the first and failed each bad copy, with exit
code 1:

::

   LEF PASS flu_top: 331 pins and 13 obstruction shapes equal
   LEF FAIL pin VDD differs in its shapes or direction
   LEF FAIL obstructions differ: 12 shapes against 13
   LEF FAIL [Errno 2] No such file or directory: '/tmp/nonexist.lef'

A statement that it does not read fails it too, so a new kind of shape
cannot pass unseen.

9. ECO stage
============

``flow/11_status.tcl`` stops before it changes the database when a
register that the edit reads is missing. Its first run named the
registers without the escaped brackets of the database and stopped so::

   Error: 11_status.tcl, 129 no register u_fifo.skid_count[0] in the start database

The stage also stops on an edit netlist with an assign statement or a
constant, on a cell that it cannot read, and when the taken-over and
unchanged D inputs do not add up to 23. The make target checks the
start DEF's hash before the stage runs. The same check, run on a DEF of
other content and on a missing DEF, failed with exit code 1::

   build/flu_top/final.def: FAILED
   build/flu_top/final.def: FAILED open or read
