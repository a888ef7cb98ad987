=====================
Design review results
=====================

1. Scope
========

The plan was reviewed twice by readers who had only the requirements and
the plan, and its revised floorplan and clock once more. Each finding below was worked through a concrete case, and the
plan or the specification now carries its fix. The status column says
whether the test or run that covers a finding has been run on the design
as it stands. The runs are recorded in ``runs/``.

2. First review
===============

The findings of the first review are listed below.

=====  ===============================================  ========  =====================================================  ===========================================  =========
Case   Failing case                                     Severity  Fix                                                    Covered by                                   Status
=====  ===============================================  ========  =====================================================  ===========================================  =========
R1     Lanes 0 and 3, APB and clocks in one 60 um       serious   Band of top logic between the south row and            Wires-against-tracks table, top global       closed
       channel: about 530 wires on 284 tracks                     ``u_lane3``, pin edges face top logic                  route without overflow
R2     Table write lost behind the lane's clock gate    serious   Writes ride on the fragment bus, gate open while a     Bench run ``tables`` (load after a           closed
                                                                  write is on its way, macro clocks never gated          long idle, checked through fragments)
R3     Arithmetic ends: q = 0, rsqrt(0), N.L = +1.0     serious   Saturating reciprocals, thresholds, two integer        Bench run ``ends``, model cases              closed
       wrapping the index                                         bits, clamped table positions, lights normalized
R4     APB reset alone let an old acknowledge complete  serious   Core copies address and data, acknowledge means        Bench run ``apb_reset``                      closed
       a new access                                               busy, request only while acknowledge is low
R5     Core reset alone gave either outcome             serious   Asynchronous flag in ``pclk``, pending access ends     Bench run ``core_reset``                     closed
                                                                  with an error, old request ignored after reset
R6     Latency left out the wait for a free lane        serious   Latency counts the wait, FIFO bypass, 30 cycles        Bench run ``workload`` prints                closed
                                                                  idle, 34 worst                                         ``FIGURE latency_cycles``
R7     Early SRAM clocks used up the skew target        serious   Macro clocks balanced with flops, skew split 0.3,      Flat skew and insertion report               open
                                                                  0.1, 0.1, 0.1 ns, delay cells on macro inputs
R8     Table write on the broadcast made a 9:1 select   minor     Writes ride on the fragment bus                        Bench run ``tables``                         closed
R9     ``CYCLES_PER_LIGHT`` = 2 broke dealer and        minor     One package constant, sequencer, dealer and lane       Bench run at setting 2, outside CI           open
       sequencer                                                  slot count follow it
R10    Scan ports unconstrained in ``func``, lane       minor     Scan ports budgeted in both modes, lane holds only     ``signoff run --early``, both levels and     closed
       case analysis on a missing port                            ``scan_en``                                            modes
R11    Corridor under the blocked corner 76% full       minor     Fragment pins between ``u_lane0`` and ``u_lane1``,     Wires-against-tracks table, top              closed
                                                                  corridor 150 um tall                                   congestion map
R12    TopMetal2 straps cannot cross the whole die      minor     TopMetal1 straps in the top logic tie the north        Top static IR drop run                       closed
                                                                  straps to the south half
R13    Top clock budget of 2.5 ns had no margin         minor     Placed trunk of ``sg13g2_buf_16`` about every 400 um   Flat insertion report per instance           closed
=====  ===============================================  ========  =====================================================  ===========================================  =========

3. Second review
================

The second review found the cases below in the plan. Each is settled in
the specification and the reference model.

=====  ===============================================  ========  =====================================================  ===========================================  =========
Case   Failing case                                     Severity  Fix                                                    Covered by                                   Status
=====  ===============================================  ========  =====================================================  ===========================================  =========
S1     An asynchronous core reset reaches a table       serious   The reset is caught asynchronously, but every core     Bench run ``core_reset`` (tables kept);      closed
       macro's enable or address inside its setup or              register that can reach a macro pin is reset           reset structure in the netlist
       hold window and corrupts tables that must be               synchronously, one cycle later, as timed data.
       kept                                                       Only ``frag_ready`` and ``color_valid`` fall at once
S2     With no light enabled a fragment never ends or   serious   Zero lights is one slot with ``bc_valid`` low, which   Bench run ``ends`` (zero lights right        closed
       is overwritten, and the write that would enable            adds nothing: the color is 0, the dealer's interval    after reset)
       a light waits forever                                      is one cycle
S3     A write dropped by a core reset completes        serious   The flag passes a synchronizer, completion is          Bench run ``core_reset`` (short pulse at     closed
       without an error, and a write taken right after            judged one ``pclk`` cycle after the acknowledge is     each handshake phase)
       a short reset ends with an error but stays                 seen low, and after reset the core takes requests
                                                                  only once ``pclk`` has cleared the flag
=====  ===============================================  ========  =====================================================  ===========================================  =========

4. Third review
===============

The third review read only the requirements and sections 7 and 8 of the
specification, revised for the 52% outline, the top's five ``clk`` scan
chains and the clock balanced against the lanes' mean sink. Its serious
cases are listed below.

=====  ===============================================  ========  =====================================================  ===========================================  =========
Case   Failing case                                     Severity  Fix                                                    Covered by                                   Status
=====  ===============================================  ========  =====================================================  ===========================================  =========
T1     The color outputs cannot meet their 2.9 ns       serious   None needed. The constraints count every port delay    Top whole sign-off run, slack on every       closed
       budget with up to 3.7 ns of clock latency                  from the mean clock arrival at the port registers, as  port; flat timing at three corners in both
       inside the unit                                            the plan's port table says, so the latency inside the  modes
                                                                  unit is not spent from the budget
T2     The top is a rectangle with a blocked corner,    serious   The plan makes the die the rectangle and the corner a  The hand-off check of the top's abstract     closed
       not an L, so its abstract claims the texture               blockage. The top's abstract obstructs the corner on   (corner obstructed, strip open, every color
       unit's corner and its color pins lie inside it             every routing layer but a 20 um pin-access strip on    pin on the strip)
                                                                  Metal2 and Metal3 along its west edge, and the
                                                                  integration notes say what may use the corner
T3     Stacked tables leave no cell rows between them,  serious   The specification misstated the spacing. Rows of       Lane whole sign-off run, setup on the table  closed
       so a table whose pins face another table's back            tables lie 110.2 um apart, which leaves a 30.2 um      read paths; the floorplan check's table
       has no logic within reach                                  band of cell rows beyond both 40 um halos, and the     rules
                                                                  text now says so
T4     The corridor at the blocked corner uses 85% of   serious   None needed. The router also has TopMetal1 and         Top global route with no edge short of       closed
       its Metal3 and Metal5 tracks, with supply                  TopMetal2 there, and the routed top is clean           tracks, detailed route with no violation,
       straps, clock and hold cells still to fit                                                                         sign-off DRC; hold-buffer share 1.4% in the
                                                                                                                         top
T5     No boundary timing is shown, and the tree reads  serious   The partition budget gives the narrowest crossing at   Flat timing of every crossing in all four    closed
       a lane view with its clock-tree delays moved to            three corners. The moved view is a run-time copy that  placements (setup 0.220 ns, hold 0.262 ns);
       the mean, which could hide the spread behind               only the flow reads. Sign-off and the flat checks      hold-buffer shares
       port hold                                                  read the lane's own views and netlists
T6     The power grid has no IR-drop figure             serious   None needed in the plan. Each level's sign-off run     Lane and top whole sign-off runs, static IR  closed
                                                                  judges its drop against its 1.5% share                 drop
T7     The lane's area is 87% over the plan's           serious   None needed. The planned sizes are corrected to the    Lane and top synthesis cell counts against   closed
       estimate, and the die grows with it                        first synthesis in section 6 of the specification,     the limits
                                                                  and nothing is padded or cut
T8     The 300 um band between the lanes breaks the 60  serious   None needed. The band is top logic that the lanes'     ``make channels`` (60.0 um between the       closed
       um channel limit                                           pin edges face, not a channel, as the plan says. The   south lanes)
                                                                  channels check counts only gaps that no pin edge
                                                                  faces
=====  ===============================================  ========  =====================================================  ===========================================  =========

Its minor cases were settled as follows. The sizing step of the clock
after routing now states its corner, its limit of ten steps and that the
flow runs it on every build. The utilization text now says that growth
is counted after the scan swap and the placement step's repair, and gives
the 14.9% of the run of record. The lane's die area is named as such, and
the partition budget is cited by its title. The die's width and height
differ from the sum of lanes, channels and margins by less than a site
and a row, from snapping, and the corner starts on the site grid nearest
60% of the width. The plan gives ``pclk`` no tree of its own beyond the
92 flops of the APB slave, which the crossings check and the top's
sign-off cover. The top's own sinks have no share of the skew of their
own: the total of 0.6 ns is judged over every sink, and the flat run
gives 0.325 ns at the slow corner.

5. Status of the covering runs
==============================

The covering runs and their results are listed below. The figures of
E1 to E6 come from the clean checkout of release 1.1 (run record
*Release 1.1: STATUS register by ECO*). The other bench figures
come from ``make bench`` at commit ``d477ccf`` and the run record *Bench
at CYCLES_PER_LIGHT = 2*, the layout figures from the routed levels on
the 52% outline and their whole sign-off runs, and the flat figures from
``make flat-all`` on those levels (run record *Closure on the 52%
outline*).

=====  ==================================================================  =========
Case   Result                                                              Status
=====  ==================================================================  =========
R1     Top global route without overflow; band 47% of its Metal3 and       closed
       Metal5 tracks by the specification's wires-against-tracks table
R2     Run ``tables`` passes: every entry loaded after a long idle and     closed
       checked through fragments
R3     Runs ``ends``, ``precision`` and ``half`` pass, with 27 of 27       closed
       range ends reached
R4     Run ``apb_reset`` passes, ``presetn`` at each handshake phase       closed
R5     Run ``core_reset`` passes, short and long pulses at each phase      closed
R6     Run ``workload``: worst latency 34 cycles, limit 36                 closed
R7     Flat skew 0.325 ns of 0.6; lane 0.225 of 0.3; lane pins 0.016 of    closed
       0.1; top sinks against the lanes' mean 0.016 of 0.1 (slow corner)
R8     Run ``tables`` passes                                               closed
R9     ``make bench-cpl2``: 7 of 9 runs pass at setting 2, the other two   closed
       miss only setting 1's latency and rate; 4.000 cycles a fragment,
       38 cycles idle, 50 into an empty FIFO
R10    ``signoff run --early`` clean at both levels in both modes          closed
R11    Top global route without overflow; corridor 85% of its Metal3       closed
       and Metal5 tracks, with TopMetal1 and TopMetal2 also free there
R12    Static drop 0.21% in the top and 0.18% in the lane, within their    closed
       1.5% shares, in the whole sign-off runs
R13    Flat insertion 3.710 ns at the slow corner, limit 5.1               closed
S1     Run ``core_reset`` passes with tables kept; crossings check passes  closed
S2     Run ``ends`` passes zero lights right after reset                   closed
S3     Run ``core_reset`` passes short pulses at each handshake phase      closed
T1     Top whole sign-off run passes slack at every port; flat timing      closed
       met in both modes at three corners
T2     Hand-off check of the top's abstract passes (corner obstructed,     closed
       pin-access strip open, 66 color pins on it)
T3     Lane whole sign-off run passes setup (0.041 ns); floorplan check's  closed
       table rules pass
T4     Top global route with no edge short; no router violation;           closed
       sign-off DRC passes; hold-buffer share 1.36%
T5     Narrowest flat crossing 0.220 ns setup, 0.262 ns hold               closed
T6     Static drop 0.18% in the lane and 0.21% in the top                  closed
T7     Lane 43,195 cells, top 14,154, within the limits                    closed
T8     ``make channels``: 60.0 um between the south lanes                  closed
E1     The ECO's whole and release runs pass, with equivalence to the      closed
       patched RTL, the frozen check, 117 cells added (goal 128) and 435
       nets routed again (goal 513)
E2     The patched bench passes writes to 0x0004 in mid-traffic (runs      closed
       ``workload`` and ``apb``) and behind a stalled link (``stalls``)
E3     The patched bench's ``stalls`` run reads FIFO_LEVEL 258 and         closed
       IN_FLIGHT 33 behind a stalled link
E4     Stated in *Lisbon-FLU ports and registers*, sections 2.1 and 7      closed
E5     The patched bench's ``core_reset`` run reads the reset values in    closed
       the first access after the flag clears
E6     The ECO's frozen check passes on placement, with no exception       closed
=====  ==================================================================  =========

6. Changes after the first synthesis
====================================

The architecture change below answers a limit that the first synthesis of
the lane missed.

=====  ===============================================  ========  =====================================================  ===========================================  =========
Case   Failing case                                     Severity  Fix                                                    Covered by                                   Status
=====  ===============================================  ========  =====================================================  ===========================================  =========
C1     The lane synthesized to about 60,000 cells,      serious   One front (``flu_front``) forms N, V and N.V on        Bench runs ``workload`` (spacing of 8) and   closed
       over the limit of 54,000, with the normal, the             multipliers shared over four cycles. It relies on a    ``stalls`` (light counts 0 to 8, spacing
       view vector and N.V each on their own                      lane receiving a fragment at most once in any four     down to 4); lane synthesis cell count
       multipliers                                                cycles, which strict round robin over four lanes       (43,195 cells); all nine runs pass. The
                                                                  with one deal a cycle ensures. Latency grows by one    k-induction proof ``make prove-spacing``
                                                                  cycle                                                  shows that the dealer never deals a
                                                                                                                         fragment to one lane twice in four cycles
=====  ===============================================  ========  =====================================================  ===========================================  =========

7. Review of the release 1.1 change
===================================

The STATUS register of release 1.1 (specification, section 10) changes the
architecture, so the change was reviewed in the same way by a reader who
had only the requirements and the plan with the change. Its cases are
listed below.

=====  ===============================================  ========  =====================================================  ===========================================  =========
Case   Failing case                                     Severity  Fix                                                    Covered by                                   Status
=====  ===============================================  ========  =====================================================  ===========================================  =========
E1     A resynthesized read-data cone renames every     serious   The release read select is kept. The gated STATUS      The ECO's whole sign-off run: equivalence    closed
       gate of the read select, so about 1,000 cells              value is ORed into the D inputs of read data bits      with the patched RTL, frozen placement and
       around the light registers would be placed and             [21:0] by a small netlist edit, proved equal to the    clock tree, goals on cells added and nets
       routed again                                               patched RTL synthesized again                          routed again
E2     A write to STATUS seemed to need a new error     serious   None in the design. A write to 0x0004 ends with        Bench case writing 0x0004 in mid-traffic,    closed
       source                                                     ``apb_slverr`` and no effect, as an address without a  checked against the model
                                                                  register did in release 1.0, and starts no drain
E3     IN_FLIGHT reaches 33 behind a stalled color      minor     IN_FLIGHT counts the output queue and the output       Bench case reading STATUS behind a stalled   closed
       link, not 32                                               register; the specification names the registers of     link at a full FIFO
                                                                  each field
E4     STATUS cannot be read while a write waits on a   minor     The specification states it, and software reads        *Lisbon-FLU ports and registers*,            closed
       stalled color link                                         STATUS before a write                                  sections 2.1 and 7
E5     The first read after a core reset ends with      minor     STATUS reads its reset values from the first access    Bench case reading STATUS in the first       closed
       ``apb_slverr``                                             that the cleared core reset flag lets through          access after the flag clears
E6     A filled, routed top has no free sites, and      minor     The ECO removes fill only around the new cells and     The ECO's frozen check (placement of every   closed
       removing cells breaks the frozen placement                 fills the gaps again; sign-off does not compare fill,  release cell unchanged)
                                                                  so no exception is needed
=====  ===============================================  ========  =====================================================  ===========================================  =========

While the change was built, the FIFO was found to hold 258 fragments
before the dealer, not the 257 of the plan, because its read pipeline and
two-entry skid buffer hold fragments beside the 256 macro entries and the
input register's count. The specification gives 0 to 258 for FIFO_LEVEL,
and the field's 9 bits hold it.

8. Review of the release 1.2 change
===================================

Release 1.2 is a new implementation of both levels with STATUS in the RTL
and spare cells (specification, sections 9 and 10). It changes the
architecture, so it was reviewed in the same way by two readers who had
only the requirements, the plan with the change and the sign-off
command's description of its checks. Their cases are listed below.

=====  ===============================================  ========  =====================================================  ===========================================  =========
Case   Failing case                                     Severity  Fix                                                    Covered by                                   Status
=====  ===============================================  ========  =====================================================  ===========================================  =========
F1     A metal-only ECO rebuilt from the tag can start  serious   Each level's base layer record at the release (every   Base layer records of release 1.2, and       closed
       from base layers that differ from the released             cell's master, name, place, orientation and status,    their check seen failing on a start with
       ones, and its frozen check still passes                    fill included, the routed DEF's hash and the tool and  one cell moved (run record *Checks seen
                                                                  kit versions), and an ECO stops unless its rebuilt     failing*)
                                                                  start matches it
F2     The top has no spare flop on ``pclk``, so a fix  serious   ``u_spare_0`` beside the APB slave holds two more      Scan check of the ``pclk`` chain, and the    closed
       in the register access would add an                        spare flops on ``pclk``, reset by the synchronized     crossings check of the release 1.2 sign-off
       unsynchronized crossing or change a clock net              ``presetn`` and in the ``pclk`` chain                  run
F3     With the ties inside the wrapper, a fix cannot   serious   The wrapper has a port for every spare input and       Trial metal-only edit on a scratch copy of   closed
       name the spare flop that it uses in its RTL,               output and for its ties, the parent ties the inputs,   release 1.2 that uses one spare flop and
       and its equivalence proof fails                            and a fix is written on the ports of its cluster       passes equivalence
                                                                                                                         (``runs/release_1_2.rst``)
F4     Clusters cannot be placed beside top logic that  serious   Clusters placed after the first global placement, at   The floorplan check's reach figure at both   closed
       has no place yet, and a fixed grid needs about             the placed centres of chosen groups and then wherever  levels, and its failure on a layout with
       23 top clusters and puts lane clusters on the              a flop lies beyond 95% of the reach, and fixed before  one cluster removed
       tables                                                     the chains are stitched
F5     A new implementation moves every cell and        serious   Each level signs off with its base configuration, the  Whole sign-off runs of release 1.2, and the  closed
       rebuilds the clock tree, so the release 1.1                ECO stage and its configuration leave the design, and  abstract comparison with release 1.1
       ECO's frozen table and goals fail it                       the project's checks hold ports, pins and outlines to
                                                                  release 1.1
F6     A metal-only ECO has no targets of its own, and  minor     Goals of 0 on cells added, removed, moved and          Trial configuration, and the clock wire      closed
       nothing guards its clock wires                             resized, a ceiling on nets rerouted set from the       check
                                                                  edit, and a project check of every clock net's wires
                                                                  against the start
F7     The flow deletes the unloaded clusters, or with  serious   Spare cells and their nets untouchable from the        Cluster check of the routed netlists, and    closed
       the cells untouchable leaves the spare flops               floorplan to the end of routing, except the spare      the scan check through the spare flops
       out of scan and widens a fixed flop into its               flops during the scan swap and stitching, and the
       neighbour                                                  clusters fixed only after the swap
F8     Spare cells raise mutants that no test can       minor     Each such item is listed with its reason in the        Items listed in the sign-off configurations  closed
       catch and nets that never toggle                           sign-off configurations, and the mutant draw is left
                                                                  as it is
F9     A metal-only ECO cannot mend a hold miss or an   minor     Each cluster holds one ``sg13g2_dlygate4sd3_1`` and    Cells in every cluster (cluster check)       closed
       antenna violation that its own new wires create            one ``sg13g2_antennanp``
F10    A reach measured in a straight line allows up    minor     None. The delay of a ``_1`` gate over that wire, a     Floorplan check (no change)                  no change
       to about 350 um of wire between a flop and its             few hundred picoseconds, is accepted to hold the lane
       cluster                                                    near 52%, where a reach along the routing needs about
                                                                  30 lane clusters
=====  ===============================================  ========  =====================================================  ===========================================  =========

Every case is closed by the release 1.2 runs named above (run record
*Release 1.2*). The implementation found three faults of the plan that the
review did not, each fixed before the release. A spare flop reset by the
registered core reset, as the plan has it in the top, is cleared while
that register shifts with its chain, so the top's spare flops reset from
the synchronizer's output and the lanes' ``rst_n`` follows it in scan
mode. The spare flops, held untouchable, stayed on the scan enable's port
net until its buffer tree was built during the stitching. Spread over the
top, they stretched the scan-mode reset bound of ``rst_n`` to its limit,
which the flow now repairs in shift mode.


9. Review of the release 1.3 change
===================================

Release 1.3 adds STATUS FULL_SEEN by a metal-only ECO of the release 1.2
top (specification, section 9.8). It changes the architecture, so one
reader who had no part in it read the requirements, the plan with the
change, the interface, the spare-cell sections of the specification, the
register access RTL and the base layer record of release 1.2, and worked
cases through them. The cases are listed below.

=====  ===============================================  ========  =====================================================  ===========================================  =========
Case   Failing case                                     Severity  Fix                                                    Covered by                                   Status
=====  ===============================================  ========  =====================================================  ===========================================  =========
G1     The STATUS read decode is a combinational net,   serious   A spare input is connected to a combinational net of   The derivation's report with its six cone    closed
       which the patched netlist numbers afresh, so a             the start only where the equivalence checker has       proofs, the equivalence check of the whole
       match by name fails or wires an unrelated net              proved that net equal to the patched net before        sign-off run, and the derivation seen
                                                                  routing; otherwise the decode is built from            stopping on a net that it cannot find and
                                                                  registers on spare gates                               on a candidate whose proof fails
G2     The spare check wants every spare unused, and    serious   The spare check takes the used spare pins from the     ``make signoff`` of release 1.3, and the     closed
       the base check fails the edited top on its DEF             patched netlist and compares each with the edited      spare check seen failing on an edit that
       hash, so not every own check can pass                      netlist, and every other spare as before; the base     uses a pin the patch does not name
                                                                  check runs on the rebuilt start, and the edited top
                                                                  is compared on its cells alone
G3     The nearest clusters of the FIFO's level         minor     The flop and its set and clear gates stand in          The ECO's sign-off run (timing, antenna)     closed
       register and of the read data register are                 ``u_spare_12`` between the two ends; each new          and the wire table of the run record
       about 900 um of wire apart, slow for a ``_1``              wire's length, delay and antenna ratio is given,
       gate and far over the antenna ratio                        and a wire over the ratio gets its cluster's diode
G4     An APB reset can cut off a STATUS read that the  minor     The interface states the outcome, and a bench case     Bench case of the ``full_seen`` run          closed
       core has decoded, after its capture edge has               covers it
       cleared FULL_SEEN, so the bit is lost
=====  ===============================================  ========  =====================================================  ===========================================  =========

The implementation found two faults of the plan that the review did not,
each fixed before the release. The read data bit's own next value is the
end of the read select, which had 0.6 ns to spare in release 1.2, and a
mux two cluster lengths away took 0.66 ns of it (0.058 ns short at
sign-off). Its select now stands in ``u_spare_0``, the cluster nearest the
register, as a nor and an inverter, and the clear and FULL_SEEN reach it
as one wire from ``u_spare_12``. The 305 um wire of that one net reached an
antenna ratio of 204 against 200 without the diode, which ``u_spare_0``'s
diode now guards. The nearest candidate for the access decode already
drove eight pins, the library's fanout limit, so the derivation takes a
candidate with a load to spare.
