#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift testbench of one level's netlist
# ============================================================================
import argparse
import os
import random
import re
import sys

MARGIN = 64
PERIOD_NS = 40
SHOWN_MAX = 40

# Spare cells are known by their cluster's instance name, and a spare flop
# by its master, so that one left unswapped is caught as well.
SPARE = re.compile(r"u_spare_\d+[./]")
FLOP = re.compile(r"sg13g2_s?df")

# Cells that a chain may cross between a port and a block's scan pin
THROUGH = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
INVERTING = re.compile(r"sg13g2_inv_")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def stop(message):
    sys.exit("SCAN FAIL " + message)


def read_chains(path):
    chains = []
    with open(path) as record:
        for number, line in enumerate(record, 1):
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 5 or not fields[4].isdigit():
                    stop("%s:%d: unreadable chain line: %s" % (path, number, line.strip()))
                _, scan_in, scan_out, clock, length = fields
                chains.append({"in": scan_in, "out": scan_out, "clock": clock, "length": int(length), "flops": []})
            elif line.startswith("  ") and chains:
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
            elif line.strip():
                stop("%s:%d: unreadable line: %s" % (path, number, line.strip()))
    if not chains:
        stop("%s: no chain" % path)
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            stop("%s: chain %s lists %d flops but gives its length as %d"
                     % (path, chain["in"], len(chain["flops"]), chain["length"]))
    return chains


def read_module(path, top):
    """Ports and instances (name to master) of one module of a netlist."""
    ports = []
    instances = {}
    found = False
    current = None
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                found = found or current == top
                continue
            if current != top:
                continue
            match = declaration.match(line)
            if match:
                width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 0
                ports.append((match.group(1), match.group(5), width))
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "wire", "assign"):
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not found:
        stop("%s: no module %s" % (path, top))
    return ports, instances


def bit_of(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match:
        stop("scan port %s is not one bit of a bus" % port)
    return match.group(1), int(match.group(2))


def read_wiring(path, top):
    """Pin connections (pin to net, or to a list of nets from the MSB) by instance."""
    with open(path) as netlist:
        text = netlist.read()
    start = re.search(r"^module %s\b" % re.escape(top), text, re.M)
    if not start:
        stop("%s: no module %s" % (path, top))
    end = text.find("endmodule", start.end())
    wiring = {}
    statement = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for text_of in text[start.end():end].split(";"):
        match = statement.match(text_of)
        if not match or match.group(1) in ("input", "output", "inout", "wire"):
            continue
        pins = {}
        for name, net in pin.findall(match.group(3)):
            if net.startswith("{"):
                pins[name] = [item.strip() for item in net[1:-1].split(",")]
            else:
                pins[name] = net
        wiring[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return wiring


def check_level(netlist, record, top, chains):
    """Hold one netlist to its chain record. Returns its ports and spare count."""
    ports, instances = read_module(netlist, top)
    missing = [flop for chain in chains for flop in chain["flops"] if flop not in instances]
    if missing:
        stop("%d flops of %s are not in %s, first %s" % (len(missing), record, netlist, missing[0]))

    # Every spare flop must be shifted through like any other flop.
    chained = {flop for chain in chains for flop in chain["flops"]}
    spares = sorted(name for name, master in instances.items() if SPARE.match(name) and FLOP.match(master))
    if not spares:
        stop("no spare flop (u_spare_<n>.*) in %s" % netlist)
    unchained = [name for name in spares if name not in chained]
    if unchained:
        stop("%d of %d spare flops of %s are in no chain of %s: %s"
             % (len(unchained), len(spares), netlist, record, " ".join(unchained[:8])))

    # The netlist must come from the stitching that the record describes. It
    # must hold exactly the record's flops, and the shift checks their order.
    unrecorded = sorted(name for name, master in instances.items() if FLOP.match(master) and name not in chained)
    if unrecorded:
        stop("%d flops of %s are in no chain of %s, first %s"
             % (len(unrecorded), netlist, record, unrecorded[0]))

    names = {name for _, name, _ in ports}
    for chain in chains:
        for port in (chain["in"], chain["out"]):
            if bit_of(port)[0] not in names:
                stop("chain port %s is not a port of %s" % (port, top))
    return ports, len(spares)


# ----------------------------------------------------------------------------
# Chains of blocks inside the top
# ----------------------------------------------------------------------------
def pin_nets(pins, name):
    """Nets of a bus pin by bit."""
    nets = pins.get(name)
    if nets is None:
        return {}
    if isinstance(nets, str):
        nets = [nets]
    return {len(nets) - 1 - index: net for index, net in enumerate(nets)}


def trace_back(net, drivers, ends):
    """Follow a net back through buffers and inverters to one of the ends."""
    cells = 0
    inverted = 0
    while net not in ends:
        if net not in drivers or cells > 64:
            return None
        net, inverting = drivers[net]
        cells += 1
        inverted ^= inverting
    return net, cells, inverted


def through(cells, inverted):
    return "%d cell%s%s" % (cells, "" if cells == 1 else "s", ", inverting," if inverted else "")


def nested_chains(top_netlist, top, ports, nested, top_chains):
    """Chains of every instance of a block, each with the top ports that it runs between."""
    name, netlist, record = nested
    for path in (netlist, record):
        if not os.path.isfile(path):
            stop("no file %s" % path)
    block_chains = read_chains(record)
    _, spares = check_level(netlist, record, name, block_chains)

    wiring = read_wiring(top_netlist, top)
    blocks = sorted(instance for instance, (master, _) in wiring.items() if master == name)
    if not blocks:
        stop("%s holds no instance of %s" % (top_netlist, name))

    drivers = {}
    for master, pins in wiring.values():
        if THROUGH.match(master):
            output = pins.get("X", pins.get("Y"))
            if not isinstance(output, str) or not isinstance(pins.get("A"), str):
                stop("%s: unreadable pins on a %s" % (top_netlist, master))
            drivers[output] = (pins["A"], 1 if INVERTING.match(master) else 0)

    # Each block's chain inputs are traced back to the top's scan_in, and
    # each scan_out of the top back to a block's chain output.
    widths = {port: width for _, port, width in ports}
    top_ports = {"%s[%d]" % bit_of(chain[end]) for chain in top_chains for end in ("in", "out")}
    scan_in_ports = {"scan_in[%d]" % bit for bit in range(widths.get("scan_in", 0))}
    scan_out_ports = ["scan_out[%d]" % bit for bit in range(widths.get("scan_out", 0))]
    block_outputs = {}
    for block in blocks:
        for bit, net in pin_nets(wiring[block][1], "scan_out").items():
            block_outputs[net] = (block, bit)
    reaches = {}
    for port in scan_out_ports:
        if port in top_ports:
            continue
        found = trace_back(port, drivers, block_outputs)
        if found:
            net, cells, inverted = found
            reaches[block_outputs[net]] = (port, cells, inverted)

    chains = []
    used = set()
    for block in blocks:
        inputs = pin_nets(wiring[block][1], "scan_in")
        for chain in block_chains:
            in_bit = bit_of(chain["in"])[1]
            out_bit = bit_of(chain["out"])[1]
            if in_bit not in inputs:
                stop("%s.%s is not connected in %s" % (block, chain["in"], top_netlist))
            found = trace_back(inputs[in_bit], drivers, scan_in_ports)
            if not found:
                stop("%s.%s reaches no scan_in port of %s through buffers and inverters"
                     % (block, chain["in"], top))
            top_in, cells_in, inverted_in = found
            if (block, out_bit) not in reaches:
                stop("%s.%s reaches no scan_out port of %s through buffers and inverters"
                     % (block, chain["out"], top))
            top_out, cells_out, inverted_out = reaches[(block, out_bit)]
            for port in (top_in, top_out):
                if port in used or port in top_ports:
                    stop("%s is taken by more than one chain" % port)
                used.add(port)
            print("%s %s to %s runs from %s through %s to %s through %s"
                  % (block, chain["in"], chain["out"], top_in, through(cells_in, inverted_in),
                     top_out, through(cells_out, inverted_out)))
            chains.append(dict(chain, **{
                "in": top_in, "out": top_out, "path": block + ".",
                "label": "%s %s" % (block, chain["in"]),
                "inside": ", %s %s to %s" % (block, chain["in"], chain["out"]),
                "invert_in": inverted_in, "invert_out": inverted_out}))
    return chains, spares * len(blocks), len(blocks)


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------
# Each pass shifts a chain's length plus a margin. At the end of pass b every
# flop holds bit b of its own code, and the codes of all flops differ, so the
# passes together tell every flop apart and any reordering shows. The bits
# shifted in before them leave through scan_out during the same pass.
def streams(chains, rng):
    total = sum(chain["length"] for chain in chains)
    passes = max(1, (total - 1).bit_length())
    codes = rng.sample(range(1 << passes), total)
    pass_cycles = max(chain["length"] for chain in chains) + MARGIN
    first = 0
    for chain in chains:
        length = chain["length"]
        chain["codes"] = codes[first:first + length]
        first += length
        stream = []
        for bit in range(passes):
            part = [rng.randrange(2) for _ in range(pass_cycles - length)]
            part += [(chain["codes"][length - 1 - t] >> bit) & 1 for t in range(length)]
            stream += part
        chain["stream"] = stream
    return passes, pass_cycles


def literal(bits):
    return "%d'b%s" % (len(bits), "".join(str(bit) for bit in reversed(bits)))


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_bench(args, chains, ports, passes, pass_cycles):
    lines = []
    out = lines.append
    cycles = passes * pass_cycles
    out("`timescale 1ns/1ps")
    out("module scan_shift_tb;")
    out("")
    out("  localparam int PASSES      = %d;" % passes)
    out("  localparam int PASS_CYCLES = %d;" % pass_cycles)
    out("  localparam int CYCLES      = %d;" % cycles)
    out("")
    out("  logic clk = 1'b0;")
    for direction, name, width in ports:
        vector = "[%d:0] " % (width - 1) if width else ""
        if direction == "input" and name not in args.clocks:
            out("  logic %s%s;" % (vector, name))
        elif direction == "output":
            out("  wire  %s%s;" % (vector, name))

    # Held inputs, data inputs unknown
    out("")
    out("  initial begin")
    for direction, name, width in ports:
        if direction == "input" and name not in args.clocks and name != "scan_in":
            out("    %s = %s;" % (name, args.hold.get(name, "'x")))
    out("  end")

    out("")
    connections = ",\n".join("    .%-16s (%s)" % (name, "clk" if name in args.clocks else name) for _, name, _ in ports)
    out("  %s dut (\n%s\n  );" % (args.top, connections))

    # Streams and the state that each pass leaves
    out("")
    for index, chain in enumerate(chains):
        length = chain["length"]
        out("  localparam logic [CYCLES-1:0] STREAM_%d = %s;" % (index, literal(chain["stream"])))
        expected = [[(code >> bit) & 1 for code in chain["codes"]] for bit in range(passes)]
        out("  localparam logic [%d:0] STATE_%d [PASSES] = '{%s};"
            % (length - 1, index, ", ".join(literal(bits) for bits in expected)))
        refs = ", ".join("dut.%s\\%s .Q" % (chain["path"], flop) for flop in reversed(chain["flops"]))
        out("  wire [%d:0] chain_%d = {%s};" % (length - 1, index, refs))
        names = ", ".join('"%s%s"' % (chain["path"], flop) for flop in chain["flops"])
        out("  localparam string NAMES_%d [%d] = '{%s};" % (index, length, names))
        out("  int first_wrong_%d = %d;" % (index, length))

    out("")
    out("  int errors = 0;")
    out("  int output_errors = 0;")
    out("  int flop_errors = 0;")
    out("  always #(%g) clk = ~clk;" % (PERIOD_NS / 2))
    out("")
    out("  task automatic fail(bit at_flop, string message);")
    out("    errors++;")
    out("    if (at_flop)")
    out("      flop_errors++;")
    out("    else")
    out("      output_errors++;")
    out("    if ((at_flop ? flop_errors : output_errors) <= %d)" % SHOWN_MAX)
    out("      $display(\"SCAN FAIL %s\", message);")
    out("  endtask")

    # Shift, compare every output after each edge and every flop after each pass
    out("")
    out("  initial begin")
    out("    scan_in = '0;")
    out("    #1;")
    out("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    for index, chain in enumerate(chains):
        name, bit = bit_of(chain["in"])
        out("      %s[%d] = %sSTREAM_%d[cycle];" % (name, bit, "~" if chain["invert_in"] else "", index))
    out("      @(posedge clk);")
    out("      #(%g);" % (PERIOD_NS / 4))
    for index, chain in enumerate(chains):
        name, bit = bit_of(chain["out"])
        length = chain["length"]
        expected = "%sSTREAM_%d[cycle + 1 - %d]" % ("~" if chain["invert_out"] else "", index, length)
        out("      if (cycle + 1 >= %d && %s[%d] !== %s)" % (length, name, bit, expected))
        out("        fail(0, $sformatf(\"%s is %%b after %%0d shifts, expected %%b\", %s[%d], cycle + 1, %s));"
            % (chain["out"], name, bit, expected))
    out("      if ((cycle + 1) % PASS_CYCLES == 0) begin")
    for index, chain in enumerate(chains):
        out("        for (int position = 0; position < %d; position++)" % chain["length"])
        out("          if (chain_%d[position] !== STATE_%d[(cycle + 1) / PASS_CYCLES - 1][position]) begin" % (index, index))
        out("            fail(1, $sformatf(\"%s: flop %%0d of the record (%%s) holds %%b after pass %%0d\", position + 1, NAMES_%d[position], chain_%d[position], (cycle + 1) / PASS_CYCLES));"
            % (chain["label"], index, index))
        out("            if (position < first_wrong_%d)" % index)
        out("              first_wrong_%d = position;" % index)
        out("          end")
    out("      end")
    out("    end")
    out("")
    for chain in chains:
        out("    $display(\"chain %s to %s on %s: %d flops%s\");"
            % (chain["in"], chain["out"], chain["clock"], chain["length"], chain["inside"]))

    # The first wrong flop of a chain is where its shift breaks
    for index, chain in enumerate(chains):
        out("    if (first_wrong_%d < %d)" % (index, chain["length"]))
        out("      $display(\"SCAN FAIL %s: first wrong flop %%0d of %d, %%s\", first_wrong_%d + 1, NAMES_%d[first_wrong_%d]);"
            % (chain["label"], chain["length"], index, index, index))
    out("    if (errors == 0)")
    out("      $display(\"SCAN PASS %d chains, %d flops with %d spare, %%0d shifts\", CYCLES);"
        % (len(chains), sum(chain["length"] for chain in chains), args.spares))
    out("    else")
    out("      $display(\"SCAN FAIL %0d errors, %0d at scan_out and %0d at flops\", errors, output_errors, flop_errors);")
    out("    $finish;")
    out("  end")
    out("")
    out("endmodule")
    return "\n".join(lines) + "\n"


def write_stub(path, name):
    ports, _ = read_module(path, name)
    text = ["module %s (%s);" % (name, ", ".join(port for _, port, _ in ports))]
    for direction, port, width in ports:
        text.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width else "", port))
    text.append("endmodule")
    return "\n".join(text) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write a testbench that shifts through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain record of the flow")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", dest="clocks", action="append", default=[], help="clock port, all driven as one")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a block held by its ports alone")
    parser.add_argument("--stubs", help="file for the blocks' port-only modules")
    parser.add_argument("--nested", nargs=3, action="append", default=[], metavar=("NAME", "NETLIST", "CHAINS"),
                        help="block in place, whose chains are shifted from the top's ports")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    args.hold = dict(item.split("=", 1) for item in args.hold)

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            stop("no file %s" % path)

    chains = read_chains(args.chains)
    for chain in chains:
        chain.update(path="", label=chain["in"], inside="", invert_in=0, invert_out=0)
    ports, args.spares = check_level(args.netlist, args.chains, args.top, chains)

    names = {name for _, name, _ in ports}
    for name in list(args.hold) + args.clocks:
        if name not in names:
            stop("%s is not a port of %s" % (name, args.top))

    # Blocks in place add their chains, which run between the top's ports
    blocks = []
    for nested in args.nested:
        inner, spares, count = nested_chains(args.netlist, args.top, ports, nested, chains)
        chains += inner
        args.spares += spares
        blocks.append("%d %s" % (count, nested[0]))

    passes, pass_cycles = streams(chains, random.Random(args.seed))
    with open(args.output, "w") as bench:
        bench.write(write_bench(args, chains, ports, passes, pass_cycles))
    if args.stubs:
        with open(args.stubs, "w") as stubs:
            for item in args.block:
                name, path = item.split("=", 1)
                stubs.write(write_stub(path, name))
    print("%s%s: %d chains of %s flops with %d spare flops, %d passes of %d shifts"
          % (args.top, "".join(" with " + text for text in blocks), len(chains),
             "+".join(str(chain["length"]) for chain in chains), args.spares, passes, pass_cycles))


if __name__ == "__main__":
    main()
