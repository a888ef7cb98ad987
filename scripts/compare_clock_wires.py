#!/usr/bin/env python3
# ============================================================================
# compare_clock_wires.py : clock wires of an ECO against its start
# ============================================================================
import argparse
import re
import sys

CLOCK_PINS = ("CLK", "A_CLK", "B_CLK", "clk")


class DefError(Exception):
    pass


def read_nets(path):
    """Return {net: (is_clock_use, pins, wires)} from the NETS section."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")

    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise DefError(f"{path}: no NETS section")
    declared = int(section.group(1))

    nets = {}
    for number, entry in enumerate(section.group(2).split(";")):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise DefError(f"{path}: net entry {number} not understood: {entry[:60]!r}")
        words = entry[2:].split(None, 1)
        name = words[0]
        body = words[1] if len(words) > 1 else ""
        routed = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", body)
        head = body[:routed.start()] if routed else body
        pins = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        uses = re.findall(r"\+\s*USE\s+(\w+)", head)
        wires = []
        if routed:
            for statement in re.split(r"\bNEW\b", body[routed.start() + 1:]):
                statement = " ".join(statement.split())
                if "+" in statement or not re.match(r"^\S+ ", statement):
                    raise DefError(f"{path}: net {name} has a wire not understood: {statement[:60]!r}")
                wires.append(statement)
        nets[name] = ("CLOCK" in uses, pins, sorted(wires))

    if len(nets) != declared:
        raise DefError(f"{path}: {len(nets)} nets read, {declared} declared")
    return nets


# A clock net is marked USE CLOCK or reaches a register or macro clock pin.
def is_clock(net, clock_pins):
    clock_use, pins, wires = net
    return clock_use or any(pin in clock_pins for inst, pin in pins if inst != "PIN")


def main():
    parser = argparse.ArgumentParser(
        description="Compare every clock net's routed wires in an ECO's DEF with its start.")
    parser.add_argument("start", help="routed DEF of the start")
    parser.add_argument("eco", help="routed DEF of the ECO")
    parser.add_argument("--clock-pins", nargs="+", default=list(CLOCK_PINS),
                        help="pin names that take a clock")
    parser.add_argument("--rerouted-max", type=int,
                        help="most other nets whose wires may differ from the start")
    arguments = parser.parse_args()

    try:
        start = read_nets(arguments.start)
        eco = read_nets(arguments.eco)
    except DefError as error:
        print(f"CLOCK WIRES FAIL {error}")
        return 1

    clocks = sorted(name for name, net in start.items() if is_clock(net, arguments.clock_pins))
    if not clocks:
        print(f"CLOCK WIRES FAIL {arguments.start}: no clock net found")
        return 1

    differ = []
    for name in clocks:
        if name not in eco:
            differ.append((name, "missing from the ECO"))
        elif eco[name][2] != start[name][2]:
            before, after = set(start[name][2]), set(eco[name][2])
            differ.append((name, f"{len(before - after)} wires removed, {len(after - before)} added"))
    added = sorted(name for name, net in eco.items()
                   if name not in start and is_clock(net, arguments.clock_pins))
    differ.extend((name, "not in the start") for name in added)

    others = sorted(name for name in start
                    if name not in clocks and name in eco and eco[name][2] != start[name][2])
    print(f"{len(clocks)} clock nets compared, {len(others)} other nets with changed wires")
    for name in others:
        print(f"  rerouted {name}")

    if arguments.rerouted_max is not None:
        if not others:
            differ.append(("(edit)", "no net has other wires than the start"))
        elif len(others) > arguments.rerouted_max:
            differ.append(("(edit)", f"{len(others)} nets rerouted, more than {arguments.rerouted_max}"))
    if differ:
        for name, how in differ:
            print(f"CLOCK WIRES FAIL {name}: {how}")
        return 1
    print("CLOCK WIRES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
