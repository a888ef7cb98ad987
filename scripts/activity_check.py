#!/usr/bin/env python3
# ============================================================================
# activity_check.py : gated clock pulses against the load conditions
# ============================================================================
import argparse
import bisect
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import time

LANES = 4
TABLES = ("u_d0", "u_d1", "u_fr", "u_rr")
FIFO_SLICES = 4

# Lane pipeline, in edges after the one that loads the port registers
# (specification, section 4)
FIRST_READ_EDGE = 13
RESULT_EDGE = 19
GATE_HOLD = 26
CYCLES_PER_LIGHT = 1
MAX_LIGHTS = 8
TAG_ENTRIES = 5
COLOR_ENTRIES = 8

# A DIR_Z write keeps the light normalizer running for 27 cycles, and a core
# reset may end an access that starts up to 8 pclk cycles after its release
# (Lisbon-FLU ports and registers, sections 4 and 6.1)
NORMALIZE_CYCLES = 27
FLAG_CYCLES = 8

RUNS = (("idle", "marks"), ("core_reset", "reset"), ("workload", "marks"))
RUN_TIMEOUT = 900

# The simulator can neither limit its dump to a scope nor pause it, so each
# dump starts late and runs to the end. A marked run starts it DUMP_LEAD_NS
# before its first mark, as found by a run of the same bench without a dump,
# so that the last CTRL write before the workload's traffic is in it. The
# core reset run starts it at the fall of core reset DUMP_FROM_RESET, the
# power-on reset counted as the first.
DUMP_LEAD_NS = 20000
DUMP_FROM_RESET = 44
MIN_HELD_RESETS = 3

# Edges at rest before a marked stretch, with no fragment at the ports, the
# FIFO macros or the tables. Every pipeline effect of an earlier deal is
# over by then.
SETTLE_EDGES = 64

# Mutant bars of sign-off's function check
BARS = {"all": (26, 30), "control": (14, 20)}

# ----------------------------------------------------------------------------
# Gates and probes
# ----------------------------------------------------------------------------
FRONT_GATES = ("cross_0", "cross_1", "view_hold", "square_0", "square_1", "seed", "norm2", "axis_z",
               "newton", "aligned", "view_scaled", "scale_0", "scale_1", "scale_2", "normal",
               "out_normal", "out_view", "out_nv")

TAG_GATES = [f"g_tag_entry[{entry}].u_gate_tag_entry" for entry in range(TAG_ENTRIES)]
COLOR_GATES = [f"g_color_entry[{entry}].u_gate_color_{half}" for entry in range(COLOR_ENTRIES)
               for half in ("low", "high")]

LANE_GATES = (["u_gate_port_quat", "u_gate_port_view", "u_gate_port_tag"]
              + TAG_GATES
              + COLOR_GATES
              + ["u_gate_nv_line"]
              + [f"u_front.u_gate_{name}" for name in FRONT_GATES]
              + ["u_accum.u_gate_tag", "u_lut.u_gate_write_low", "u_lut.u_gate_write_high",
                 "u_datapath_gate"])

PATH_GATES = ("u_fifo.u_gate_input_quat", "u_fifo.u_gate_input_view_tag",
              "u_fifo.u_gate_read_quat", "u_fifo.u_gate_read_view_tag",
              "u_fifo.u_gate_skid0_quat", "u_fifo.u_gate_skid0_view_tag",
              "u_fifo.u_gate_skid1_quat", "u_fifo.u_gate_skid1_view_tag",
              "u_dealer.u_gate_bus_quat", "u_dealer.u_gate_bus_view", "u_dealer.u_gate_bus_tag",
              "u_broadcast.u_gate_bc_dir", "u_broadcast.u_gate_bc_color_high",
              "u_broadcast.u_gate_bc_color_low")

CONFIG_GATES = ("u_config.u_gate_access", "u_config.u_gate_staging", "u_config.u_gate_read_data",
                "u_config.u_light_norm.u_gate_multiplier", "u_config.u_light_norm.u_gate_accumulator")

# Top gates whose pulses follow the deals
DEAL_GATES = PATH_GATES[4:]

UNIT_PORTS = (["clk", "rst_n", "pclk", "presetn", "frag_valid", "frag_ready", "color_valid",
               "color_ready", "apb_sel", "apb_enable", "apb_write", "apb_ready", "apb_slverr",
               "scan_en", "scan_mode"]
              + [f"apb_addr[{bit}]" for bit in range(2, 14)]
              + [f"apb_wdata[{bit}]" for bit in range(4)])

LANE_PORTS = ("rst_n", "frag_valid", "frag_write", "res_valid")

TABLE_PINS = ("A_MEN", "A_WEN", "A_REN")
FIFO_PINS = ("A_MEN", "A_WEN", "B_MEN", "B_REN")


def lane_name(lane):
    return f"u_lane{lane}"


def gate_names():
    names = [f"{lane_name(lane)}.{gate}" for lane in range(LANES) for gate in LANE_GATES]
    return names + list(PATH_GATES) + list(CONFIG_GATES)


def probe_list(form):
    """Each probe as (name in the check, instance path below the unit, pin).
    The flat top has no lane ports, so its lanes are read at their tables."""
    probes = [(port, [], port) for port in UNIT_PORTS]
    for lane in range(LANES):
        if form != "top":
            probes += [(f"{lane_name(lane)}.{port}", [lane_name(lane)], port) for port in LANE_PORTS]
        for table in TABLES:
            cell = [lane_name(lane), "u_lut", table, "u_macro"]
            probes += [(".".join(cell + [pin]), cell, pin) for pin in TABLE_PINS]
    for number in range(FIFO_SLICES):
        cell = ["u_fifo", f"g_slice[{number}]", "u_ram", "u_macro"]
        probes += [(".".join(cell + [pin]), cell, pin) for pin in FIFO_PINS]
    for gate in gate_names():
        cell = gate.split(".") + ["u_cell"]
        probes.append((".".join(cell + ["GCLK"]), cell, "GCLK"))
    return probes


def dump_path(form, cell, pin):
    """Scopes and variable of a probe in the simulator's dump of one form of
    the design. A flat netlist keeps each cell's instance path below the
    flattened module as one escaped name, which the dump writes as one
    scope."""
    root = ("activity_tb", "bench", "dut")
    if not cell:
        return root, pin
    if form == "rtl" or (form == "lane" and not cell[0].startswith("u_lane")):
        return root + tuple(cell), pin
    if form == "lane":
        return root + (cell[0],) + ((".".join(cell[1:]),) if len(cell) > 1 else ()), pin
    return root + (".".join(cell),), pin


# ============================================================================
# Dump
# ============================================================================
class DumpError(Exception):
    pass


def bit_position(width, index, bit):
    """Character of a bit in a vector's value, counted from the left, or None
    where the vector does not hold the bit."""
    if bit is None:
        return 0 if width == 1 else None
    match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", index or "")
    if not match:
        return None
    left = int(match.group(1))
    right = int(match.group(2)) if match.group(2) is not None else left
    if not min(left, right) <= bit <= max(left, right):
        return None
    return abs(left - bit)


def read_dump(path, form):
    """Value changes of every probe in the simulator's value change dump,
    by the probe's name, with the times of the dump's start and its last
    time mark. Each probe's first change is its value at the start."""
    wanted = {}
    for name, cell, pin in probe_list(form):
        scopes, variable = dump_path(form, cell, pin)
        match = re.fullmatch(r"(\w+)\[(\d+)\]", variable)
        base, bit = (match.group(1), int(match.group(2))) if match else (variable, None)
        wanted.setdefault(scopes + (base,), []).append((name, bit))

    readers = {}
    declared = set()
    changes = {}
    scope = []
    try:
        dump = open(path)
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error.strerror}")
    with dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope" and len(words) > 2:
                scope.append(words[2])
            elif words[0] == "$upscope" and scope:
                scope.pop()
            elif words[0] == "$var":
                if len(words) < 6 or not words[2].isdigit():
                    raise DumpError(f"{path}: cannot read '{line.strip()}'")
                width, identifier = int(words[2]), words[3]
                declared.add(identifier)
                for name, bit in wanted.get(tuple(scope) + (words[4],), []):
                    position = bit_position(width, words[5] if words[5] != "$end" else None, bit)
                    if position is not None and name not in changes:
                        readers.setdefault(identifier, []).append((name, position, width))
                        changes[name] = []
            elif words[0] == "$timescale" and words[1:2] != ["1ps"]:
                raise DumpError(f"{path}: a time unit other than 1 ps")
            elif words[0] == "$enddefinitions":
                break
        else:
            raise DumpError(f"{path}: no value changes")

        # Value changes, read only for the probes' identifiers
        first = now = None
        for line in dump:
            if not line.endswith("\n"):
                raise DumpError(f"{path}: ends inside '{line.strip()}'")
            kind = line[0]
            if kind == "\n":
                continue
            if kind == "#":
                moment = line[1:-1]
                if not moment.isdigit() or (now is not None and int(moment) < now):
                    raise DumpError(f"{path}: cannot read '{line.strip()}'")
                now = int(moment)
                if first is None:
                    first = now
                continue
            if kind in "01xzXZ":
                value, identifier = kind, line[1:-1]
            elif kind in "bBrRsS":
                words = line[1:].split()
                if len(words) != 2:
                    raise DumpError(f"{path}: cannot read '{line.strip()}'")
                value, identifier = words
            elif kind == "$":
                continue
            else:
                raise DumpError(f"{path}: cannot read '{line.strip()}'")
            if identifier not in declared or now is None:
                raise DumpError(f"{path}: cannot read '{line.strip()}'")
            for name, position, width in readers.get(identifier, ()):
                if kind in "bB":
                    value = value.rjust(width, "0" if value[0] == "1" else value[0])
                    changes[name].append((now, 1 if value[position] == "1" else 0))
                else:
                    changes[name].append((now, 1 if value == "1" else 0))
    if first is None:
        raise DumpError(f"{path}: no value changes")
    return changes, first, now


def settled(changes):
    """Changes with one value per time, the last written."""
    result = []
    for moment, value in changes:
        if result and result[-1][0] == moment:
            result[-1] = (moment, value)
        else:
            result.append((moment, value))
    return result


def rising_times(changes):
    """Rising edges, the value at the dump's start being none."""
    times = []
    previous = None
    for moment, value in settled(changes):
        if value == 1 and previous == 0:
            times.append(moment)
        previous = value
    return times


class Edges:
    """Rising edges of one clock, and values sampled at them."""

    def __init__(self, times):
        self.times = times
        self.count = len(times)

    def sample(self, changes, search):
        values = bytearray(self.count)
        for index, (moment, value) in enumerate(changes):
            first = search(self.times, moment)
            last = search(self.times, changes[index + 1][0]) if index + 1 < len(changes) else self.count
            if last > first and value:
                values[first:last] = b"\x01" * (last - first)
        return values

    def before(self, changes):
        """Value just before each edge."""
        return self.sample(changes, bisect.bisect_right)

    def after(self, changes):
        """Value just after each edge, with what changed at it."""
        return self.sample(changes, bisect.bisect_left)

    def falls_between(self, changes):
        """1 at each edge before which the signal fell since the last edge."""
        values = bytearray(self.count)
        previous = None
        for moment, value in changes:
            if value == 0 and previous != 0:
                index = bisect.bisect_right(self.times, moment)
                if index < self.count:
                    values[index] = 1
            previous = value
        return values

    def index_range(self, first, last):
        return bisect.bisect_left(self.times, first), bisect.bisect_left(self.times, last)


def low_within(changes, first, last):
    """True when the signal is low at some time from first to last."""
    value = 1
    for moment, new in changes:
        if moment > last:
            break
        if moment <= first:
            value = new
        elif new == 0:
            return True
    return value == 0


# ============================================================================
# Events from the ports
# ============================================================================
def core_reset(edges, changes):
    """Edges at which the core's registers see the core reset: from the
    second edge after the port falls to the third after it rises, through
    the two synchronizer flops and the register behind them (Lisbon-FLU
    ports and registers, section 6.1). The flops' state before the dump is
    unknown, so the first edge whose reset is known is returned with them."""
    sampled = edges.before(changes["rst_n"])
    fallen = edges.falls_between(changes["rst_n"])
    reset = bytearray(edges.count)
    first_stage = second_stage = None
    released = None
    known = None
    for edge in range(edges.count):
        if fallen[edge] or not sampled[edge]:
            first_stage = second_stage = 0
        if released is not None and known is None:
            known = edge
        if released == 0:
            reset[edge] = 1
        released = second_stage
        if sampled[edge]:
            first_stage, second_stage = 1, first_stage
        else:
            first_stage = second_stage = 0
    return reset, known


class LaneEvents:
    """Port edges of one lane's deals and table writes, its results, and the
    edges where a deal may stand unseen."""

    def __init__(self, count):
        self.valid = bytearray(count)
        self.write = bytearray(count)
        self.result = bytearray(count)
        self.hidden = bytearray(count)
        self.deals = []
        self.writes = []


def lane_events_from_ports(edges, changes, lane):
    events = LaneEvents(edges.count)
    prefix = lane_name(lane)
    valid = edges.before(changes[f"{prefix}.frag_valid"])
    write = edges.before(changes[f"{prefix}.frag_write"])
    events.result = edges.before(changes[f"{prefix}.res_valid"])
    for edge in range(edges.count):
        if valid[edge]:
            events.valid[edge] = 1
            events.write[edge] = write[edge]
            (events.writes if write[edge] else events.deals).append(edge)
    return events


def lane_events_from_tables(edges, changes, lane, reset, light_count, start):
    """A deal shows at the lane's tables as one read of every table in each
    of its slots, the first FIRST_READ_EDGE edges after its port edge, and a
    table write as one write two edges after it (specification, sections 3.5
    and 4). A reset can cut a deal before its first read, so the edges
    before each reset are left open."""
    events = LaneEvents(edges.count)
    problems = []
    prefix = lane_name(lane)
    reads = []
    writes = bytearray(edges.count)
    for table in TABLES:
        cell = f"{prefix}.u_lut.{table}.u_macro"
        enable = edges.before(changes[f"{cell}.A_MEN"])
        written = edges.before(changes[f"{cell}.A_WEN"])
        reads.append(edges.before(changes[f"{cell}.A_REN"]))
        for edge in range(start, edges.count):
            if enable[edge] and written[edge]:
                writes[edge] = 1
    for table, read in zip(TABLES[1:], reads[1:]):
        if read[start:] != reads[0][start:]:
            problems.append(f"{prefix}.u_lut.{table} is read apart from u_d0")

    claimed = bytearray(edges.count)
    for edge in range(start + FIRST_READ_EDGE, edges.count):
        if writes[edge]:
            events.valid[edge - 2] = 1
            events.write[edge - 2] = 1
            events.writes.append(edge - 2)
        if not reads[0][edge] or claimed[edge]:
            continue
        port = edge - FIRST_READ_EDGE
        if light_count[port] is None:
            problems.append(f"{prefix} is dealt at {edges.times[port] / 1000:.3f} ns with no CTRL write "
                            f"or core reset before it in the dump")
        slots = max(light_count[port] or 0, 1) * CYCLES_PER_LIGHT
        for slot in range(min(slots, edges.count - edge)):
            if not reads[0][edge + slot]:
                if not any(reset[port:edge + slot + 1]):
                    problems.append(f"{prefix} reads {slot} slots of a deal of {slots} "
                                    f"at {edges.times[edge] / 1000:.3f} ns")
                break
            claimed[edge + slot] = 1
        events.valid[port] = 1
        events.deals.append(port)
        result = port + RESULT_EDGE + slots
        if result < edges.count and not any(reset[port:result]):
            events.result[result] = 1

    for edge in range(start + 1, edges.count):
        if reset[edge] and not reset[edge - 1]:
            for hidden in range(max(edge - FIRST_READ_EDGE + 1, 0), edge):
                events.hidden[hidden] = 1
    return events, problems


def compare_lane_events(edges, ports, tables, reset, lane, start):
    """The deals and table writes seen at the tables against the lane's own
    ports, away from the edges that a reset leaves open."""
    last = edges.count - FIRST_READ_EDGE - MAX_LIGHTS * CYCLES_PER_LIGHT
    for edge in range(start, last):
        if tables.hidden[edge] or reset[edge]:
            continue
        if ports.valid[edge] != tables.valid[edge] or ports.write[edge] != tables.write[edge]:
            return [f"{lane_name(lane)}'s deals at its tables differ from its ports "
                    f"at {edges.times[edge] / 1000:.3f} ns"]
    return []


def deals_on_bus(edges, lanes):
    """A deal or table write on the bus before the lanes' port edge, which is
    head_take or write_request one edge earlier, and the lanes' results."""
    take = bytearray(edges.count)
    write_request = bytearray(edges.count)
    result = bytearray(edges.count)
    hidden = bytearray(edges.count)
    for events in lanes:
        for port in events.deals:
            if port > 0:
                take[port - 1] = 1
        for port in events.writes:
            if port > 0:
                write_request[port - 1] = 1
        for edge in range(edges.count):
            if events.result[edge]:
                result[edge] = 1
            if events.hidden[edge]:
                hidden[max(edge - 1, 0)] = 1
                hidden[edge] = 1
    return take, write_request, result, hidden


# ============================================================================
# Expected pulses
# ============================================================================
class Expected:
    """Edges where a gate must pulse, and edges where it may."""

    def __init__(self, count):
        self.must = bytearray(count)
        self.may = bytearray(count)


def open_hidden(expected, hidden, reset):
    """At edges where a deal may stand unseen, a pulse is certain only in
    reset."""
    for edge in range(len(hidden)):
        if hidden[edge] and not reset[edge]:
            for gate in expected.values():
                gate.may[edge] = 1
                gate.must[edge] = 0


def lane_expected(edges, events, reset, start, entry=0):
    """Pulses of every gate of one lane from its deals, table writes and
    reset, by the enables of section 12.2 of the specification. The front's
    phase flags and first-slot flags are shifted from the fragment starts.
    Both rings start at the given entry, since a dump that starts after the
    last core reset does not show where they stand."""
    expected = {gate: Expected(edges.count) for gate in LANE_GATES}
    marks = {gate: expected[gate].must for gate in LANE_GATES}
    front = {name: marks[f"u_front.u_gate_{name}"] for name in FRONT_GATES}

    # Phase flags 1 to 8 that open each front gate besides the start
    phase_groups = [
        (front["square_0"], 0b110), (front["square_1"], 0b110), (front["seed"], 0b1010),
        (front["norm2"], 0b10), (front["axis_z"], 0b10), (front["newton"], 0b11110),
        (front["aligned"], 0b100), (front["view_scaled"], 0b10000), (front["scale_0"], 0b1111000),
        (front["scale_1"], 0b1110000), (front["scale_2"], 0b1110000), (front["normal"], 0b100000),
        (front["out_normal"], 0b10000000), (front["out_view"], 0b10000000),
        (front["out_nv"], 0b10000000),
    ]
    port_gates = [marks["u_gate_port_quat"], marks["u_gate_port_view"], marks["u_gate_port_tag"]]
    start_gates = [front["cross_0"], front["cross_1"], front["view_hold"], front["square_0"],
                   front["square_1"]]
    tag_gates = [marks[f"g_tag_entry[{entry}].u_gate_tag_entry"] for entry in range(TAG_ENTRIES)]
    color_gates = [(marks[f"g_color_entry[{entry}].u_gate_color_low"],
                    marks[f"g_color_entry[{entry}].u_gate_color_high"]) for entry in range(COLOR_ENTRIES)]
    write_gates = [marks["u_lut.u_gate_write_low"], marks["u_lut.u_gate_write_high"]]
    every_gate = list(marks.values())

    valid_q = write_q = 0
    phase = first = hold = 0
    ring = entry % TAG_ENTRIES
    color = entry % COLOR_ENTRIES
    for edge in range(start, edges.count):
        in_reset = reset[edge]
        dealt = events.valid[edge]
        if not (in_reset or dealt or valid_q or phase or first or hold):
            continue
        fragment_start = valid_q and not write_q
        datapath = in_reset or fragment_start or hold

        # Enables before this edge
        if in_reset:
            for gate in every_gate:
                gate[edge] = 1
        if dealt:
            for gate in port_gates:
                gate[edge] = 1
        if fragment_start:
            tag_gates[ring][edge] = 1
            for gate in start_gates:
                gate[edge] = 1
        if datapath:
            marks["u_datapath_gate"][edge] = 1
            for gate in color_gates[color]:
                gate[edge] = 1
        for gate, flags in phase_groups:
            if phase & flags:
                gate[edge] = 1
        if first & 0b111:
            marks["u_gate_nv_line"][edge] = 1
        if first & 0b1000000000:
            marks["u_accum.u_gate_tag"][edge] = 1
        if valid_q and write_q:
            for gate in write_gates:
                gate[edge] = 1

        # Registers at this edge
        if datapath:
            if in_reset:
                phase = first = ring = color = 0
            else:
                first = ((first << 1) | (1 if phase & 0b10000000 else 0)) & 0x3FF
                phase = ((phase << 1) | (2 if fragment_start else 0)) & 0x1FE
                ring = (ring + 1) % TAG_ENTRIES if fragment_start else ring
                color = (color + 1) % COLOR_ENTRIES
        if in_reset:
            hold = 0
        elif fragment_start:
            hold = GATE_HOLD
        elif hold:
            hold -= 1
        if dealt:
            write_q = events.write[edge]
        valid_q = 0 if in_reset else dealt

    open_hidden(expected, events.hidden, reset)
    return expected


def path_expected(edges, changes, reset, lanes, start):
    """Pulses of the top's gates on the fragment path and the broadcast:
    the input register on an accept, the FIFO's read data and skid buffer
    from its macro reads and the deals, the bus on a deal or table write, and
    the broadcast while a fragment is in flight or dealt (specification,
    sections 12.2 and 12.4)."""
    expected = {gate: Expected(edges.count) for gate in PATH_GATES}
    must = {gate: expected[gate].must for gate in PATH_GATES}
    may = {gate: expected[gate].may for gate in PATH_GATES}
    problems = []

    frag_valid = edges.before(changes["frag_valid"])
    ready = edges.after(changes["frag_ready"])
    reads = [edges.before(changes[f"u_fifo.g_slice[{number}].u_ram.u_macro.B_REN"])
             for number in range(FIFO_SLICES)]
    if any(read[start:] != reads[0][start:] for read in reads[1:]):
        problems.append("the FIFO's macro slices are read apart")
    macro_read = reads[0]
    take, write_request, result, hidden = deals_on_bus(edges, lanes)
    onsets = {edge for edge in range(start + 1, edges.count) if reset[edge] and not reset[edge - 1]}

    skid = in_flight = 0
    for edge in range(start, edges.count):
        in_reset = reset[edge]
        head_take = take[edge]
        read_valid = edge >= 2 and macro_read[edge - 2] and not reset[edge - 1]

        if in_reset or (frag_valid[edge] and ready[edge - 1]):
            must["u_fifo.u_gate_input_quat"][edge] = 1
            must["u_fifo.u_gate_input_view_tag"][edge] = 1
        if macro_read[edge - 1]:
            must["u_fifo.u_gate_read_quat"][edge] = 1
            must["u_fifo.u_gate_read_view_tag"][edge] = 1

        # A deal at a reset's first edge cannot show on the bus
        enables = set()
        for choice in ((0, 1) if edge in onsets else (head_take,)):
            if skid == 0:
                entry_0 = read_valid and not choice
            elif skid == 1:
                entry_0 = read_valid and choice
            else:
                entry_0 = choice
            entry_1 = skid == 1 and read_valid and not choice
            enables.add((bool(entry_0), bool(entry_1)))
        for position, gates in ((0, ("u_fifo.u_gate_skid0_quat", "u_fifo.u_gate_skid0_view_tag")),
                                (1, ("u_fifo.u_gate_skid1_quat", "u_fifo.u_gate_skid1_view_tag"))):
            values = {choice[position] for choice in enables}
            for gate in gates:
                if values == {True}:
                    must[gate][edge] = 1
                elif True in values:
                    may[gate][edge] = 1

        if in_reset or head_take or write_request[edge]:
            must["u_dealer.u_gate_bus_quat"][edge] = 1
            must["u_dealer.u_gate_bus_tag"][edge] = 1
        if in_reset or head_take:
            must["u_dealer.u_gate_bus_view"][edge] = 1
        if in_reset or head_take or in_flight:
            for gate in PATH_GATES[11:]:
                must[gate][edge] = 1

        # Skid count and fragments in flight at this edge
        if in_reset:
            skid = in_flight = 0
            continue
        take_read = head_take and skid == 0 and read_valid
        take_skid = head_take and skid > 0
        skid += (1 if read_valid and not take_read else 0) - (1 if take_skid else 0)
        if skid > 2:
            problems.append(f"read data meets a full skid buffer at {edges.times[edge] / 1000:.3f} ns")
            skid = 2
        in_flight += (1 if head_take else 0) - (1 if result[edge] else 0)
        if in_flight < 0:
            problems.append(f"a result arrives with nothing in flight at {edges.times[edge] / 1000:.3f} ns")
            in_flight = 0

    open_hidden({gate: expected[gate] for gate in DEAL_GATES}, hidden, reset)
    return expected, problems


# ============================================================================
# Register accesses
# ============================================================================
class Access:
    def __init__(self, start, address, write, data):
        self.start = start
        self.end = None
        self.address = address
        self.write = write
        self.data = data
        self.error = False
        self.certain = False


def decode(access):
    """Register map of Lisbon-FLU ports and registers, section 2, on address
    bits [13:2]."""
    word = access.address
    light = (word >> 6) == 1 and (word & 7) <= 5
    table = (word >> 11) & 1
    rr = table and ((word >> 9) & 3) == 3
    return {"ctrl": word == 0, "status": word == 1, "light": light, "table": table, "rr": rr,
            "word1": word & 1, "staging": access.write and rr and not (word & 1),
            "dir_z": access.write and light and (word & 7) == 1}


def decode_error(access):
    fields = decode(access)
    if access.write:
        return not (fields["ctrl"] or fields["light"] or (fields["table"] and (fields["rr"] or not fields["word1"])))
    return not (fields["ctrl"] or fields["status"] or fields["light"])


def apb_accesses(changes, end_time):
    """Transfers at the APB port, each from its setup phase to its ready. One
    that no reset can reach is taken by the core exactly once."""
    pclk = Edges(rising_times(changes["pclk"]))
    if pclk.count < 2:
        raise DumpError("pclk does not run")
    sampled = {name: pclk.before(changes[name])
               for name in ("apb_sel", "apb_enable", "apb_write", "apb_ready", "apb_slverr")}
    address_bits = [pclk.before(changes[f"apb_addr[{bit}]"]) for bit in range(2, 14)]
    data_bits = [pclk.before(changes[f"apb_wdata[{bit}]"]) for bit in range(4)]
    accesses = []
    active = None
    for edge in range(pclk.count):
        if active is None:
            if sampled["apb_sel"][edge] and not (sampled["apb_enable"][edge] and sampled["apb_ready"][edge]):
                address = sum(bits[edge] << number for number, bits in enumerate(address_bits))
                data = sum(bits[edge] << number for number, bits in enumerate(data_bits))
                active = Access(pclk.times[edge], address, sampled["apb_write"][edge], data)
        elif not sampled["apb_sel"][edge]:
            accesses.append(active)
            active = None
        elif sampled["apb_enable"][edge] and sampled["apb_ready"][edge]:
            active.end = pclk.times[edge]
            active.error = bool(sampled["apb_slverr"][edge])
            accesses.append(active)
            active = None
    if active is not None:
        accesses.append(active)

    period = pclk.times[-1] - pclk.times[-2]
    for access in accesses:
        end = access.end if access.end is not None else end_time
        disturbed = (low_within(changes["rst_n"], access.start - FLAG_CYCLES * period, end)
                     or low_within(changes["presetn"], access.start, end))
        access.certain = access.end is not None and not disturbed and (not access.error or decode_error(access))
    return accesses


def light_counts(edges, accesses, reset, changes):
    """Enabled lights in force at each edge: 0 from a core reset, and the
    value of each CTRL write from its end on. A write that a core reset meets
    has no lasting effect, even where it ends without an error (Lisbon-FLU
    ports and registers, section 6.1). The count is None until the dump
    shows one or the other."""
    counts = [None] * edges.count
    writes = sorted((access.end, min(access.data, MAX_LIGHTS)) for access in accesses
                    if access.write and access.end is not None and not access.error
                    and decode(access)["ctrl"] and not low_within(changes["rst_n"], access.start, access.end))
    value = None
    position = 0
    for edge in range(edges.count):
        while position < len(writes) and writes[position][0] < edges.times[edge]:
            value = writes[position][1]
            position += 1
        if reset[edge]:
            value = 0
        counts[edge] = value
    return counts


def config_expected(accesses, edges, reset, window):
    """Pulses of the core side of the register access, counted by access,
    because the take of a request lies behind a synchronizer. A taken
    request opens the access and read data gates once each, an RR word 0
    write the staging gate once, and a DIR_Z write the normalizer's gates
    for 27 cycles. The staging gate also opens in reset."""
    counts = {gate: [0, 0] for gate in CONFIG_GATES}
    for access in accesses:
        end = access.end if access.end is not None else access.start
        if access.start >= window[1] or end < window[0]:
            continue
        certain = access.certain and window[0] <= access.start and end < window[1]
        fields = decode(access)
        gates = ["u_config.u_gate_access", "u_config.u_gate_read_data"]
        if fields["staging"]:
            gates.append("u_config.u_gate_staging")
        for gate in gates:
            counts[gate][0] += 1 if certain else 0
            counts[gate][1] += 1
        if fields["dir_z"]:
            for gate in CONFIG_GATES[3:]:
                counts[gate][0] += NORMALIZE_CYCLES if certain and not access.error else 0
                counts[gate][1] += NORMALIZE_CYCLES
    first_edge, last_edge = edges.index_range(*window)
    in_reset = sum(reset[first_edge:last_edge])
    counts["u_config.u_gate_staging"][0] += in_reset
    counts["u_config.u_gate_staging"][1] += in_reset
    return counts


# ============================================================================
# Stretches
# ============================================================================
def marks_from_log(path):
    """The traffic window that the bench prints as two marks."""
    with open(path) as log:
        text = log.read()
    found = {}
    for name in ("power_from_ns", "power_to_ns"):
        match = re.search(rf"^FIGURE {name} (\d+)$", text, re.M)
        if not match:
            raise DumpError(f"{path}: no {name} mark")
        found[name] = int(match.group(1)) * 1000
    if found["power_to_ns"] <= found["power_from_ns"]:
        raise DumpError(f"{path}: the marks enclose no time")
    return found["power_from_ns"], found["power_to_ns"]


def bench_verdict(path):
    try:
        with open(path) as log:
            lines = [line.strip() for line in log if line.strip() and not line.startswith("- ")]
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[-1].startswith(("BENCH PASS", "BENCH FAIL")):
        raise DumpError(f"{path}: the run ended without the bench's verdict")
    return lines[-1]


def reset_stretch(edges, changes, end_time):
    """From the release of the core reset at which the dump starts to the
    end of the run. At least MIN_HELD_RESETS core resets must fall in it
    while fragments are held, that is accepted at the port and not yet
    returned as colors."""
    falls = [moment for moment, value in settled(changes["rst_n"]) if value == 0]
    releases = [moment for moment in rising_times(changes["rst_n"]) if falls and moment > falls[0]]
    if not releases:
        raise DumpError("rst_n is never asserted and released")
    start = releases[0]
    accepted = edges.before(changes["frag_valid"])
    ready = edges.before(changes["frag_ready"])
    color_valid = edges.before(changes["color_valid"])
    color_ready = edges.before(changes["color_ready"])
    falls = [moment for moment in falls if moment > start]
    held = caught = position = 0
    for edge in range(edges.count):
        while position < len(falls) and falls[position] < edges.times[edge]:
            caught += 1 if held > 0 else 0
            held = 0
            position += 1
        if edges.times[edge] > start:
            held += ((1 if accepted[edge] and ready[edge] else 0)
                     - (1 if color_valid[edge] and color_ready[edge] else 0))
    if caught < MIN_HELD_RESETS:
        raise DumpError(f"{caught} core resets fall while fragments are held, {MIN_HELD_RESETS} needed")
    return (start, end_time + 1), caught


def at_rest(edges, changes, form, first, last):
    """Raises unless no fragment moves from edge first to edge last: none
    accepted or returned at the unit's ports, no FIFO macro or table
    accessed and, where the lanes have ports, none dealt or returned there.
    Nothing is then held or in flight, and only the rings' entries are
    unknown."""
    def sampled(name):
        return edges.before(changes[name])[first:last]

    activity = [("an accepted fragment", [valid and ready for valid, ready
                                          in zip(sampled("frag_valid"), sampled("frag_ready"))]),
                ("color_valid", sampled("color_valid"))]
    for number in range(FIFO_SLICES):
        cell = f"u_fifo.g_slice[{number}].u_ram.u_macro"
        activity.append((f"{cell}.B_REN", sampled(f"{cell}.B_REN")))
        activity.append((f"{cell}.A_WEN", [enable and write for enable, write
                                           in zip(sampled(f"{cell}.A_MEN"), sampled(f"{cell}.A_WEN"))]))
    for lane in range(LANES):
        for table in TABLES:
            cell = f"{lane_name(lane)}.u_lut.{table}.u_macro"
            activity.append((f"{cell}.A_MEN", sampled(f"{cell}.A_MEN")))
        if form != "top":
            for port in ("frag_valid", "res_valid"):
                activity.append((f"{lane_name(lane)}.{port}", sampled(f"{lane_name(lane)}.{port}")))
    for what, values in activity:
        if any(values):
            moment = edges.times[first + list(values).index(1)]
            raise DumpError(f"{what} is high at {moment / 1000:.3f} ns, within the {SETTLE_EDGES} edges "
                            f"before the stretch")


# ============================================================================
# Judgement
# ============================================================================
def failure(name, error):
    """Every gate failed, for a run that cannot be judged."""
    gates = gate_names()
    lines = [f"stretch {name}: {error}"] + [f"FAIL  {gate:44s}  {error}" for gate in gates]
    return len(gates), lines + [f"ACTIVITY FAIL {len(gates)} of {len(gates)} gates"]


def judge(dump, log, form, stretch, name):
    """Judges one run. Returns the number of failed gates and the lines."""
    try:
        verdict = bench_verdict(log)
        changes, first_time, end_time = read_dump(dump, form)
        missing = [probe for probe, _, pin in probe_list(form) if pin != "GCLK" and probe not in changes]
        if missing:
            raise DumpError(f"the dump has no {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
        edges = Edges(rising_times(changes["clk"]))
        if edges.count < 100:
            raise DumpError("clk does not run")
        reset, known = core_reset(edges, changes)
        if known is None:
            raise DumpError("the core reset's state is never known")
        if stretch == "marks":
            window, caught = marks_from_log(log), 0
        else:
            window, caught = reset_stretch(edges, changes, end_time)
        if end_time < window[1] - 1:
            raise DumpError(f"the dump ends at {end_time / 1000:.0f} ns, before the stretch")
        first_edge, last_edge = edges.index_range(*window)

        # The models start at rest before a marked stretch, and at the core
        # reset where the reset run's dump starts
        if stretch == "marks":
            start = first_edge - SETTLE_EDGES
            if start < known:
                raise DumpError(f"the dump starts {max(first_edge - known, 0)} edges before the stretch, "
                                f"{SETTLE_EDGES} needed")
            at_rest(edges, changes, form, start, first_edge)
        else:
            start = known
            if not reset[start]:
                raise DumpError("the dump does not start at a core reset")
        for port in ("scan_en", "scan_mode"):
            if any(edges.before(changes[port])[first_edge:last_edge]):
                raise DumpError(f"{port} is high in the stretch")
        accesses = apb_accesses(changes, end_time)
    except DumpError as error:
        return failure(name, error)

    # Lane events from the lane's ports where the design has them, and from
    # its tables, which must then agree
    lanes = []
    lane_problems = []
    counts = light_counts(edges, accesses, reset, changes)
    for lane in range(LANES):
        from_tables, problems = lane_events_from_tables(edges, changes, lane, reset, counts, start)
        if form == "top":
            events = from_tables
        else:
            events = lane_events_from_ports(edges, changes, lane)
            lane_reset = bytearray(1 - value for value in edges.before(changes[f"{lane_name(lane)}.rst_n"]))
            if lane_reset[start:] != reset[start:]:
                problems.append(f"{lane_name(lane)}.rst_n differs from the core reset of the rst_n port")
            problems += compare_lane_events(edges, events, from_tables, reset, lane, start)
        lanes.append(events)
        lane_problems.append(problems)
    every_lane = [problem for problems in lane_problems for problem in problems]
    hidden_reason = "a reset may hide deals" if form == "top" else None

    # Each start entry of the rings is tried where no reset sets them first
    results = []
    entries = range(1) if reset[start] else range(COLOR_ENTRIES)
    for lane in range(LANES):
        prefix = lane_name(lane)
        candidates = [lane_expected(edges, lanes[lane], reset, start, entry) for entry in entries]
        judged = {}
        for ring, size in ((TAG_GATES, TAG_ENTRIES), (COLOR_GATES, COLOR_ENTRIES)):
            judged.update(judge_ring(prefix, ring, changes, edges, window, candidates[:size],
                                     lane_problems[lane], hidden_reason))
        for gate in LANE_GATES:
            if gate not in judged:
                judged[gate] = judge_gate(f"{prefix}.{gate}", changes, edges, window, candidates[0][gate],
                                          lane_problems[lane], hidden_reason)
            results.append(judged[gate])
    expected, path_problems = path_expected(edges, changes, reset, lanes, start)
    for gate in PATH_GATES:
        problems = path_problems + (every_lane if gate in DEAL_GATES else [])
        reason = hidden_reason if gate in DEAL_GATES else None
        if gate.startswith("u_fifo.u_gate_skid") and form != "top":
            reason = "a deal at a reset's first edge"
        results.append(judge_gate(gate, changes, edges, window, expected[gate], problems, reason))
    config = config_expected(accesses, edges, reset, window)
    for gate in CONFIG_GATES:
        results.append(judge_count(gate, changes, window, *config[gate], [], "accesses near a reset"))

    failed = sum(1 for passed, _ in results if not passed)
    size = os.path.getsize(dump) / 1e6
    lines = [f"stretch {name}: {window[0] / 1000:.0f} to {window[1] / 1000:.0f} ns, "
             f"{last_edge - first_edge} edges, " + (f"{caught} core resets with fragments held, " if caught else "")
             + f"dump from {first_time / 1000:.0f} ns, {size:.1f} MB, " + verdict]
    lines += [line for _, line in results]
    lines.append(f"ACTIVITY FAIL {failed} of {len(results)} gates" if failed else f"ACTIVITY PASS {len(results)} gates")
    return failed, lines


def judge_ring(prefix, ring, changes, edges, window, candidates, problems, reason):
    """Gates of one ring, judged for each candidate start entry. The entry
    that fits the most gates is taken, the first of equals."""
    trials = [{gate: judge_gate(f"{prefix}.{gate}", changes, edges, window, expected[gate], problems, reason)
               for gate in ring} for expected in candidates]
    entry = max(range(len(trials)), key=lambda number: (sum(passed for passed, _ in trials[number].values()), -number))
    judged = trials[entry]
    if any(trial != trials[0] for trial in trials):
        judged = {gate: (passed, f"{line}, ring from entry {entry}") for gate, (passed, line) in judged.items()}
    return judged


def judge_gate(gate, changes, edges, window, expected, problems, reason):
    first_edge, last_edge = edges.index_range(*window)
    low = sum(expected.must[first_edge:last_edge])
    high = low + sum(1 for edge in range(first_edge, last_edge) if expected.may[edge] and not expected.must[edge])
    passed, line = judge_count(gate, changes, window, low, high, problems, reason)
    if not passed and low == high and not problems and f"{gate}.u_cell.GCLK" in changes:
        pulses = {bisect.bisect_left(edges.times, moment) for moment in rising_times(changes[f"{gate}.u_cell.GCLK"])}
        for edge in range(first_edge, last_edge):
            if bool(expected.must[edge]) != (edge in pulses):
                line += f", first {'missing' if expected.must[edge] else 'extra'} at {edges.times[edge] / 1000:.3f} ns"
                break
    return passed, line


def judge_count(gate, changes, window, low, high, problems, reason):
    clock = f"{gate}.u_cell.GCLK"
    if clock not in changes:
        return False, f"FAIL  {gate:44s}  no gated clock in the dump"
    pulses = sum(1 for moment in rising_times(changes[clock]) if window[0] <= moment < window[1])
    text = f"{gate:44s}  {pulses:6d}  expected {low}" + ("" if low == high else f" to {high}, bounded: {reason}")
    if problems:
        return False, f"FAIL  {text}, {problems[0]}"
    return low <= pulses <= high, f"{'PASS' if low <= pulses <= high else 'FAIL'}  {text}"


# ============================================================================
# Runs
# ============================================================================
def run_bench(command, log):
    """One run of the bench, its output in log. Returns its time."""
    started = time.time()
    with open(log, "w") as output:
        try:
            subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT, check=False)
        except subprocess.TimeoutExpired:
            output.write(f"run stopped after {RUN_TIMEOUT} s\n")
        except OSError as error:
            output.write(f"cannot start {command[0]}: {error.strerror}\n")
    return time.time() - started


def simulate(bench, form, run, stretch, folder, clock, mutant=None, keep_dump=True):
    """One run of the bench with its dump, judged. A marked run is placed by
    a run without a dump. Returns the number of failed gates and the
    judgement's lines."""
    os.makedirs(folder, exist_ok=True)
    dump = os.path.join(folder, f"{run}.vcd")
    log = os.path.join(folder, f"{run}.log")
    command = [bench, f"+test={run}", *clock.split()]
    if mutant is not None:
        command.append(f"+signoff_mutant={mutant}")
    for stale in (dump, log):
        if os.path.exists(stale):
            os.remove(stale)

    times = []
    if stretch == "marks":
        plain_log = os.path.join(folder, f"{run}_plain.log")
        times.append(run_bench(command, plain_log))
        try:
            dump_from = f"+dump_from_ns={max(marks_from_log(plain_log)[0] // 1000 - DUMP_LEAD_NS, 0)}"
        except DumpError as error:
            failed, lines = failure(run, f"run without a dump: {error}")
            dump_from = None
    else:
        dump_from = f"+dump_from_reset={DUMP_FROM_RESET}"
    if dump_from:
        times.append(run_bench(command + [f"+dump_file={dump}", dump_from], log))
        failed, lines = judge(dump, log, form, stretch, run)

    with open(os.path.join(folder, f"{run}.check"), "w") as output:
        output.write("\n".join(lines) + "\n")
        output.write(f"runs {' and '.join(f'{seconds:.1f}' for seconds in times)} s\n")
    if not keep_dump and os.path.exists(dump):
        os.remove(dump)
    return failed, lines


def summary(run, lines):
    shown = [f"activity {run}: {lines[-1]}, {lines[0].split(', ')[-1]}"]
    shown += [f"  {line}" for line in lines[1:-1] if not line.startswith("PASS")][:8]
    return shown


def run_stretches(arguments):
    """The three stretches on one build, two runs at a time."""
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {run: pool.submit(simulate, arguments.bench, arguments.form, run, stretch, arguments.out,
                                 arguments.clock) for run, stretch in RUNS}
    failures = 0
    for run, _ in RUNS:
        failed, lines = jobs[run].result()
        for line in summary(run, lines):
            print(line)
        if failed or "BENCH PASS" not in lines[0]:
            failures += 1
    print(f"activity: {len(RUNS) - failures} of {len(RUNS)} stretches passed in {time.time() - started:.0f} s")
    return 1 if failures else 0


def read_mutants(folder):
    path = os.path.join(folder, "mutants.csv")
    try:
        with open(path, newline="") as table:
            rows = list(csv.DictReader(table))
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error.strerror}")
    if not rows or not {"number", "draw", "verdict", "change"} <= set(rows[0]):
        raise DumpError(f"{path}: no mutants with number, draw, verdict and change")
    return rows


def unused_mutant(folder):
    """A mutant number that selects none: the width of the design's select."""
    path = os.path.join(folder, "mutated.v")
    try:
        with open(path) as design:
            match = re.search(r"module signoff_select\s*\(\s*output\s*\[(\d+):0\]", design.read())
    except OSError as error:
        raise DumpError(f"cannot read {path}: {error.strerror}")
    if not match:
        raise DumpError(f"{path}: no mutant select")
    return int(match.group(1)) + 1


def run_mutants(arguments):
    """The activity check on every mutant that sign-off lists as survived,
    and on a number that selects none, then the level's table."""
    started = time.time()
    folder = os.path.join(arguments.signoff, "mutants")
    try:
        rows = read_mutants(folder)
        control = unused_mutant(folder)
    except DumpError as error:
        print(f"mutants {arguments.level}: {error}")
        print(f"MUTANTS FAIL {arguments.level}")
        return 1
    survivors = [row for row in rows if row["verdict"] == "survived"]
    numbers = [row["number"] for row in survivors] + [str(control)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {(number, run): pool.submit(simulate, arguments.bench, arguments.form, run, stretch,
                                           os.path.join(arguments.out, number), arguments.clock, number, False)
                for number in numbers for run, stretch in RUNS}

    killed = set()
    sound = True
    for number in numbers:
        failing = []
        bench_failing = []
        for run, _ in RUNS:
            failed, lines = jobs[(number, run)].result()
            if failed:
                failing.append((run, lines))
            if "BENCH PASS" not in lines[0]:
                bench_failing.append(run)
        if number == str(control):
            print(f"{arguments.level} mutant {number} (selects none): "
                  + ("activity check fails" if failing else "activity check passes")
                  + (f", bench fails in {', '.join(bench_failing)}" if bench_failing else ""))
            sound = not failing and not bench_failing
        else:
            row = next(row for row in survivors if row["number"] == number)
            print(f"{arguments.level} mutant {number} ({row['draw']}): {row['change']}")
            print(f"  activity check {'fails in ' + ', '.join(run for run, _ in failing) if failing else 'passes'}"
                  + (f", bench fails in {', '.join(bench_failing)}" if bench_failing else ""))
            if failing:
                killed.add(number)
        for run, lines in failing:
            shown = [line for line in lines[1:-1] if not line.startswith("PASS")]
            print(f"  {run}: {lines[-1]}" + (f", such as {' '.join(shown[0].split()[1:])}" if shown else ""))

    print(f"{'Level':10s} {'Draw':8s} {'Sign-off':>9s} {'Activity':>9s} {'Killed':>9s} {'Bar':>4s}")
    passed = sound
    for draw, (bar, size) in BARS.items():
        drawn = [row for row in rows if row["draw"] == draw and row["verdict"] in ("caught", "survived")]
        caught = sum(1 for row in drawn if row["verdict"] == "caught")
        added = sum(1 for row in drawn if row["number"] in killed)
        total = caught + added
        print(f"{arguments.level:10s} {draw:8s} {caught:9d} {added:9d} {f'{total} of {len(drawn)}':>9s} {bar:4d}")
        if len(drawn) != size or total < bar:
            passed = False
    if not sound:
        print(f"{arguments.level}: the activity check fails the design with no mutant")
    print(f"MUTANTS {'PASS' if passed else 'FAIL'} {arguments.level} in {time.time() - started:.0f} s")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Gated clock pulses against the load conditions")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="judge one run's dump")
    check.add_argument("--dump", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--form", choices=("rtl", "lane", "top"), required=True)
    check.add_argument("--stretch", choices=("marks", "reset"), required=True)
    check.add_argument("--name", required=True)
    for command in ("run", "mutants"):
        runner = commands.add_parser(command, help=("the three stretches on one build" if command == "run"
                                                    else "the stretches on sign-off's surviving mutants"))
        runner.add_argument("--bench", required=True)
        runner.add_argument("--form", choices=("rtl", "lane", "top"), required=True)
        runner.add_argument("--out", required=True)
        runner.add_argument("--clock", required=True)
        if command == "mutants":
            runner.add_argument("--signoff", required=True)
            runner.add_argument("--level", required=True)
    arguments = parser.parse_args()

    if arguments.command == "check":
        failed, lines = judge(arguments.dump, arguments.log, arguments.form, arguments.stretch, arguments.name)
        print("\n".join(lines))
        return 1 if failed else 0
    if arguments.command == "run":
        return run_stretches(arguments)
    return run_mutants(arguments)


if __name__ == "__main__":
    sys.exit(main())
