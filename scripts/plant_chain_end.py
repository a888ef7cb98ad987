#!/usr/bin/env python3
# ============================================================================
# plant_chain_end.py : move a flop to its scan chain's end in a DEF
# ============================================================================
"""Writes a copy of a placed DEF in which one scan flop is taken out of its
place in a chain and put at the chain's end, before the scan output, with
the rest of the chain closed up. The floorplan check must fail on such a
copy when the flop is a synchronizer's first stage.

    plant_chain_end.py --def 6_dpl.def --flop NAME -o planted.def
"""
import argparse
import re
import sys

PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flop", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statements = re.split(r"(?<=;)\n", text[start:end])
    nets = []
    for index, statement in enumerate(statements):
        pairs = PAIR.findall(statement)
        if pairs:
            nets.append((index, pairs))

    def net_with(pair):
        found = [index for index, pairs in nets if pair in pairs]
        if len(found) != 1:
            sys.exit(f"{pair[0]} {pair[1]} is on {len(found)} nets")
        return found[0]

    def pairs_of(index):
        return dict(nets)[index]

    def scan_loads(index, depth=0):
        """Scan inputs and ports that a net reaches through buffers."""
        found = []
        for instance, pin in pairs_of(index):
            if pin == "SCD" or instance == "PIN":
                found.append((instance, pin, index))
            elif pin == "A" and depth < 8:
                for output in ("X", "Y"):
                    hits = [other for other, pairs in nets if (instance, output) in pairs]
                    for other in hits:
                        found += scan_loads(other, depth + 1)
        return found

    flop = arguments.flop
    q_net = net_with((flop, "Q"))
    after = [load for load in scan_loads(q_net) if load[1] == "SCD"]
    if len(after) != 1:
        sys.exit(f"{flop} feeds {len(after)} scan inputs, so it is no middle link of a chain")
    following = after[0]
    before_net = net_with((flop, "SCD"))

    # The chain's last link: the net that carries the scan output port
    link = following
    seen = set()
    while True:
        if link[0] in seen:
            sys.exit(f"loop at {link[0]}")
        seen.add(link[0])
        loads = scan_loads(net_with((link[0], "Q")))
        flops = [load for load in loads if load[1] == "SCD"]
        ports = [load for load in loads if load[0] == "PIN" and load[1].startswith("scan_out")]
        if flops:
            link = flops[0]
            continue
        if len(ports) != 1:
            sys.exit(f"chain after {flop} ends at {link[0]} with {len(ports)} ports")
        port, port_net = ports[0][1], ports[0][2]
        break

    def replace(index, old, new):
        statement = statements[index]
        pattern = re.compile(r"\(\s*" + re.escape(old[0]) + r"\s+" + re.escape(old[1]) + r"\s*\)")
        if len(pattern.findall(statement)) != 1:
            sys.exit(f"{old[0]} {old[1]} not found once on its net")
        statements[index] = pattern.sub(f"( {new[0]} {new[1]} )", statement)

    replace(before_net, (flop, "SCD"), (following[0], "SCD"))
    replace(following[2], (following[0], "SCD"), ("PIN", port))
    replace(port_net, ("PIN", port), (flop, "SCD"))

    with open(arguments.output, "w") as output:
        output.write(text[:start] + "\n".join(statements) + text[end:])
    print(f"{flop} moved to the end of the chain of {port}, after {link[0]}")


if __name__ == "__main__":
    main()
