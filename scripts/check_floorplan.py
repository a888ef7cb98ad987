#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed levels held to the floorplan and scan plan
# ============================================================================
"""Placed lane and top against the floorplan and scan plan."""

import argparse
import math
import os
import re
import sys
import tomllib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")


def kit_lef(name):
    own = os.path.join(PLATFORM, name + ".lef")
    return own if os.path.exists(own) else os.path.join(KIT, name + ".lef")


KIT_LEFS = [kit_lef(name) for name in ("sg13g2_stdcell", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                                        "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")]
CELL_LIB = os.path.join(os.path.dirname(PLATFORM), "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SPARE = re.compile(r"u_spare_(\d+)[./]")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MIRRORED = "FS"
PLAIN = "N"


class Report:
    """Each check has a key (floorplan.LEVEL.ITEM). A failing check whose key
    a row of the pending list matches (with * for any text) is open, not
    failed, and a row that matches no failing check is itself a failure."""

    def __init__(self, pending):
        self.pending = pending
        self.used = set()
        self.passed = 0
        self.open = 0
        self.failed = 0

    @staticmethod
    def key(name):
        level, _, item = name.partition(": ")
        return "floorplan.%s.%s" % (level, re.sub(r"[^A-Za-z0-9_\[\]]+", "_", item).strip("_"))

    def check(self, name, ok, detail=""):
        key = self.key(name)
        rows = [row for row in self.pending
                if re.fullmatch(".*".join(re.escape(part) for part in row.split("*")), key)]
        if ok:
            self.passed += 1
            print(f"pass  {key}  {detail}".rstrip())
        elif rows:
            self.open += 1
            self.used.update(rows)
            print(f"OPEN  {key}  {detail}".rstrip())
        else:
            self.failed += 1
            print(f"FAIL  {key}  {detail}".rstrip())
        return ok

    def close(self):
        for row in sorted(set(self.pending) - self.used):
            self.failed += 1
            print(f"FAIL  pending row {row} matches no failing check")


def read_pending(path):
    """Keys of the project's own rows (no colon) that belong to this check."""
    rows = []
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0] \
                    and words[0].startswith("floorplan."):
                rows.append(words[0])
    return rows


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    """Plain 'set name value' lines of a Tcl settings file, with sourced files."""
    values = {}
    text = open(path).read()
    for sourced in re.findall(r"^source\s+\S*/(\S+\.tcl)\s*$", text, re.M):
        values.update(read_settings(os.path.join(os.path.dirname(path), sourced)))
    for name, value in re.findall(r"^set\s+(\w+)\s+(.+?)\s*$", text, re.M):
        if value.startswith("{"):
            start = text.index(value, text.index(f"set {name}"))
            depth = 0
            for index in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                if depth == 0:
                    value = text[start + 1:index]
                    break
        values[name] = value
    return values


def number(settings, name):
    value = settings[name]
    match = re.fullmatch(r"\[expr \{([0-9.\s/*+-]+)\}\]", value)
    if match:
        return float(eval(match.group(1), {"__builtins__": {}}))
    return float(value)


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            # Layers of the pin shapes only: antenna lines also name layers
            pins[name] = {pin: re.findall(r"^\s*LAYER\s+(\S+)\s*;", pin_body, re.M)
                          for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S)}
    return sizes, pins


def read_sequential(path):
    """Cells of the library that hold a flop or a latch."""
    text = open(path).read()
    cells = re.split(r"^\s*cell\s*\(", text, flags=re.M)[1:]
    found = set()
    for body in cells:
        name = body.split(")", 1)[0].strip().strip('"')
        if re.search(r"^\s*(ff|latch)\s*\(", body, re.M):
            found.add(name)
    if not found:
        raise ValueError(f"{path} holds no flop or latch cell")
    return found


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)",
                text, re.M):
            x, y = int(x) / self.units, int(y) / self.units
            self.rows.append((x, y, x + int(count) * int(step) / self.units))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orient, status)
            else:
                self.components[name] = (master, None, None, None, "UNPLACED")
        self.pins = {}
        for entry in self.section(text, "PINS").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            place = re.search(r"(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            direction = re.search(r"DIRECTION\s+(\S+)", rest)
            use = re.search(r"USE\s+(\S+)", rest)
            entry_data = {"net": net, "direction": direction.group(1) if direction else "",
                          "use": use.group(1) if use else "SIGNAL", "layer": None, "at": None}
            if layer and place:
                x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
                px, py = int(place.group(2)), int(place.group(3))
                entry_data["layer"] = layer.group(1)
                entry_data["at"] = ((px + (x1 + x2) / 2) / self.units, (py + (y1 + y2) / 2) / self.units)
            self.pins[name] = entry_data
        self.nets = {}
        for entry in self.section(text, "NETS").split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
        self.placement_blockages = []
        self.layer_blockages = []
        for entry in self.section(text, "BLOCKAGES").split(";"):
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if not rect:
                continue
            box = tuple(int(value) / self.units for value in rect.groups())
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            if layer:
                self.layer_blockages.append((layer.group(1), box))
            elif re.search(r"-\s+PLACEMENT", entry):
                self.placement_blockages.append(box)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + 3.78)


def box_of(component, sizes):
    master, x, y, orient, _ = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        self.inputs = {}
        for net, pins in design.nets.items():
            for component, pin in pins:
                self.net_of[(component, pin)] = net
                if component != "PIN" and pin not in OUTPUT_PINS:
                    self.inputs.setdefault(component, []).append(net)
                if component == "PIN":
                    if design.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                elif pin in OUTPUT_PINS:
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.design.components[component][0]

    def source(self, component, pin):
        """Driver of a pin seen through buffers."""
        net = self.net_of.get((component, pin))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            if not self.master(driver[0]).startswith("sg13g2_buf_"):
                return driver
            net = self.net_of.get((driver[0], "A"))
        return None

    def clock_root(self, component):
        net = self.net_of.get((component, "CLK"))
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if "gcp" in master:
                net = self.net_of.get((driver[0], "CLK"))
            elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                net = self.net_of.get((driver[0], "A"))
            else:
                return None
        return None


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def scan_buffer(netlist, load):
    """A buffer or inverter on a flop's output that leads only to the chain."""
    component, pin = load
    master = netlist.master(component)
    if pin != "A" or not master.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")):
        return False
    output = netlist.net_of.get((component, "Y" if master.startswith("sg13g2_inv_") else "X"))
    return len(netlist.loads.get(output, [])) > 0 and all(
        target[0] == "PIN" or target[1] == "SCD" for target in netlist.loads.get(output, []))


def cone_flops(netlist, net, depth):
    """Scan flops whose outputs reach a net through at most depth gates."""
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "PIN":
        return []
    master = netlist.master(driver[0])
    if is_scan_flop(master):
        return [driver[0]]
    if depth == 0 or not master.startswith("sg13g2_") or "dfrb" in master or "dll" in master:
        return []
    found = []
    for input_net in netlist.inputs.get(driver[0], []):
        found += cone_flops(netlist, input_net, depth - 1)
    return found


def first_stage(netlist, flop):
    """A synchronizer's first stage: it samples another clock, directly or
    through a few gates, and feeds its second stage alone, or it takes a
    constant under a reset from a port. A spare flop's D is tied by design,
    and it is no synchronizer. A gated register that copies held data of
    another clock feeds logic, and is no synchronizer either."""
    if re.match(r"u_spare_\d+/", flop):
        return False
    source = netlist.source(flop, "D")
    if source is None or source[0] == "PIN":
        return False
    if netlist.master(source[0]).startswith("sg13g2_tie"):
        reset = netlist.source(flop, "RESET_B")
        return reset is not None and reset[0] == "PIN"
    sampled = cone_flops(netlist, netlist.net_of.get((flop, "D")), 6)
    if not any(netlist.clock_root(other) != netlist.clock_root(flop) for other in sampled):
        return False
    loads = [load for load in netlist.loads.get(netlist.net_of.get((flop, "Q")), [])
             if load[0] != "PIN" and load[1] != "SCD" and not scan_buffer(netlist, load)]
    return len(loads) == 1 and loads[0][1] == "D" and is_scan_flop(netlist.master(loads[0][0]))


def scan_targets(netlist, net, inverted=False, depth=0):
    """Scan inputs and ports that a net reaches through buffers and inverter
    pairs, which timing repair puts on a flop's output."""
    targets = []
    for component, pin in netlist.loads.get(net, []):
        if component == "PIN" or pin == "SCD":
            if not inverted:
                targets.append((component, pin))
            continue
        if depth >= 16 or pin != "A":
            continue
        master = netlist.master(component)
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            targets += scan_targets(netlist, netlist.net_of.get((component, "X")), inverted, depth + 1)
        elif master.startswith("sg13g2_inv_"):
            targets += scan_targets(netlist, netlist.net_of.get((component, "Y")), not inverted, depth + 1)
    return targets


def trace_chain(netlist, scan_in, scan_out):
    net = netlist.design.pins[scan_in]["net"]
    order = []
    seen = set()
    while True:
        targets = scan_targets(netlist, net)
        scan_loads = [target for target in targets if target[1] == "SCD"]
        port_loads = [target for target in targets if target[0] == "PIN"]
        if len(scan_loads) > 1:
            return order, None, f"net {net} feeds {len(scan_loads)} scan inputs"
        if not scan_loads:
            ports = [port for _, port in port_loads]
            return order, scan_out if scan_out in ports else (ports[0] if ports else None), None
        flop = scan_loads[0][0]
        if flop in seen:
            return order, None, f"loop at {flop}"
        seen.add(flop)
        order.append(flop)
        net = netlist.net_of.get((flop, "Q"))


# ----------------------------------------------------------------------------
# Checks of one level
# ----------------------------------------------------------------------------
def check_common(report, level, design, settings, sizes, chain_file):
    netlist = Netlist(design)
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Macros and utilization
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        master = component[0]
        width, height = sizes.get(master, (0.0, 0.0))
        if component[1] is None:
            report.check(f"{level}: placed", False, f"{master} instance unplaced")
            continue
        if master.startswith("sg13g2_"):
            cell_area += width * height
        else:
            macro_area += width * height
    utilization = (cell_area + macro_area) / core_area
    report.check(f"{level}: core utilization", 0.30 <= utilization <= 0.70,
                 f"{utilization:.3f} of {core_area:.0f} um2 (cells {cell_area:.0f}, macros {macro_area:.0f})")

    # Routing layers against the specification's limits
    limits_file = f"signoff/{level}.limits.toml"
    try:
        limits = tomllib.load(open(limits_file, "rb"))
        top_layer = limits["routing"]["top_layer"]
        report.check(f"{level}: top routing layer", settings.get("max_routing_layer") == top_layer,
                     f"flow {settings.get('max_routing_layer')}, limit {top_layer}")
    except (OSError, KeyError) as error:
        report.check(f"{level}: top routing layer", False, f"cannot read {limits_file}: {error}")

    # Scan chains
    chains = re.findall(r"\{(\w+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\}", settings.get("scan_chains", ""))
    report.check(f"{level}: chains planned", len(chains) > 0, f"{len(chains)} chains in the settings")
    max_chain = int(number(settings, "max_chain"))
    chained = set()
    listed = {}
    try:
        for match in re.finditer(r"^chain (\S+) (\S+) (\S+) (\d+)$", open(chain_file).read(), re.M):
            listed[match.group(1)] = int(match.group(4))
    except OSError as error:
        report.check(f"{level}: chain report", False, str(error))
    for clock, scan_in, scan_out in chains:
        if scan_in not in design.pins:
            report.check(f"{level}: chain {scan_in}", False, "no such port")
            continue
        order, end, fault = trace_chain(netlist, scan_in, scan_out)
        clocks = {netlist.clock_root(flop) for flop in order}
        ok = (fault is None and end == scan_out and 0 < len(order) <= max_chain
              and clocks == {clock} and listed.get(scan_in) == len(order))
        detail = (f"{len(order)} flops (at most {max_chain}), ends at {end}, "
                  f"clocks {sorted(str(c) for c in clocks)}, report {listed.get(scan_in)}")
        if fault:
            detail += f", {fault}"
        report.check(f"{level}: chain {scan_in}", ok, detail)
        if order:
            report.check(f"{level}: chain {scan_in} end", not first_stage(netlist, order[-1]),
                         f"last flop {order[-1]}")
        chained.update(order)
    flops = {name for name, component in design.components.items() if is_scan_flop(component[0])}
    plain = [name for name, component in design.components.items()
             if re.match(r"sg13g2_df", component[0])]
    report.check(f"{level}: every flop is a scan flop", not plain, f"{len(plain)} plain flops")
    report.check(f"{level}: every scan flop chained", flops == chained,
                 f"{len(chained)} of {len(flops)} chained")

    # Scan enable tree
    enable = design.pins.get(settings.get("scan_enable", "scan_en"), {}).get("net")
    fanout = len(netlist.loads.get(enable, []))
    report.check(f"{level}: scan enable buffered", 0 < fanout <= 8, f"{fanout} loads on the port's net")
    return core, netlist


def check_reach(report, level, design, settings, sizes, sequential):
    """Every flop within the spare reach of a cluster, in a straight line."""
    reach = number(settings, "spare_reach")
    clusters = {}
    flops = {}
    for name, component in design.components.items():
        if component[1] is None:
            continue
        box = box_of(component, sizes)
        spare = SPARE.match(name)
        if spare:
            # Only the cluster's own cells, which the spare stage fixes. A
            # buffer that repair puts on a used spare input takes the
            # cluster's name but stands where its net runs.
            if component[4] in ("FIXED", "FIRM"):
                clusters.setdefault(int(spare.group(1)), []).append(box)
        elif component[0] in sequential:
            flops[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if not clusters:
        report.check(f"{level}: spare reach", False, "no spare cluster (u_spare_<n>) in the layout")
        return

    places = {}
    for index, boxes in clusters.items():
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        places[index] = ((x0 + x1) / 2, (y0 + y1) / 2)

    worst, worst_flop, worst_cluster = 0.0, None, None
    for name, (x, y) in flops.items():
        distance, index = min((math.hypot(px - x, py - y), index) for index, (px, py) in places.items())
        if distance > worst:
            worst, worst_flop, worst_cluster = distance, name, index
    detail = f"{worst:.1f} um (at most {reach:.0f}), {len(flops)} flops, {len(clusters)} clusters"
    if worst_flop:
        x, y = flops[worst_flop]
        detail += f", worst {worst_flop} at ({x:.1f}, {y:.1f}) to u_spare_{worst_cluster}"
    report.check(f"{level}: spare reach", worst <= reach, detail)


def check_lane(report, design, settings, sizes, lef_pins, chain_file):
    core, _ = check_common(report, "flu_lane", design, settings, sizes, chain_file)
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]

    report.check("flu_lane: utilization setting", number(settings, "utilization") == 0.52,
                 f"{settings.get('utilization')}")
    report.check("flu_lane: lowest signal layer", settings.get("min_routing_layer") == "Metal2",
                 settings.get("min_routing_layer", ""))

    # Tables: flipped, in the south half, with their halo free of cells
    halo = number(settings, "macro_halo")
    report.check("flu_lane: table halo setting", halo >= 40.0, f"{halo:.0f} um, 40 um or more")
    tables = {name: component for name, component in design.components.items()
              if component[0].startswith("RM_IHPSG13_1P")}
    report.check("flu_lane: tables", len(tables) == 4, f"{len(tables)} tables")
    for name, component in sorted(tables.items()):
        box = box_of(component, sizes)
        report.check(f"flu_lane: table {name} orientation", component[3] == MIRRORED,
                     f"{component[3]}, {MIRRORED} puts the pins on the north edge")
        report.check(f"flu_lane: table {name} in the south half",
                     (box[1] + box[3]) / 2 < die[1] + height / 2, f"centre y {(box[1] + box[3]) / 2:.1f}")
        keep_out = grow(box, halo - 0.01)
        intruders = [other for other, cell in design.components.items()
                     if cell[0].startswith("sg13g2_") and cell[1] is not None
                     and overlaps(box_of(cell, sizes), keep_out)]
        report.check(f"flu_lane: table {name} halo of {halo:.0f} um", not intruders,
                     f"{len(intruders)} cells inside")

    # Pins on the north edge, clock at the middle
    off_edge = [name for name, pin in design.pins.items()
                if pin["use"] == "SIGNAL" and (pin["at"] is None or abs(pin["at"][1] - die[3]) > 1.0)]
    report.check("flu_lane: signal pins on the north edge", not off_edge,
                 f"{len(off_edge)} elsewhere" + (f", such as {off_edge[0]}" if off_edge else ""))
    clock = design.pins.get(settings.get("clock_pin", "clk"), {}).get("at")
    report.check("flu_lane: clock pin at the middle", clock is not None and abs(clock[0] - width / 2) < 5.0,
                 f"x {clock[0]:.1f} of {width:.1f}" if clock else "unplaced")

    # Abstract: signal pins within the routing layers, supplies on the strap layer
    pins = lef_pins.get("flu_lane", {})
    allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
    signal_layers = {layer for pin, layers in pins.items() if pin not in ("VDD", "VSS") for layer in layers}
    report.check("flu_lane: abstract signal layers", bool(pins) and signal_layers <= allowed,
                 " ".join(sorted(signal_layers)))
    supply_layers = {layer for pin in ("VDD", "VSS") for layer in pins.get(pin, [])}
    report.check("flu_lane: abstract supply layer", supply_layers == {settings.get("strap_layer")},
                 " ".join(sorted(supply_layers)))


def check_top(report, design, settings, sizes, chain_file):
    core, netlist = check_common(report, "flu_top", design, settings, sizes, chain_file)
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = number(settings, "die_aspect")
    report.check("flu_top: die 3:2", abs(aspect - 2.0 / 3.0) < 1e-9 and abs(height / width - aspect) < 0.01,
                 f"{width:.2f} x {height:.2f} um")
    report.check("flu_top: plan settings",
                 number(settings, "lane_channel") == 60.0 and number(settings, "band_height") >= 300.0
                 and number(settings, "corner_width") == 0.40 and number(settings, "corner_height") == 0.50
                 and number(settings, "fifo_halo") >= 40.0,
                 "60 um channels, 300 um band, corner 40% by 50%, FIFO halo 40 um or more")

    lane_master = settings.get("lane_master", "flu_lane")
    lanes = {name: component for name, component in design.components.items() if component[0] == lane_master}
    report.check("flu_top: four lanes", len(lanes) == 4, " ".join(sorted(lanes)))
    if len(lanes) != 4:
        return
    boxes = {name: box_of(component, sizes) for name, component in lanes.items()}
    expected = {"u_lane0": PLAIN, "u_lane1": PLAIN, "u_lane2": PLAIN, "u_lane3": MIRRORED}
    for name, orient in expected.items():
        component = lanes.get(name)
        report.check(f"flu_top: {name} orientation", component is not None and component[3] == orient,
                     component[3] if component else "missing")
    south = [boxes[name] for name in ("u_lane0", "u_lane1", "u_lane2")]
    report.check("flu_top: south row", all(abs(box[1] - south[0][1]) < 0.01 for box in south)
                 and south[0][0] < south[1][0] < south[2][0], "")
    channel = number(settings, "lane_channel")
    for left, right in ((south[0], south[1]), (south[1], south[2])):
        report.check("flu_top: channel between south lanes", abs(right[0] - left[2] - channel) < 0.01,
                     f"{right[0] - left[2]:.2f} um")
    north = boxes["u_lane3"]
    report.check("flu_top: u_lane3 north-west", north[0] == south[0][0] and north[3] > height / 2, "")
    band = north[1] - south[0][3]
    report.check("flu_top: middle band", band >= number(settings, "band_height") - 0.01, f"{band:.2f} um")

    # Blocked corner
    corner_x = width * (1.0 - number(settings, "corner_width"))
    corner_y = height * (1.0 - number(settings, "corner_height"))
    corner = (corner_x, corner_y, die[2], die[3])
    covered = [box for box in design.placement_blockages
               if box[0] <= corner_x + 0.5 and box[1] <= corner_y + 0.5 and box[2] >= die[2] and box[3] >= die[3]]
    report.check("flu_top: corner placement blockage", bool(covered), "")
    blocked_layers = set(settings.get("blocked_layers", "").split())
    routed = {layer for layer, box in design.layer_blockages
              if box[0] <= corner_x + 0.5 and box[1] <= corner_y + 0.5 and box[2] >= die[2] and box[3] >= die[3]}
    report.check("flu_top: corner routing blockage", bool(blocked_layers) and blocked_layers <= routed,
                 " ".join(sorted(routed)))
    inside = [name for name, cell in design.components.items()
              if cell[1] is not None and overlaps(box_of(cell, sizes), grow(corner, -0.01))]
    report.check("flu_top: corner empty", not inside, f"{len(inside)} instances inside")

    # Keep-outs of lanes and FIFO macros
    for master, halo_name in ((lane_master, "lane_halo"), (settings.get("fifo_master"), "fifo_halo")):
        halo = number(settings, halo_name)
        for name, component in design.components.items():
            if component[0] != master:
                continue
            keep_out = grow(box_of(component, sizes), halo - 0.01)
            intruders = [other for other, cell in design.components.items()
                         if cell[0].startswith("sg13g2_") and cell[1] is not None
                         and overlaps(box_of(cell, sizes), keep_out)]
            report.check(f"flu_top: {name} halo of {halo:.0f} um", not intruders, f"{len(intruders)} cells inside")
    fifos = [component for component in design.components.values() if component[0] == settings.get("fifo_master")]
    report.check("flu_top: FIFO macros north-east",
                 len(fifos) == 4 and all(c[1] >= south[1][0] and c[2] >= north[1] for c in fifos),
                 f"{len(fifos)} macros")
    lowest = min(fifos, key=lambda component: component[2]) if fifos else None
    report.check("flu_top: lowest FIFO macro faces the band", lowest is not None and lowest[3] == PLAIN,
                 lowest[3] if lowest else "missing")

    # Pin sides
    def pins_of(patterns):
        names = []
        for pattern in patterns.split():
            regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?$")
            names += [name for name in design.pins if regex.match(name)]
        return sorted(set(names))

    def all_within(names, test):
        placed = [design.pins[name]["at"] for name in names]
        return bool(names) and all(at is not None and test(at) for at in placed)

    fragment = pins_of(settings["fragment_pins"])
    report.check("flu_top: fragment pins in the south channel",
                 all_within(fragment, lambda at: at[1] < die[1] + 1.0 and south[0][2] <= at[0] <= south[1][0]),
                 f"{len(fragment)} pins")
    color = pins_of(settings["color_pins"])
    report.check("flu_top: color pins on the notch edge",
                 all_within(color, lambda at: abs(at[0] - corner_x) < 1.5 and corner_y <= at[1] <= die[3]),
                 f"{len(color)} pins")
    west = pins_of(settings["west_pins"])
    report.check("flu_top: APB, clocks and resets on the west edge at the band",
                 all_within(west, lambda at: at[0] < die[0] + 1.0 and south[0][3] <= at[1] <= north[1]),
                 f"{len(west)} pins")
    scan = pins_of(settings["scan_pins"])
    report.check("flu_top: scan pins on the north edge above the top logic",
                 all_within(scan, lambda at: at[1] > die[3] - 1.0 and north[2] <= at[0] <= corner_x),
                 f"{len(scan)} pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--pending", default="tb/pending")
    arguments = parser.parse_args()

    report = Report(read_pending(arguments.pending))
    try:
        sizes, lef_pins = read_lef_sizes(KIT_LEFS + [arguments.lane_lef])
        lane_settings = read_settings(os.path.join(arguments.flow, "flu_lane.tcl"))
        top_settings = read_settings(os.path.join(arguments.flow, "flu_top.tcl"))
        sequential = read_sequential(CELL_LIB)
        lane = Def(arguments.lane)
        check_lane(report, lane, lane_settings, sizes, lef_pins, arguments.lane_chains)
        check_reach(report, "flu_lane", lane, lane_settings, sizes, sequential)
        top = Def(arguments.top)
        check_top(report, top, top_settings, sizes, arguments.top_chains)
        check_reach(report, "flu_top", top, top_settings, sizes, sequential)
    except (OSError, KeyError, ValueError, AttributeError, ZeroDivisionError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")

    report.close()
    print(f"check_floorplan: {report.passed} passed, {report.open} open, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
