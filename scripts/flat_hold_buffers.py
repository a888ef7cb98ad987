#!/usr/bin/env python3
# ============================================================================
# flat_hold_buffers.py : hold-buffer area as a share of each level
# ============================================================================
"""Hold buffers of each routed level against its cell area."""

import argparse
import re
import sys

from flat_layout import Def, LayoutError, is_block, is_fill, read_lef

# The specification keeps hold buffers under 10% of each level's cell area.
SHARE_MAX = 0.10

# Hold repair names its buffers hold<N>. Delay cells count too, whatever
# step placed them, because they serve hold alone. Setup repair puts some on
# the macros' inputs under its own names.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEF files")
    parser.add_argument("--level", action="append", required=True, dest="levels", metavar="LEVEL=DEF",
                        help="level name and its routed DEF, once for each level")
    arguments = parser.parse_args()

    failures = []
    misses = []
    try:
        _, masters = read_lef(arguments.lef)
    except LayoutError as error:
        print(f"FAIL  {error}")
        return 1

    for level in arguments.levels:
        name, _, path = level.partition("=")
        if not path:
            failures.append(f"{level}: give LEVEL=DEF")
            continue
        try:
            design = Def(path)
        except LayoutError as error:
            failures.append(str(error))
            continue

        cell_area = 0.0
        hold_area = 0.0
        hold_cells = 0
        delay_cells_by_other_steps = 0
        unknown = set()
        for instance, component in design.components.items():
            master = masters.get(component[0])
            if master is None:
                unknown.add(component[0])
                continue
            if is_block(master) or is_fill(master):
                continue
            area = master["size"][0] * master["size"][1]
            cell_area += area
            named = HOLD_NAME.match(instance) is not None
            delay = DELAY_MASTER.match(component[0]) is not None
            if named or delay:
                hold_area += area
                hold_cells += 1
                if delay and not named:
                    delay_cells_by_other_steps += 1
        if unknown:
            failures.append(f"{path}: masters in no LEF read, such as {sorted(unknown)[:5]}")
            continue
        if cell_area <= 0.0:
            failures.append(f"{path}: no standard cells")
            continue

        share = hold_area / cell_area
        print(f"FIGURE hold_buffer_cells_{name} {hold_cells}")
        print(f"FIGURE hold_buffer_um2_{name} {hold_area:.1f}")
        print(f"FIGURE cell_um2_{name} {cell_area:.1f}")
        print(f"FIGURE hold_buffer_share_{name} {share:.4f}")
        print(f"note: {name} has {delay_cells_by_other_steps} delay cells under other names, counted too")
        if share >= SHARE_MAX:
            misses.append(f"hold_buffer_share_{name} {share:.4f} is not under {SHARE_MAX}")

    for miss in misses:
        print(f"MISS  {miss}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"hold buffers: {len(arguments.levels) - len(misses) - len(failures)} of "
          f"{len(arguments.levels)} levels under {SHARE_MAX:.0%}, {len(misses)} missed, "
          f"{len(failures)} failures to run")
    return 1 if misses or failures else 0


if __name__ == "__main__":
    sys.exit(main())
