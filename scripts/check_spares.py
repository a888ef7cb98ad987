#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare clusters of a layout against the RTL
# ============================================================================
"""Spare clusters of one level's layout against the RTL."""

import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import KIT_LEFS, CELL_LIB, SPARE, read_sequential, read_settings
from netlist_logic import Design, Evaluator, NetlistError, read_liberty, register_name

SHOWN_MAX = 40
CLUSTER_MODULE = "flu_spare_cluster"


class Unreadable(Exception):
    """A file that is missing or holds a statement that is not understood."""


def read_text(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}") from error
    if not text.strip():
        raise Unreadable(f"{path} is empty")
    return text


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def connections(text):
    return {pin: expression.strip() for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", text)}


# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
def block_end(text, start):
    """Index just after the end that closes the begin found at start."""
    depth = 0
    for word in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if word.group(1) == "begin" else -1
        if depth == 0:
            return start + word.end()
    raise Unreadable("a begin without its end")


def read_cluster(path):
    """Parameter defaults and library cells of the cluster module. Each cell
    is (name, master, pin connections, condition), where a cell of a
    generate branch is named with its label and its condition is
    (parameter, value, whether the branch takes equality)."""
    text = strip_comments(read_text(path))
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % CLUSTER_MODULE, text, re.S)
    if not module:
        raise Unreadable(f"{path}: no module {CLUSTER_MODULE}")
    body = module.group(1)
    defaults = {name: int(value) for name, value in
                re.findall(r"\bparameter\s+(?:int\s+)?(\w+)\s*=\s*(\d+)", body)}

    branches = []
    for branch in re.finditer(r"\bif\s*\(\s*(\w+)\s*==\s*(\d+)\s*\)\s*(begin)\s*:\s*(\w+)", body):
        parameter, value, label = branch.group(1), int(branch.group(2)), branch.group(4)
        end = block_end(body, branch.start(3))
        branches.append((branch.start(), end, label, (parameter, value, True)))
        other = re.match(r"\s*else\s+(begin)\s*:\s*(\w+)", body[end:])
        if other:
            start = end + other.start(1)
            branches.append((start, block_end(body, start), other.group(2), (parameter, value, False)))

    cells = []
    for cell in re.finditer(r"\b(sg13g2_\w+)\s+(\w+)\s*\((.*?)\)\s*;", body, re.S):
        master, name, pins = cell.groups()
        condition = None
        for start, end, label, test in branches:
            if start <= cell.start() < end:
                name, condition = f"{label}.{name}", test
        cells.append((name, master, connections(pins), condition))
    if not cells:
        raise Unreadable(f"{path}: no library cell in {CLUSTER_MODULE}")
    return defaults, cells


def read_instances(path):
    """Clusters instanced in a level's RTL: index to parameters and ports."""
    text = strip_comments(read_text(path))
    instances = {}
    pattern = r"\b%s\s*(?:#\s*\((.*?)\)\s*)?\b(u_spare_(\d+))\s*\((.*?)\)\s*;" % CLUSTER_MODULE
    for instance in re.finditer(pattern, text, re.S):
        parameters, _, index, ports = instance.groups()
        values = {name: int(value) for name, value in
                  re.findall(r"\.(\w+)\s*\(\s*(\d+)\s*\)", parameters or "")}
        instances[int(index)] = {"parameters": values, "ports": connections(ports)}
    if len(instances) != len(re.findall(r"\b%s\b" % CLUSTER_MODULE, text)):
        raise Unreadable(f"{path}: an instance of {CLUSTER_MODULE} is not named u_spare_<n>")
    return instances


def expected_cells(defaults, cells, parameters, sequential, masters):
    """Cells that one cluster holds after the scan swap, by name."""
    values = dict(defaults, **parameters)
    expected = {}
    for name, master, pins, condition in cells:
        if condition:
            parameter, value, equal = condition
            if parameter not in values:
                raise Unreadable(f"{CLUSTER_MODULE}: no parameter {parameter}")
            if (values[parameter] == value) != equal:
                continue
        if master in sequential:
            twin = "sg13g2_s" + master[len("sg13g2_"):]
            if twin not in masters:
                raise Unreadable(f"{master} has no scan twin in the LEF files")
            master = twin
        expected[name] = (master, pins)
    return expected


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_directions(paths):
    """Signal pins of every master with their directions."""
    masters = {}
    for path in paths:
        macro = pin = None
        properties = False
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO" and macro is None:
                macro = words[1]
                masters[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                masters[macro][pin] = "INPUT"
            elif pin is not None:
                if words[0] == "DIRECTION":
                    masters[macro][pin] = words[1]
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    masters[macro][pin] = "SUPPLY"
                elif words[:2] == ["END", pin]:
                    pin = None
            elif words[:2] == ["END", macro]:
                macro = None
    return masters


def section(text, name, path):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s\s*$" % (name, name), text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    entries = [entry for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise Unreadable(f"{path}: {name} gives {match.group(1)} entries and holds {len(entries)}")
    return entries


class Layout:
    def __init__(self, path, masters):
        text = read_text(path)
        self.components = {}
        for entry in section(text, "COMPONENTS", path):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                raise Unreadable(f"{path}: component not understood: {entry.strip()[:80]}")
            name, master = match.groups()
            if master not in masters:
                raise Unreadable(f"{path}: master {master} of {name} is in no LEF read")
            self.components[name] = master

        self.ports = {}
        for entry in section(text, "PINS", path):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            if not match or not direction:
                raise Unreadable(f"{path}: pin not understood: {entry.strip()[:80]}")
            self.ports[match.group(1)] = direction.group(1)

        self.nets = {}
        self.net_of = {}
        connection = re.compile(r"\s*\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
        for entry in section(text, "NETS", path):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                raise Unreadable(f"{path}: net not understood: {entry.strip()[:80]}")
            name = match.group(1)
            position = match.end()
            pins = []
            while True:
                found = connection.match(entry, position)
                if not found:
                    break
                pins.append(found.groups())
                position = found.end()
            rest = entry[position:].strip()
            if rest and not rest.startswith("+"):
                raise Unreadable(f"{path}: net {name} not understood near: {rest[:60]}")
            for component, pin in pins:
                if component != "PIN" and component not in self.components:
                    raise Unreadable(f"{path}: net {name} names no component {component}")
                self.net_of[(component, pin)] = name
            self.nets[name] = pins
        self.masters = masters

    def direction(self, component, pin):
        if component == "PIN":
            # A port that brings a signal in drives its net.
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        return self.masters[self.components[component]].get(pin, "UNKNOWN")

    def drivers(self, net):
        return [pin for pin in self.nets.get(net, []) if self.direction(*pin).startswith("OUTPUT")]

    def loads(self, net):
        return [pin for pin in self.nets.get(net, []) if not self.direction(*pin).startswith("OUTPUT")]

    def master(self, component):
        return self.components.get(component, "")

    def source(self, component, pin):
        """Driver of a pin seen through buffers and inverters, and whether
        it arrives inverted."""
        net = self.net_of.get((component, pin))
        inverted = False
        for _ in range(64):
            drivers = self.drivers(net) if net else []
            if len(drivers) != 1:
                return None, inverted
            driver = drivers[0]
            master = self.master(driver[0])
            if driver[0] == "PIN" or not master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                return driver, inverted
            inverted ^= master.startswith("sg13g2_inv_")
            net = self.net_of.get((driver[0], "A"))
        return None, inverted

    def clock_root(self, component):
        """Port that clocks a cell through buffers and inverters, and the
        clock gates on the way."""
        net = self.net_of.get((component, "CLK"))
        gates = []
        for _ in range(64):
            drivers = self.drivers(net) if net else []
            if len(drivers) != 1:
                return None, gates
            driver = drivers[0]
            if driver[0] == "PIN":
                return driver[1], gates
            master = self.master(driver[0])
            if "gcp" in master:
                gates.append(driver[0])
                net = self.net_of.get((driver[0], "CLK"))
            elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                net = self.net_of.get((driver[0], "A"))
            else:
                return None, gates
        return None, gates

    def scan_targets(self, net, inverted=False, depth=0):
        """Scan inputs and ports that a net reaches through buffers, delay
        cells and inverter pairs, and the other loads on the way."""
        targets, others = [], []
        for component, pin in self.loads(net):
            if component == "PIN" or pin == "SCD":
                (others if inverted else targets).append((component, pin))
                continue
            master = self.master(component)
            if depth < 16 and pin == "A" and master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                found = self.scan_targets(self.net_of.get((component, "X")), inverted, depth + 1)
            elif depth < 16 and pin == "A" and master.startswith("sg13g2_inv_"):
                found = self.scan_targets(self.net_of.get((component, "Y")), not inverted, depth + 1)
            else:
                others.append((component, pin))
                continue
            targets += found[0]
            others += found[1]
        return targets, others


def trace_chains(layout, chains):
    """Flops of every planned chain, by flop: (scan input, clock, fault)."""
    member = {}
    faults = []
    for clock, scan_in, scan_out in chains:
        net = layout.net_of.get(("PIN", scan_in))
        if net is None:
            faults.append(f"{scan_in} is on no net")
            continue
        seen = set()
        while True:
            targets, _ = layout.scan_targets(net)
            scan_loads = [target for target in targets if target[1] == "SCD"]
            if len(scan_loads) != 1:
                ports = [port for component, port in targets if component == "PIN"]
                # The last flop may also drive a functional output beside the scan output
                if scan_loads or scan_out not in ports:
                    faults.append(f"chain {scan_in} ends at {scan_loads or ports or 'nothing'}, not {scan_out}")
                break
            flop = scan_loads[0][0]
            if flop in seen:
                faults.append(f"chain {scan_in} loops at {flop}")
                break
            seen.add(flop)
            member[flop] = (scan_in, clock)
            net = layout.net_of.get((flop, "Q"))
    return member, faults


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def check(self, item, differences, detail=""):
        key = f"spares.{self.level}.{item}"
        if differences:
            self.failed += 1
            print(f"FAIL  {key}  {len(differences)} differ" + (f", {detail}" if detail else ""))
            for line in differences[:SHOWN_MAX]:
                print(f"        {line}")
            if len(differences) > SHOWN_MAX:
                print(f"        and {len(differences) - SHOWN_MAX} more")
        else:
            self.passed += 1
            print(f"pass  {key}  {detail}".rstrip())


def tie_of(layout, index, net):
    """The cluster's own tie cell that drives a net, or None."""
    drivers = layout.drivers(net) if net else []
    if len(drivers) == 1 and drivers[0][0] != "PIN":
        component = drivers[0][0]
        spare = SPARE.match(component)
        if spare and int(spare.group(1)) == index and layout.master(component).startswith("sg13g2_tie"):
            return component
    return None


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def patch_pins(patched, netlist):
    """Spare pins that the patched netlist uses: inputs off their cluster's
    tie and outputs with a load. Each is compared with the edited netlist:
    an input by the function of its net, an output by its loads."""
    used = set()
    faults = []
    for name, (master, pins) in sorted(patched.cells.items()):
        spare = SPARE.match(name)
        if not spare or name.endswith(("u_tie_lo", "u_tie_hi")):
            continue
        cluster = name[:spare.end()]
        library = patched.library[master]
        ties = {patched.cells[cluster + tie][1][pin] for tie, pin in (("u_tie_lo", "L_LO"), ("u_tie_hi", "L_HI"))
                if cluster + tie in patched.cells}
        if name not in netlist.cells:
            faults.append(f"{name} of the patch is not in the layout's netlist")
            continue
        edited_pins = netlist.cells[name][1]
        for pin in library.inputs:
            net = pins.get(pin)
            if net is None or net in ties or pin in ("CLK", "RESET_B"):
                continue
            used.add((name, pin))
            edited = edited_pins.get(pin)
            if edited is None:
                faults.append(f"{name} {pin} is open in the layout")
            elif patched.values.value(net) != netlist.values.value(edited):
                faults.append(f"{name} {pin} is on {edited} in the layout, whose function differs from "
                              f"the patch's {net}")
        for pin in library.outputs:
            net = pins.get(pin)
            if net is None or not patched.loads.get(net):
                continue
            used.add((name, pin))
            wanted = sorted(f"{register_name(cell)}/{load}" for cell, load in patched.loads[net])
            edited = edited_pins.get(pin)
            found = sorted(f"{register_name(cell)}/{load}" for cell, load in netlist.loads.get(edited, [])
                           if load not in ("SCD", "SCE"))
            if wanted != found:
                faults.append(f"{name} {pin} drives {' '.join(found) or 'nothing'} in the layout, "
                              f"and {' '.join(wanted)} in the patch")
    return used, faults


def check_level(report, level, layout, instances, defaults, cluster_cells, settings, sequential, masters,
                used=frozenset()):
    clusters = {}
    full_name = {}
    for name, master in layout.components.items():
        spare = SPARE.match(name)
        if spare:
            clusters.setdefault(int(spare.group(1)), {})[name[spare.end():]] = master
            full_name[(int(spare.group(1)), name[spare.end():])] = name

    # Clusters against the RTL
    missing = [f"u_spare_{index} is in the RTL and not in the layout" for index in sorted(set(instances) - set(clusters))]
    extra = [f"u_spare_{index} is in the layout and not in the RTL" for index in sorted(set(clusters) - set(instances))]
    report.check("clusters", missing + extra, f"{len(clusters)} in the layout, {len(instances)} in the RTL")

    # Cells of every cluster by name and master
    expected = {index: expected_cells(defaults, cluster_cells, instance["parameters"], sequential, masters)
                for index, instance in instances.items()}
    differences = []
    cell_count = 0
    for index in sorted(set(clusters) & set(expected)):
        held, wanted = clusters[index], expected[index]
        cell_count += len(held)
        for name in sorted(set(wanted) - set(held)):
            differences.append(f"u_spare_{index}.{name} ({wanted[name][0]}) is missing")
        for name in sorted(set(held) - set(wanted)):
            differences.append(f"u_spare_{index}.{name} ({held[name]}) is not a cell of the cluster")
        for name in sorted(set(held) & set(wanted)):
            if held[name] != wanted[name][0]:
                differences.append(f"u_spare_{index}.{name} is {held[name]}, not {wanted[name][0]}")
    report.check("cells", differences, f"{cell_count} cells in {len(clusters)} clusters")

    # Ties, inputs and outputs of the gates
    inputs, outputs, ties = [], [], []
    flops = []
    for index, held in sorted(clusters.items()):
        for name, master in sorted(held.items()):
            component = full_name[(index, name)]
            pins = {pin: direction for pin, direction in masters[master].items() if direction != "SUPPLY"}
            if master in sequential:
                flops.append((index, name, component))
                continue
            if master.startswith("sg13g2_tie"):
                for pin in pins:
                    net = layout.net_of.get((component, pin))
                    for other, other_pin in layout.nets.get(net, []):
                        spare = SPARE.match(other)
                        if other == "PIN" or not spare or int(spare.group(1)) != index:
                            ties.append(f"{component} {pin} (net {net}) reaches {other} {other_pin}")
                continue
            for pin, direction in sorted(pins.items()):
                net = layout.net_of.get((component, pin))
                if (component, pin) in used:
                    continue
                if direction.startswith("OUTPUT"):
                    if net and layout.loads(net):
                        loads = " ".join(f"{c}/{p}" for c, p in layout.loads(net)[:3])
                        outputs.append(f"{component} {pin} (net {net}) drives {loads}")
                elif tie_of(layout, index, net) is None:
                    drivers = layout.drivers(net) if net else []
                    driven_by = " ".join(f"{c}/{p}" for c, p in drivers) or "nothing"
                    inputs.append(f"{component} {pin} is on net {net}, driven by {driven_by}")
    report.check("gate inputs tied", inputs, "every gate input on its own cluster's tie, but the patch's")
    report.check("ties inside", ties, "no tie net leaves its cluster")
    report.check("gate outputs open", outputs, "no gate output has a load, but the patch's")

    # Spare flops: clock, reset, scan enable, data and chain
    chains = re.findall(r"\{(\w+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\}", settings.get("scan_chains", ""))
    if not chains:
        raise Unreadable(f"the settings of {level} plan no scan chain")
    enable = settings.get("scan_enable", "scan_en")
    member, chain_faults = trace_chains(layout, chains)
    report.check("chains traced", chain_faults, f"{len(chains)} chains, {len(member)} flops")

    def is_tie(source):
        return source[0] != "PIN" and layout.master(source[0]).startswith("sg13g2_tie")

    def named(reset):
        (component, pin), inverted = reset
        master = f" ({layout.master(component)})" if component != "PIN" else ""
        return f"{component}{master} {pin}" + (" inverted" if inverted else "")

    # The level's reset of a clock is the one that most of its other flops
    # take, since a flop without an asynchronous reset has its RESET_B tied.
    # Where no other flop has one, it is the level port that the RTL gives
    # the clusters, or else the one gate that resets every spare flop of the
    # clock, which must not be a flop, because a flop's output moves in shift.
    reset_roots = {}
    for component, master in layout.components.items():
        if master in sequential and not SPARE.match(component) and (component, "RESET_B") in layout.net_of:
            root, _ = layout.clock_root(component)
            reset = layout.source(component, "RESET_B")
            if reset[0] is not None and not is_tie(reset[0]):
                reset_roots.setdefault(root, Counter())[reset] += 1

    spare_resets = {}
    given_ports = {}
    for index, name, component in flops:
        root, _ = layout.clock_root(component)
        reset = layout.source(component, "RESET_B")
        if reset[0] is not None and not is_tie(reset[0]):
            spare_resets.setdefault(root, Counter())[reset] += 1
        cell = expected.get(index, {}).get(name)
        if cell:
            port = instances[index]["ports"].get(cell[1].get("RESET_B"))
            given_ports.setdefault(root, set()).add(port)

    references = {}
    for root, resets in spare_resets.items():
        given = given_ports.get(root, set())
        if root in reset_roots:
            references[root] = reset_roots[root].most_common(1)[0][0]
        elif len(given) == 1 and next(iter(given)) in layout.ports:
            references[root] = (("PIN", next(iter(given))), False)
        elif len(resets) == 1:
            reset = next(iter(resets))
            if reset[0][0] == "PIN" or layout.master(reset[0][0]) not in sequential:
                references[root] = reset

    clock_faults, reset_faults, enable_faults, data_faults, chain_misses = [], [], [], [], []
    for index, name, component in flops:
        instance = instances.get(index, {"ports": {}})
        cell = expected.get(index, {}).get(name)
        clock_port = cell[1].get("CLK") if cell else None
        wanted = instance["ports"].get(clock_port) if clock_port else None
        root, gates = layout.clock_root(component)
        if wanted is None or wanted not in layout.ports:
            clock_faults.append(f"{component}: the RTL gives no level clock port for CLK ({wanted})")
        elif root != wanted or gates:
            clock_faults.append(f"{component} CLK comes from {root}" + (f" through gate {gates[0]}" if gates else "")
                                + f", not from {wanted} without a gate")

        reset = layout.source(component, "RESET_B")
        usual = references.get(root)
        if reset[0] is None:
            reset_faults.append(f"{component} RESET_B has no single driver")
        elif is_tie(reset[0]):
            reset_faults.append(f"{component} RESET_B is tied by {reset[0][0]}")
        elif reset != usual:
            reset_faults.append(f"{component} RESET_B comes from {named(reset)}, "
                                f"the level's reset of {root} from {named(usual) if usual else 'nothing'}")

        source, inverted = layout.source(component, "SCE")
        if source != ("PIN", enable) or inverted:
            shown = named((source, inverted)) if source else "no single driver"
            enable_faults.append(f"{component} SCE comes from {shown}, not from port {enable}")

        if (component, "D") not in used and tie_of(layout, index, layout.net_of.get((component, "D"))) is None:
            data_faults.append(f"{component} D is not on its own cluster's tie")

        chain = member.get(component)
        targets, others = layout.scan_targets(layout.net_of.get((component, "Q")))
        if chain is None:
            chain_misses.append(f"{component} is in no chain traced from a scan input")
        elif chain[1] != root:
            chain_misses.append(f"{component} on {root} is in chain {chain[0]} of {chain[1]}")
        if (others and (component, "Q") not in used) or len(targets) != 1:
            shown = " ".join(f"{c}/{p}" for c, p in (others or targets)[:3])
            chain_misses.append(f"{component} Q reaches {len(targets)} scan inputs or ports"
                                + (f" and other loads such as {shown}" if others else ""))

    roots = sorted({str(root) for root, _ in (layout.clock_root(c) for _, _, c in flops)})
    report.check("flop clocks", clock_faults, f"{len(flops)} spare flops on {' '.join(roots)}, no clock gate")
    shown = "; ".join(f"{root}: {named(reference)}" for root, reference in
                      sorted(references.items(), key=lambda item: str(item[0])))
    report.check("flop resets", reset_faults, f"the level's reset of their clock ({shown})")
    report.check("flop scan enables", enable_faults, f"port {enable}")
    report.check("flop data tied", data_faults, "D on its own cluster's tie, unless the patch uses it")
    report.check("flops in chains", chain_misses, "SCD and Q in a chain of their own clock")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="flu_lane or flu_top")
    parser.add_argument("--def", dest="layout", required=True, help="the level's routed DEF")
    parser.add_argument("--rtl", required=True, help="the level's RTL, which instances the clusters")
    parser.add_argument("--cluster", required=True, help="RTL of the cluster")
    parser.add_argument("--flow", required=True, help="folder of the flow's settings")
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of blocks in the level")
    parser.add_argument("--patched", help="synthesized netlist of a metal-only patch, whose spare pins are used")
    parser.add_argument("--netlist", help="the layout's netlist, with --patched")
    parser.add_argument("--liberty", nargs="*", default=[], help="libraries of both netlists, with --patched")
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1 input held, with --patched")
    arguments = parser.parse_args()

    report = Report(arguments.level)
    try:
        masters = read_directions(KIT_LEFS + arguments.lef)
        sequential = read_sequential(CELL_LIB)
        settings = read_settings(os.path.join(arguments.flow, arguments.level + ".tcl"))
        defaults, cluster_cells = read_cluster(arguments.cluster)
        instances = read_instances(arguments.rtl)
        if not instances:
            raise Unreadable(f"{arguments.rtl}: no instance of {CLUSTER_MODULE}")
        layout = Layout(arguments.layout, masters)
        used = set()
        if arguments.patched:
            if not arguments.netlist or not arguments.liberty:
                raise Unreadable("--patched needs --netlist and --liberty")
            cells = read_liberty(arguments.liberty)
            constants = {name: int(value) for name, _, value in
                         (item.partition("=") for item in arguments.constant)}
            patched = Design(arguments.patched, cells)
            netlist = Design(arguments.netlist, cells)
            patched.values = Evaluator(patched, constants=constants)
            netlist.values = Evaluator(netlist, constants=constants)
            used, faults = patch_pins(patched, netlist)
            if not used:
                faults.append("the patch uses no spare pin")
            report.check("patched pins", faults, f"{len(used)} spare pins used as the patch gives them")
        check_level(report, arguments.level, layout, instances, defaults, cluster_cells,
                    settings, sequential, masters, used)
    except (Unreadable, NetlistError, OSError, KeyError, ValueError) as error:
        report.check("inputs", [f"{type(error).__name__}: {error}"], "cannot be read")

    print(f"check_spares {arguments.level}: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
