#!/usr/bin/env python3
# ============================================================================
# netlist_logic.py : gate netlists, cell functions and net signatures
# ============================================================================
"""Reads flat or lightly hierarchical gate netlists and Liberty cell
functions, and evaluates every combinational net on random words.

Leaves are the outputs of registers, latches, clock gates and macros (named
by their cell and pin), the input ports, and the constants. A register's
name is its instance name without the suffix that synthesis appends
("$_DFF_P_"), so the same register has the same leaf in two netlists.
"""
import hashlib
import re
import sys

sys.setrecursionlimit(100000)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # pin -> function text, or None for a leaf
        self.sequential = False
        self.buses = set()


def _blocks(text, start, end):
    """Yield (kind, name, body_start, body_end) of the groups directly
    inside text[start:end]."""
    header = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    position = start
    while True:
        match = header.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index, end)
            close = text.find("}", index, end)
            if close < 0:
                raise NetlistError("unbalanced braces in Liberty")
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.group(2).strip(), match.end(), index - 1
        position = index


def _attribute(text, name):
    match = re.search(r"(?<![\w])%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise NetlistError(f"{path}: {error.strerror}")
        library = re.search(r"library\s*\([^)]*\)\s*\{", text)
        if not library:
            raise NetlistError(f"{path}: no library group")
        count = 0
        for kind, name, body_start, body_end in _blocks(text, library.end(), len(text)):
            if kind != "cell":
                continue
            cell = Cell(name)
            for pin_kind, pin_name, pin_start, pin_end in _blocks(text, body_start, body_end):
                if pin_kind in ("ff", "latch", "clock_gating_integrated_cell", "statetable"):
                    cell.sequential = True
                if pin_kind not in ("pin", "bus", "bundle"):
                    continue
                # Only the pin's own attributes, ahead of its first group
                inner = text[pin_start:pin_end]
                first_group = re.search(r"\w+\s*\([^)]*\)\s*\{", inner)
                own = inner[:first_group.start()] if first_group else inner
                direction = _attribute(own, "direction")
                function = _attribute(own, "function")
                if pin_kind == "bus":
                    cell.buses.add(pin_name)
                if direction == "input":
                    cell.inputs.append(pin_name)
                elif direction in ("output", "inout"):
                    cell.outputs[pin_name] = function
            if re.search(r"clock_gating_integrated_cell|\bff\s*\(|\blatch\s*\(|statetable",
                         text[body_start:body_end]):
                cell.sequential = True
            cells[name] = cell
            count += 1
        if count == 0:
            raise NetlistError(f"{path}: no cell read")
    return cells


_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^()&|])")
_OPERATORS = {"*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "!": "~", "(": "(", ")": ")"}


def compile_function(text, pins):
    """Python expression of a Liberty function over the pin variables."""
    out = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = _TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"function not understood: {text!r}")
        token = match.group(1)
        position = match.end()
        if token in _OPERATORS:
            out.append(_OPERATORS[token])
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        elif token in pins:
            out.append(f"v[{token!r}]")
        else:
            raise NetlistError(f"function {text!r} names {token}, which is no input")
    expression = " ".join(out)
    try:
        compile(expression, "function", "eval")
    except SyntaxError:
        raise NetlistError(f"function not understood: {text!r}")
    return expression


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
_IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def _plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def _split_items(text):
    """Split a concatenation's items at top-level commas."""
    items = []
    depth = 0
    current = ""
    for character in text:
        if character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        if character == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        items.append(current)
    return items


def _bits(expression, widths):
    """Net names of a connection, most significant first."""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"concatenation not understood: {expression[:60]}")
        bits = []
        for item in _split_items(expression[1:-1]):
            bits.extend(_bits(item, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        if constant.group(2) == "h":
            value = bin(int(digits, 16))[2:]
        else:
            value = digits
        value = value.rjust(width, "0")[-width:]
        return ["1'b" + bit for bit in value]
    ranged = re.fullmatch(r"(%s)\s*\[(\d+):(\d+)\]" % _IDENT, expression)
    if ranged:
        base = _plain(ranged.group(1))
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{index}]" for index in range(high, low + step, step)]
    name = _plain(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # declared order
        self.directions = {}     # bit name -> input/output
        self.widths = {}
        self.instances = []      # (master, name, {pin: [bits]})
        self.assigns = []        # (lhs bit, rhs bit)


def read_verilog(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(%s)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b" % _IDENT, text, re.S):
        module = Module(_plain(match.group(1)))
        body = match.group(3)
        statements = _statements(body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire|reg|tri)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                                   statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for item in _split_items(declaration.group(5)):
                    name = _plain(item)
                    if not name:
                        continue
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        module.widths[name] = (high, low)
                        bits = _bits(name, module.widths)
                    else:
                        bits = [name]
                    if kind in ("input", "output", "inout"):
                        module.ports.append(name)
                        for bit in bits:
                            module.directions[bit] = kind
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                left = _bits(assign.group(1), module.widths)
                right = _bits(assign.group(2), module.widths)
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assignment widths differ: {statement[:80]}")
                module.assigns.extend(zip(left, right))
                continue
            instance = re.match(r"(%s)\s+(%s)\s*\((.*)\)\s*$" % (_IDENT, _IDENT), statement, re.S)
            if instance:
                pins = {}
                for pin_match in re.finditer(r"\.\s*(%s)\s*\(" % _IDENT, instance.group(3)):
                    start = pin_match.end()
                    depth = 1
                    index = start
                    while depth:
                        character = instance.group(3)[index]
                        if character == "(":
                            depth += 1
                        elif character == ")":
                            depth -= 1
                        elif character == "\\":
                            # an escaped name runs to the next white space
                            while not instance.group(3)[index].isspace():
                                index += 1
                        index += 1
                    pins[_plain(pin_match.group(1))] = instance.group(3)[start:index - 1]
                module.instances.append((_plain(instance.group(1)), _plain(instance.group(2)), pins))
                continue
            raise NetlistError(f"{path}: statement not understood: {statement[:80]!r}")
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def _statements(body):
    """Split a module body at semicolons outside escaped names."""
    statements = []
    current = []
    index = 0
    length = len(body)
    while index < length:
        character = body[index]
        if character == "\\":
            end = index
            while end < length and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        index += 1
    if "".join(current).strip():
        statements.append("".join(current))
    return statements


# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------
def register_name(instance):
    """Instance name without the suffix of the register's inference."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Design:
    """A flat design: cells with their pin nets, and each net's driver."""

    def __init__(self, path, cells, top=None):
        self.library = cells
        modules = read_verilog(path)
        if top is None:
            instantiated = {master for module in modules.values() for master, _, _ in module.instances}
            tops = [name for name in modules if name not in instantiated]
            if len(tops) != 1:
                raise NetlistError(f"{path}: {len(tops)} top modules")
            top = tops[0]
        if top not in modules:
            raise NetlistError(f"{path}: no module {top}")
        self.top = top
        self.cells = {}          # name -> (master, {pin: net})
        self.alias = {}
        self.inputs = []
        self.outputs = []
        module = modules[top]
        for bit, direction in module.directions.items():
            (self.inputs if direction == "input" else self.outputs).append(bit)
        self._flatten(modules, module, "", {})
        self._resolve_aliases()
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            library = self.library[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in library.outputs or _bus_base(pin) in library.outputs:
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def _flatten(self, modules, module, prefix, port_nets):
        def scoped(bit):
            if bit.startswith("1'b"):
                return bit
            if bit in port_nets:
                return port_nets[bit]
            return prefix + bit

        for left, right in module.assigns:
            self.alias[scoped(left)] = scoped(right)
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                mapping = {}
                for port in child.ports:
                    bits = _bits(port, child.widths)
                    nets = _bits(pins[port], module.widths) if port in pins else []
                    if nets and len(nets) != len(bits):
                        raise NetlistError(f"{prefix}{name}.{port}: {len(nets)} nets on {len(bits)} bits")
                    for bit, net in zip(bits, nets):
                        mapping[bit] = scoped(net)
                self._flatten(modules, child, f"{prefix}{name}/", mapping)
                continue
            if master not in self.library:
                raise NetlistError(f"cell {prefix}{name} is a {master}, which no library holds")
            cell = self.library[master]
            flat = {}
            for pin, expression in pins.items():
                nets = _bits(expression, module.widths)
                if pin in cell.buses:
                    width = len(nets)
                    for index, net in enumerate(nets):
                        flat[f"{pin}[{width - 1 - index}]"] = scoped(net)
                elif len(nets) == 1:
                    flat[pin] = scoped(nets[0])
                elif len(nets) == 0:
                    flat[pin] = None
                else:
                    raise NetlistError(f"{prefix}{name}.{pin}: {len(nets)} nets on one pin")
            self.cells[prefix + name] = (master, flat)

    def _resolve_aliases(self):
        def final(net):
            seen = set()
            while net in self.alias and net not in seen:
                seen.add(net)
                net = self.alias[net]
            return net
        if not self.alias:
            return
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is not None:
                    pins[pin] = final(net)
        self.output_nets = {port: final(port) for port in self.outputs}

    def output_net(self, port):
        return getattr(self, "output_nets", {}).get(port, port)

    # ------------------------------------------------------------------
    # Leaves and evaluation
    # ------------------------------------------------------------------
    def leaf_of(self, net):
        """The leaf key of a net that no combinational cell drives, or None."""
        if net.startswith("1'b"):
            return ("constant", net[3:])
        if net not in self.drivers:
            if net in self.inputs:
                return ("port", net)
            return ("undriven", net)
        name, pin = self.drivers[net]
        master = self.cells[name][0]
        library = self.library[master]
        function = library.outputs.get(pin, library.outputs.get(_bus_base(pin)))
        if library.sequential or function is None:
            return ("cell", register_name(name), pin)
        return None


def _bus_base(pin):
    return pin.split("[")[0]


class Evaluator:
    """Signatures of nets: each bit is one random assignment of the leaves,
    the same assignment in every design for the same leaf."""

    def __init__(self, design, width=4096, constants=None, seed="eco"):
        self.design = design
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.constants = constants or {}
        self.values = {}
        self.compiled = {}

    # Each leaf's word holds blocks of different densities of ones, so that
    # wide decodes, which random halves almost never hit, are seen too.
    DENSITIES = ((1, "plain"), (3, "and"), (3, "or"), (5, "and"))

    def leaf_value(self, key):
        if key[0] == "constant":
            return self.mask if key[1] == "1" else 0
        if key[0] == "port" and key[1] in self.constants:
            return self.mask if self.constants[key[1]] else 0
        block = self.width // len(self.DENSITIES)
        value = 0
        for index, (count, kind) in enumerate(self.DENSITIES):
            words = []
            for draw in range(count):
                text = "%s|%r|%d|%d" % (self.seed, key, index, draw)
                words.append(int.from_bytes(hashlib.shake_256(text.encode()).digest(block // 8), "little"))
            word = words[0]
            for other in words[1:]:
                word = (word & other) if kind == "and" else (word | other)
            value |= word << (index * block)
        return value & self.mask

    def value(self, net):
        if net in self.values:
            return self.values[net]
        # Depth first, each net expanded once and computed after its inputs
        active = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            key = self.design.leaf_of(current)
            if key is not None:
                self.values[current] = self.leaf_value(key)
                continue
            name, pin = self.design.drivers[current]
            master, pins = self.design.cells[name]
            library = self.design.library[master]
            if not expanded:
                if current in active:
                    raise NetlistError(f"combinational loop through {current}")
                active.add(current)
                stack.append((current, True))
                for input_pin in library.inputs:
                    input_net = pins.get(input_pin)
                    if input_net is None:
                        raise NetlistError(f"input {name}/{input_pin} is open")
                    if input_net not in self.values:
                        if input_net in active:
                            raise NetlistError(f"combinational loop through {input_net}")
                        stack.append((input_net, False))
                continue
            variables = {input_pin: self.values[pins[input_pin]] for input_pin in library.inputs}
            code = self.compiled.get((master, pin))
            if code is None:
                expression = compile_function(library.outputs[pin], library.inputs)
                code = compile(expression, f"{master}/{pin}", "eval")
                self.compiled[(master, pin)] = code
            self.values[current] = eval(code, {"MASK": self.mask}, {"v": variables}) & self.mask
            active.discard(current)
        return self.values[net]

    def cone(self, net):
        """Cells and leaves of a net's combinational fan-in."""
        cells = []
        leaves = {}
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.design.leaf_of(current)
            if key is not None:
                leaves[current] = key
                continue
            name, _ = self.design.drivers[current]
            master, pins = self.design.cells[name]
            cells.append(name)
            for input_pin in self.design.library[master].inputs:
                stack.append(pins[input_pin])
        return sorted(set(cells)), leaves
