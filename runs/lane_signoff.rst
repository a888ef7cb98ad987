==========================
Lane: whole sign-off runs
==========================

1. First run
============

The first whole run judged the routed lane with its first front. It was
stopped after 20 minutes in the kit's extra DRC rules, which run on one
core, with these misses besides the stale rows of the pending list:

::

   OPEN  electrical   6 of 19 items passed, 864 s
           fail slew/func/slow_1p08V_125C: 16 pins over; worst u_lut.u_d0.u_macro/A_BIST_DIN[0] 1.372 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 18 pins over; worst u_lut.u_d0.u_macro/A_DOUT[4] 100.9 fF (at most 64)
   OPEN  slack        29 of 30 items passed, 865 s
           fail hold/shift/fast_1p32V_m40C: -0.012399 ns (at least 0), frag_view[13] to frag_view_q[13]$_DFF_P_/D; 74 of 8074 endpoints miss

The causes and fixes (a band of rows between the tables, a tie cell at
each tied macro pin, hold repair in shift mode) are in ``lane_route.rst``.
The extra rules are left out of later runs, as a release of over 10,000
cells leaves them out too.

2. Second run
=============

The second run stopped at the equivalence check, because the netlist that
sign-off writes from the layout held a tie cell and its net under one name
(``macro_tie_96``), which its netlist reader took as one identifier. The
tie nets now carry names of their own.

3. Third run
============

The third run, on the lane with the shared-multiplier front, passed 26
checks, among them equivalence, LVS, DRC, IR drop, routing and slack at
every corner and mode:

::

   FAIL  electrical   18 of 19 items passed, 1218 s
           fail port_buffers: 86 ports meet logic with no buffer or pad between: bc_color[0], bc_color[16], ...
   PASS  slack        30 of 30 items passed, 1218 s
   OPEN  mutants      1 of 2 items passed, 1490 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL flu_lane (not signed off): 26 passed; failed: electrical, record; open: mutants

Sign-off read a setup slack of 0.088 ns and a hold slack of 0.042 ns,
against the flow's 0.044 ns and 0.086 ns on its own extraction. Every port
that switches now gets a buffer before the tree. The routed lane then
meets setup by 0.019 ns and hold by 0.090 ns in the flow. The record check
failed only on its pending row, which that run filled.

4. Fourth run
=============

The fourth run, on the lane with a buffer at every port, passed every
check:

::

   PASS  electrical   19 of 19 items passed, 429 s
   PASS  slack        30 of 30 items passed, 431 s
   PASS  drc          3 of 3 items passed, 1390 s
   SIGNOFF PASS flu_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The mutants check passed on the testbench of that time, which had gained
cases since the third run. The kit's extra DRC rules and the density rules
were not run.

The fifth run repeated the fourth on the same layout after the front's
RTL lost an assertion, since the top's check of levels ties the lane's
run to its RTL. It passed again, with the same figures.

5. Figures
==========

The figures of the last two runs are listed below.

==========================  ==============  ==============
Figure                      Third run       Fourth run
==========================  ==============  ==============
Setup slack (ns)            0.088           0.054
Hold slack (ns)             0.042           0.068
Power (mW)                  16.1            16.3
Cell area (um2)             643,130         641,170
Wire length (um)            2,058,900       2,050,800
Verdict                     FAIL            PASS
==========================  ==============  ==============
