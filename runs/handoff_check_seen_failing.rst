================================
Hand-off checks seen failing
================================

1. Bad views
============

The hand-off (``make handoff HANDOFF=build/handoff_dev``) was made from
the routed levels as they stood, and all 29 checks passed. A copy of that
folder was made under ``build/handoff_dev/bad`` with seven views replaced,
and the checker was run on it by hand, with the kit's four slow Liberty
files of cells and macros as ``LIBS``:

::

   python3 scripts/check_handoff.py --handoff build/handoff_dev/bad \
     --lane build/flu_lane --top build/flu_top --flat build/flat \
     --tech-lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
     --flow flow --sta sta --liberty LIBS

It exited with status 1, with 19 checks passed and 10 failed. Each change
and the lines that it failed are listed below.

=========================  ======================================  ==============================================
View                       Change                                  Outcome
=========================  ======================================  ==============================================
``gds/flu_top.gds``        One FIFO macro instance removed from    ``gds.flu_top``: 3
                           the top cell                            ``RM_IHPSG13_2P_256x32_c2_bm_bist``, expected
                                                                   4, and ``inputs.copies``
``lib/flu_lane_typ.lib``   Emptied                                 ``views``, ``inputs.copies``,
                                                                   ``lib.flu_lane_typ`` (the timer's
                                                                   ``syntax error`` at line 1) and
                                                                   ``lib.flu_lane.corners``
``lib/flu_top_fast.lib``   The slow view, renamed to the fast      ``lib.flu_top.corners``: mean cell delays
                           corner with its voltage and             slow 4.1555, typ 2.5793, fast 4.1555 ns, not
                           temperature                             ordered
``lef/flu_top.lef``        TopMetal2 obstruction cut at the        ``lef.flu_top``: blocked corner not obstructed
                           corner's south edge (y 1421.28 um)      on TopMetal2
``netlist/flu_top.v``      First filler instance of the lane       ``netlist.flat``: 583231 cells against 583235
                           module removed                          in the routed levels
``sdc/flu_top_func.sdc``   The source constraints in place of the  ``sdc.func``: sources another file
                           written file
``clock/clock_slow.rpt``   A report of the previous routed top     ``clock.slow``: stale, the top's ``final.v``
                                                                   is newer than the one the report was made
                                                                   from, and ``inputs.copies``
=========================  ======================================  ==============================================

Some of the failing lines read:

::

   FAIL  gds.flu_top  macros {'RM_IHPSG13_1P_256x32_c2_bm_bist': 12, 'RM_IHPSG13_1P_256x64_c2_bm_bist': 4, 'RM_IHPSG13_2P_256x32_c2_bm_bist': 3}, ...
   FAIL  lef.flu_top  blocked corner not obstructed on TopMetal2
   FAIL  lib.flu_top.corners  mean cell delays not ordered fast, typical, slow: slow 4.1555, typ 2.5793, fast 4.1555
   FAIL  netlist.flat  583231 cells against 583235 in the routed levels, such as sg13g2_fill_8 229957 against 229961
   FAIL  sdc.func  sources another file: source /opt/signoff/sdc.tcl
   FAIL  clock.slow  stale: build/flu_top/final.v is of 2026-12-21 12:58:49, the report was made from that of 2026-12-21 12:49:56
   check_handoff: 19 passed, 10 failed

The power netlist, the shift constraints and the fast clock report were
left as made, and passed.

2. Checks that cannot run
=========================

The checker was run on the good folder with ``--sta no_such_timer``. The
six Liberty reads and the flat constraint read failed as
``could not run: FileNotFoundError``, and it exited with status 1
(22 passed, 7 failed).

``make handoff`` was run with ``FLAT`` set to a folder without clock
reports. It stopped before any copy with the lines below, and make exited
with status 2.

::

   handoff: missing or empty input build/handoff_dev/noflat/clock_slow.rpt
   handoff: missing or empty input build/handoff_dev/noflat/clock_fast.rpt

3. Pin-access strip of the top's abstract
=========================================

The top's abstract obstructed every routing layer over the whole die. The
66 color pins (``color_valid``, ``color_ready``, ``color_tag``,
``color_rgb``) end on the blocked corner's west edge on Metal3 and face into
the corner, so at chip level no router could reach them.

The abstract now leaves a strip along the corner's west edge open on Metal3
and Metal2. It is 20 um wide and runs over the color pins' span and 10 um
beyond each end. The rest of the corner stays obstructed on every routing
layer for the texture unit, and the top's own area and the pins on the
die's edges are as before. The abstract writer takes no cut-out, so the
hand-off script cuts the strip out of the obstructions of the written
file. The checker takes the strip from the routed top's color pins.
``lef.flu_top`` now requires the top's own area and the corner outside the
strip to be obstructed on all seven routing layers, and the new
``lef.flu_top.strip`` requires the strip to be open on Metal2 and Metal3
and every color pin to touch it.

The obstructions of the abstract before and after the change are given
below.

==================================================  ==========  ==========================================
Layers                                              Before      After
==================================================  ==========  ==========================================
Metal1, Metal4, Metal5, TopMetal1, TopMetal2        Whole die   Whole die
Metal2, Metal3                                      Whole die   Whole die except x 2556.48 to 2576.48 um,
                                                                y 1451.08 to 1635.08 um
==================================================  ==========  ==========================================

The routed top had been rerouted since the last flat clock reports, so
``make flat-clock FLAT=build/handoff_dev/flat`` was run first (57 of 57
figures within target). ``make handoff HANDOFF=build/handoff_dev
FLAT=build/handoff_dev/flat`` then passed all 30 checks. Sections 1 and 2
were run before ``lef.flu_top.strip`` was added, with 29 checks.

::

   pass  lef.flu_top  flu_top 4261.44 x 2842.56 um, corner from (2556.48, 1421.28) obstructed on 7 routing layers but the pin-access strip on Metal2 and Metal3, 329 signal pins on the edges (66 on the corner's west edge)
   pass  lef.flu_top.strip  strip x 2556.48 to 2576.48, y 1451.08 to 1635.08 um open on Metal2 and Metal3, 66 color pins on its west edge
   check_handoff: 30 passed, 0 failed

The written abstract was also read by OpenROAD's ``read_lef`` after the
kit's technology LEF, without a warning, as one macro with 331 pins and 13
obstructions.

Five changed abstracts were then put in turn into
``build/handoff_dev/bad_lef``, a copy of the good folder, and the checker
was run on each as in section 1. Each run exited with status 1, and only
the checks named below failed. The changes and their outcomes are listed
below.

=====================  =====================================  =====================================================
Case                   Change to ``lef/flu_top.lef``          Outcome
=====================  =====================================  =====================================================
Strip missing          Metal2 and Metal3 obstructed over the  ``lef.flu_top.strip``: pin-access strip obstructed on
                       whole die, as before the change        Metal2 by (0.0, 0.0, 4261.44, 2842.56)
Pin outside the strip  ``color_rgb[0]`` moved 20 um north,    ``lef.flu_top.strip``: color pins not touching the
                       to y 1644.88 um                        pin-access strip: 1, such as ``color_rgb[0]``
Metal4 open            Strip also cut on Metal4               ``lef.flu_top``: blocked corner not obstructed on
                                                              Metal4
Strip too wide         Strip 30 um wide                       ``lef.flu_top``: blocked corner not obstructed on
                                                              Metal2, Metal3
Strip inside the top   Strip drawn west of the corner's       ``lef.flu_top``: the top's own area not obstructed on
                       edge                                   Metal2, Metal3, and ``lef.flu_top.strip``
=====================  =====================================  =====================================================

4. Not checked
==============

The checker does not run DRC or LVS on the GDS, which sign-off does on
each level's own stream. The top's timing models leave out the path
exceptions that name an end point (the bounds between ``clk`` and
``pclk``), so they may be tighter than the layout on those paths. The flat
clock figures are judged by ``make flat-clock``, not by the hand-off,
which only requires the reports to be current.

No chip-level route to the color pins through the strip was tried, and the
checker compares rectangles without reading the abstract into a router. The
texture unit's own abstract must leave the strip clear on Metal2 and Metal3,
which the hand-off cannot check.
