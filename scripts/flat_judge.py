#!/usr/bin/env python3
# ============================================================================
# flat_judge.py : flat timing and clock figures against their targets
# ============================================================================
"""Reads the figures that the flat sessions wrote and judges them."""

import argparse
import math
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

# Clock targets (ns): the specification's insertion and skew, and the plan's
# split of the skew
INSERTION_MAX = 5.1
SKEW_MAX = 0.6
LANE_SKEW_MAX = 0.3
LANE_PIN_SKEW_MAX = 0.1
TOP_OFFSET_MAX = 0.1

FIGURE_LINE = re.compile(r"^(\w+) (-?[0-9]+(?:\.[0-9]+)?(?:e[-+]?[0-9]+)?)$")


def timing_targets():
    """Each figure name with its bound: ('min', x) or ('max', x), or None
    for a figure that is only reported."""
    targets = {}
    for mode in MODES:
        for corner in CORNERS:
            tag = f"{mode}_{corner}"
            for check in ("setup", "hold"):
                targets[(f"timing_{tag}", f"flat_{check}_wns_{tag}_ns")] = ("min", 0.0)
                targets[(f"timing_{tag}", f"flat_{check}_tns_{tag}_ns")] = ("min", 0.0)
                targets[(f"timing_{tag}", f"flat_crossing_{check}_wns_{tag}_ns")] = ("min", 0.0)
                targets[(f"timing_{tag}", f"flat_link_{check}_wns_{tag}_ns")] = ("min", 0.0)
    return targets


def clock_targets():
    targets = {}
    for corner in CORNERS:
        source = f"clock_{corner}"
        targets[(source, f"flat_clock_insertion_{corner}_ns")] = ("max", INSERTION_MAX)
        targets[(source, f"flat_clock_skew_{corner}_ns")] = ("max", SKEW_MAX)
        targets[(source, f"flat_clock_lane_skew_{corner}_ns")] = ("max", LANE_SKEW_MAX)
        targets[(source, f"flat_clock_lane_pin_skew_{corner}_ns")] = ("max", LANE_PIN_SKEW_MAX)
        targets[(source, f"flat_clock_top_offset_{corner}_ns")] = ("max", TOP_OFFSET_MAX)
        for group in ("top_flops", "top_fifo"):
            targets[(source, f"flat_clock_insertion_{group}_{corner}_ns")] = ("max", INSERTION_MAX)
        for lane in LANES:
            for group in ("flops", "tables"):
                targets[(source, f"flat_clock_insertion_{lane}_{group}_{corner}_ns")] = ("max", INSERTION_MAX)
            targets[(source, f"flat_clock_skew_{lane}_{corner}_ns")] = ("max", LANE_SKEW_MAX)
            targets[(source, f"flat_clock_pin_{lane}_{corner}_ns")] = None
    return targets


def read_figures(path, failures):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"cannot read {path}: {error}")
        return figures
    if not lines:
        failures.append(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        match = FIGURE_LINE.match(line.strip())
        if not match:
            failures.append(f"{path}:{number}: line not understood: {line!r}")
            continue
        figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("timing", "clock"))
    parser.add_argument("folder", help="folder of the sessions' .figures files")
    arguments = parser.parse_args()

    targets = timing_targets() if arguments.kind == "timing" else clock_targets()
    failures = []
    misses = []
    met = 0
    figures = {}
    for source in sorted({source for source, _ in targets}):
        path = os.path.join(arguments.folder, source + ".figures")
        figures[source] = read_figures(path, failures)
        known = {name for other, name in targets if other == source}
        for name in sorted(set(figures[source]) - known):
            failures.append(f"{path}: unexpected figure {name}")

    for (source, name), bound in targets.items():
        if name not in figures[source]:
            failures.append(f"figure {name} missing from {source}.figures")
            continue
        value = figures[source][name]
        if not math.isfinite(value) or abs(value) > 1e6:
            failures.append(f"figure {name} is {value}, no path or arrival was found")
            continue
        print(f"FIGURE {name} {value:.3f}")
        if bound is None:
            continue
        side, limit = bound
        if (side == "min" and value < limit) or (side == "max" and value > limit):
            word = "below" if side == "min" else "above"
            misses.append(f"{name} {value:.3f} is {word} {limit}")
        else:
            met += 1

    for miss in misses:
        print(f"MISS  {miss}")
    for failure in failures:
        print(f"FAIL  {failure}")
    judged = sum(1 for bound in targets.values() if bound is not None)
    print(f"flat {arguments.kind}: {met} of {judged} figures within target, "
          f"{len(misses)} missed, {len(failures)} failures to run")
    return 1 if misses or failures else 0


if __name__ == "__main__":
    sys.exit(main())
