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

10. Spare reach in the floorplan check
======================================

The floorplan check measures at each level the straight-line distance from
every flop to the nearest spare cluster, and fails above the settings'
``spare_reach`` of 250 um or when the level holds no cluster. A flop is
every instance of a library cell with a flop or a latch, scan flops
included and spare flops excluded, and a cluster stands at the centre of
the bounding box of its cells ``u_spare_<n>.*``. On the placed levels of
release 1.2 it passes:

::

   pass  floorplan.flu_lane.spare_reach  239.8 um (at most 250), 3374 flops, 16 clusters,
         worst u_lut.d0_read\[1\]$_DFF_P_ at (78.5, 410.1) to u_spare_3
   pass  floorplan.flu_top.spare_reach  224.0 um (at most 250), 4554 flops, 21 clusters,
         worst u_collector.g_entry\[22\].data\[17\]$_DFF_P_ at (2044.1, 1328.7) to u_spare_2

It was then run on two copies of the placed DEFs in ``build/spc_test``,
each with the other level's real DEF beside it, for example:

::

   python3 scripts/check_floorplan.py --flow flow \
     --lane build/spc_test/6_dpl.def --lane-chains build/flu_lane/reports/scan_chains.txt \
     --top build/flu_top/6_dpl.def --top-chains build/flu_top/reports/scan_chains.txt \
     --lane-lef build/flu_lane/flu_lane.lef

Both runs failed with exit code 1, as listed below.

=====================================  ==========================================  ===============================================
Bad input                              Change                                      Outcome
=====================================  ==========================================  ===============================================
Lane without one cluster               The 16 components of ``u_spare_3``, the     ``364.8 um (at most 250), 3374 flops, 15``
                                       cluster nearest to the worst flop, taken    ``clusters``, worst
                                       out of ``6_dpl.def``                        ``u_lut.rr_read\[2\]$_DFF_P_`` at (111.6,
                                                                                   179.6) to ``u_spare_15``
Top without any cluster                Every ``u_spare_<n>.*`` component taken     ``no spare cluster (u_spare_<n>) in the``
                                       out of ``top_6_dpl_no_spares.def``          ``layout``
=====================================  ==========================================  ===============================================

The nets of the removed cells were left in both copies, so the chain
check still traced the removed spare flops and failed too
(``3390 of 3389 chained`` in the lane). The placed levels of release 1.2 fail
``scan_enable_buffered`` at both levels (17 and 24 loads on the port's
net), because the SCE pins of the spare flops stay on the port's net
beside its first buffer.

11. Spare clusters in the routed netlist
========================================

``scripts/check_spares.py`` (make target ``check-spares``) reads a level's
routed DEF and holds its clusters to the RTL. The cluster count must equal
the ``u_spare_<n>`` instances of the level's RTL, and each cluster must
hold exactly the cells of ``flu_spare_cluster`` by name and master, with
the flops as their scan twins. Every gate input must be on a net driven by
its own cluster's tie, no tie net may leave its cluster, and every gate
output must be open. Every spare flop must have CLK on the clock port that
the RTL gives it with no clock gate on the way, RESET_B on the level's
reset of that clock and not on a tie, SCE on ``scan_en``, D on its own
cluster's tie, and SCD and Q in a chain of its own clock traced from the
scan input ports. The level's reset of a clock is the one that most of its
other reset flops take. Where none has one, as in the lane, it is the level
port that the RTL connects, or else the one gate that resets every spare
flop of that clock, which must not be a flop. A DEF that it cannot parse,
a master in no LEF file and a missing file fail it. On the routed lane it
passes all 11 checks:

::

   python3 scripts/check_spares.py --level flu_lane --def build/flu_lane/final.def \
     --rtl rtl/flu_lane.sv --cluster rtl/flu_spare_cluster.sv --flow flow
   check_spares flu_lane: 11 passed, 0 failed

The same command was run on five bad copies of the lane's placed or
routed DEF in ``build/spc_test``. Each run failed with exit code 1, as
listed below.

=====================================  ==========================================  ===============================================
Bad input                              Change                                      Outcome
=====================================  ==========================================  ===============================================
One spare cell removed                 ``u_spare_5.u_nor_1`` taken out of the      ``u_spare_5.u_nor_1 (sg13g2_nor2_1) is``
                                       components and its nets                     ``missing``. A first copy that left its
                                       (``lane_cell_removed.def``)                 pins on the tie net failed as unread:
                                                                                   ``net spare_lo\[5\] names no component``
One spare input on a logic net         ``u_spare_7.u_nand_0`` pin A moved from     ``u_spare_7.u_nand_0 A is on net net294,``
                                       ``spare_lo[7]`` onto the reset net          ``driven by rebuffer294/Y``
                                       ``net294`` (``lane_input_moved.def``)
One spare input on another tie         The same pin moved onto ``spare_lo[8]``     The gate input check, and
                                       (``lane_input_other_tie.def``)              ``u_spare_8.u_tie_lo L_LO (net``
                                                                                   ``spare_lo\[8\]) reaches``
                                                                                   ``u_spare_7.u_nand_0 A``
Spare flop reset tied                  ``u_spare_9.u_dff`` pin RESET_B moved onto  ``u_spare_9.u_dff RESET_B is tied by``
                                       a tie-high net of the routed lane           ``_80175_``
                                       (``lane_reset_tied.def``)
Missing DEF                            ``build/spc_test/none.def``                 ``cannot read build/spc_test/none.def``
=====================================  ==========================================  ===============================================

On the routed top (``make check-spares``) it fails the resets of the 21
``clk`` spare flops. They take ``core_rst_n``, the registered copy of the
core reset, on their asynchronous RESET_B, while every other reset flop on
``clk`` takes the synchronizer's output, which ``scan_mode`` switches to
the ``rst_n`` port:

::

   FAIL  spares.flu_top.flop resets  21 differ, the level's reset of their clock
         (clk: _19952_ (sg13g2_mux2_2) X; pclk: _10739_ (sg13g2_mux2_1) X)
           u_spare_0.u_dff RESET_B comes from core_rst_n$_DFF_P_ (sg13g2_sdfrbpq_1) Q, ...

``core_rst_n$_DFF_P_`` is itself a scan flop of chain 16, so its output
follows the shifted data and clears the spare flops during shift (section
12). The two ``pclk`` spare flops take the APB reset's switched output and
pass. The RTL has since been changed: the top's clusters take
``core_async_rst_n``, and the lane's take ``rst_n | scan_en``, because the
lane's ``rst_n`` also comes from that scan flop of the top. The check passes
the lane's new reset, an ``sg13g2_or2_2`` on every spare flop, at global
placement. Neither level has been routed with that RTL yet.

12. Scan check through the spare flops
======================================

``tests/scan_shift.py`` stops before it writes the testbench unless every
spare flop of the netlist is in the chain record. A spare flop is an
instance named ``u_spare_<n>.*`` whose master is a flop of the kit
(``sg13g2_df*`` or ``sg13g2_sdf*``), so a spare flop left unswapped is
caught too. A netlist without any spare flop fails. Each recorded flop,
spare flops included, is then checked after every pass of the shift. On
the routed lane the target passes:

::

   make scan-check SCAN_LEVELS=flu_lane SCAN_DIR=build/spc_test/scan_lane
   scan check flu_lane: PASS 4 chains, 3390 flops with 16 spare, 10944 shifts

It was run on two bad inputs of the routed lane, each given by
``SCAN_BUILD`` as a folder of its own in ``build/spc_test``. Both runs
failed, with exit code 2 from make:

=====================================  ==========================================  ===============================================
Bad input                              Change                                      Outcome
=====================================  ==========================================  ===============================================
Record without a spare flop            ``u_spare_3.u_dff`` taken out of chain 0    ``SCAN FAIL 1 of 16 spare flops of``
                                       of the record and the length set to 846     ``.../final.v are in no chain of``
                                       (``scan_bad``)                              ``.../scan_chains.txt: u_spare_3.u_dff``
Spare flop off its chain               ``u_spare_3.u_dff`` takes SCD from its      ``scan_out[0] is 0 after 848 shifts,``
                                       cluster's tie instead of the flop before    ``expected 1``, 40 failures shown
                                       it (``scan_link``)
=====================================  ==========================================  ===============================================

On the routed top the check fails with 54,003 errors, from the first bit
that reaches a port (``scan_out[19] is x after 896 shifts, expected 1``).
The ``clk`` spare flops take RESET_B from ``core_rst_n$_DFF_P_``, which is
unknown until the shift fills it and then follows the shifted data. A
copy of the routed netlist with only those 21 RESET_B pins moved onto the
synchronizer's switched output (``_10143_``) passes, in a folder of its
own given by ``SCAN_BUILD``:

::

   scan check flu_top: PASS 6 chains, 4577 flops with 23 spare, 12519 shifts

So the failure comes from the spare flops' reset alone, which the RTL
change of section 11 addresses. Neither check has been run on levels
routed from that RTL.

13. Base layer record
=====================

``scripts/base_layers.py write`` reads a level's routed DEF and writes its
base layer record. The header gives the level, the release, the DEF's
sha256, the sha256 of the cell lines, the cell count, the DEF units, the
kit's version and the tool versions. One line per component follows,
sorted by name, with its master, place in database units, orientation and
status, so fill, antenna and spare cells are included. The kit holds no
version or commit file, so its version is the newest heading of
``CHANGELOG.md`` in ``$PDK_ROOT/ihp-sg13g2`` (``Unreleased-2024-10-14``)
with that file's sha256. The tool versions are ``TOOL_RELEASES`` of
``tools/tools.mk``, one word each under the keys synthesis, layout,
equivalence and simulator. ``check`` compares a DEF with a record, lists
the first 20 differences and says whether the base layers, the DEF's hash
or both differ. A changed kit or tool version is noted and does not fail
it. The make targets ``base-record`` and ``base-check`` (``scripts/release.mk``)
have no prerequisites, so ``make -n`` shows only the script's commands.

Release 1.2 had not been routed yet, so the records were written in
``build/bl_test/records`` from copies of the routed levels of releases 1.0
and 1.1, and checked against the unchanged copies. The include line was not
yet in the Makefile, so make was given both files:

::

   make -f Makefile -f scripts/release.mk base-record base-check RELEASE=1.1 \
     BASE_BUILD=build/bl_test/rel11 BASE_RECORDS=build/bl_test/records
   BASE RECORD flu_lane: 110551 cells, base cd44f2b872110532, DEF b13023d674483fbf, written to build/bl_test/records/flu_lane.base
   BASE RECORD flu_top: 141043 cells, base 1619f76bf1233ae6, DEF ebec31f1dbccb805, written to build/bl_test/records/flu_top.base
   BASE PASS flu_lane: 110551 cells and the DEF hash match release 1.1
   BASE PASS flu_top: 141043 cells and the DEF hash match release 1.1
   2 passed, 0 failed

In ``build/bl_test/moved`` the lane's ``_40099_`` (``sg13g2_nand2_1``) was
then moved east by one site of 0.48 um, and the top was left as it was.
The check failed on the lane with exit code 1, and make exited with 2:

::

   make -f Makefile -f scripts/release.mk base-check BASE_BUILD=build/bl_test/moved \
     BASE_RECORDS=build/bl_test/records
   BASE FAIL flu_lane: base layers differ from release 1.1, 1 difference, 110551 cells in the DEF and 110551 in the record
     moved    _40099_ (832800 378000) -> (833280 378000)
     DEF hash 4ef2b879b00327cda5dac5e6871823b04ead9d39b7114a380a1cdda4aee11245, recorded b13023d674483fbf9c8ef0a6b7ca4294f6b5bcace8c63ac4faa16f0bae6fbaf2
   BASE PASS flu_top: 141043 cells and the DEF hash match release 1.1
   1 passed, 1 failed

The script was also run by hand on the bad inputs below, made from the
lane's copy. Each run exited with status 1.

=====================================  ==========================================  ===============================================
Bad input                              Change                                      Outcome
=====================================  ==========================================  ===============================================
Wire moved                             One Metal2 segment of a net 0.4 um north    ``base layers match release 1.1, but the DEF``
                                                                                   ``hash differs``
Four cell changes                      A filler removed, a buffer added, one       ``4 differences``, listed as ``removed``,
                                       NAND resized and one turned from N to FN    ``master``, ``orient`` and ``added``
DEF without components                 The COMPONENTS section taken out            ``has no COMPONENTS section``, in both modes
DEF cut short                          The first 5000 lines only                   ``ends inside its COMPONENTS section``
Missing file                           A DEF or record that does not exist         ``No such file or directory``
Record line not understood             Status ``PLACE`` on one cell line           ``build/bl_test/records/badline.base:2000:``
                                                                                   ``cell line not understood``
Record edited                          One cell's x changed in the record          ``its cell lines do not give its own base``
                                                                                   ``digest``
Record header not understood           ``def_sha256`` renamed                      ``header line not understood``
Tool version missing                   ``synthesis=`` with no version              ``tool version not understood``
=====================================  ==========================================  ===============================================

The check was not run on release 1.2, and whether a rebuild of a level
from its tag gives the same DEF byte for byte was not tried.

14. Results judged by content
=============================

The GDS rules, the freshness checks of the hand-off and the scan check
compared file dates. A fresh checkout gives every file of the repository a
new date, so make streamed the GDS again whenever ``flow/gds.py`` was newer,
and the flat clock reports, which list ``constraints/flu_top.sdc`` among
their inputs with its date, failed the hand-off's ``clock.*`` checks. Each
date rule was replaced by a comparison of hashes, as listed below.

=====================================  ==========================================  ===============================================
Step                                   Date rule before                            Content rule now
=====================================  ==========================================  ===============================================
GDS of each level (make)               ``final.gds`` older than ``final.def`` or   ``gds.inputs`` changed (the DEF, for the top
                                       ``flow/gds.py``, for the top also than the  the lane's GDS and abstract, ``flow/gds.py``
                                       lane's GDS                                  and the kit's layouts and abstracts)
``gds.current`` (hand-off)             Each GDS not older than its DEF, the top    ``final.gds.built`` begins with the current
                                       not older than the lane's GDS               ``gds.inputs``, and the GDS, its DEF and the
                                                                                   lane's GDS keep the hashes it gives
``lane_views.current`` (hand-off)      Each view not older than ``views.inputs``   Each ``flu_lane_<corner>.lib.built`` begins
                                                                                   with the current ``views.inputs``, and the
                                                                                   views and the DEF keep their hashes
``clock.*`` (hand-off)                 Each input listed by the report has the     Each input has the listed sha256
                                       listed date
Scan check                             The chain record not newer than the         The netlist holds exactly the record's flops,
                                       netlist                                     and the shift checks their order
=====================================  ==========================================  ===============================================

A ``.built`` file is written by the rule's last recipe line: the input
record that built the result, followed by the result's sha256. The flat
sessions hash their inputs at the start and compare the hashes at the end.
Other inputs changed since a result was made (scripts, kit views) are named
by the hand-off check and do not fail it, as before.

The GDS rules were run in ``build/bl_test/gds`` on copies of release 1.1's
routed levels, with ``-o`` on the copied DEFs and the lane's abstract so
that make did not start the flow. The first run streamed both levels. A
second run, and a run with ``-W flow/gds.py`` (as after a checkout), did
nothing, while ``make -n -W flow/gds.py`` with the Makefile before the
change would have streamed both again. A lane DEF with one cell moved streamed the lane again,
and then the top, because the lane's GDS changed.

The views were made in the same folder by a copy of the Makefile with the
``record_result`` line in both view rules, and ``make flat-clock`` was run
with ``FLAT=build/bl_test/flat``. The freshness checks then passed, and still
passed after the DEFs, netlists, parasitics and input records were given
new dates.
``scripts/check_handoff.py`` before the change failed the same folder
(``older than their input record``, ``final.gds ... is older than
final.def``). A fresh clone of the repository in ``build/bl_test/checkout``
gave ``constraints/flu_top.sdc`` a new date and the same sha256, and the
checks passed from there too:

::

   pass  lane_views.current  3 views and the abstract made from the routed lane's build/bl_test/gds/flu_lane/final.def
   pass  gds.current  each GDS streamed from its DEF as it stands, the top with the lane's GDS
   pass  clock.slow  current with its 14 inputs, 10 groups, latest top_flops 3.710 ns
   pass  clock.typ  current with its 14 inputs, 10 groups, latest top_flops 2.272 ns
   pass  clock.fast  current with its 14 inputs, 10 groups, latest top_flops 1.471 ns

Each changed check was then given an input whose content changed while the
result was not made again. The hand-off checks were run with
``python3 scripts/check_handoff.py --handoff build/bl_test/handoff --lane
build/bl_test/gds/flu_lane --top build/bl_test/gds/flu_top --flat
build/bl_test/flat ...``, and the scan check with ``make scan-check
SCAN_LEVELS=flu_lane`` and ``SCAN_BUILD`` on a folder of its own holding the
placed lane of release 1.2 and its chain record. The hand-off folder held
only the clock reports, so only the lines of the checks named below were
read. Every case failed them, and the scan check exited with code 2 from
make.

=====================================  ==========================================  ===============================================
Check                                  Change, result not made again               Outcome
=====================================  ==========================================  ===============================================
``gds.current``,                       Lane DEF with one cell moved                ``build/bl_test/gds/flu_lane/final.def changed``
``lane_views.current``                                                             ``after .../final.gds was made from it``, and
                                                                                   the same for ``flu_lane_slow.lib``
``gds.current``,                       Then ``gds.inputs`` and ``views.inputs``    ``.../flu_lane/gds.inputs changed after``
``lane_views.current``                 written again by make                       ``.../final.gds was made from it``, and the
                                                                                   same for ``views.inputs``
``gds.current``                        Lane GDS streamed again, top not            ``.../flu_lane/final.gds changed after``
                                                                                   ``.../flu_top/final.gds was made from it``
``gds.current``                        A line added to the top's ``.built``, or    ``line not understood: garbage line``, and
                                       the file removed                            ``could not run: FileNotFoundError``
``clock.slow``, ``typ``, ``fast``      A comment line added to the top's           ``stale: build/bl_test/gds/flu_top/final.v``
                                       ``final.v``                                 ``differs from the one that the report was``
                                                                                   ``made from``
``clock.slow``                         A report that lists its inputs by date      ``input line not understood: 1970-01-01``
                                                                                   ``00:00:01 ...``
Scan check                             Flop 100 of chains 0 and 1 exchanged in     ``scan_in[0]: flop 100 of the record holds 1``
                                       the record, as by a new stitching           ``after pass 3``, and more
Scan check                             Flop 500 of chain 3 taken out of the        ``1 flops of .../6_dpl.v are in no chain of``
                                       record and the length set to 847            ``.../scan_chains.txt, first``
                                                                                   ``u_shade.primary_term[10]$_DFF_P_``
=====================================  ==========================================  ===============================================

The scan check passed on the unchanged lane with its chain record given a
later date than the netlist (``PASS 4 chains, 3390 flops with 16 spare,
10944 shifts``), which the script before the change failed as
``scan_chains.txt is newer than 6_dpl.v``. The row ``Chain record newer
than the netlist`` of section 4 therefore no longer applies.

The ``record_result`` lines of the view rules were tried only in that copy
of the Makefile, and the whole ``make handoff`` was not run. The flat timing
reports now list hashes as well, which no check reads. A copy of the
placed top of release 1.2 passed the new flop comparison and then failed
the shift (``scan_out[19] is x after 896 shifts``). That was not diagnosed.

15. Clock wires of a metal-only ECO
===================================

``scripts/compare_clock_wires.py`` (make target ``trial-clock-wires``)
compares the routed wires of every clock net in the start DEF of an ECO
with those in the ECO's DEF. A clock net is a net marked ``USE CLOCK`` or
one that reaches a ``CLK``, ``A_CLK``, ``B_CLK`` or ``clk`` pin, and its
wires are compared as the set of its routing statements. A missing file, a
DEF without its NETS section, a net or wire that it cannot read and a net
count other than the declared one fail it. On the trial of a metal-only
ECO on the routed top of release 1.2 it passes:

::

   2644 clock nets compared, 6 other nets with changed wires
   CLOCK WIRES PASS

It was then run on a copy of the trial's DEF in ``build/trial_dev`` with
one Metal2 segment of ``clknet_leaf_0__00524_`` moved 0.48 um east, on a
DEF that does not exist and on a copy cut off before its NETS section.
Each run failed with exit code 1:

::

   python3 scripts/compare_clock_wires.py build/trial/start.def build/trial_dev/top_one_clock_wire.def
   CLOCK WIRES FAIL clknet_leaf_0__00524_: 1 wires removed, 1 added

   python3 scripts/compare_clock_wires.py build/trial/start.def build/trial_dev/no_such.def
   CLOCK WIRES FAIL build/trial_dev/no_such.def: No such file or directory

   python3 scripts/compare_clock_wires.py build/trial/start.def build/trial_dev/top_cut.def
   CLOCK WIRES FAIL build/trial_dev/top_cut.def: no NETS section

Every clock net of the routed top is marked ``USE CLOCK``, so the rule on
clock pins found no further net and was not seen to catch one.

16. Abstract of release 1.2 against release 1.1
===============================================

``scripts/compare_lef.py`` compares a level's abstract with a record of
release 1.1's, written once by its ``--write`` mode from the abstracts of
the clean build of tag 1.1 (``release/1.1/*.abstract.json``). It passes
on the routed lane of release 1.2:

::

   python3 scripts/compare_lef.py release/1.1/flu_lane.abstract.json build/flu_lane/flu_lane.lef --macro flu_lane
   LEF PASS flu_lane: 376 pins and 6 obstruction shapes equal

It was then run on a copy of that abstract with the first rectangle of
pin ``bc_dir[3]`` moved 0.48 um east, and failed with exit code 1:

::

   python3 scripts/compare_lef.py release/1.1/flu_lane.abstract.json /var/cache/flu/lef_test/flu_lane_moved_pin.lef --macro flu_lane
   LEF FAIL pin bc_dir[3] differs in its shapes or direction

17. Derivation of a metal-only edit
===================================

``scripts/eco_derive.py`` derives release 1.3's edit and stops on what it
cannot map. A copy of the patched RTL in which the STATUS read decode was
``is_status ^ write``, a function that no net of the start has, was
synthesized and derived, and the derivation stopped with exit code 1
before writing an edit:

::

   python3 scripts/eco_derive.py derive ... --patched build/bad_derive/synth/1_synth.v --out build/bad_derive/derive
   derive: STOP u_spare_12/u_nand_0 takes _01058_ in the patch, and no net of the start has its function on the same 13 registers and ports with a load to spare

A copy in which IDLE compared IN_FLIGHT with 1 in place of 0, a change
outside the spare clusters, stopped the derivation in the same way:

::

   derive: STOP u_config.read_data[0]/D has another function in the patch, and no spare cell drives it: the patch changes logic outside the spare clusters

A copy that only dropped IDLE's ``color_valid`` term derived the same edit
as release 1.3, because that term is redundant with the output register's
valid in every state of the registers, so the copy's function is the
same.

Its second step was then run on a copy of release 1.3's derivation in
which both candidate cones of the STATUS read decode had their output
inverted. The equivalence checker found each not equal (exit 1), and the
step stopped:

::

   make prove-cones PROVE_DIR=build/bad_derive/proof
   cone 004: checker exit 1
   cone 005: checker exit 1
   python3 scripts/eco_derive.py finish --out build/bad_derive/proof
   finish: STOP u_spare_12/u_nand_0/B: no candidate for net _00917_ of the patch was proved equal (results [1, 1])

With one of the two inverted, the step took the other candidate, which
was proved. An earlier derivation that took the nearest copy of the access
decode gave it a ninth load, which sign-off's fanout check failed
(``rebuffer7154/X`` 9, at most 8). The derivation now skips a candidate
at the library's fanout limit and checks every net that the edit gives a
pin.

18. Spare check against a patch
===============================

With a patched netlist, ``scripts/check_spares.py`` takes the spare pins
that the patch uses and holds every other spare pin to its tie or open
output. It was run on a copy of release 1.3's edited top in which the
input A of ``u_spare_12/u_nor_0``, which the patch leaves tied, was moved
from its tie onto ``u_fifo.level[8]``, and failed with exit code 1:

::

   python3 scripts/check_spares.py --level flu_top --def build/bad_spares/flu_top/final.def ... --patched build/release_1_3/synth/1_synth.v
   FAIL  spares.flu_top.gate inputs tied  1 differ, every gate input on its own cluster's tie, but the patch's
           u_spare_12/u_nor_0 A is on net u_fifo.level\[8\], driven by u_fifo.level\[8\]$_SDFF_PP0_/Q
   check_spares flu_top: 11 passed, 1 failed

19. Base layers of an edited top
================================

``scripts/base_layers.py check --cells-only`` compares a top with a
metal-only edit with the release's record on its cells alone. It passes
on release 1.3's edited top, and failed with exit code 1 on a copy with
one register moved by one site:

::

   python3 scripts/base_layers.py check --cells-only --def build/bad_spares/moved.def --record release/1.2/flu_top.base
   BASE FAIL flu_top: base layers differ from release 1.2, 1 difference, 141410 cells in the DEF and 141410 in the record
     moved    u_fifo.level\[0\]$_SDFF_PP0_ (1425120 1549800) -> (1425600 1549800)
     wires not compared

20. Lane chains through the top
===============================

The scan check's third level, ``flu_top_lanes``, shifts all 22 chains of
the top's routed netlist with the lane's netlist in its four instances.
On a copy of that netlist in which the inverter chain that drives the
four lanes' ``rst_n`` took the registered core reset in place of the
scan-mode mux output, it failed, and the first flop to go wrong in each
lane chain was a spare flop, which that reset held clear during the
shift. The top's own level passed on the same copy.

::

   make SCAN_BUILD=build/h2_scan/bad SCAN_DIR=build/h2_scan/bad_check SCAN_LEVELS="flu_top flu_top_lanes" scan-check
   scan check flu_top: PASS 6 chains, 4577 flops with 23 spare, 12519 shifts
   scan check flu_top_lanes: FAIL
   SCAN FAIL u_lane0 scan_in[0]: first wrong flop 14 of 848, u_lane0.u_spare_4/u_dff
   SCAN FAIL 195280 errors, 108231 at scan_out and 87049 at flops

21. FULL_SEEN in the bench
==========================

Each bench check of FULL_SEEN was seen to fail on a scratch copy of the
RTL with one fault, and the reset check on two, as listed below. None of
the copies is kept.

=========================================  ===========================================
Fault in the copy                          Failed
=========================================  ===========================================
Cleared by a read of any register          ``full_seen``, case of reads of other
                                           registers
Not set again on the clearing edge         ``full_seen``, full edge on the clearing
                                           read's edge (5 errors)
Never cleared                              ``full_seen``, fill and drain reads, the
                                           decoded read cut off by the APB reset,
                                           and the clearing edge case
Cleared by a STATUS write                  ``full_seen``, STATUS write case
Reset by ``presetn``, not ``rst_n``        ``full_seen``, APB reset cases and core
                                           reset case
Set from FIFO_LEVEL bit 8                  ``full_seen``, fill to 290 and several
                                           clearing edge reads
No reset on the flop, or reset to 1        ``make reset-check`` (unknown bits, or
                                           FULL_SEEN set after reset)
=========================================  ===========================================

Against release 1.2's RTL the new checks fail too: ``workload`` with one
error, ``stalls`` with 7 and ``full_seen`` with 180.

22. Paths through a metal-only edit
===================================

``make eco-paths`` times the paths through the outputs of the spare cells
that release 1.3 uses, flat at the slow and fast corners, and fails on a
cell that the top lacks, an output that no constrained path passes, or a
negative slack. It was run on the clean build of release 1.3 with the
open-output spare ``u_spare_12/u_nor_0``, which the edit leaves unused,
named beside the read data bit's driver, and failed with exit code 2:

::

   make eco-paths ECO_BUILD=/work/rel13/build/release_1_3 ECO_PATHS=/var/cache/flu/bad_eco_paths ECO_PATH_CELLS="u_spare_12/u_nor_0 u_spare_0/u_inv_0"
   setup    u_spare_12/u_nor_0/Y             none
   hold     u_spare_12/u_nor_0/Y             none
   Error: eco_paths.tcl, 70 2 paths through the edit unconstrained or negative

Section 22 describes a check of release 1.3 that left main with its stage
in release 2.0.

23. Release 2.0 checks
======================

The checks that release 2.0 adds or changes were each seen failing as
listed below.

=========================================  ====================================================
Check                                      Bad input and outcome
=========================================  ====================================================
``make equiv-release`` (lane against       Golden with ``res_valid <= !finished`` in the
release 1.3's lane RTL)                    accumulator: NOT-EQUIVALENT on ``res_valid``,
                                           exit 1
``scripts/compare_timers.py``              A flow line with three fields: "cannot read",
                                           exit 1. A flow list without the worst sign-off
                                           endpoint: "1 not in the flow's list", exit 1
Flat link figures of ``flat-all``          ``flat_link_setup_wns_func_slow_ns`` set to
                                           -0.010 in a copy of the figures: MISS. The hold
                                           figure deleted: FAIL, 1 failure to run
Bench run ``credit``                       A dealer whose credit frees a deal one edge late:
                                           all 8 accept checks fail (the ten locked runs
                                           pass it)
Flat clock figures                         The routed lane with a tie beside every load and
                                           a 0.25 ns tree bound: lane skew 0.315 ns, 5
                                           figures missed (section 2.3 of run record
                                           *Release 2.0: the 150 MHz speed grade*)
=========================================  ====================================================

The floorplan check now passes a spare flop at a chain's end, which it had
taken for a reset synchronizer's first stage (its D is tied and its reset
comes from the lane's reset port). Its failure on a real first stage was
not shown again after that change.
