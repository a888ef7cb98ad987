#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power table by unit and register group
# ============================================================================
"""Sums sign-off's power table (power/instances.tsv) by unit and by
register group. Registers, clock gates and macros carry their unit in their
names. Combinational cells do not, so each one is charged to the registers
and macros that it feeds, split evenly over the units it reaches. Clock tree
cells, fill and taps have groups of their own.

    power_breakdown.py --table instances.tsv --netlist final.v --lib CELL.lib ...
"""
import argparse
import collections
import csv
import re
import sys

from netlist_logic import Design, NetlistError, read_liberty, register_name

CLOCK_TREE = re.compile(r"^(clkbuf|clkload|cts_|clone_clk)")
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY|ANTENNA|WELLTAP|tap)")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
OWN_GROUPS = [
    (re.compile(r"^(frag|bc)_\w+_q$|^(light_count|select|mode)_q$"), "port registers"),
    (re.compile(r"^tag_"), "tag store"),
    (re.compile(r"^(color|light_valid)_line$"), "light colour line"),
    (re.compile(r"^(nl|nv|lv)_line$"), "term lines"),
    (re.compile(r"^(gate_count|slot_\w+|valid_line|first_line|last_line)$"), "slot control"),
]


def group_of(name):
    """Register group: the name without bit indices and synthesis suffixes."""
    base = register_name(name).replace("\\", "")
    base = re.sub(r"\$.*$", "", base)
    base = re.sub(r"\[\d+\]", "", base)
    return base


def unit_of(group):
    if "." in group:
        return group.split(".")[0]
    for pattern, unit in OWN_GROUPS:
        if pattern.match(group):
            return unit
    if group.startswith("u_"):
        return group.split("/")[0]
    return "other registers"


def kind_of(master, library):
    if master.startswith("RM_IHP") or master not in library:
        return "macro"
    if "slgcp" in master or "lgcp" in master:
        return "clock gate"
    if library[master].sequential:
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--groups", type=int, default=40, help="register groups listed")
    arguments = parser.parse_args()

    power = {}
    with open(arguments.table) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"{arguments.table}: no power table")
    for row in rows:
        power[row["instance"].replace("\\", "")] = (row["cell"], float(row["internal_w"]),
                                                    float(row["switching_w"]), float(row["leakage_w"]))

    library = read_liberty(arguments.lib)
    try:
        design = Design(arguments.netlist, library)
    except NetlistError as error:
        sys.exit(f"{arguments.netlist}: {error}")

    # Units that each net reaches through combinational cells
    sinks = {}
    for name, (master, pins) in design.cells.items():
        kind = kind_of(master, library)
        if kind in ("register", "macro", "clock gate"):
            sinks[name] = unit_of(group_of(name)) if kind != "macro" else (name.split(".")[0] if "." in name else "macros")
    reach = {}

    def units_of_net(net, stack):
        if net in reach:
            return reach[net]
        if net in stack:
            return frozenset()
        stack.add(net)
        found = set()
        for load, pin in design.loads.get(net, []):
            if load in sinks:
                found.add(sinks[load])
                continue
            master, pins = design.cells[load]
            for out_pin in library[master].outputs:
                out_net = pins.get(out_pin)
                if out_net:
                    found |= units_of_net(out_net, stack)
        if net in design.outputs or net in getattr(design, "output_nets", {}).values():
            found.add("output ports")
        stack.discard(net)
        reach[net] = frozenset(found)
        return reach[net]

    by_unit = collections.Counter()
    by_kind = collections.Counter()
    by_group = collections.Counter()
    flops = collections.Counter()
    split = collections.Counter()
    unmatched = 0.0
    total = 0.0
    for name, (cell, internal, switching, leakage) in power.items():
        watts = internal + switching + leakage
        total += watts
        split["internal"] += internal
        split["switching"] += switching
        split["leakage"] += leakage
        if PHYSICAL.match(name):
            by_unit["fill, taps, diodes"] += watts
            by_kind["physical"] += watts
            continue
        if CLOCK_TREE.match(name):
            by_unit["clock tree"] += watts
            by_kind["clock tree"] += watts
            continue
        if name not in design.cells:
            unmatched += watts
            by_unit["not in netlist"] += watts
            continue
        master, pins = design.cells[name]
        kind = kind_of(master, library)
        by_kind[kind] += watts
        if name in sinks:
            by_unit[sinks[name]] += watts
            if kind == "register":
                group = group_of(name)
                by_group[group] += watts
                flops[group] += 1
            continue
        units = set()
        for out_pin in library[master].outputs:
            net = pins.get(out_pin)
            if net:
                units |= units_of_net(net, set())
        if PORT_BUFFER.match(name) and not units:
            units = {"port buffers"}
        if not units:
            units = {"unattributed logic"}
        for unit in units:
            by_unit[unit] += watts / len(units)

    print(f"total_mw {total * 1e3:.3f}")
    print("split: " + "  ".join(f"{key} {value * 1e3:.3f}" for key, value in split.items()))
    print("\nby kind (mW)")
    for key, value in by_kind.most_common():
        print(f"  {key:24s} {value * 1e3:9.3f}")
    print("\nby unit, logic charged to the registers it feeds (mW)")
    for key, value in by_unit.most_common():
        print(f"  {key:24s} {value * 1e3:9.3f}")
    print(f"\nregister groups, {arguments.groups} largest (flops, mW)")
    for key, value in by_group.most_common(arguments.groups):
        print(f"  {key:40s} {flops[key]:5d} {value * 1e3:9.3f}")
    if unmatched > 0.01 * total:
        sys.exit(f"{unmatched * 1e3:.3f} mW of instances are not in the netlist")


if __name__ == "__main__":
    main()
