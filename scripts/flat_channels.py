#!/usr/bin/env python3
# ============================================================================
# flat_channels.py : lane utilization at first placement, lane channels
# ============================================================================
"""Lane utilization at its first placement and the channels between the
lane instances of the top."""

import argparse
import re
import sys

from flat_layout import Def, LayoutError, is_block, placed_box, placed_point, read_lef

# The specification's outline rule and channel width. Utilization is given
# to the percent, so 51.5% up to 52.5% meets it.
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
CHANNEL_MAX = 60.0

LANE_MASTER = "flu_lane"
SPARE = re.compile(r"u_spare_\d+[./]")


def utilization(design, sites, masters):
    x0, y0, x1, y1 = design.core(sites)
    core_area = (x1 - x0) * (y1 - y0)
    cell_area = macro_area = spare_area = 0.0
    for name, component in design.components.items():
        master = masters.get(component[0])
        if master is None:
            raise LayoutError(f"{design.path}: master {component[0]} of {name} is in no LEF read")
        if component[1] is None:
            raise LayoutError(f"{design.path}: {name} is not placed")
        area = master["size"][0] * master["size"][1]
        if is_block(master):
            macro_area += area
        else:
            cell_area += area
            if SPARE.match(name):
                spare_area += area
    return (cell_area + macro_area) / core_area, cell_area, macro_area, core_area, spare_area


def pin_edge(component, master, box):
    """The edge of a placed lane that holds most of its signal pins."""
    counts = {"north": 0, "south": 0, "east": 0, "west": 0}
    for rects in master["pins"].values():
        if not rects:
            continue
        x0, y0, x1, y1 = rects[0]
        x, y = placed_point(component, master, ((x0 + x1) / 2, (y0 + y1) / 2))
        distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
        counts[min(distances, key=distances.get)] += 1
    if not any(counts.values()):
        raise LayoutError(f"{LANE_MASTER} has no signal pin shapes")
    return max(counts, key=counts.get)


def gaps(lanes):
    """Gaps between two lanes that face each other with nothing between them:
    (first, second, width, facing edge of the first, of the second)."""
    found = []
    names = sorted(lanes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = lanes[first]["box"], lanes[second]["box"]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                raise LayoutError(f"{first} and {second} overlap")
            if a[1] < b[3] and b[1] < a[3]:
                low, high = max(a[1], b[1]), min(a[3], b[3])
                if a[2] <= b[0]:
                    region, edges = (a[2], low, b[0], high), ("east", "west")
                else:
                    region, edges = (b[2], low, a[0], high), ("west", "east")
            elif a[0] < b[2] and b[0] < a[2]:
                low, high = max(a[0], b[0]), min(a[2], b[2])
                if a[3] <= b[1]:
                    region, edges = (low, a[3], high, b[1]), ("north", "south")
                else:
                    region, edges = (low, b[3], high, a[1]), ("south", "north")
            else:
                continue
            blocked = any(other["box"][0] < region[2] and region[0] < other["box"][2]
                          and other["box"][1] < region[3] and region[1] < other["box"][3]
                          for name, other in lanes.items() if name not in (first, second))
            if not blocked:
                horizontal = edges[0] in ("east", "west")
                width = region[2] - region[0] if horizontal else region[3] - region[1]
                found.append((first, second, width, edges[0], edges[1]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--lane-lef", required=True, help="abstract of the lane")
    parser.add_argument("--lane-def", required=True, help="the lane after its first (global) placement")
    parser.add_argument("--top-def", required=True, help="the routed top")
    arguments = parser.parse_args()

    misses = []
    try:
        sites, masters = read_lef(arguments.lef + [arguments.lane_lef])
        if LANE_MASTER not in masters:
            raise LayoutError(f"{arguments.lane_lef} has no macro {LANE_MASTER}")

        # Utilization at first placement
        share, cell_area, macro_area, core_area, spare_area = utilization(Def(arguments.lane_def), sites, masters)
        print(f"FIGURE lane_first_utilization {share:.4f}")
        print(f"FIGURE lane_first_utilization_without_spares {share - spare_area / core_area:.4f}")
        print(f"note: cells {cell_area:.0f} um2 with {spare_area:.0f} um2 of spare cells, "
              f"tables {macro_area:.0f} um2, core {core_area:.0f} um2")
        if abs(share - UTILIZATION) > UTILIZATION_TOLERANCE:
            misses.append(f"lane_first_utilization {share:.4f} is not {UTILIZATION:.0%}")

        # Channels between lanes
        top = Def(arguments.top_def)
        master = masters[LANE_MASTER]
        lanes = {}
        for name, component in top.components.items():
            if component[0] != LANE_MASTER:
                continue
            if component[1] is None:
                raise LayoutError(f"{arguments.top_def}: {name} is not placed")
            box = placed_box(component, master)
            lanes[name] = {"box": box, "pins": pin_edge(component, master, box)}
        if len(lanes) != 4:
            raise LayoutError(f"{arguments.top_def}: {len(lanes)} lane instances, not four")
        for name, lane in sorted(lanes.items()):
            print(f"note: {name} at ({lane['box'][0]:.2f}, {lane['box'][1]:.2f}), "
                  f"signal pins on its {lane['pins']} edge")

        # A gap that a pin edge faces is top logic, not a channel.
        channels = 0
        for first, second, width, first_edge, second_edge in gaps(lanes):
            facing_pins = lanes[first]["pins"] == first_edge or lanes[second]["pins"] == second_edge
            kind = "band" if facing_pins else "channel"
            print(f"FIGURE {kind}_{first}_{second}_um {width:.2f}")
            if kind == "channel":
                channels += 1
                if width > CHANNEL_MAX:
                    misses.append(f"channel_{first}_{second}_um {width:.2f} is over {CHANNEL_MAX:.0f}")
        if channels == 0:
            print("note: no two lanes face each other across a channel")
    except LayoutError as error:
        for miss in misses:
            print(f"MISS  {miss}")
        print(f"FAIL  {error}")
        return 1

    for miss in misses:
        print(f"MISS  {miss}")
    print(f"channels: {len(misses)} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
