#!/usr/bin/env python3
# ============================================================================
# crossings_tracks.py : wires against tracks at the top's narrow places
# ============================================================================
import re
import sys

# ----------------------------------------------------------------------------
# Layout reading
# ----------------------------------------------------------------------------
def read_lane_pins(lef_path):
    pins = {}
    size = None
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
            elif words[0] == "RECT" and name and name not in pins:
                x0, y0, x1, y1 = map(float, words[-5:-1]) if words[-1] == ";" else map(float, words[-4:])
                pins[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if size is None or not pins:
        sys.exit("crossings_tracks: no size or pins in " + lef_path)
    return size, pins


def read_def(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    places = {}
    orients = {}
    masters = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        places[name] = (float(x) / units, float(y) / units)
        orients[name] = orient
        masters[name] = master
    ports = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        match = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", block)
        if match:
            ports[name] = (float(match.group(1)) / units, float(match.group(2)) / units)
    nets = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";\n")[:-1]:
        pairs = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
        if pairs:
            nets.append(pairs)
    return die, places, orients, masters, ports, nets

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
def main():
    def_path, lef_path = sys.argv[1], sys.argv[2]
    (lane_w, lane_h), lane_pins = read_lane_pins(lef_path)
    die, places, orients, masters, ports, nets = read_def(def_path)

    def point(inst, pin):
        if inst == "PIN":
            return ports.get(pin)
        if inst not in places:
            return None
        x, y = places[inst]
        if masters[inst] == "flu_lane" and pin in lane_pins:
            px, py = lane_pins[pin]
            if orients[inst] == "FS":
                py = lane_h - py
            return (x + px, y + py)
        return (x, y)

    lanes = {name: places[name] for name in places if masters[name] == "flu_lane"}
    if len(lanes) != 4:
        sys.exit("crossings_tracks: expected four lanes, found %d" % len(lanes))
    row_top = lanes["u_lane0"][1] + lane_h
    band_top = lanes["u_lane3"][1]
    corner_x = 0.6 * die[2]
    corner_y = 0.5 * die[3]
    channel_x0 = lanes["u_lane0"][0] + lane_w
    channel_x1 = lanes["u_lane1"][0]

    # place, cut (axis, at, low, high), pitch, layers
    cuts = [
        ("Band east of u_lane0 and u_lane3", ("x", channel_x0 + (channel_x1 - channel_x0) / 2, row_top, band_top), 0.42, 2),
        ("Corridor at the blocked corner", ("x", corner_x, row_top, corner_y), 0.42, 2),
        ("Channel between u_lane0 and u_lane1", ("y", lane_h / 2 + lanes["u_lane0"][1], channel_x0, channel_x1), 0.48, 2),
    ]
    print("%-40s %7s %7s %6s" % ("Place", "Wires", "Tracks", "Use"))
    for name, (axis, at, low, high), pitch, layers in cuts:
        wires = 0
        for pairs in nets:
            points = [p for p in (point(i, n) for i, n in pairs) if p]
            if len(points) < 2:
                continue
            along = 0 if axis == "x" else 1
            across = 1 - along
            below = [p for p in points if p[along] < at]
            above = [p for p in points if p[along] >= at]
            if not below or not above:
                continue
            span_low = min(p[across] for p in points)
            span_high = max(p[across] for p in points)
            if span_high >= low and span_low <= high:
                wires += 1
        tracks = int((high - low) / pitch) * layers
        print("%-40s %7d %7d %5.0f%%" % (name, wires, tracks, 100.0 * wires / tracks))


if __name__ == "__main__":
    main()
