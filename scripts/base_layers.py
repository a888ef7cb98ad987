#!/usr/bin/env python3
# ============================================================================
# base_layers.py : base layer record of a routed level
# ============================================================================
import argparse
import hashlib
import os
import re
import sys

SHOWN = 20
KIT_NAME = "ihp-sg13g2"
HEADER_KEYS = ("level", "release", "def_sha256", "base_sha256", "cells", "units", "kit", "tools")
TOOL_KEYS = ("synthesis", "layout", "equivalence", "simulator")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"PLACED", "FIXED", "COVER", "FIRM", "UNPLACED"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------
def file_sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def component(path, statement):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        raise Failure("%s: component not understood: %s" % (path, statement[:80]))
    name, master = words[1], words[2]
    for index, word in enumerate(words[3:], 3):
        if words[index - 1] != "+" or word not in STATUSES:
            continue
        if word == "UNPLACED":
            return name, (master, "-", "-", "-", word)
        place = words[index + 1:index + 6]
        if (len(place) == 5 and place[0] == "(" and place[3] == ")"
                and re.fullmatch(r"-?\d+", place[1]) and re.fullmatch(r"-?\d+", place[2])
                and place[4] in ORIENTATIONS):
            return name, (master, place[1], place[2], place[4], word)
        raise Failure("%s: place of %s not understood: %s" % (path, name, statement[:80]))
    raise Failure("%s: %s has no placement status" % (path, name))


def read_def(path):
    """Design name, units and the placed components of a DEF, by name."""
    design = None
    units = None
    declared = None
    components = {}
    statement = ""
    inside = False
    with open(path) as source:
        for line in source:
            if inside:
                if line.startswith("END COMPONENTS"):
                    inside = False
                    break
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    name, fields = component(path, statement.strip().rstrip(";"))
                    if name in components:
                        raise Failure("%s: component %s given twice" % (path, name))
                    components[name] = fields
                    statement = ""
            elif line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = line.split()[3]
            elif line.startswith("COMPONENTS "):
                words = line.split()
                if len(words) < 2 or not words[1].isdigit():
                    raise Failure("%s: COMPONENTS line not understood: %s" % (path, line.strip()))
                declared = int(words[1])
                inside = True
    if declared is None:
        raise Failure("%s has no COMPONENTS section" % path)
    if inside:
        raise Failure("%s ends inside its COMPONENTS section" % path)
    if statement.strip():
        raise Failure("%s: unfinished component: %s" % (path, statement.strip()[:80]))
    if design is None or units is None:
        raise Failure("%s: design name or units not found" % path)
    if len(components) != declared:
        raise Failure("%s declares %d components and holds %d" % (path, declared, len(components)))
    return design, units, components


def base_lines(components):
    return ["%s %s" % (name, " ".join(components[name])) for name in sorted(components)]


def base_sha256(lines):
    return hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()


# ----------------------------------------------------------------------------
# Kit and tool versions
# ----------------------------------------------------------------------------
# The kit carries no version or commit file. Its change log is taken instead:
# the newest heading names the kit's state, and the file's hash tells apart
# two installs under one heading.
def kit_version(kit_root):
    path = os.path.join(kit_root, "CHANGELOG.md")
    with open(path) as source:
        text = source.read()
    heading = re.search(r"^##\s+(.+?)\s*$", text, re.M)
    if not heading:
        raise Failure("%s has no release heading" % path)
    words = re.sub(r"[\[\]]", "", heading.group(1)).replace(" - ", " ").split()
    return "%s %s changelog_sha256=%s" % (KIT_NAME, "-".join(words), file_sha256(path))


def tool_versions(text):
    versions = {}
    for item in text.split():
        key, _, value = item.partition("=")
        if key not in TOOL_KEYS or not value:
            raise Failure("tool version not understood: %r" % item)
        versions[key] = value
    missing = [key for key in TOOL_KEYS if key not in versions]
    if missing:
        raise Failure("no version for %s" % ", ".join(missing))
    return " ".join("%s=%s" % (key, versions[key]) for key in TOOL_KEYS)


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
def write_record(arguments):
    design, units, components = read_def(arguments.defn)
    if design != arguments.level:
        raise Failure("%s holds design %s, not %s" % (arguments.defn, design, arguments.level))
    lines = base_lines(components)
    header = {
        "level": arguments.level,
        "release": arguments.release,
        "def_sha256": file_sha256(arguments.defn),
        "base_sha256": base_sha256(lines),
        "cells": str(len(lines)),
        "units": units,
        "kit": kit_version(arguments.kit),
        "tools": tool_versions(arguments.tools),
    }
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    temporary = arguments.output + ".new"
    with open(temporary, "w") as record:
        for key in HEADER_KEYS:
            record.write("%-12s %s\n" % (key, header[key]))
        record.write("components\n")
        for line in lines:
            record.write(line + "\n")
    os.replace(temporary, arguments.output)
    print("BASE RECORD %s: %d cells, base %s, DEF %s, written to %s"
          % (arguments.level, len(lines), header["base_sha256"][:16], header["def_sha256"][:16],
             arguments.output))


def read_record(path):
    header = {}
    components = {}
    lines = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if "components" not in header:
                if line == "components":
                    header["components"] = ""
                    continue
                key, _, value = line.partition(" ")
                if key not in HEADER_KEYS or key in header or not value.strip():
                    raise Failure("%s:%d: header line not understood: %s" % (path, number, line))
                header[key] = value.strip()
                continue
            words = line.split(" ")
            if (len(words) != 6 or words[4] not in ORIENTATIONS | {"-"} or words[5] not in STATUSES
                    or not all(re.fullmatch(r"-?\d+|-", word) for word in words[2:4])):
                raise Failure("%s:%d: cell line not understood: %s" % (path, number, line))
            if lines and words[0] <= lines[-1].split(" ")[0]:
                raise Failure("%s:%d: %s is out of order or given twice" % (path, number, words[0]))
            components[words[0]] = tuple(words[1:])
            lines.append(line)
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing or "components" not in header:
        raise Failure("%s: header incomplete, missing %s" % (path, ", ".join(missing) or "components"))
    if not header["cells"].isdigit() or int(header["cells"]) != len(lines):
        raise Failure("%s gives %s cells and lists %d" % (path, header["cells"], len(lines)))
    if base_sha256(lines) != header["base_sha256"]:
        raise Failure("%s: its cell lines do not give its own base digest" % path)
    return header, components


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def differences(recorded, found):
    changes = []
    for name in sorted(set(recorded) | set(found)):
        if name not in found:
            changes.append("removed  %s %s" % (name, recorded[name][0]))
        elif name not in recorded:
            changes.append("added    %s %s at (%s %s) %s" % ((name,) + found[name][:4]))
        else:
            old, new = recorded[name], found[name]
            if old[0] != new[0]:
                changes.append("master   %s %s -> %s" % (name, old[0], new[0]))
            if old[1:3] != new[1:3]:
                changes.append("moved    %s (%s %s) -> (%s %s)" % (name, old[1], old[2], new[1], new[2]))
            if old[3] != new[3]:
                changes.append("orient   %s %s -> %s" % (name, old[3], new[3]))
            if old[4] != new[4]:
                changes.append("status   %s %s -> %s" % (name, old[4], new[4]))
    return changes


def check_record(arguments):
    header, recorded = read_record(arguments.record)
    design, units, found = read_def(arguments.defn)
    level = header["level"]
    if design != level or units != header["units"]:
        raise Failure("%s holds %s in units of %s, the record %s in units of %s"
                      % (arguments.defn, design, units, level, header["units"]))

    notes = []
    if arguments.kit and kit_version(arguments.kit) != header["kit"]:
        notes.append("kit now %s, recorded %s" % (kit_version(arguments.kit), header["kit"]))
    if arguments.tools:
        now = dict(item.split("=", 1) for item in tool_versions(arguments.tools).split())
        then = dict(item.split("=", 1) for item in header["tools"].split())
        notes += ["%s now %s, recorded %s" % (key, now[key], then.get(key))
                  for key in TOOL_KEYS if now[key] != then.get(key)]

    digest = base_sha256(base_lines(found))
    changes = differences(recorded, found) if digest != header["base_sha256"] else []
    if digest != header["base_sha256"] and not changes:
        raise Failure("base digests differ but no cell does")
    def_hash = file_sha256(arguments.defn)
    hash_differs = def_hash != header["def_sha256"] and not arguments.cells_only

    # A metal-only edit keeps every cell and changes wires, so its DEF is
    # compared on its cells alone.
    if not changes and arguments.cells_only:
        print("BASE PASS %s: %d cells match release %s, wires not compared"
              % (level, len(found), header["release"]))
        for note in notes:
            print("  note: " + note)
        return 0

    if not changes and not hash_differs:
        print("BASE PASS %s: %d cells and the DEF hash match release %s"
              % (level, len(found), header["release"]))
        for note in notes:
            print("  note: " + note)
        return 0

    if changes:
        print("BASE FAIL %s: base layers differ from release %s, %d %s, %d cells in the DEF and %d in the record"
              % (level, header["release"], len(changes), "difference" if len(changes) == 1 else "differences",
                 len(found), len(recorded)))
        for change in changes[:SHOWN]:
            print("  " + change)
        if len(changes) > SHOWN:
            print("  and %d more" % (len(changes) - SHOWN))
    else:
        print("BASE FAIL %s: base layers match release %s, but the DEF hash differs"
              % (level, header["release"]))
    if arguments.cells_only:
        print("  wires not compared")
    elif hash_differs:
        print("  DEF hash %s, recorded %s" % (def_hash, header["def_sha256"]))
    else:
        print("  DEF hash matches the record")
    for note in notes:
        print("  note: " + note)
    return 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write or check the base layer record of a routed DEF.")
    modes = parser.add_subparsers(dest="mode", required=True)
    write = modes.add_parser("write", help="write the record of a routed DEF")
    write.add_argument("--def", dest="defn", required=True)
    write.add_argument("--level", required=True)
    write.add_argument("--release", required=True)
    write.add_argument("--kit", required=True, help="the kit's folder under the PDK root")
    write.add_argument("--tools", required=True, help="KEY=VERSION words for " + ", ".join(TOOL_KEYS))
    write.add_argument("-o", "--output", required=True)
    check = modes.add_parser("check", help="compare a routed DEF with a record")
    check.add_argument("--def", dest="defn", required=True)
    check.add_argument("--record", required=True)
    check.add_argument("--kit", help="the kit's folder, to note a changed version")
    check.add_argument("--tools", help="KEY=VERSION words, to note changed versions")
    check.add_argument("--cells-only", action="store_true",
                       help="compare the cells alone, for a DEF with a metal-only edit")
    arguments = parser.parse_args()
    try:
        if arguments.mode == "write":
            write_record(arguments)
            return 0
        return check_record(arguments)
    except (Failure, OSError, UnicodeDecodeError, ValueError) as error:
        print("BASE FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
