#!/usr/bin/env python3
# ============================================================================
# strip_ports.py : copy of a netlist without some output ports
# ============================================================================
"""Copy of a flat netlist with some output ports turned into wires."""
import re
import sys


def strip(text, names):
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]
    for name in names:
        escaped = re.escape(name)
        header, count = re.subn(r",\s*%s(?=\s*(,|$))" % escaped, "", header)
        if count == 0:
            header, count = re.subn(r"\(\s*%s\s*,\s*" % escaped, "(", header)
        if count != 1:
            sys.exit(f"strip_ports: port {name} not found in the module header")
        body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(name),
                              r"wire\1 %s;" % name, body, count=1)
        if count != 1:
            sys.exit(f"strip_ports: output declaration of {name} not found")
    return header + body


def main():
    source, target, *names = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, names))


if __name__ == "__main__":
    main()
