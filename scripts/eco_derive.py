#!/usr/bin/env python3
# ============================================================================
# eco_derive.py : metal-only edit derived from a patched netlist
# ============================================================================
"""Derives a metal-only edit of a routed start from the patched level's
synthesized netlist, in two steps.

derive: compares the two netlists. Registers, macros and ports are matched
by name, and every one of their inputs must have the same function in both,
or be driven by a spare cell in the patched netlist, in which case the pin
moves onto that spare cell. Every input of a used spare cell is mapped to a
tie of its cluster, another spare cell, a register, a port, or a
combinational net of the start whose function is the same. Such a net is
only a candidate until the equivalence checker proves it, so each candidate
and the patched net are written as a pair of cones for the proof.

finish: reads the proofs' results and writes the edit that the layout
script applies, or stops when a net has no proved candidate.

The script stops on anything that it cannot map.
"""
import argparse
import json
import math
import os
import re
import shutil
import sys

from netlist_logic import Design, Evaluator, NetlistError, read_liberty, register_name

SPARE = re.compile(r"^(u_spare_(\d+))/")
TIE_CELLS = ("u_tie_lo", "u_tie_hi")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "clk", "pclk"}
SCAN_PINS = {"SCD", "SCE"}
CANDIDATES = 3


class Stop(Exception):
    """Something that the edit cannot map."""


# ----------------------------------------------------------------------------
# Placement of the start
# ----------------------------------------------------------------------------
def read_places(path):
    places = {}
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Stop(f"{path}: {error.strerror}")
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        raise Stop(f"{path}: no COMPONENTS section")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    if not places:
        raise Stop(f"{path}: no placed component")
    return places


def read_max_fanout(path):
    try:
        with open(path) as source:
            match = re.search(r"default_max_fanout\s*:\s*([\d.]+)", source.read())
    except OSError as error:
        raise Stop(f"{path}: {error.strerror}")
    if not match:
        raise Stop(f"{path} gives no default_max_fanout")
    return int(float(match.group(1)))


# ----------------------------------------------------------------------------
# Netlist comparison
# ----------------------------------------------------------------------------
def kind_of(design, name):
    master = design.cells[name][0]
    cell = design.library[master]
    if master.startswith("sg13g2_") and not cell.sequential:
        return "logic"
    return "named"


def named_cells(design):
    """Registers, latches, clock gates and macros by their register name."""
    cells = {}
    for name in design.cells:
        if SPARE.match(name):
            continue
        if kind_of(design, name) == "named":
            key = register_name(name)
            if key in cells:
                raise Stop(f"two cells named {key} in {design.top}")
            cells[key] = name
    return cells


def compared_pins(design, name):
    master, pins = design.cells[name]
    cell = design.library[master]
    for pin, net in sorted(pins.items()):
        base = pin.split("[")[0]
        if base in cell.outputs or pin in cell.outputs:
            continue
        if base in CLOCK_PINS or base in SCAN_PINS or base.startswith("scan_"):
            continue
        yield pin, net


def spare_driver(design, net):
    driver = design.drivers.get(net)
    if driver and SPARE.match(driver[0]) and not driver[0].endswith(TIE_CELLS):
        return driver
    return None


def tie_kind(design, net, cluster):
    driver = design.drivers.get(net)
    if not driver:
        return None
    for tie in TIE_CELLS:
        if driver[0] == f"{cluster}/{tie}":
            return tie
    return None


class Deriver:
    def __init__(self, args):
        cells = read_liberty(args.liberty)
        constants = {}
        for item in args.constant:
            name, _, value = item.partition("=")
            constants[name] = int(value)
        self.start = Design(args.start, cells)
        self.patched = Design(args.patched, cells)
        if self.start.top != self.patched.top:
            raise Stop(f"the start's top is {self.start.top}, the patched netlist's {self.patched.top}")
        self.start_values = Evaluator(self.start, constants=constants)
        self.patched_values = Evaluator(self.patched, constants=constants)
        self.places = read_places(args.start_def)
        self.max_fanout = read_max_fanout(args.liberty[0])
        self.out = args.out
        self.edits = []
        self.proofs = []
        self.notes = []
        self.used = set()
        self.index = None
        self.registers = None

    # ------------------------------------------------------------------
    def compare_named(self):
        start_cells = named_cells(self.start)
        patched_cells = named_cells(self.patched)
        missing = sorted(set(patched_cells) - set(start_cells))
        extra = sorted(set(start_cells) - set(patched_cells))
        if missing:
            raise Stop(f"{len(missing)} registers or macros of the patch are not in the start, "
                       f"such as {missing[:4]}: a metal-only edit adds no cell")
        if extra:
            raise Stop(f"{len(extra)} registers or macros of the start are not in the patch, "
                       f"such as {extra[:4]}")
        for key in sorted(patched_cells):
            start_name = start_cells[key]
            patched_name = patched_cells[key]
            start_master = self.start.cells[start_name][0]
            patched_master = self.patched.cells[patched_name][0]
            if _family(start_master) != _family(patched_master):
                raise Stop(f"{key} is a {start_master} in the start and a {patched_master} in the patch")
            start_pins = self.start.cells[start_name][1]
            for pin, net in compared_pins(self.patched, patched_name):
                if pin not in start_pins:
                    raise Stop(f"{key} has no pin {pin} in the start")
                self.compare_pin(f"{start_name}/{pin}", start_pins[pin], net, f"{key}/{pin}")
        for port in sorted(self.patched.outputs):
            if port.startswith("scan_"):
                continue
            if port not in self.start.outputs:
                raise Stop(f"output {port} is not in the start")
            self.compare_pin(f"port {port}", self.start.output_net(port), self.patched.output_net(port), port)
        if sorted(self.patched.inputs) != sorted(self.start.inputs):
            raise Stop("the input ports differ")

    def compare_pin(self, start_pin, start_net, patched_net, what):
        if start_net is None or patched_net is None:
            if start_net != patched_net:
                raise Stop(f"{what} is open in one netlist only")
            return
        driver = spare_driver(self.patched, patched_net)
        if driver is None and self.start_values.value(start_net) == self.patched_values.value(patched_net):
            return
        if driver is None or start_pin.startswith("port "):
            raise Stop(f"{what} has another function in the patch, and no spare cell drives it: "
                       "the patch changes logic outside the spare clusters")
        name, pin = driver
        self.used.add(name)
        self.edits.append({"pin": start_pin, "from": start_net,
                           "to": {"kind": "pin", "cell": name, "pin": pin},
                           "origin": f"moved from {start_net} onto {name}/{pin}"})

    # ------------------------------------------------------------------
    def map_spares(self):
        clusters = sorted({SPARE.match(name).group(1) for name in self.patched.cells if SPARE.match(name)})
        for name in sorted(self.patched.cells):
            match = SPARE.match(name)
            if not match or name.endswith(TIE_CELLS):
                continue
            cluster = match.group(1)
            if name not in self.start.cells:
                raise Stop(f"spare cell {name} is not in the start")
            master, pins = self.patched.cells[name]
            if _family(self.start.cells[name][0]) != _family(master):
                raise Stop(f"{name} is a {self.start.cells[name][0]} in the start and a {master} in the patch")
            start_pins = self.start.cells[name][1]
            library = self.patched.library[master]
            for pin in library.inputs:
                net = pins.get(pin)
                start_net = start_pins.get(pin)
                if net is None:
                    raise Stop(f"{name}/{pin} is open in the patch")
                patched_tie = tie_kind(self.patched, net, cluster)
                start_tie = tie_kind(self.start, start_net, cluster) if start_net else None
                if start_tie is None:
                    if pin in CLOCK_PINS or pin == "RESET_B":
                        continue
                    raise Stop(f"{name}/{pin} is not tied in the start: the spare is in use already")
                if patched_tie == start_tie:
                    continue
                self.used.add(name)
                if patched_tie is not None:
                    tie_net = self.start.cells[f"{cluster}/{patched_tie}"][1]
                    tie_pin = "L_LO" if patched_tie == "u_tie_lo" else "L_HI"
                    self.edit(f"{name}/{pin}", start_net, {"kind": "net", "net": tie_net[tie_pin]},
                              f"{patched_tie} of its cluster")
                    continue
                self.map_input(name, pin, start_net, net)
        if not self.used:
            raise Stop("the patch uses no spare cell")

    def edit(self, pin, start_net, target, origin, proofs=None):
        entry = {"pin": pin, "from": start_net, "to": target, "origin": origin}
        if proofs:
            entry["proofs"] = proofs
        self.edits.append(entry)

    def map_input(self, name, pin, start_net, net):
        driver = spare_driver(self.patched, net)
        if driver is not None:
            self.used.add(driver[0])
            self.edit(f"{name}/{pin}", start_net, {"kind": "pin", "cell": driver[0], "pin": driver[1]},
                      f"spare output {driver[0]}/{driver[1]}")
            return
        key = self.patched.leaf_of(net)
        if key is None:
            key = self.identity_leaf(net)
        if key is not None:
            self.edit(f"{name}/{pin}", start_net, self.leaf_target(key), f"{key[0]} {'/'.join(key[1:])}")
            return
        self.edit(f"{name}/{pin}", start_net, {"kind": "proved"}, f"net {net} of the patch",
                  proofs=self.candidates(name, net))

    def identity_leaf(self, net):
        """A leaf that a net only repeats, through buffers or inverter pairs."""
        value = self.patched_values.value(net)
        _, leaves = self.patched_values.cone(net)
        for leaf_net, key in leaves.items():
            if key[0] in ("cell", "port") and self.patched_values.value(leaf_net) == value:
                return key
        return None

    def leaf_target(self, key):
        if key[0] == "port":
            if key[1] not in self.start.inputs:
                raise Stop(f"no input port {key[1]} in the start")
            return {"kind": "net", "net": key[1]}
        if key[0] == "cell":
            if self.registers is None:
                self.registers = {register_name(name): name for name in self.start.cells}
            name = self.registers.get(key[1])
            if name is None:
                raise Stop(f"no cell {key[1]} in the start")
            net = self.start.cells[name][1].get(key[2])
            if net is None:
                return {"kind": "pin", "cell": name, "pin": key[2]}
            return {"kind": "net", "net": net}
        raise Stop(f"a spare input is driven by {key}, which the start cannot give")

    # ------------------------------------------------------------------
    def signature_index(self):
        if self.index is None:
            self.index = {}
            for net in self.start.drivers:
                if spare_driver(self.start, net) or self.start.leaf_of(net) is not None:
                    continue
                driver = self.start.drivers[net][0]
                if SPARE.match(driver):
                    continue
                self.index.setdefault(self.start_values.value(net), []).append(net)
        return self.index

    def candidates(self, cell, net):
        value = self.patched_values.value(net)
        _, patched_leaves = self.patched_values.cone(net)
        support = set(patched_leaves.values())
        found = self.signature_index().get(value, [])
        place = self.places.get(cell)
        ranked = []
        for candidate in found:
            _, leaves = self.start_values.cone(candidate)
            if set(leaves.values()) != support:
                continue
            # A net already at the library's fanout limit cannot take the pin
            if len(self.start.loads.get(candidate, [])) + 1 > self.max_fanout:
                continue
            driver = self.start.drivers[candidate][0]
            where = self.places.get(driver)
            distance = math.inf if place is None or where is None else \
                abs(place[0] - where[0]) + abs(place[1] - where[1])
            ranked.append((distance, candidate))
        ranked.sort()
        if not ranked:
            raise Stop(f"{cell} takes {net} in the patch, and no net of the start has its function "
                       f"on the same {len(support)} registers and ports with a load to spare")
        proofs = []
        for distance, candidate in ranked[:CANDIDATES]:
            number = len(self.proofs)
            folder = os.path.join(self.out, "cones", f"{number:03d}")
            write_cones(folder, self.patched, self.patched_values, net, self.start, self.start_values, candidate)
            self.proofs.append({"id": number, "patched": net, "start": candidate,
                                "distance_um": round(distance, 1)})
            proofs.append(number)
        return proofs

    # ------------------------------------------------------------------
    def check_fanout(self):
        """Loads of every net that the edit gives a pin or takes one from."""
        change = {}
        for entry in self.edits:
            change[entry["from"]] = change.get(entry["from"], 0) - 1
            target = entry["to"]
            if target["kind"] == "net":
                change[target["net"]] = change.get(target["net"], 0) + 1
        for net, delta in sorted(change.items()):
            loads = len(self.start.loads.get(net, [])) + delta
            if delta > 0 and loads > self.max_fanout:
                raise Stop(f"net {net} would drive {loads} pins, over the library's limit of {self.max_fanout}")

    def write(self):
        for entry in self.edits:
            if entry["to"]["kind"] == "pin":
                cell = entry["to"]["cell"]
                net = self.start.cells[cell][1].get(entry["to"]["pin"])
                if net is not None:
                    entry["to"] = {"kind": "net", "net": net}
        with open(os.path.join(self.out, "edit.json"), "w") as sink:
            json.dump({"edits": self.edits, "proofs": self.proofs, "used_cells": sorted(self.used)},
                      sink, indent=1)


def _family(master):
    """Flop masters match across the scan swap and sizes."""
    master = re.sub(r"_\d+$", "", master)
    return master.replace("sg13g2_sdf", "sg13g2_df")


# ----------------------------------------------------------------------------
# Cones for the proof
# ----------------------------------------------------------------------------
def _escaped(name):
    return "\\" + name + " "


def _leaf_name(key):
    if key[0] == "cell":
        return f"{key[1]}/{key[2]}"
    return key[1]


def _cone_text(design, values, net, inputs):
    cells, leaves = values.cone(net)
    leaf_nets = {}
    for leaf_net, key in leaves.items():
        if key[0] == "constant":
            leaf_nets[leaf_net] = f"1'b{key[1]}"
        elif key[0] == "port" and key[1] in values.constants:
            leaf_nets[leaf_net] = f"1'b{values.constants[key[1]]}"
        else:
            leaf_nets[leaf_net] = _escaped(_leaf_name(key))
    lines = ["module cone (" + ", ".join([_escaped(name) for name in inputs] + ["y"]) + ");"]
    lines += [f"  input {_escaped(name)};" for name in inputs]
    lines.append("  output y;")
    wires = set()
    body = []
    for name in cells:
        master, pins = design.cells[name]
        library = design.library[master]
        connections = []
        for pin in library.inputs:
            source = pins[pin]
            connections.append(f".{pin}({leaf_nets.get(source, _escaped('n/' + source))})")
        for pin in library.outputs:
            if pins.get(pin) is not None:
                wires.add(pins[pin])
                connections.append(f".{pin}({_escaped('n/' + pins[pin])})")
        body.append(f"  {master} {_escaped(name)} ({', '.join(connections)});")
    lines += [f"  wire {_escaped('n/' + wire)};" for wire in sorted(wires)]
    lines += body
    lines.append(f"  assign y = {leaf_nets.get(net, _escaped('n/' + net))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", {_leaf_name(key) for key in leaves.values()
                                     if key[0] != "constant" and not (key[0] == "port" and key[1] in values.constants)}


def write_cones(folder, golden, golden_values, golden_net, candidate, candidate_values, candidate_net):
    _, golden_inputs = _cone_text(golden, golden_values, golden_net, [])
    _, candidate_inputs = _cone_text(candidate, candidate_values, candidate_net, [])
    inputs = sorted(golden_inputs | candidate_inputs)
    os.makedirs(os.path.join(folder, "in"), exist_ok=True)
    for name, design, values, net in (("golden", golden, golden_values, golden_net),
                                      ("candidate", candidate, candidate_values, candidate_net)):
        text, _ = _cone_text(design, values, net, inputs)
        with open(os.path.join(folder, "in", f"{name}.v"), "w") as sink:
            sink.write(text)


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
def derive(args):
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    deriver = Deriver(args)
    deriver.compare_named()
    deriver.map_spares()
    deriver.check_fanout()
    deriver.write()
    print(f"derive: {len(deriver.edits)} pins to reconnect on {len(deriver.used)} spare cells, "
          f"{len(deriver.proofs)} candidate nets to prove")
    for entry in deriver.edits:
        target = entry["to"]
        shown = target.get("net") or (f"{target['cell']}/{target['pin']}" if target["kind"] == "pin" else "proof")
        print(f"derive: {entry['pin']} from {entry['from']} to {shown} ({entry['origin']})")


def finish(args):
    with open(os.path.join(args.out, "edit.json")) as source:
        record = json.load(source)
    results = {}
    for proof in record["proofs"]:
        status_path = os.path.join(args.out, "cones", f"{proof['id']:03d}", "status")
        try:
            status = open(status_path).read().strip()
        except OSError:
            raise Stop(f"proof {proof['id']:03d} has no result")
        if not re.fullmatch(r"-?\d+", status):
            raise Stop(f"proof {proof['id']:03d} has an unreadable result {status!r}")
        results[proof["id"]] = int(status)
        proof["status"] = int(status)
    lines = []
    table = []
    for entry in record["edits"]:
        target = entry["to"]
        if target["kind"] == "proved":
            proved = [proof for proof in record["proofs"]
                      if proof["id"] in entry["proofs"] and results[proof["id"]] == 0]
            if not proved:
                raise Stop(f"{entry['pin']}: no candidate for {entry['origin']} was proved equal "
                           f"(results {[results[number] for number in entry['proofs']]})")
            target = {"kind": "net", "net": proved[0]["start"]}
            entry["origin"] += f", proved equal to {proved[0]['start']} (cone {proved[0]['id']:03d})"
        cell, _, pin = entry["pin"].rpartition("/")
        if target["kind"] == "net":
            lines.append(f"{cell} {pin} net {target['net']}")
            shown = target["net"]
        else:
            lines.append(f"{cell} {pin} pin {target['cell']} {target['pin']}")
            shown = f"{target['cell']}/{target['pin']}"
        table.append(f"{entry['pin']:<44} {entry['from']:<24} {shown:<30} {entry['origin']}")
    with open(os.path.join(args.out, "edit.txt"), "w") as sink:
        sink.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "derive.txt"), "w") as sink:
        sink.write(f"# {'pin':<42} {'from':<24} {'to':<30} origin\n")
        sink.write("\n".join(table) + "\n")
        sink.write(f"# used cells {' '.join(record['used_cells'])}\n")
        for proof in record["proofs"]:
            sink.write(f"# cone {proof['id']:03d}: patch {proof['patched']} against start {proof['start']} "
                       f"({proof['distance_um']} um), result {proof['status']}\n")
    print("\n".join(table))
    print(f"finish: {len(lines)} pins, {sum(1 for value in results.values() if value == 0)} of "
          f"{len(results)} candidate nets proved")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("derive")
    first.add_argument("--start", required=True, help="routed netlist of the start")
    first.add_argument("--start-def", required=True, help="routed DEF of the start, for its places")
    first.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--constant", action="append", default=[], help="NAME=0|1 input held in function")
    first.add_argument("--out", required=True)
    second = steps.add_parser("finish")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        derive(args) if args.step == "derive" else finish(args)
    except (Stop, NetlistError) as error:
        print(f"{args.step}: STOP {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
