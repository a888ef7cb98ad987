#!/usr/bin/env python3
# ============================================================================
# slew_cause.py : nets of sign-off's transition misses in both timers
# ============================================================================
import argparse
import glob
import os
import re
import sys

from compare_transitions import check_agreement, read_reading, read_report, read_signoff

LAYER_ORDER = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CUT_ORDER = ("Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
CAPACITANCE_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RESISTANCE_OHM = {"OHM": 1.0, "KOHM": 1e3}

# Lengths are written with three decimals, so two databases that hold the
# same wires agree within this.
SAME_LENGTH_UM = 0.01


def over_limit(run):
    """Pins over the limit in every max_slew.rpt of the run, each with the
    modes and corners (worst slack first) in which sign-off lists it."""
    reports = sorted(glob.glob(os.path.join(run, "timing", "*", "*", "max_slew.rpt")))
    if not reports:
        raise ValueError(f"{run}: no max_slew.rpt under timing/")
    listed = {}
    for path in reports:
        corner_folder = os.path.dirname(path)
        mode, corner = os.path.basename(os.path.dirname(corner_folder)), os.path.basename(corner_folder)
        for pin, limit, slew, slack, verdict in read_report(path):
            if verdict == "VIOLATED" and (mode, corner, slack) not in listed.get(pin, []):
                listed.setdefault(pin, []).append((mode, corner, slack))
    for places in listed.values():
        places.sort(key=lambda place: place[2])
    return listed


def spef_nets(path, names):
    """Total resistance (ohm) and capacitance (fF) of the named nets."""
    if not os.path.isfile(path):
        raise ValueError(f"{path}: no such SPEF")
    wanted = set(names)
    divider = "/"
    farads = ohms = None
    indices = {}
    figures = {}
    net = None
    section = None
    with open(path) as source:
        for line in source:
            if net is None:
                if line.startswith("*DIVIDER"):
                    divider = line.split()[1]
                elif line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    farads = float(value) * CAPACITANCE_FF[unit.upper()]
                elif line.startswith("*R_UNIT"):
                    value, unit = line.split()[1:3]
                    ohms = float(value) * RESISTANCE_OHM[unit.upper()]
                elif line.startswith("*D_NET"):
                    token, total = line.split()[1:3]
                    name = indices.get(token) or plain_name(token, divider)
                    if name in wanted:
                        net = name
                        section = None
                        figures[net] = [0.0, float(total)]
                elif re.match(r"\*\d+\s", line):
                    token, name = line.split(None, 1)
                    name = plain_name(name.strip(), divider)
                    if name in wanted:
                        indices[token] = name
                continue
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*END":
                net = None
            elif fields[0].startswith("*"):
                section = fields[0]
            elif section == "*RES" and len(fields) == 4:
                figures[net][0] += float(fields[3])
    if farads is None or ohms is None:
        raise ValueError(f"{path}: no C_UNIT or R_UNIT")
    missing = wanted - set(figures)
    if missing:
        raise ValueError(f"{path}: no net {', '.join(sorted(missing))}")
    return {name: (resistance * ohms, capacitance * farads) for name, (resistance, capacitance) in figures.items()}


def plain_name(name, divider):
    """A SPEF name as the timer writes it: hierarchy with '/', no escapes."""
    return name.replace(divider, "/").replace("\\", "")


def nets_of(records):
    """Net details by pin: the net's name, its pins (name, role, cell,
    capacitance, transition) and its wire lengths and via counts."""
    nets = {}
    for pin, net in records["net"]:
        nets[pin] = {"net": net, "pins": [], "wires": {}, "vias": {}}
    pins, wires, vias = {}, {}, {}
    for net, name, role, cell, capacitance, slew in records["pin"]:
        pins.setdefault(net, []).append((name, role, cell, float(capacitance), float(slew)))
    for net, layer, length in records["wire"]:
        wires.setdefault(net, {})[layer] = float(length)
    for net, layer, count in records["via"]:
        vias.setdefault(net, {})[layer] = int(count)
    for detail in nets.values():
        detail["pins"] = pins.get(detail["net"], [])
        detail["wires"] = wires.get(detail["net"], {})
        detail["vias"] = vias.get(detail["net"], {})
    return nets


def ordered(names, order):
    return sorted(names, key=lambda name: (order.index(name) if name in order else len(order), name))


def short_corner(corner):
    return corner.split("_")[0]


def driver_and_far(detail, pin):
    """The net's driver pin and its far pin: the pin itself where it is a
    load, else the load that sign-off reads slowest."""
    drivers = [entry for entry in detail["pins"] if entry[1] == "driver"]
    loads = [entry for entry in detail["pins"] if entry[1] == "load"]
    if len(drivers) != 1 or not loads:
        raise ValueError(f"net {detail['net']} of {pin} has {len(drivers)} drivers and {len(loads)} loads")
    far = next((entry for entry in loads if entry[0] == pin), max(loads, key=lambda entry: entry[4]))
    return drivers[0], far


def slew_at(detail, name):
    """The transition at a pin of the net as a table entry."""
    slews = [entry[4] for entry in detail["pins"] if entry[0] == name] if detail else []
    return f"{slews[0]:.3f}" if slews else "-"


def table(rows, pins, label_width):
    """Rows of (label, one value a pin), in blocks of three pins."""
    lines = []
    for start in range(0, len(pins), 3):
        block = range(start, min(start + 3, len(pins)))
        widths = [max(14, len(pins[column]), *(len(row[1][column]) for row in rows)) + 2 for column in block]
        lines.append(" " * label_width + "".join(f"{pins[column]:>{width}}" for column, width in zip(block, widths)))
        for label, values in rows:
            lines.append(f"{label:<{label_width}}" +
                         "".join(f"{values[column]:>{width}}" for column, width in zip(block, widths)))
        lines.append("")
    return lines


def command_pins(args):
    for pin in sorted(over_limit(args.signoff)):
        print(pin)
    return 0


def command_table(args):
    listed = over_limit(args.signoff)
    pins = sorted(listed, key=lambda pin: listed[pin][0][2])
    print(f"Transition misses of {args.signoff}: {len(pins)} pins over the limit")
    if not pins:
        return 0
    with open(args.pins) as source:
        read_for = {line.strip() for line in source if line.strip()}
    if set(pins) - read_for:
        raise ValueError(f"{args.pins} lacks {', '.join(sorted(set(pins) - read_for))}; write it again")

    # Sign-off's readings, each checked against its own report
    faults = []
    signoff = {}
    places = sorted({(mode, corner) for pin in pins for mode, corner, slack in listed[pin]})
    for mode, corner in places:
        tag = f"{mode}_{short_corner(corner)}"
        slews, records = read_signoff(args.signoff, mode, corner, args.libraries,
                                      os.path.join(args.flow, f"slew_cause_signoff_{tag}.txt"),
                                      os.path.join(args.flow, "logs", f"slew_cause_signoff_{tag}.log"),
                                      args.threads, args.pins)
        report = read_report(os.path.join(args.signoff, "timing", mode, corner, "max_slew.rpt"))
        faults += check_agreement(report, slews, f"sign-off {mode} {corner}")
        signoff[(mode, corner)] = nets_of(records)

    # The flow's readings, at its slow corner
    flow = {}
    for mode in sorted({mode for mode, corner in places}):
        slews, records = read_reading(os.path.join(args.flow, f"slew_cause_flow_{mode}.txt"))
        flow[mode] = nets_of(records)

    # Wires and parasitics of each pin's net, where sign-off lists it worst
    worst = {pin: signoff[listed[pin][0][:2]][pin] for pin in pins}
    nets = sorted({worst[pin]["net"] for pin in pins})
    signoff_parasitics = {}
    for corner in sorted({listed[pin][0][1] for pin in pins}):
        signoff_parasitics[corner] = spef_nets(os.path.join(args.signoff, "parasitics", f"{corner}.spef"), nets)
    flow_parasitics = spef_nets(os.path.join(args.flow, "final_slow.spef"), nets)

    for pin in pins:
        for mode in flow:
            other = flow[mode].get(pin)
            detail = worst[pin]
            if other is None or other["net"] != detail["net"] or other["vias"] != detail["vias"] or \
               other["wires"].keys() != detail["wires"].keys() or \
               any(abs(other["wires"][layer] - length) > SAME_LENGTH_UM for layer, length in detail["wires"].items()):
                faults.append(f"{pin}: the flow's database ({mode}) does not hold sign-off's net and wires")

    # Rows of the table
    layers = ordered({layer for pin in pins for layer in worst[pin]["wires"]}, LAYER_ORDER)
    cuts = ordered({cut for pin in pins for cut in worst[pin]["vias"]}, CUT_ORDER)
    rows = []

    def row(label, value):
        rows.append((label, [value(pin) for pin in pins]))

    ends = {pin: driver_and_far(worst[pin], pin) for pin in pins}
    row("Over the limit in", lambda pin: ", ".join(f"{mode} {short_corner(corner)}"
                                                    for mode, corner, slack in listed[pin]))
    row("Worst slack (ns)", lambda pin: f"{listed[pin][0][2]:.3f}")
    row("Net", lambda pin: worst[pin]["net"])
    row("Driver", lambda pin: ends[pin][0][0])
    row("Driver cell", lambda pin: ends[pin][0][2])
    row("Driver size", lambda pin: (re.findall(r"_(\d+)$", ends[pin][0][2]) or ["-"])[0])
    row("Far pin", lambda pin: ends[pin][1][0])
    row("Far pin cell", lambda pin: ends[pin][1][2])
    row("Loads", lambda pin: str(sum(1 for entry in worst[pin]["pins"] if entry[1] == "load")))
    row("Load pin capacitance (fF)", lambda pin: f"{1e3 * sum(e[3] for e in worst[pin]['pins'] if e[1] == 'load'):.1f}")
    for layer in layers:
        row(f"Wire on {layer} (um)", lambda pin: f"{worst[pin]['wires'].get(layer, 0.0):.1f}")
    row("Wire in all (um)", lambda pin: f"{sum(worst[pin]['wires'].values()):.1f}")
    for cut in cuts:
        row(f"Vias on {cut}", lambda pin: str(worst[pin]["vias"].get(cut, 0)))
    row("Vias in all", lambda pin: str(sum(worst[pin]["vias"].values())))
    row("Resistance, sign-off (ohm)",
        lambda pin: f"{signoff_parasitics[listed[pin][0][1]][worst[pin]['net']][0]:.0f}")
    row("Resistance, flow (ohm)", lambda pin: f"{flow_parasitics[worst[pin]['net']][0]:.0f}")
    row("Capacitance, sign-off (fF)",
        lambda pin: f"{signoff_parasitics[listed[pin][0][1]][worst[pin]['net']][1]:.1f}")
    row("Capacitance, flow (fF)", lambda pin: f"{flow_parasitics[worst[pin]['net']][1]:.1f}")
    for mode, corner in places:
        where = f"{mode} {short_corner(corner)}"
        for end, title in ((0, "driver"), (1, "far pin")):
            row(f"Transition at {title}, {where}, sign-off (ns)",
                lambda pin: slew_at(signoff[(mode, corner)].get(pin), ends[pin][end][0]))
            row(f"Transition at {title}, {where}, flow (ns)",
                lambda pin: slew_at(flow[mode].get(pin), ends[pin][end][0]) if corner.startswith("slow") else "-")

    print(f"Sign-off's parasitics from its run, the flow's from {os.path.join(args.flow, 'final_slow.spef')}; "
          "the flow is read at its slow corner alone.")
    print()
    label_width = max(len(label) for label, values in rows) + 2
    for line in table(rows, pins, label_width):
        print(line)
    for fault in faults:
        print(f"slew_cause: {fault}", file=sys.stderr)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description="The nets of the pins that a sign-off run lists over the "
                                     "transition limit, as sign-off and the flow read them.")
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="list the pins over the limit, one a line")
    pins.add_argument("--signoff", required=True, help="sign-off's run folder")
    details = commands.add_parser("table", help="tabulate their nets")
    details.add_argument("--signoff", required=True, help="sign-off's run folder")
    details.add_argument("--flow", required=True,
                         help="the level's build folder, with final_slow.spef and slew_cause_flow_MODE.txt")
    details.add_argument("--pins", required=True, help="the pin list that the flow's readings were made for")
    details.add_argument("--libraries", nargs="*", default=[],
                         help="folders whose Liberty files stand in for those of the same name")
    details.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    return command_pins(args) if args.command == "pins" else command_table(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"slew_cause: {error}", file=sys.stderr)
        sys.exit(1)
