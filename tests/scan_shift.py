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
        refs = ", ".join("dut.\\%s .Q" % flop for flop in reversed(chain["flops"]))
        out("  wire [%d:0] chain_%d = {%s};" % (length - 1, index, refs))

    out("")
    out("  int errors = 0;")
    out("  always #(%g) clk = ~clk;" % (PERIOD_NS / 2))
    out("")
    out("  task automatic fail(string message);")
    out("    errors++;")
    out("    if (errors <= %d)" % SHOWN_MAX)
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
        out("      %s[%d] = STREAM_%d[cycle];" % (name, bit, index))
    out("      @(posedge clk);")
    out("      #(%g);" % (PERIOD_NS / 4))
    for index, chain in enumerate(chains):
        name, bit = bit_of(chain["out"])
        length = chain["length"]
        out("      if (cycle + 1 >= %d && %s[%d] !== STREAM_%d[cycle + 1 - %d])" % (length, name, bit, index, length))
        out("        fail($sformatf(\"%s is %%b after %%0d shifts, expected %%b\", %s[%d], cycle + 1, STREAM_%d[cycle + 1 - %d]));"
            % (chain["out"], name, bit, index, length))
    out("      if ((cycle + 1) % PASS_CYCLES == 0) begin")
    for index, chain in enumerate(chains):
        out("        for (int position = 0; position < %d; position++)" % chain["length"])
        out("          if (chain_%d[position] !== STATE_%d[(cycle + 1) / PASS_CYCLES - 1][position])" % (index, index))
        out("            fail($sformatf(\"%s: flop %%0d of the record holds %%b after pass %%0d\", position + 1, chain_%d[position], (cycle + 1) / PASS_CYCLES));"
            % (chain["in"], index))
    out("      end")
    out("    end")
    out("")
    for chain in chains:
        out("    $display(\"chain %s to %s on %s: %d flops\");" % (chain["in"], chain["out"], chain["clock"], chain["length"]))
    out("    if (errors == 0)")
    out("      $display(\"SCAN PASS %d chains, %d flops with %d spare, %%0d shifts\", CYCLES);"
        % (len(chains), sum(chain["length"] for chain in chains), args.spares))
    out("    else")
    out("      $display(\"SCAN FAIL %0d errors\", errors);")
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
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    args.hold = dict(item.split("=", 1) for item in args.hold)

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            stop("no file %s" % path)

    chains = read_chains(args.chains)
    ports, instances = read_module(args.netlist, args.top)
    missing = [flop for chain in chains for flop in chain["flops"] if flop not in instances]
    if missing:
        stop("%d flops of %s are not in %s, first %s" % (len(missing), args.chains, args.netlist, missing[0]))

    # Every spare flop must be shifted through like any other flop.
    chained = {flop for chain in chains for flop in chain["flops"]}
    spares = sorted(name for name, master in instances.items() if SPARE.match(name) and FLOP.match(master))
    if not spares:
        stop("no spare flop (u_spare_<n>.*) in %s" % args.netlist)
    unchained = [name for name in spares if name not in chained]
    if unchained:
        stop("%d of %d spare flops of %s are in no chain of %s: %s"
             % (len(unchained), len(spares), args.netlist, args.chains, " ".join(unchained[:8])))
    args.spares = len(spares)

    # The netlist must come from the stitching that the record describes. It
    # must hold exactly the record's flops, and the shift checks their order.
    unrecorded = sorted(name for name, master in instances.items() if FLOP.match(master) and name not in chained)
    if unrecorded:
        stop("%d flops of %s are in no chain of %s, first %s"
             % (len(unrecorded), args.netlist, args.chains, unrecorded[0]))

    names = {name for _, name, _ in ports}
    for chain in chains:
        for port in (chain["in"], chain["out"]):
            if bit_of(port)[0] not in names:
                stop("chain port %s is not a port of %s" % (port, args.top))
    for name in list(args.hold) + args.clocks:
        if name not in names:
            stop("%s is not a port of %s" % (name, args.top))

    passes, pass_cycles = streams(chains, random.Random(args.seed))
    with open(args.output, "w") as bench:
        bench.write(write_bench(args, chains, ports, passes, pass_cycles))
    if args.stubs:
        with open(args.stubs, "w") as stubs:
            for item in args.block:
                name, path = item.split("=", 1)
                stubs.write(write_stub(path, name))
    print("%s: %d chains of %s flops with %d spare flops, %d passes of %d shifts"
          % (args.top, len(chains), "+".join(str(chain["length"]) for chain in chains), args.spares,
             passes, pass_cycles))


if __name__ == "__main__":
    main()
