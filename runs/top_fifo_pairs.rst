==========================================
Top: FIFO macros in back-to-back pairs
==========================================

1. Cause
========

The first placement of the top stacked the four FIFO macros in one column,
all in R0 with their pins facing south. Every macro but the lowest then
faced the back of the one below across an 80 um channel that the two
40 um halos fill, so its read registers stood west of the column and each
read bit crossed the channel through a row of small buffers. The read
access of 5.7 ns left no room for that wire, and the top missed its
placed target of -0.36 ns.

::

   5.71    5.71 ^ u_fifo.g_slice[2].u_ram.u_macro/B_DOUT[12] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.27    5.98 ^ max_cap9713/X (sg13g2_buf_1)
   0.54    6.52 ^ max_cap9642/X (sg13g2_buf_1)
   0.34    6.87 ^ max_cap9517/X (sg13g2_buf_1)
   0.17    7.03 ^ max_cap8120/X (sg13g2_buf_1)
           7.03 ^ u_fifo.read_data[76]$_DFF_P_/D (sg13g2_sdfrbpq_1)
          -0.44   slack (VIOLATED)

2. Fix
======

The macros now stand in two back-to-back pairs (R0 then MX, twice). The
lowest faces the band, the middle two face a 140 um channel between the
pairs, which holds 60 um of cells between the halos, and the highest faces
north. Every read port then has its registers beside its pins.

3. Result
=========

Both runs used the same RTL and constraints, and the figures are placed
timing at the slow corner with 5% OCV and 0.2 ns uncertainty, on ideal
clocks and estimated wires.

=======================  ===============  ===================
Figure                   One column       Back-to-back pairs
=======================  ===============  ===================
WNS (ns)                 -0.444           +0.244
TNS (ns)                 -2.178           0.000
Hold WNS, ideal (ns)     -0.366           -0.418
Cells after placement    28,117           28,291
=======================  ===============  ===================

Routing, the clock tree and hold repair were not run, so congestion in the
channel between the pairs is unchecked.
