==========================
Top: scan chain lengths
==========================

1. Cause
========

The top holds 4,554 flops, 4,462 of them on ``clk``. The scan plan gives
the top four ``clk`` chains (``scan_in[19:16]``) and one ``pclk`` chain,
none above 1,000 flops, so at most 4,000 ``clk`` flops fit. The flops of
the top RTL with the shared light normalizer are listed below by unit (the
first complete top had 4,886).

==============  =====  ==========================================
Unit            Flops  Main contents
==============  =====  ==========================================
u_collector     2,132  output queue of 32 entries of 64 bits
u_config        1,464  eight lights (direction and four colors)
u_fifo            553  input register and bypass
u_dealer          159
u_broadcast       151
u_apb              92  ``pclk`` domain
others              3  reset synchronizers
==============  =====  ==========================================

The output queue and the light registers are both in flops by the plan,
so the plan's own flop count exceeds its scan plan.

2. State
========

The flow still stitches the four ``clk`` chains, of 1,115 to 1,117 flops,
so that placement goes on, and warns. The floorplan check fails them:

::

   FAIL  floorplan.flu_top.chain_scan_in[16]  1117 flops (at most 1000), ends at scan_out[16], clocks ['clk'], report 1117

A fix needs either fewer top flops (for example the output queue in a
macro) or more top chains, which needs scan ports that the specification
does not have. Neither is the flow's to choose.
