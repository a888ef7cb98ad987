#!/usr/bin/env python3
# ============================================================================
# load_fractions.py : share of cycles in which each register group loads
# ============================================================================
"""Reads the pin activity that sign-off's power check annotates
(activity/activity.tcl: toggles a second and duty of every pin) and gives,
for each register group, the share of the window's clock cycles in which
its flops' clock pins rise, that is in which the group loads.

    load_fractions.py --activity activity.tcl --period-ns 6.66 [--groups 40]
"""
import argparse
import collections
import re
import sys

LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def group_of(instance):
    name = instance.replace("\\", "")
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--activity", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--groups", type=int, default=40)
    parser.add_argument("--match", default="", help="only groups whose name holds this text")
    arguments = parser.parse_args()

    edges_per_second = 1e9 / arguments.period_ns
    rates = collections.defaultdict(list)
    lines = 0
    with open(arguments.activity) as activity:
        for line in activity:
            match = LINE.match(line.strip())
            if not match:
                continue
            lines += 1
            pin = match.group(1)
            if not pin.endswith(".CLK") or "$_" not in pin:
                continue
            instance = pin[:-len(".CLK")]
            rates[group_of(instance)].append(float(match.group(2)) / 2.0 / edges_per_second)
    if lines == 0:
        sys.exit(f"{arguments.activity}: no pin activity read")
    if not rates:
        sys.exit(f"{arguments.activity}: no register clock pin found")

    rows = sorted(rates.items(), key=lambda item: -len(item[1]) * sum(item[1]) / len(item[1]))
    print(f"{'group':40s} {'flops':>5s} {'loads':>7s}")
    shown = 0
    for group, values in rows:
        if arguments.match and arguments.match not in group:
            continue
        print(f"{group:40s} {len(values):5d} {sum(values) / len(values):7.3f}")
        shown += 1
        if shown >= arguments.groups:
            break
    every = [value for values in rates.values() for value in values]
    print(f"{'all registers':40s} {len(every):5d} {sum(every) / len(every):7.3f}")


if __name__ == "__main__":
    main()
