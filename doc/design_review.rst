=====================
Design review results
=====================

1. Scope
========

The plan was reviewed twice by readers who had only the requirements and
the plan. Each finding below was worked through a concrete case, and the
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

4. Status of the covering runs
==============================

The covering runs and their results are listed below. The bench figures
come from ``make bench`` at commit ``d477ccf``, the layout figures from the
routed levels of record and their whole sign-off runs (``runs/``), and the
flat figures from ``make flat-all`` at commit ``83e8081``
(``runs/flat_analysis.rst``, second run).

=====  ==================================================================  =========
Case   Result                                                              Status
=====  ==================================================================  =========
R1     Top global route without overflow; band 51% of its Metal3 and       closed
       Metal5 tracks by the specification's wires-against-tracks table
R2     Run ``tables`` passes: every entry loaded after a long idle and     closed
       checked through fragments
R3     Runs ``ends``, ``precision`` and ``half`` pass, with 27 of 27       closed
       range ends reached
R4     Run ``apb_reset`` passes, ``presetn`` at each handshake phase       closed
R5     Run ``core_reset`` passes, short and long pulses at each phase      closed
R6     Run ``workload``: worst latency 34 cycles, limit 36                 closed
R7     Flat skew 0.495 ns of 0.6; lane 0.221 of 0.3; lane pins 0.160 of    open
       0.1; top sinks against the lanes' mean 0.134 of 0.1
R8     Run ``tables`` passes                                               closed
R9     Setting 2 simulated once outside the bench (37 cycles, 3.995        open
       cycles a fragment); no recorded run
R10    ``signoff run --early`` clean at both levels in both modes          closed
R11    Top global route without overflow; corridor 83% of its Metal3       closed
       and Metal5 tracks, with TopMetal1 and TopMetal2 also free there
R12    Top's static drop within its 1.5% share in its whole sign-off run   closed
R13    Flat insertion 4.059 ns at the slow corner, limit 5.1               closed
S1     Run ``core_reset`` passes with tables kept; crossings check passes  closed
S2     Run ``ends`` passes zero lights right after reset                   closed
S3     Run ``core_reset`` passes short pulses at each handshake phase      closed
=====  ==================================================================  =========

5. Changes after the first synthesis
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
