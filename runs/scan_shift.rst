========================================
Scan shift through the routed netlists
========================================

1. Run
======

``make scan-check`` shifted through every chain of the routed lane
(``build/flu_lane/final.v``) and the routed top (``build/flu_top/final.v``),
with the chain records that placement wrote when it stitched them. The
simulator ran in four states with the kit's cell models and no timing.
The top's netlist holds the four lanes by their ports, so the lane's four
chains were shifted once in the lane netlist and stand for all 16 lane
chains of the unit. Data inputs were unknown throughout.

2. Result
=========

Every chain passed, at ``scan_out`` after each edge and flop by flop at the
end of each pass. The figures are listed below.

=========  ======  ======================================  ======  =============
Level      Chains  Flops per chain                         Passes  Shifts
=========  ======  ======================================  ======  =============
flu_lane   4       843, 844, 843, 844 (3,374 in all)       12      10,896
flu_top    5       1,117, 1,115, 1,115, 1,115 on ``clk``,  13      15,353
                   92 on ``pclk`` (4,554 in all)
=========  ======  ======================================  ======  =============

::

   scan check flu_lane: PASS 4 chains, 3374 flops, 10896 shifts
   scan check flu_top: PASS 5 chains, 4554 flops, 15353 shifts
   2 passed, 0 failed

Both levels together took 91 s of wall time on a loaded machine.

3. Notes
========

The kit's flop models need no added clock-to-output delay behind the
clock tree: every chain shifted one place per edge, and a broken link was
seen at ``scan_out`` (``checks_seen_failing.rst``). The top's four ``clk``
chains hold more flops than the plan's limit of 1,000 per chain, which the
floorplan check reports (``top_scan_chains.rst``). Capture through the
functional logic is not simulated, and neither are the lanes' chains
inside the top's netlist, where the lanes are abstracts.
