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
