# ------------------------------------------------------------------------------
# readers.py    Netlist, Liberty, LEF and DEF readers for the checks
# ------------------------------------------------------------------------------

import glob
import gzip
import os
import re
import sys


class CheckError(Exception):
    pass


# ==============================================================================
# Reporting
# ==============================================================================

def figure(name, value):
    print(f"FIGURE {name} {value}", flush=True)


def passed(name):
    print(f"CHECK PASS {name}", flush=True)
    return 0


def failed(name, reason):
    print(f"CHECK FAIL {name}: {reason}", flush=True)
    return 1


def run_check(name, body):
    """Runs body(); any exception becomes a failed check, never a pass."""
    try:
        reason = body()
    except CheckError as error:
        return failed(name, str(error))
    except Exception as error:
        return failed(name, f"crash: {type(error).__name__}: {error}")
    if reason:
        return failed(name, reason)
    return passed(name)


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def expand(patterns):
    """Expands glob patterns; a pattern that matches nothing is an error."""
    paths = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            raise CheckError(f"missing input {pattern}")
        paths.extend(matches)
    return paths


# ==============================================================================
# Liberty
# ==============================================================================

class LibCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = None
        self.state_vars = ()
        self.state = {}
        self.clock_gate = False
        self.area = 0.0

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "input"]

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "output"]

    def clock_pins(self):
        return [pin for pin, info in self.pins.items() if info.get("clock") == "true"]

    def pin_with(self, attribute):
        for pin, info in self.pins.items():
            if info.get(attribute) == "true":
                return pin
        return None

    def buffer_kind(self):
        """'buffer' or 'inverter' for a one-input, one-output cell, else None."""
        ins, outs = self.inputs(), self.outputs()
        if self.sequential or self.clock_gate or len(ins) != 1 or len(outs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.pins[outs[0]].get("function", ""))
        if function == ins[0]:
            return "buffer"
        if function in (f"!{ins[0]}", f"{ins[0]}'"):
            return "inverter"
        return None


LIBERTY_TOKEN = re.compile(
    r'(?P<group>\w+)\s*\((?P<argument>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}\n]*?)\s*(?:;|$)',
    re.M,
)


def read_liberty(paths):
    """Cells of the Liberty files, with their pins and sequential kind."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        # Table rows hold neither braces nor colons, and are most of the text
        text = text.replace("\\\n", " ")
        text = "\n".join(line for line in text.split("\n") if "{" in line or "}" in line or ":" in line)
        stack = []
        cell = None
        pin_names = []
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                group, argument = match.group("group"), match.group("argument").strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = LibCell(argument)
                    cells[argument] = cell
                elif cell is not None and group in ("pin", "bus") and len(stack) == 3:
                    pin_names = [name.strip().strip('"') for name in argument.split(",")]
                    for name in pin_names:
                        cell.pins.setdefault(name, {"direction": None, "bus": group == "bus"})
                elif cell is not None and group in ("ff", "latch", "statetable", "ff_bank", "latch_bank") \
                        and len(stack) == 3:
                    if cell.sequential is None and group in ("ff", "latch"):
                        cell.state_vars = tuple(name.strip() for name in argument.split(","))
                    cell.sequential = cell.sequential or group
            elif match.group("close"):
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                group = stack.pop()
                if group == "cell" and len(stack) == 1:
                    cell = None
            else:
                key, value = match.group("key"), match.group("value").strip().strip('"')
                if cell is None:
                    continue
                if len(stack) == 2:
                    if key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif key == "area":
                        cell.area = float(value)
                elif len(stack) == 3 and stack[-1] in ("pin", "bus"):
                    for name in pin_names:
                        cell.pins[name][key] = value
                elif len(stack) == 3 and stack[-1] in ("ff", "latch"):
                    cell.state.setdefault(key, value)
        if stack:
            raise CheckError(f"{path}: unbalanced braces at the end")
    if not cells:
        raise CheckError("no Liberty cell read")
    for cell in cells.values():
        if cell.clock_gate:
            cell.sequential = None
    return cells


def evaluate(expression, values):
    """Value (0 or 1) of a Liberty function for the given pin values."""
    text = expression.replace(" ", "")
    position = 0

    def primary():
        nonlocal position
        if text[position] == "!":
            position += 1
            return 1 - primary()
        if text[position] == "(":
            position += 1
            value = either()
            position += 1
            return postfix(value)
        start = position
        while position < len(text) and (text[position].isalnum() or text[position] == "_"):
            position += 1
        name = text[start:position]
        if name in ("0", "1"):
            return postfix(int(name))
        if name not in values:
            raise CheckError(f"function '{expression}' names {name}, which has no value")
        return postfix(values[name])

    def postfix(value):
        nonlocal position
        while position < len(text) and text[position] == "'":
            position += 1
            value = 1 - value
        return value

    def both():
        nonlocal position
        value = primary()
        while position < len(text) and text[position] in "*&^":
            operator = text[position]
            position += 1
            other = primary()
            value = value ^ other if operator == "^" else value & other
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(text) and text[position] in "+|":
            position += 1
            value = value | both()
        return value

    result = either()
    if position != len(text):
        raise CheckError(f"function '{expression}' is not understood")
    return result


def scan_inversion(cell, output):
    """1 when the output shows the complement of SI after a shift, else 0."""
    if len(cell.state_vars) != 2 or "next_state" not in cell.state:
        raise CheckError(f"{cell.name} has no ff group to derive its scan polarity from")
    first, second = cell.state_vars
    results = set()
    for scan_in in (0, 1):
        for data in (0, 1):
            values = {pin: 0 for pin in cell.inputs()}
            values.update({"SE": 1, "SI": scan_in, "D": data})
            stored = evaluate(cell.state["next_state"], values)
            state = {first: stored, second: 1 - stored}
            shown = evaluate(cell.pins[output]["function"], {**values, **state})
            results.add(shown ^ scan_in)
    if len(results) != 1:
        raise CheckError(f"{cell.name}/{output} does not follow SI in shift")
    return results.pop()


# ==============================================================================
# Structural Verilog
# ==============================================================================

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<attribute>\(\*.*?\*\))"
    r"|(?P<directive>`[^\n]*)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{}.,;:=#])",
    re.S,
)

CONSTANTS = ("1'b0", "1'b1", "1'bx", "1'bz")
KEYWORDS_SKIPPED = {"timeunit", "timeprecision"}


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            bad = text[position:match.start()].strip()
            raise CheckError(f"{path}:{line}: unparsed text '{bad[:40]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind in ("name", "number", "punct"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    if position != len(text):
        raise CheckError(f"{path}:{line}: unparsed text '{text[position:position + 40]}'")
    return tokens


def constant_bits(text):
    """Bits of a Verilog number, most significant first."""
    text = text.replace(" ", "").replace("_", "").lower()
    if "'" not in text:
        value = int(text)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    width, rest = text.split("'")
    rest = rest.lstrip("s")
    base, digits = rest[0], rest[1:]
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        bits = list(format(int(digits), "b")) if digits.isdigit() else ["x"]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * step)
            else:
                bits.extend(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{step}b"))
    size = int(width) if width else max(len(bits), 32)
    if len(bits) < size:
        bits = ["0"] * (size - len(bits)) + bits
    bits = bits[len(bits) - size:]
    return [f"1'b{'z' if bit == '?' else bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}:{token[2]}: expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def error(self, message):
        raise CheckError(f"{self.path}:{self.peek()[2]}: {message}")

    def number(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            raise CheckError(f"{self.path}:{token[2]}: expected an integer, found '{token[1]}'")
        return int(token[1])

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] in ("module", "macromodule"):
                module = self.module()
                modules[module.name] = module
            elif token[1] in KEYWORDS_SKIPPED:
                while self.take()[1] != ";":
                    pass
            else:
                raise CheckError(f"{self.path}:{token[2]}: unparsed '{token[1]}' outside a module")
        return modules

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.error("module parameters are not read")
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            current_range = None
            while self.peek()[1] != ")":
                word = self.peek()[1]
                if word in ("input", "output", "inout"):
                    direction = self.take()[1]
                    current_range = None
                    while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
                        self.take()
                    if self.peek()[1] == "[":
                        current_range = self.range()
                    continue
                name = self.take()[1]
                module.port_order.append(name)
                if direction:
                    module.directions[name] = direction
                    if current_range:
                        module.ranges[name] = current_range
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right, token[2]))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token[0] == "name":
                self.instance(module)
            else:
                self.error(f"unparsed '{word}' in module {module.name}")

    def declaration(self, module):
        kind = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        current_range = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if current_range:
                module.ranges[name] = current_range
            if kind in ("supply0", "supply1"):
                module.assigns.append(([("net", name)], [("const", "1'b0" if kind == "supply0" else "1'b1")],
                                       self.peek()[2]))
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append(([("net", name)], self.expression(), self.peek()[2]))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()[1]
                depth += {"(": 1, ")": -1}.get(word, 0)
        while True:
            line = self.peek()[2]
            name = self.take()[1]
            if self.peek()[1] == "[":
                self.error(f"instance arrays are not read ({name})")
            self.take("(")
            named = {}
            ordered = []
            while self.peek()[1] != ")":
                if self.peek()[1] == ".":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    named[pin] = self.expression() if self.peek()[1] != ")" else []
                    self.take(")")
                else:
                    ordered.append(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            module.instances.append((cell, name, named, ordered, line))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        """A list of bit terms, most significant first."""
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return [("repeat", count, inner)]
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return parts
        if token[0] == "number":
            self.take()
            return [("const", bit) for bit in constant_bits(token[1])]
        if token[0] == "name":
            name = self.take()[1]
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.number()
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.number()
                    self.take("]")
                    return [("slice", name, msb, lsb)]
                self.take("]")
                return [("bit", name, msb)]
            return [("net", name)]
        self.error(f"unparsed expression '{token[1]}'")


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        modules.update(Parser(tokenize(text, path), path).modules())
    return modules


def span(bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Netlist:
    """A flattened netlist: leaf instances and nets joined by union-find."""

    def __init__(self, modules, top, library):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlist")
        self.library = library
        self.modules = modules
        self.parent = {}
        self.leaves = []
        self.ports = {}
        top_module = modules[top]
        for name in top_module.port_order or list(top_module.directions):
            direction = top_module.directions.get(name)
            if direction is None:
                raise CheckError(f"port {name} of {top} has no direction")
            for bit in self.bits_of(top_module, "", name):
                self.ports[bit] = direction
                self.find(bit)
        self.elaborate(top_module, "")
        self.index()

    # ------------------------------------------------------------------------
    # Union-find
    # ------------------------------------------------------------------------

    def find(self, key):
        parent = self.parent
        if key not in parent:
            parent[key] = key
            return key
        root = key
        while parent[root] != root:
            root = parent[root]
        while parent[key] != root:
            parent[key], key = root, parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants win so that a tied net shows its value
        if second in CONSTANTS:
            first, second = second, first
        self.parent[second] = first

    # ------------------------------------------------------------------------
    # Elaboration
    # ------------------------------------------------------------------------

    def bits_of(self, module, prefix, name):
        if name in module.ranges:
            return [f"{prefix}{name}[{index}]" for index in span(module.ranges[name])]
        return [f"{prefix}{name}"]

    def resolve(self, module, prefix, terms):
        bits = []
        for term in terms:
            kind = term[0]
            if kind == "const":
                bits.append(term[1])
            elif kind == "net":
                bits.extend(self.bits_of(module, prefix, term[1]))
            elif kind == "bit":
                bits.append(f"{prefix}{term[1]}[{term[2]}]")
            elif kind == "slice":
                bits.extend(f"{prefix}{term[1]}[{index}]" for index in span((term[2], term[3])))
            elif kind == "repeat":
                bits.extend(self.resolve(module, prefix, term[2]) * term[1])
        return bits

    def elaborate(self, module, prefix):
        for left, right, line in module.assigns:
            left_bits = self.resolve(module, prefix, left)
            right_bits = self.resolve(module, prefix, right)
            right_bits = (["1'b0"] * len(left_bits) + right_bits)[-len(left_bits):] if left_bits else []
            for target, source in zip(left_bits, right_bits):
                self.join(target, source)
        for cell, name, named, ordered, line in module.instances:
            path = f"{prefix}{name}"
            if cell in self.modules:
                child = self.modules[cell]
                child_prefix = f"{path}/"
                if ordered:
                    if len(ordered) > len(child.port_order):
                        raise CheckError(f"{path}: more connections than ports of {cell}")
                    named = dict(zip(child.port_order, ordered))
                for port, terms in named.items():
                    if port not in child.directions:
                        raise CheckError(f"{path}: {cell} has no port {port}")
                    inner = self.bits_of(child, child_prefix, port)
                    outer = self.resolve(module, prefix, terms)
                    if not outer:
                        continue
                    outer = (["1'bz"] * len(inner) + outer)[-len(inner):]
                    for inner_bit, outer_bit in zip(inner, outer):
                        if outer_bit == "1'bz":
                            continue
                        self.join(inner_bit, outer_bit)
                self.elaborate(child, child_prefix)
                continue
            if ordered:
                raise CheckError(f"{path}: connections by order to the cell {cell} are not read")
            pins = {}
            for pin, terms in named.items():
                bits = self.resolve(module, prefix, terms)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            for pin, bit in pins.items():
                self.find(bit)
            self.leaves.append((path, cell, pins))

    # ------------------------------------------------------------------------
    # Drivers and loads
    # ------------------------------------------------------------------------

    def pin_direction(self, cell, pin):
        lib_cell = self.library.get(cell)
        if lib_cell is None:
            return None
        base = pin.split("[")[0]
        info = lib_cell.pins.get(pin) or lib_cell.pins.get(base)
        return info["direction"] if info else None

    def index(self):
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        self.unknown = {}
        for bit, direction in self.ports.items():
            root = self.find(bit)
            if direction == "input":
                self.drivers.setdefault(root, []).append(("port", bit))
            else:
                self.loads.setdefault(root, []).append(("port", bit))
        for path, cell, pins in self.leaves:
            self.cells[path] = (cell, pins)
            if cell not in self.library:
                if pins:
                    self.unknown.setdefault(cell, []).append(path)
                continue
            for pin, bit in pins.items():
                root = self.find(bit)
                direction = self.pin_direction(cell, pin)
                if direction is None:
                    raise CheckError(f"{path}: cell {cell} has no pin {pin} in Liberty")
                if direction == "output":
                    self.drivers.setdefault(root, []).append((path, pin))
                elif direction == "input":
                    self.loads.setdefault(root, []).append((path, pin))
        for root in CONSTANTS:
            if root in self.parent and self.find(root) == root:
                self.drivers.setdefault(root, []).append(("constant", root))

    def net_of(self, path, pin):
        cell, pins = self.cells[path]
        bit = pins.get(pin)
        return None if bit is None else self.find(bit)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            names = ", ".join(f"{owner}/{pin}" for owner, pin in drivers[:4])
            raise CheckError(f"net {net} has {len(drivers)} drivers: {names}")
        return drivers[0] if drivers else None

    def require_known_cells(self):
        if self.unknown:
            listing = ", ".join(f"{cell} ({len(paths)})" for cell, paths in sorted(self.unknown.items()))
            raise CheckError(f"cells without a Liberty view: {listing}")


def load_netlist(netlist_paths, top, liberty_patterns):
    library = read_liberty(expand(liberty_patterns))
    modules = read_verilog(netlist_paths)
    return Netlist(modules, top, library)


def trace_back(netlist, net, through_gates=False, limit=256):
    """Follows a net back through buffers and inverters.

    Returns (kind, owner, pin, inversions), where kind is 'port', 'gate'
    (a clock gate output), 'constant', 'open' or 'cell'. With through_gates
    the trace also passes clock gates, from their output to their clock pin.
    """
    inversions = 0
    for _ in range(limit):
        driver = netlist.driver(net)
        if driver is None:
            return ("open", net, None, inversions)
        owner, pin = driver
        if owner in ("port", "constant"):
            return (owner, pin, None, inversions)
        cell = netlist.library[netlist.cells[owner][0]]
        if cell.clock_gate:
            if not through_gates:
                return ("gate", owner, pin, inversions)
            clock_pin = cell.pin_with("clock_gate_clock_pin") or "CLK"
            net = netlist.net_of(owner, clock_pin)
            continue
        kind = cell.buffer_kind()
        if kind is None:
            return ("cell", owner, pin, inversions)
        if kind == "inverter":
            inversions += 1
        net = netlist.net_of(owner, cell.inputs()[0])
        if net is None:
            return ("open", owner, cell.inputs()[0], inversions)
    raise CheckError(f"trace from {net} is longer than {limit} cells")


# A spare flop is a spare_gNNN_ cell whose clock pin is driven by its own
# group's tie cell, spare_gNNN_tie. A flop with a tied clock under any other
# name is no spare, and each check treats it as the register it claims to be.
SPARE = re.compile(r"^(spare_g\d+)_")


def is_spare_flop(netlist, path, clock_net):
    match = SPARE.match(path.rsplit("/", 1)[-1])
    driver = netlist.driver(clock_net) if clock_net is not None else None
    if match is None or driver is None or driver[0] in ("port", "constant"):
        return False
    owner, pin = driver
    cell = netlist.library[netlist.cells[owner][0]]
    tie = not cell.inputs() and cell.pins[pin].get("function", "").strip() in ("0", "1")
    return tie and owner.rsplit("/", 1)[-1] == f"{match.group(1)}_tie"


# ==============================================================================
# LEF and DEF
# ==============================================================================

def read_lef_macros(paths):
    """Size and class of every LEF macro, and the site sizes."""
    macros = {}
    sites = {}
    for path in paths:
        with open_text(path) as handle:
            name = None
            site = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"size": None, "class": ""}
                elif words[0] == "SITE" and len(words) > 1 and name is None and not line.startswith(" "):
                    site = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
                    name = None if words[1] == name else name
                    site = None if words[1] == site else site
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if name is not None and macros[name]["size"] is None:
                        macros[name]["size"] = size
                    elif site is not None:
                        sites[site] = size
                elif words[0] == "CLASS" and name is not None and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
    return macros, sites


DEF_COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
DEF_PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
DEF_POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def def_statements(handle):
    """DEF text as (section, statement) pairs, statements ending at ';'."""
    section = None
    buffer = []
    for line in handle:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        buffer.append(stripped)
        if not stripped.endswith(";") and not (stripped.startswith("END ") and not buffer[:-1]):
            continue
        statement = " ".join(buffer)
        buffer = []
        words = statement.split()
        if words[0] == "END":
            section = None
            yield ("END", statement)
            continue
        if section is None and words[0] in ("COMPONENTS", "BLOCKAGES", "PINS", "NETS", "SPECIALNETS",
                                            "VIAS", "REGIONS", "GROUPS", "NONDEFAULTRULES", "FILLS",
                                            "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS", "PINPROPERTIES"):
            section = words[0]
            yield ("BEGIN", statement)
            continue
        yield (section, statement)


def read_def(path, wanted=("COMPONENTS", "BLOCKAGES")):
    design = {"units": None, "die": None, "rows": [], "components": [], "blockages": [], "name": None}
    with open_text(path) as handle:
        for section, statement in def_statements(handle):
            words = statement.split()
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "DIEAREA":
                    design["die"] = [(int(x), int(y)) for x, y in DEF_POINT.findall(statement)]
                elif words[0] == "ROW":
                    design["rows"].append({
                        "name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                        "orient": words[5], "count_x": int(words[7]), "count_y": int(words[9]),
                        "step_x": int(words[11]) if len(words) > 11 else 0,
                        "step_y": int(words[12]) if len(words) > 12 else 0,
                    })
            elif section == "COMPONENTS" and "COMPONENTS" in wanted and words[0] == "-":
                match = DEF_COMPONENT.match(statement)
                placement = DEF_PLACEMENT.search(match.group(3))
                design["components"].append({
                    "name": match.group(1), "master": match.group(2),
                    "status": placement.group(1) if placement else "UNPLACED",
                    "x": int(placement.group(2)) if placement else None,
                    "y": int(placement.group(3)) if placement else None,
                    "orient": placement.group(4) if placement else None,
                })
            elif section == "BLOCKAGES" and "BLOCKAGES" in wanted and words[0] == "-":
                kind = "placement" if words[1] == "PLACEMENT" else "layer"
                for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                       statement):
                    design["blockages"].append((kind, statement, tuple(int(value) for value in rect)))
    if design["units"] is None or not design["die"]:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return design


def main_guard(function):
    try:
        sys.exit(function())
    except KeyboardInterrupt:
        sys.exit(130)
