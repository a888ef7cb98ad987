==============================
Lane: first synthesis size
==============================

1. Figures
==========

The first synthesis of the complete lane RTL gave 59,090 cells, 3,837 of
them registers, and 964,591 um2 with the tables, at the slow corner with
the lane's func constraints. The plan counts 18,000 cells, and the
specification's limit (1.5 times the limits file's ``cells`` of 36,000) is
54,000, so the lane is over it. Nothing was padded or cut.

::

   Note: [FLOW-040] 59090 cells, 3837 of them registers, area 964591.2; the clock of
   7.14 ns is missed by 1.02 ns, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from u_half.seed_s1[9]$_DFF_P_/Q to
   u_half.vh[15]$_DFF_P_/D

A synthesis with the hierarchy kept splits the count by module as listed
below (later RTL, 61,807 cells in all).

========================  ======  ==========
Module                     Cells  Area (um2)
========================  ======  ==========
flu_quat_normal           13,068     148,889
flu_shade                  8,089      85,161
flu_half                   7,496      78,790
flu_view_norm              7,391      85,290
flu_dot (three)           10,597     114,765
flu_rsqrt_seed (three)     4,418      38,934
flu_rsqrt (two)            5,362      59,873
flu_lut                    2,306      35,228
flu_lane (own)             1,822      77,711
flu_accum                    594      11,614
flu_lut_index                566       7,469
========================  ======  ==========

2. Consequence
==============

The multipliers of the quaternion normal, the normalizations, the three
dot products, the half-vector terms and the light terms set the size. The
lane outline follows from this area (``outline.rst``), so the lane is
about 1,574 x 1,459 um and the top's die about 4,884 x 3,258 um, against
the plan's 1,141 x 1,025 and 3,585 x 2,390. The plan allows
``CYCLES_PER_LIGHT`` = 2 to halve the light arithmetic, but only 1 meets the
throughput and latency targets, so the planned size is what needs
correcting.

3. Timing of the first placement
================================

With that RTL the placed lane missed by 0.86 ns (TNS -133 ns) on the
half-vector stage of ``flu_half``: the seed register ``seed_s1`` feeds
the Newton step and the final products into ``vh`` within one cycle, about
6.6 ns of logic. After the RTL split that stage, the lane met its placed
target (WNS +0.33 ns, worst path from ``u_dot_lv.dot`` into
``u_half.numerator_s1``).
