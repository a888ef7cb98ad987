#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : checks of the hand-off views
# ============================================================================
"""Hand-off views of the routed unit against the routed databases."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

LEVELS = ("flu_lane", "flu_top")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
LANE_COUNT = 4

MACROS = {
    "flu_lane": {"RM_IHPSG13_1P_256x32_c2_bm_bist": 3, "RM_IHPSG13_1P_256x64_c2_bm_bist": 1},
    "flu_top": {"RM_IHPSG13_2P_256x32_c2_bm_bist": 4},
}

CLOCK_PERIODS = {
    "func": {"clk": 6.66, "pclk": 20.0},
    "shift": {"clk": 40.0, "pclk": 40.0},
}

CLOCK_GROUPS = ["top_flops", "top_fifo"] + [
    f"u_lane{lane}_{group}" for lane in range(LANE_COUNT) for group in ("flops", "tables")]

# The blocked corner is snapped down to whole sites and rows.
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# The color pins face into the blocked corner, and the abstract leaves a
# strip of it open on their layer and the one below.
COLOR_PIN = re.compile(r"color_(valid|ready|tag|rgb)\b")
STRIP_WIDTH = 20.0
STRIP_MARGIN = 10.0

TOLERANCE = 1e-3
SLACK_TOLERANCE = 5e-4
SLACK_FIGURES = 14


class Failure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Failure(message)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def run(self, name, check, *arguments):
        try:
            detail = check(*arguments)
        except Failure as failure:
            self.failed += 1
            print(f"FAIL  {name}  {failure}", flush=True)
        except Exception as error:
            self.failed += 1
            print(f"FAIL  {name}  could not run: {type(error).__name__}: {error}", flush=True)
        else:
            self.passed += 1
            print(f"pass  {name}  {detail}".rstrip(), flush=True)


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def expected_views():
    views = ["gds/flu_lane.gds", "gds/flu_top.gds", "lef/flu_lane.lef", "lef/flu_top.lef",
             "netlist/flu_top.v", "netlist/flu_top_power.v",
             "clock/clock_slow.rpt", "clock/clock_typ.rpt", "clock/clock_fast.rpt"]
    for level in LEVELS:
        for corner in CORNERS:
            views.append(f"lib/{level}_{corner}.lib")
            views.append(f"spef/{level}_{corner}.spef")
    views += [f"sdc/flu_top_{mode}.sdc" for mode in MODES]
    return views


def copied_views(lane, top, flat):
    copies = {
        "gds/flu_lane.gds": os.path.join(lane, "final.gds"),
        "gds/flu_top.gds": os.path.join(top, "final.gds"),
        "lef/flu_lane.lef": os.path.join(lane, "flu_lane.lef"),
        "clock/clock_slow.rpt": os.path.join(flat, "clock_slow.rpt"),
        "clock/clock_typ.rpt": os.path.join(flat, "clock_typ.rpt"),
        "clock/clock_fast.rpt": os.path.join(flat, "clock_fast.rpt"),
    }
    for corner in CORNERS:
        copies[f"lib/flu_lane_{corner}.lib"] = os.path.join(lane, f"flu_lane_{corner}.lib")
    for corner in ("slow", "fast"):
        copies[f"spef/flu_lane_{corner}.spef"] = os.path.join(lane, f"final_{corner}.spef")
        copies[f"spef/flu_top_{corner}.spef"] = os.path.join(top, f"final_{corner}.spef")
    return copies


def digest(*paths):
    hasher = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def check_views_present(handoff):
    missing = [view for view in expected_views()
               if not os.path.isfile(os.path.join(handoff, view))
               or os.path.getsize(os.path.join(handoff, view)) == 0]
    require(not missing, f"{len(missing)} views missing or empty: {', '.join(missing)}")
    return f"{len(expected_views())} views present and non-empty"


def read_manifest(handoff):
    manifest = {}
    with open(os.path.join(handoff, "inputs.sha256")) as source:
        for line in source:
            match = re.fullmatch(r"([0-9a-f]{64})\s+\*?(.+)", line.strip())
            require(match, f"line of inputs.sha256 not understood: {line.strip()}")
            manifest[os.path.normpath(match.group(2))] = match.group(1)
    require(manifest, "inputs.sha256 lists no input")
    return manifest


def check_inputs_unchanged(handoff):
    manifest = read_manifest(handoff)
    changed = [path for path, value in manifest.items()
               if not os.path.isfile(path) or digest(path) != value]
    require(not changed, f"rewritten since the hand-off began: {', '.join(changed)}")
    return f"{len(manifest)} routed inputs unchanged since the hand-off began"


def check_copies(handoff, lane, top, flat):
    manifest = read_manifest(handoff)
    copies = copied_views(lane, top, flat)
    differing = []
    for view, source in copies.items():
        source = os.path.normpath(source)
        require(source in manifest, f"{source} is not in inputs.sha256")
        if digest(os.path.join(handoff, view)) != manifest[source]:
            differing.append(view)
    netlist = [os.path.join(lane, "final.v"), os.path.join(top, "final.v")]
    if digest(os.path.join(handoff, "netlist/flu_top.v")) != digest(*netlist):
        differing.append("netlist/flu_top.v")
    require(not differing, f"differ from their routed sources: {', '.join(differing)}")
    return f"{len(copies) + 1} views equal to the routed files they were copied from"


# ----------------------------------------------------------------------------
# Freshness
# ----------------------------------------------------------------------------
# The flow writes beside each result a record of its own: the input record
# that built it, followed by the result's hashes. A result is current when
# its input record has not changed since, the result still has its hash and
# the routed files that it was made from still have theirs. Other inputs
# changed since then (scripts, kit views) are named, since the result stays
# that of the routed files.
def hash_lines(text, path, settings):
    hashes = {}
    lines = text.splitlines()
    folder = os.path.realpath(os.path.dirname(path))
    for number, line in enumerate(lines):
        match = re.fullmatch(r"([0-9a-f]{64})\s+\*?(\S+)", line.strip())
        if match:
            hashes[recorded_path(match.group(2), folder)] = match.group(1)
        else:
            require(settings and number == len(lines) - 1, f"{path}: line not understood: {line.strip()[:80]}")
    return hashes


def recorded_path(name, folder):
    """A record names files from the root of the checkout that wrote it. A
    file in the record's own folder is found from there, since a release
    rebuilt in another checkout wrote its records from that checkout's
    root."""
    if os.path.isabs(name):
        return os.path.realpath(name)
    parent = os.path.dirname(os.path.normpath(name))
    if parent and folder.endswith(os.sep + parent):
        return os.path.realpath(os.path.join(folder[:-len(parent)], name))
    return os.path.realpath(name)


def check_built(results, record, routed):
    result = results[0]
    built = result + ".built"
    with open(record) as source:
        inputs = source.read()
    with open(built) as source:
        text = source.read()
    require(inputs.strip(), f"{record} is empty")
    require(text.startswith(inputs), f"{record} changed after {result} was made from it")
    recorded = hash_lines(inputs, record, True)
    outputs = hash_lines(text[len(inputs):], built, False)
    absent = [path for path in results if os.path.realpath(path) not in outputs]
    require(not absent, f"{built} gives no hash of {', '.join(absent)}")
    differing = [path for path, value in outputs.items() if not os.path.isfile(path) or digest(path) != value]
    require(not differing, f"changed after {built} was written: {', '.join(differing)}")
    for path in routed:
        require(os.path.realpath(path) in recorded, f"{record} gives no hash of {path}")
        require(digest(path) == recorded[os.path.realpath(path)],
                f"{path} changed after {result} was made from it")
    routed = {os.path.realpath(path) for path in routed}
    return [path for path, value in recorded.items()
            if path not in routed and (not os.path.isfile(path) or digest(path) != value)]


def changed_note(changed):
    return f", changed since: {', '.join(sorted(changed))}" if changed else ""


def check_lane_views_current(lane):
    record = os.path.join(lane, "views.inputs")
    database = os.path.join(lane, "final.def")
    changed = set()
    for corner in CORNERS:
        views = [os.path.join(lane, f"flu_lane_{corner}.lib")]
        if corner == "slow":
            views.append(os.path.join(lane, "flu_lane.lef"))
        changed.update(check_built(views, record, [database]))
    return f"{len(CORNERS)} views and the abstract made from the routed lane's {database}{changed_note(changed)}"


def check_gds_current(lane, top):
    lane_gds = os.path.join(lane, "final.gds")
    changed = set(check_built([lane_gds], os.path.join(lane, "gds.inputs"), [os.path.join(lane, "final.def")]))
    changed.update(check_built([os.path.join(top, "final.gds")], os.path.join(top, "gds.inputs"),
                               [os.path.join(top, "final.def"), lane_gds]))
    return f"each GDS streamed from its DEF as it stands, the top with the lane's GDS{changed_note(changed)}"


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
_layouts = {}


def read_gds(path):
    if path not in _layouts:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(path)
        _layouts[path] = layout
    return _layouts[path]


def placements(layout, top_index, cell_index, known):
    if cell_index == top_index:
        return 1
    if cell_index not in known:
        total = 0
        for parent in layout.cell(cell_index).each_parent_inst():
            count = parent.child_inst().cell_inst.size()
            total += count * placements(layout, top_index, parent.parent_cell_index(), known)
        known[cell_index] = total
    return known[cell_index]


def macro_counts(layout, top_cell):
    known = {}
    counts = {}
    for names in MACROS.values():
        for name in names:
            cell = layout.cell(name)
            counts[name] = 0 if cell is None else placements(layout, top_cell.cell_index(),
                                                              cell.cell_index(), known)
    return counts


def empty_children(layout, cell):
    empty = []
    for index in cell.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() or child.is_ghost_cell():
            empty.append(child.name)
    return sorted(empty)


def cell_signature(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = count
    children = Counter()
    for index in cell.each_child_cell():
        child = layout.cell(index)
        name = re.sub(r"\$\d+$", "", child.name)
        for parent in child.each_parent_inst():
            if parent.parent_cell_index() == cell.cell_index():
                children[name] += parent.child_inst().cell_inst.size()
    box = cell.bbox()
    return (box.left, box.bottom, box.right, box.top), shapes, children


def check_lane_gds(handoff):
    layout = read_gds(os.path.join(handoff, "gds/flu_lane.gds"))
    names = [cell.name for cell in layout.top_cells()]
    require(names == ["flu_lane"], f"top cells {names}, expected ['flu_lane']")
    top_cell = layout.cell("flu_lane")
    counts = macro_counts(layout, top_cell)
    expected = {name: 0 for name in counts}
    expected.update(MACROS["flu_lane"])
    require(counts == expected, f"macros {counts}, expected {expected}")
    empty = empty_children(layout, top_cell)
    require(not empty, f"{len(empty)} placed cells without layout, such as {empty[:5]}")
    return f"top cell flu_lane, {sum(counts.values())} macros ({format_counts(counts)})"


def check_top_gds(handoff):
    layout = read_gds(os.path.join(handoff, "gds/flu_top.gds"))
    names = [cell.name for cell in layout.top_cells()]
    require(names == ["flu_top"], f"top cells {names}, expected ['flu_top']")
    top_cell = layout.cell("flu_top")
    lane_cell = layout.cell("flu_lane")
    require(lane_cell is not None, "no flu_lane cell")
    lanes = placements(layout, top_cell.cell_index(), lane_cell.cell_index(), {})
    require(lanes == LANE_COUNT, f"{lanes} lanes placed, expected {LANE_COUNT}")
    counts = macro_counts(layout, top_cell)
    expected = dict(MACROS["flu_top"])
    for name, count in MACROS["flu_lane"].items():
        expected[name] = expected.get(name, 0) + LANE_COUNT * count
    require(counts == expected, f"macros {counts}, expected {expected}")
    for cell in (top_cell, lane_cell):
        empty = empty_children(layout, cell)
        require(not empty, f"{len(empty)} cells placed in {cell.name} without layout, such as {empty[:5]}")
    return f"top cell flu_top, {lanes} lanes, {sum(counts.values())} macros ({format_counts(counts)})"


# The lane cell inside the top's GDS must be the lane's own GDS: the same
# outline, the same shapes on every layer and the same placed cells. Via
# cells that share a name with the top's own are renamed with a $N suffix
# by the merge, so the suffix is dropped before the cells are counted.
def check_top_gds_lane(handoff):
    top_layout = read_gds(os.path.join(handoff, "gds/flu_top.gds"))
    lane_layout = read_gds(os.path.join(handoff, "gds/flu_lane.gds"))
    inside = cell_signature(top_layout, top_layout.cell("flu_lane"))
    own = cell_signature(lane_layout, lane_layout.cell("flu_lane"))
    for part, label in enumerate(("outline", "shapes by layer", "placed cells")):
        require(inside[part] == own[part], f"the top's flu_lane differs from the lane's GDS in its {label}")
    return (f"flu_lane in the top equals the lane's GDS: {sum(own[1].values())} shapes, "
            f"{sum(own[2].values())} placed cells")


def format_counts(counts):
    return ", ".join(f"{count} {name}" for name, count in sorted(counts.items()) if count)


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    section = None
    pin = None
    layer = None
    with open(path) as source:
        for line in source:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                require(macro["name"] is None, f"{path} holds more than one macro")
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                section, pin = "pin", words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif key == "USE" and section == "pin":
                macro["pins"][pin]["use"] = words[1]
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)]
                require(len(values) == 4, f"RECT not understood in {path}: {line.strip()}")
                if section == "pin":
                    macro["pins"][pin]["rects"].append((layer, tuple(values)))
                elif section == "obs":
                    macro["obs"].setdefault(layer, []).append(tuple(values))
            elif key == "END":
                if section == "pin" and words[1:2] == [pin]:
                    section = None
                elif section == "obs" and len(words) == 1:
                    section = None
    require(macro["name"] and macro["size"], f"{path} holds no macro with a size")
    return macro


def routing_layers(tech_lef):
    layers = []
    layer = None
    with open(tech_lef) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and layer:
                layers.append(layer)
    require(layers, f"no routing layer in {tech_lef}")
    return layers


def read_def_head(path):
    units = None
    die = None
    placement = []
    components = None
    with open(path) as source:
        in_blockages = False
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                components = int(line.split()[1])
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages and line.split()[:2] == ["-", "PLACEMENT"]:
                placement.append([float(value) for value in re.findall(r"-?\d+", line)])
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                break
    require(units and die and len(die) == 4 and components is not None,
            f"{path}: units, die area or component count not found")
    return {
        "die": tuple(value / units for value in die),
        "components": components,
        "placement": [tuple(value / units for value in box) for box in placement if len(box) == 4],
    }


# DEF orientations as maps of a pin shape's corner about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path, wanted):
    units = None
    pins = {}
    with open(path) as source:
        in_pins = False
        statement = ""
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                name = statement.split()[1]
                if wanted(name):
                    pins[name] = pin_shapes(path, statement, units)
                statement = ""
    require(units, f"{path}: units not found")
    require(pins, f"{path}: no matching pin in its PINS section")
    return pins


def pin_shapes(path, statement, units):
    shapes = []
    for port in statement.split("+ PORT")[1:]:
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        require(layers and len(places) == 1 and places[0][2] in ORIENTATIONS,
                f"{path}: pin not understood: {statement.strip()[:80]}")
        x, y, orientation = int(places[0][0]), int(places[0][1]), places[0][2]
        for layer, *corners in layers:
            first = ORIENTATIONS[orientation](int(corners[0]), int(corners[1]))
            second = ORIENTATIONS[orientation](int(corners[2]), int(corners[3]))
            shapes.append((layer, ((x + min(first[0], second[0])) / units, (y + min(first[1], second[1])) / units,
                                   (x + max(first[0], second[0])) / units, (y + max(first[1], second[1])) / units)))
    require(shapes, f"{path}: pin without a port: {statement.strip()[:80]}")
    return shapes


def subtract(box, hole):
    left, bottom, right, top = box
    if hole[2] <= left or hole[0] >= right or hole[3] <= bottom or hole[1] >= top:
        return [box]
    inner_left, inner_right = max(left, hole[0]), min(right, hole[2])
    pieces = [(left, bottom, hole[0], top), (hole[2], bottom, right, top),
              (inner_left, bottom, inner_right, hole[1]), (inner_left, hole[3], inner_right, top)]
    return [piece for piece in pieces if piece[2] > piece[0] + TOLERANCE and piece[3] > piece[1] + TOLERANCE]


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > TOLERANCE
            and min(first[3], second[3]) - max(first[1], second[1]) > TOLERANCE)


def covered(rects, box):
    left, bottom, right, top = box
    inside = [(max(r[0], left), max(r[1], bottom), min(r[2], right), min(r[3], top)) for r in rects]
    inside = [r for r in inside if r[2] > r[0] and r[3] > r[1]]
    xs = sorted({left, right} | {r[0] for r in inside} | {r[2] for r in inside})
    ys = sorted({bottom, top} | {r[1] for r in inside} | {r[3] for r in inside})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in inside):
                return False
    return True


def chip_setting(chip_tcl, name):
    with open(chip_tcl) as source:
        match = re.search(rf"^\s*set\s+{name}\s+([0-9.]+)", source.read(), re.M)
    require(match, f"{name} not found in {chip_tcl}")
    return float(match.group(1))


def signal_ports(netlist_path, module):
    modules = read_netlist(netlist_path)
    require(module in modules, f"module {module} not in {netlist_path}")
    return modules[module]["ports"]


def check_lane_lef(handoff, lane):
    macro = read_lef(os.path.join(handoff, "lef/flu_lane.lef"))
    require(macro["name"] == "flu_lane", f"macro {macro['name']}, expected flu_lane")
    die = read_def_head(os.path.join(lane, "final.def"))["die"]
    require(abs(macro["size"][0] - die[2]) < TOLERANCE and abs(macro["size"][1] - die[3]) < TOLERANCE,
            f"size {macro['size']} differs from the routed die {die[2:]}")
    ports = signal_ports(os.path.join(lane, "final.v"), "flu_lane")
    check_pin_names(macro, ports)
    return f"flu_lane {macro['size'][0]:.2f} x {macro['size'][1]:.2f} um, {len(ports)} signal pins and supplies"


def check_pin_names(macro, ports):
    signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {pin["use"] for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    require(signals == set(ports),
            f"pins differ from the netlist's ports: {len(signals - set(ports))} extra, "
            f"{len(set(ports) - signals)} missing, such as {sorted(signals ^ set(ports))[:3]}")
    require(supplies == {"POWER", "GROUND"}, f"supply pins {sorted(supplies)}, expected power and ground")
    empty = [name for name, pin in macro["pins"].items() if not pin["rects"]]
    require(not empty, f"pins without a shape: {empty[:5]}")


def corner_box(top, chip_tcl):
    head = read_def_head(os.path.join(top, "final.def"))
    width, height = head["die"][2], head["die"][3]
    corners = [box for box in head["placement"]
               if abs(box[2] - width) < TOLERANCE and abs(box[3] - height) < TOLERANCE]
    require(len(corners) == 1, f"{len(corners)} placement blockages at the die's north-east corner")
    box = corners[0]
    x_expected = width * (1.0 - chip_setting(chip_tcl, "corner_width"))
    y_expected = height * (1.0 - chip_setting(chip_tcl, "corner_height"))
    require(x_expected - SITE_WIDTH - TOLERANCE <= box[0] <= x_expected + TOLERANCE
            and y_expected - ROW_HEIGHT - TOLERANCE <= box[1] <= y_expected + TOLERANCE,
            f"blocked corner from ({box[0]}, {box[1]}) is not at ({x_expected:.2f}, {y_expected:.2f})")
    return head, box


def on_outline(rect, width, height, notch):
    left, bottom, right, top = rect
    notch_x, notch_y = notch[0], notch[1]
    return (left <= TOLERANCE
            or bottom <= TOLERANCE
            or (right >= width - TOLERANCE and top <= notch_y + TOLERANCE)
            or (top >= height - TOLERANCE and right <= notch_x + TOLERANCE)
            or (abs(right - notch_x) <= TOLERANCE and bottom >= notch_y - TOLERANCE)
            or (abs(top - notch_y) <= TOLERANCE and left >= notch_x - TOLERANCE))


def check_top_lef(handoff, top, tech_lef, chip_tcl):
    macro = read_lef(os.path.join(handoff, "lef/flu_top.lef"))
    require(macro["name"] == "flu_top", f"macro {macro['name']}, expected flu_top")
    head, notch = corner_box(top, chip_tcl)
    width, height = head["die"][2], head["die"][3]
    require(abs(macro["size"][0] - width) < TOLERANCE and abs(macro["size"][1] - height) < TOLERANCE,
            f"size {macro['size']} differs from the routed die ({width}, {height})")

    layers = routing_layers(tech_lef)
    strip, strip_layers, _ = access_strip(top, notch, layers)
    outline = (0.0, 0.0, width, height)
    open_layers = [layer for layer in layers
                   if not all(covered(macro["obs"].get(layer, []), piece) for piece in subtract(outline, notch))]
    require(not open_layers, f"the top's own area not obstructed on {', '.join(open_layers)}")
    open_layers = [layer for layer in layers
                   if not all(covered(macro["obs"].get(layer, []), piece)
                              for piece in (subtract(notch, strip) if layer in strip_layers else [notch]))]
    require(not open_layers, f"blocked corner not obstructed on {', '.join(open_layers)}")

    ports = signal_ports(os.path.join(top, "final.v"), "flu_top")
    check_pin_names(macro, ports)
    inside = [name for name, pin in macro["pins"].items()
              if pin["use"] not in ("POWER", "GROUND")
              and not any(on_outline(rect, width, height, notch) for layer, rect in pin["rects"])]
    require(not inside, f"{len(inside)} pins off the die's edges, such as {inside[:5]}")
    on_notch = sum(1 for pin in macro["pins"].values()
                   if any(abs(rect[2] - notch[0]) <= TOLERANCE for layer, rect in pin["rects"]))
    return (f"flu_top {width:.2f} x {height:.2f} um, corner from ({notch[0]:.2f}, {notch[1]:.2f}) "
            f"obstructed on {len(layers)} routing layers but the pin-access strip on {' and '.join(strip_layers)}, "
            f"{len(ports)} signal pins on the edges ({on_notch} on the corner's west edge)")


# The strip is taken from the routed color pins, not from the abstract, so
# that a pin moved in the abstract alone is found.
def access_strip(top, notch, layers):
    pins = read_def_pins(os.path.join(top, "final.def"), lambda name: COLOR_PIN.match(name))
    shapes = [shape for name in pins for shape in pins[name]]
    pin_layers = sorted({layer for layer, rect in shapes})
    require(len(pin_layers) == 1 and pin_layers[0] in layers[1:],
            f"the routed color pins stand on {', '.join(pin_layers)}, expected one routing layer above the first")
    off_edge = sorted(name for name in pins if any(abs(rect[2] - notch[0]) > TOLERANCE for layer, rect in pins[name]))
    require(not off_edge, f"{len(off_edge)} routed color pins do not end on the corner's west edge, such as {off_edge[:3]}")
    index = layers.index(pin_layers[0])
    strip = (notch[0], min(rect[1] for layer, rect in shapes) - STRIP_MARGIN,
             notch[0] + STRIP_WIDTH, max(rect[3] for layer, rect in shapes) + STRIP_MARGIN)
    require(notch[1] <= strip[1] and strip[3] <= notch[3], f"strip {strip} leaves the blocked corner")
    return strip, layers[index - 1:index + 1], sorted(pins)


def check_top_lef_strip(handoff, top, tech_lef, chip_tcl):
    macro = read_lef(os.path.join(handoff, "lef/flu_top.lef"))
    _, notch = corner_box(top, chip_tcl)
    layers = routing_layers(tech_lef)
    strip, strip_layers, colors = access_strip(top, notch, layers)
    for layer in strip_layers:
        blocking = [rect for rect in macro["obs"].get(layer, []) if overlap(rect, strip)]
        if blocking:
            raise Failure(f"pin-access strip obstructed on {layer} by {blocking[0]}")

    missing = [name for name in colors if name not in macro["pins"]]
    require(not missing, f"{len(missing)} color pins missing from the abstract, such as {missing[:3]}")
    apart = []
    for name in colors:
        touching = [rect for layer, rect in macro["pins"][name]["rects"]
                    if layer in strip_layers
                    and rect[0] <= strip[2] + TOLERANCE and rect[2] >= strip[0] - TOLERANCE
                    and rect[1] >= strip[1] - TOLERANCE and rect[3] <= strip[3] + TOLERANCE]
        if not touching:
            apart.append(name)
    require(not apart, f"color pins not touching the pin-access strip: {len(apart)}, such as {apart[:3]}")
    return (f"strip x {strip[0]:.2f} to {strip[2]:.2f}, y {strip[1]:.2f} to {strip[3]:.2f} um open on "
            f"{' and '.join(strip_layers)}, {len(colors)} color pins on its west edge")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}
_netlists = {}


def read_netlist(path):
    if path in _netlists:
        return _netlists[path]
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        name = match.group(1)
        require(name not in modules, f"module {name} defined twice in {path}")
        ports = []
        masters = Counter()
        for statement in match.group(3).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in DECLARATIONS:
                if words[0] in ("input", "output", "inout"):
                    ports += expand_ports(" ".join(words[1:]))
                continue
            require(len(words) >= 2, f"statement not understood in {path}: {statement.strip()[:60]}")
            masters[words[0]] += 1
        modules[name] = {"ports": ports, "masters": masters}
    require(modules, f"no module in {path}")
    _netlists[path] = modules
    return modules


def expand_ports(declaration):
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
    names = [name.strip() for name in (match.group(3) if match else declaration).split(",")]
    if not match:
        return names
    high, low = int(match.group(1)), int(match.group(2))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]


def leaf_counts(modules, name, known=None):
    known = {} if known is None else known
    if name not in known:
        total = Counter()
        for master, count in modules[name]["masters"].items():
            if master in modules:
                for leaf, number in leaf_counts(modules, master, known).items():
                    total[leaf] += count * number
            else:
                total[master] += count
        known[name] = total
    return known[name]


def expected_leaves(lane, top):
    top_module = read_netlist(os.path.join(top, "final.v"))["flu_top"]
    lane_module = read_netlist(os.path.join(lane, "final.v"))["flu_lane"]
    lanes = top_module["masters"]["flu_lane"]
    require(lanes == LANE_COUNT, f"the routed top holds {lanes} lanes, expected {LANE_COUNT}")
    expected = Counter({master: count for master, count in top_module["masters"].items()
                        if master != "flu_lane"})
    for master, count in lane_module["masters"].items():
        expected[master] += lanes * count
    components = (read_def_head(os.path.join(top, "final.def"))["components"] - lanes
                  + lanes * read_def_head(os.path.join(lane, "final.def"))["components"])
    require(sum(expected.values()) == components,
            f"the routed netlists hold {sum(expected.values())} cells, their DEFs {components}")
    return expected


def check_flat_netlist(handoff, lane, top, view, power):
    modules = read_netlist(os.path.join(handoff, view))
    require(sorted(modules) == ["flu_lane", "flu_top"], f"modules {sorted(modules)}, expected flu_lane and flu_top")
    lanes = modules["flu_top"]["masters"]["flu_lane"]
    require(lanes == LANE_COUNT, f"{lanes} lane instances, expected {LANE_COUNT}")
    found = leaf_counts(modules, "flu_top")
    expected = expected_leaves(lane, top)
    if found != expected:
        differing = sorted(set(found) | set(expected), key=lambda master: -abs(found[master] - expected[master]))
        raise Failure(f"{sum(found.values())} cells against {sum(expected.values())} in the routed levels, "
                      f"such as {differing[0]} {found[differing[0]]} against {expected[differing[0]]}")
    macros = sum(found[master] for names in MACROS.values() for master in names)
    expected_macros = sum(MACROS["flu_top"].values()) + LANE_COUNT * sum(MACROS["flu_lane"].values())
    require(macros == expected_macros, f"{macros} macros, expected {expected_macros}")
    for name, level in (("flu_top", top), ("flu_lane", lane)):
        reference = set(read_netlist(os.path.join(level, "final.v"))[name]["ports"])
        ports = set(modules[name]["ports"])
        if power:
            require({"VDD", "VSS"} <= ports, f"{name} has no VDD and VSS ports")
            ports -= {"VDD", "VSS"}
        require(ports == reference, f"the ports of {name} differ from the routed netlist's")
    return f"{sum(found.values())} cells of {len(found)} types, {macros} macros, as in the routed levels and their DEFs"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
STA_SCRIPT = """\
if {[catch {read_liberty $::env(HANDOFF_LIBERTY)} message]} {
  puts "ERROR $message"
  exit 1
}
puts "CELLS [llength [get_lib_cells -quiet */$::env(HANDOFF_CELL)]]"
exit 0
"""


def check_liberty_reads(handoff, level, corner, sta):
    path = os.path.join(handoff, f"lib/{level}_{corner}.lib")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(STA_SCRIPT)
    try:
        environment = dict(os.environ, HANDOFF_LIBERTY=path, HANDOFF_CELL=level)
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", script.name], env=environment,
                                capture_output=True, text=True, timeout=300)
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    errors = [line for line in output.splitlines() if "ERROR" in line or "Error" in line]
    require(result.returncode == 0 and not errors, f"timer could not read it: {' '.join(errors)[:200]}")
    match = re.search(r"^CELLS (\d+)$", output, re.M)
    require(match and int(match.group(1)) == 1, f"cell {level} not found after reading")
    warnings = sum(1 for line in output.splitlines() if line.startswith("Warning"))
    return f"read by the timer, cell {level}, {warnings} warnings"


def liberty_summary(path):
    with open(path) as source:
        text = source.read()
    library = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([-0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
    require(library and voltage and temperature, f"{path}: library name, voltage or temperature not found")
    delays = []
    for group in re.finditer(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
        for values in re.findall(r"values\s*\((.*?)\)", group.group(1), re.S):
            delays += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values)]
    require(delays, f"{path}: no cell delay table")
    return library.group(1), float(voltage.group(1)), float(temperature.group(1)), sum(delays) / len(delays)


# Each view must carry its own corner: the operating point in its name, and
# delays ordered fast, typical, slow.
def check_liberty_corners(handoff, level):
    means = {}
    for corner in CORNERS:
        path = os.path.join(handoff, f"lib/{level}_{corner}.lib")
        library, voltage, temperature, mean = liberty_summary(path)
        match = re.fullmatch(rf"{level}_{corner}_(\d+)p(\d+)V_(m?)(\d+)C", library)
        require(match, f"library {library} in {path} does not name the {corner} corner")
        named_voltage = float(f"{match.group(1)}.{match.group(2)}")
        named_temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
        require(abs(voltage - named_voltage) < TOLERANCE and abs(temperature - named_temperature) < TOLERANCE,
                f"{library} is characterized at {voltage} V, {temperature} C")
        means[corner] = mean
    require(means["fast"] < means["typ"] < means["slow"],
            "mean cell delays not ordered fast, typical, slow: "
            + ", ".join(f"{corner} {mean:.4f}" for corner, mean in means.items()))
    return "mean cell delay " + ", ".join(f"{corner} {mean:.4f} ns" for corner, mean in means.items())


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def rc_scales(flow):
    with open(os.path.join(flow, "corners.tcl")) as source:
        match = re.search(r"^\s*set\s+rc_scale\s+\{([^}]*)\}", source.read(), re.M)
    require(match, "rc_scale not found in corners.tcl")
    words = match.group(1).split()
    return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}


def spef_header(path):
    header = {}
    with open(path) as source:
        for number, line in enumerate(source):
            match = re.match(r"\*(DESIGN|C_UNIT)\s+(.*)", line)
            if match:
                header[match.group(1)] = match.group(2).strip()
            if number > 100 or line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
    return header


def check_spef(handoff, level, flow):
    scales = rc_scales(flow)
    found = []
    for corner in CORNERS:
        path = os.path.join(handoff, f"spef/{level}_{corner}.spef")
        header = spef_header(path)
        require(header.get("DESIGN", "").strip('"') == level, f"{path}: design {header.get('DESIGN')}")
        unit = re.fullmatch(r"([0-9.]+)\s+PF", header.get("C_UNIT", ""))
        require(unit and abs(float(unit.group(1)) - scales[corner]) < TOLERANCE,
                f"{path}: capacitance unit {header.get('C_UNIT')}, expected {scales[corner]} PF")
        found.append(f"{corner} {unit.group(1)} PF")
    return "capacitance units " + ", ".join(found)


def check_typical_spef(handoff, routed, level):
    nominal = os.path.join(routed, "final.spef")
    typical = os.path.join(handoff, f"spef/{level}_typ.spef")
    differing = []
    lines = 0
    with open(nominal) as first, open(typical) as second:
        for number, (old, new) in enumerate(zip(first, second)):
            lines += 1
            if old != new:
                differing.append((number, old.strip(), new.strip()))
                require(len(differing) == 1 and old.startswith("*C_UNIT"),
                        f"line {number + 1} differs from the nominal extraction: {new.strip()[:60]}")
        require(first.read(1) == "" and second.read(1) == "", "length differs from the nominal extraction")
    require(len(differing) == 1, "no capacitance unit line scaled")
    return f"nominal extraction of {lines} lines with {differing[0][2]}"


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
ARRIVAL_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "/opt/signoff", "::env", "SIGNOFF_MODE")


def read_slack(path):
    slack = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            require(len(words) == 3, f"{path}: line not understood: {line.strip()}")
            slack[(words[0], words[1])] = float(words[2])
    require(len(slack) == SLACK_FIGURES, f"{path}: {len(slack)} figures, expected {SLACK_FIGURES}")
    return slack


def check_sdc(handoff, mode):
    path = os.path.join(handoff, f"sdc/flu_top_{mode}.sdc")
    with open(path) as source:
        text = source.read()
    sources = re.findall(r"^\s*source\b.*$", text, re.M)
    require(not sources, "sources another file: " + " ".join(sources[:1]).strip())
    leftovers = [word for word in ARRIVAL_WORDS if word in text]
    require(not leftovers, f"depends on {', '.join(leftovers)}")

    for clock, period in CLOCK_PERIODS[mode].items():
        match = re.search(rf"^create_clock -name {clock} -period ([0-9.]+)", text, re.M)
        require(match and abs(float(match.group(1)) - period) < TOLERANCE,
                f"clock {clock} period {match.group(1) if match else 'missing'}, expected {period} ns")

    delays = re.findall(r"^set_(?:input|output)_delay\s+(\S+)", text, re.M)
    require(delays, "no port delay")
    unresolved = [delay for delay in delays if not re.fullmatch(r"-?[0-9.]+", delay)]
    require(not unresolved, f"{len(unresolved)} port delays not numbers, such as {unresolved[:1]}")

    source_slack = read_slack(os.path.join(handoff, f"reports/sdc_{mode}_source.slack"))
    resolved_slack = read_slack(os.path.join(handoff, f"reports/sdc_{mode}_resolved.slack"))
    require(set(source_slack) == set(resolved_slack), "the two slack files give different figures")
    for key, value in source_slack.items():
        require(key in resolved_slack and abs(resolved_slack[key] - value) <= SLACK_TOLERANCE,
                f"{key[0]} {key[1]} {resolved_slack.get(key)} read alone against {value} from the source")
    return (f"{len(delays)} port delays as numbers, no file sourced, {len(source_slack)} slack figures "
            "alike when read alone, worst port paths "
            + ", ".join(f"{corner} setup {min(source_slack[(corner, f'{ports}_max_ns')] for ports in ('inputs', 'outputs')):.3f}"
                        f" hold {min(source_slack[(corner, f'{ports}_min_ns')] for ports in ('inputs', 'outputs')):.3f}"
                        for corner in ("slow", "fast")))


# Each mode's file is read by the plain timer beside the flat netlist and the
# kit's slow views, as at chip level, and must give no warning.
FLAT_SDC_SCRIPT = """\
foreach library $::env(HANDOFF_LIBERTIES) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
puts "HANDOFF link"
link_design flu_top
foreach {mode path} $::env(HANDOFF_SDCS) {
  puts "HANDOFF begin $mode"
  if {[catch {read_sdc $path} message]} {
    puts "HANDOFF error $message"
  }
  puts "HANDOFF end $mode [sta::worst_slack -max]"
}
exit 0
"""


def check_sdc_flat(handoff, liberties, sta):
    require(liberties, "no Liberty file given for the kit's cells and macros")
    sdcs = " ".join(f"{mode} {os.path.join(handoff, f'sdc/flu_top_{mode}.sdc')}" for mode in MODES)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(FLAT_SDC_SCRIPT)
    try:
        environment = dict(os.environ, HANDOFF_LIBERTIES=" ".join(liberties), HANDOFF_SDCS=sdcs,
                           HANDOFF_NETLIST=os.path.join(handoff, "netlist/flu_top.v"))
        result = subprocess.run([sta, "-no_init", "-no_splash", "-threads", "4", "-exit", script.name],
                                env=environment, capture_output=True, text=True, timeout=1200)
    finally:
        os.unlink(script.name)
    output = (result.stdout + result.stderr).splitlines()
    require(result.returncode == 0, f"timer ended with {result.returncode}: {' '.join(output[-3:])[:200]}")
    require("HANDOFF link" in output, "the timer did not reach the netlist: " + " ".join(output[-3:])[:200])
    section = "link"
    found = {}
    for line in output[output.index("HANDOFF link") + 1:]:
        match = re.match(r"HANDOFF (begin|end) (\S+)(?: (\S+))?$", line)
        if match and match.group(1) == "begin":
            section = match.group(2)
        elif match:
            require(re.fullmatch(r"-?[0-9.]+(e[-+]?\d+)?", match.group(3) or ""),
                    f"{section}: no slack after reading")
            found[section] = float(match.group(3))
            section = "after"
        elif re.search(r"warning|error", line, re.I):
            raise Failure(f"{section}: {line.strip()[:200]}")
    require(sorted(found) == sorted(MODES), f"modes read: {sorted(found)}")
    return ("read beside the flat netlist without a warning, setup slack without parasitics "
            + ", ".join(f"{mode} {slack:.3f} ns" for mode, slack in found.items()))


# ----------------------------------------------------------------------------
# Flat clock reports
# ----------------------------------------------------------------------------
# A report is current when every input that it lists still has the hash
# that the report gives it, and it lists the routed netlists and parasitics
# of both levels that the hand-off holds.
def check_clock_report(handoff, lane, top, corner):
    path = os.path.join(handoff, f"clock/clock_{corner}.rpt")
    with open(path) as source:
        text = source.read()
    require(re.search(rf"^Flat clock arrival on clk, {corner} corner", text, re.M),
            f"{path} is not the {corner} corner's flat clock report")
    section = re.search(r"^Inputs:\n(.*?)^\s*$", text, re.M | re.S)
    require(section, "no input list")
    inputs = []
    for line in section.group(1).splitlines():
        match = re.fullmatch(r"\s+([0-9a-f]{64})\s+(\S+)", line)
        require(match, f"input line not understood: {line.strip()[:80]}")
        inputs.append(match.groups())
    require(inputs, "no input list")
    listed = {os.path.realpath(name) for value, name in inputs}
    # The typical corner reads the nominal extraction.
    spef = "final.spef" if corner == "typ" else f"final_{corner}.spef"
    needed = [os.path.join(lane, "final.v"), os.path.join(top, "final.v"),
              os.path.join(lane, spef), os.path.join(top, spef)]
    absent = [name for name in needed if os.path.realpath(name) not in listed]
    require(not absent, f"not made from {', '.join(absent)}")
    for value, name in inputs:
        require(os.path.isfile(name), f"input {name} no longer exists")
        require(digest(name) == value, f"stale: {name} differs from the one that the report was made from")

    groups = dict(re.findall(r"^(top_\w+|u_lane\d+_\w+)\s+\d+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+$",
                             text, re.M))
    missing = [group for group in CLOCK_GROUPS if group not in groups]
    require(not missing, f"groups missing: {', '.join(missing)}")
    latest = max(groups.items(), key=lambda item: float(item[1]))
    return f"current with its {len(inputs)} inputs, {len(groups)} groups, latest {latest[0]} {float(latest[1]):.3f} ns"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--liberty", nargs="*", default=[],
                        help="the kit's slow views of cells and macros, for the flat constraint check")
    arguments = parser.parse_args()
    handoff, lane, top, flat = arguments.handoff, arguments.lane, arguments.top, arguments.flat
    chip_tcl = os.path.join(arguments.flow, "chip.tcl")

    report = Report()
    report.run("views", check_views_present, handoff)
    report.run("inputs.unchanged", check_inputs_unchanged, handoff)
    report.run("inputs.copies", check_copies, handoff, lane, top, flat)
    report.run("lane_views.current", check_lane_views_current, lane)
    report.run("gds.current", check_gds_current, lane, top)

    report.run("gds.flu_lane", check_lane_gds, handoff)
    report.run("gds.flu_top", check_top_gds, handoff)
    report.run("gds.flu_top.lane", check_top_gds_lane, handoff)

    report.run("lef.flu_lane", check_lane_lef, handoff, lane)
    report.run("lef.flu_top", check_top_lef, handoff, top, arguments.tech_lef, chip_tcl)
    report.run("lef.flu_top.strip", check_top_lef_strip, handoff, top, arguments.tech_lef, chip_tcl)

    for level in LEVELS:
        for corner in CORNERS:
            report.run(f"lib.{level}_{corner}", check_liberty_reads, handoff, level, corner, arguments.sta)
        report.run(f"lib.{level}.corners", check_liberty_corners, handoff, level)

    report.run("netlist.flat", check_flat_netlist, handoff, lane, top, "netlist/flu_top.v", False)
    report.run("netlist.power", check_flat_netlist, handoff, lane, top, "netlist/flu_top_power.v", True)

    for level, routed in (("flu_lane", lane), ("flu_top", top)):
        report.run(f"spef.{level}", check_spef, handoff, level, arguments.flow)
        report.run(f"spef.{level}_typ", check_typical_spef, handoff, routed, level)

    for mode in MODES:
        report.run(f"sdc.{mode}", check_sdc, handoff, mode)
    report.run("sdc.flat", check_sdc_flat, handoff, arguments.liberty, arguments.sta)

    for corner in CORNERS:
        report.run(f"clock.{corner}", check_clock_report, handoff, lane, top, corner)

    print(f"check_handoff: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
