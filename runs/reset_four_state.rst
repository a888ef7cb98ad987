=================================
Control outputs after reset
=================================

1. Run
======

``make reset-check`` simulated the RTL of ``flu_top`` with its four lanes,
and ``flu_lane`` alone, in four states. Both resets were asserted from time
0, the tables were never loaded, and every data input was unknown while
its link was idle. After release, 300 idle cycles were followed by a few
register writes, 12 fragments (every third with an unknown quaternion and
view), a stall of the color link, a read and an error response.

2. Result
=========

No control output was unknown in any sample from three clock edges into
the reset to the end of the run, and every fragment returned a result.
Colors were unknown where the tables or the fragment were, as expected.

=========  ===================================================  =============  =======
Bench      Outputs sampled at both clock edges                  Samples        Results
=========  ===================================================  =============  =======
flu_top    ``frag_ready``, ``color_valid`` on ``clk``,          1,480 and 529  12
           ``apb_ready``, ``apb_slverr`` on ``pclk``
flu_lane   ``res_valid``                                        1,123          12
=========  ===================================================  =============  =======

::

   reset check flu_reset_tb: PASS flu_top: 1480 core and 529 APB samples known, 12 colors
   reset check flu_lane_reset_tb: PASS flu_lane: 1123 samples known, 12 results
   2 passed, 0 failed

3. Notes
========

A copy of the RTL with one reset removed failed at both levels, but only
once traffic reached the lane (``checks_seen_failing.rst``), so the run
keeps its traffic phase. The check covers the RTL alone. The netlists are
run by sign-off's gate-level check, from random and all-ones starts in two
states.
