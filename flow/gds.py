# ============================================================================
# gds.py : GDS of a routed level, cells and macros merged
# ============================================================================
# Run by KLayout with -rd design, out, top, tech, lefs and gds.

import os
import sys

import pya


# KLayout ends a script that raises SystemExit with status 0, so a failure
# leaves through sys.exit with a status of 1.
def fail(message):
    sys.stderr.write(f"gds: {message}\n")
    sys.exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# Every cell and macro takes its drawn layout from the GDS files, so that
# no LEF abstract reaches the stream.
lefdef = options.lefdef_config
# The technology's layer map is named relative to it, not to the DEF.
if lefdef.map_file and not os.path.isabs(lefdef.map_file):
    lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)
# The reader takes relative paths from the DEF's folder, so every path is
# made absolute first.
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = [os.path.abspath(path) for path in gds.split()]
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(design, options)

top_cell = layout.top_cells()[0] if layout.top_cells() else None
if top_cell is None or top_cell.name != top:
    found = [cell.name for cell in layout.top_cells()]
    fail(f"expected the top cell {top}, found {found}")

# ----------------------------------------------------------------------------
# Cells without a drawn layout
# ----------------------------------------------------------------------------
# Every master placed in the design must have a layout. Empty cells inside
# the kit's memories (their corner and edge cells) are the kit's own.
empty = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} placed cells have no layout, such as {sorted(empty)[:5]}")

layout.write(out)
print(f"gds: {top} with {layout.cells()} cells written to {out}")
