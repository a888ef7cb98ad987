#!/usr/bin/env python3
# ============================================================================
# compare_lef.py : pins and obstructions of two abstracts are equal
# ============================================================================
import argparse
import json
import re
import sys


def read_macro(path, name):
    """Outline, pins and obstructions of one macro, as sorted records."""
    with open(path) as source:
        text = source.read()
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(name), re.escape(name)),
                      text, re.M | re.S)
    if not match:
        raise ValueError("%s holds no macro %s" % (path, name))
    body = match.group(1)

    outline = []
    for key in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY"):
        found = re.search(r"^\s*%s\s+([^;]*);" % key, body, re.M)
        outline.append((key, found.group(1).split() if found else None))

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pins[pin.group(1)] = shapes(pin.group(2), with_header=True)
    if not pins:
        raise ValueError("%s: macro %s has no pin" % (path, name))

    obstructions = []
    for block in re.finditer(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        obstructions.extend(shapes(block.group(1), with_header=False))
    return outline, pins, sorted(obstructions)


def shapes(text, with_header):
    """Layer and rectangle records of a pin or an obstruction block."""
    records = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            records.append((layer, keyword, tuple(round(float(value), 4) for value in words[1:]
                                                  if value not in ("MASK",))))
        elif keyword in ("DIRECTION", "USE", "SHAPE") and with_header:
            records.append((keyword, words[1]))
        elif keyword in ("PORT", "END", "VIA", "WIDTH", "SPACING", "DESIGNRULEWIDTH"):
            if keyword == "VIA":
                records.append((layer, "VIA", tuple(words[1:])))
        elif keyword.startswith("ANTENNA") or keyword in ("TAPERRULE", "NETEXPR"):
            continue
        else:
            raise ValueError("unread statement: %s" % " ".join(words))
    return sorted(records, key=str)


def as_lists(value):
    """Tuples as lists, so that a record read back compares equal."""
    if isinstance(value, (list, tuple)):
        return [as_lists(item) for item in value]
    if isinstance(value, dict):
        return {key: as_lists(item) for key, item in value.items()}
    return value


def read_abstract(path, name):
    """A LEF file, or a record that --write wrote from one."""
    if path.endswith(".json"):
        with open(path) as source:
            record = json.load(source)
        if record.get("macro") != name:
            raise ValueError("%s records macro %s, not %s" % (path, record.get("macro"), name))
        return record["outline"], record["pins"], record["obstructions"]
    return tuple(as_lists(part) for part in read_macro(path, name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="a LEF, or a record written by --write")
    parser.add_argument("candidate", nargs="?")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--write", metavar="RECORD", help="write the reference's abstract as a record")
    parser.add_argument("--source", default="", help="what the reference is, for the record")
    args = parser.parse_args()

    if args.write:
        try:
            outline, pins, obstructions = read_abstract(args.reference, args.macro)
        except (OSError, ValueError, KeyError) as error:
            print("LEF FAIL %s" % error)
            return 1
        with open(args.write, "w") as record:
            json.dump({"generated_by": "scripts/compare_lef.py --write", "source": args.source,
                       "macro": args.macro, "outline": outline, "pins": pins,
                       "obstructions": obstructions}, record, indent=1, sort_keys=True)
            record.write("\n")
        print("LEF record %s: %d pins, %d obstruction shapes" % (args.write, len(pins), len(obstructions)))
        return 0
    if not args.candidate:
        parser.error("a candidate LEF is needed")

    try:
        ref_outline, ref_pins, ref_obs = read_abstract(args.reference, args.macro)
        new_outline, new_pins, new_obs = read_abstract(args.candidate, args.macro)
    except (OSError, ValueError, KeyError) as error:
        print("LEF FAIL %s" % error)
        return 1

    faults = []
    if ref_outline != new_outline:
        faults.append("outline differs: %s against %s" % (new_outline, ref_outline))
    for name in sorted(set(ref_pins) | set(new_pins)):
        if name not in new_pins:
            faults.append("pin %s is missing" % name)
        elif name not in ref_pins:
            faults.append("pin %s is new" % name)
        elif ref_pins[name] != new_pins[name]:
            faults.append("pin %s differs in its shapes or direction" % name)
    if ref_obs != new_obs:
        faults.append("obstructions differ: %d shapes against %d" % (len(new_obs), len(ref_obs)))

    for fault in faults:
        print("LEF FAIL %s" % fault)
    if faults:
        return 1
    print("LEF PASS %s: %d pins and %d obstruction shapes equal"
          % (args.macro, len(new_pins), len(new_obs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
