# ============================================================================
# flat_layout.py : LEF masters and DEF placements for the flat checks
# ============================================================================
"""Reads the parts of LEF and DEF files that the flat checks need."""

import re


class LayoutError(Exception):
    """A file that is missing or holds a statement that is not understood."""


def read_text(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}") from error
    if not text.strip():
        raise LayoutError(f"{path} is empty")
    return text


def read_lef(paths):
    """Sites and masters of the LEF files: sites by name as (width, height),
    masters by name as dicts of class, size and signal pin shapes."""
    sites = {}
    masters = {}
    for path in paths:
        site = macro = pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                macro = "PROPERTYDEFINITIONS"
            elif macro == "PROPERTYDEFINITIONS":
                if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    macro = None
            elif words[0] == "SITE" and macro is None and site is None:
                site = words[1]
            elif site is not None:
                if words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", site]:
                    site = None
            elif words[0] == "MACRO" and macro is None:
                macro = words[1]
                masters[macro] = {"class": None, "size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                masters[macro]["pins"][pin] = []
            elif pin is not None:
                if words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    masters[macro]["pins"][pin] = None
                elif words[0] == "RECT" and masters[macro]["pins"][pin] is not None:
                    values = [float(word) for word in words[1:] if word not in (";", "MASK")]
                    masters[macro]["pins"][pin].append(tuple(values[-4:]))
                elif words[:2] == ["END", pin]:
                    pin = None
            elif words[0] == "CLASS" and masters[macro]["class"] is None:
                masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[:2] == ["END", macro]:
                if masters[macro]["class"] is None or masters[macro]["size"] is None:
                    raise LayoutError(f"{path}:{number}: macro {macro} has no CLASS or SIZE")
                masters[macro]["pins"] = {name: rects for name, rects in masters[macro]["pins"].items()
                                          if rects is not None}
                macro = None
        if macro is not None or site is not None:
            raise LayoutError(f"{path}: ends inside {macro or site}")
    return sites, masters


class Def:
    """Units, rows and components of a DEF file. Components are kept as
    (master, status, x, y, orientation) in microns, unplaced ones with
    status None."""

    def __init__(self, path):
        self.path = path
        text = read_text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise LayoutError(f"{path}: no UNITS line")
        self.units = float(units.group(1))
        self.rows = []
        for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                               r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, columns, lines, step_x, step_y = row.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(columns), int(lines),
                              int(step_x) / self.units, int(step_y) / self.units))
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise LayoutError(f"{path}: no COMPONENTS section")
        self.components = {}
        for statement in section.group(2).split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = re.match(r"^- (\S+) (\S+)(.*)$", statement)
            if not match:
                raise LayoutError(f"{path}: component not understood: {statement[:80]}")
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                self.components[name] = (master, place.group(1), int(place.group(2)) / self.units,
                                         int(place.group(3)) / self.units, place.group(4))
            else:
                self.components[name] = (master, None, None, None, None)
        if len(self.components) != int(section.group(1)):
            raise LayoutError(f"{path}: {len(self.components)} components read, "
                              f"{section.group(1)} declared")

    def core(self, sites):
        """Bounding box of the rows, in microns."""
        if not self.rows:
            raise LayoutError(f"{self.path}: no rows")
        boxes = []
        for site, x, y, columns, lines, step_x, step_y in self.rows:
            if site not in sites:
                raise LayoutError(f"{self.path}: site {site} is in no LEF read")
            width, height = sites[site]
            boxes.append((x, y, x + max(columns - 1, 0) * step_x + width,
                          y + max(lines - 1, 0) * step_y + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def is_fill(master):
    return master["class"] == "CORE SPACER"


def is_block(master):
    return master["class"].startswith("BLOCK")


def placed_box(component, master):
    """Outline of a placed component; orientations that turn it are refused."""
    _, _, x, y, orientation = component
    width, height = master["size"]
    if orientation not in ("N", "S", "FN", "FS"):
        raise LayoutError(f"orientation {orientation} is not handled")
    return (x, y, x + width, y + height)


def placed_point(component, master, point):
    """A point of the master's own frame, where the component puts it."""
    _, _, x, y, orientation = component
    width, height = master["size"]
    px, py = point
    if orientation in ("S", "FN"):
        px = width - px
    if orientation in ("S", "FS"):
        py = height - py
    if orientation not in ("N", "S", "FN", "FS"):
        raise LayoutError(f"orientation {orientation} is not handled")
    return (x + px, y + py)
