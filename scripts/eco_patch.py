#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch.py    Functional ECO patch from two gate netlists
# ------------------------------------------------------------------------------

import argparse
import gzip
import heapq
import json
import random
import re
import sys
import time

# ==============================================================================
# Settings
# ==============================================================================

SIGNATURE_BITS = 2048
CUT_LIMIT      = 16
LEAF_LIMIT     = 20
CUT_ROUNDS     = 8
CONE_LIMIT     = 5000
CANDIDATES     = 16
DIAGRAM_LIMIT  = 4000000
SCAN_PINS      = {"SI", "SE"}
SCAN_PORTS     = ("scan_out[",)

# ==============================================================================
# Liberty
# ==============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.functions = {}

    @property
    def combinational(self):
        return not self.sequential


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "zero", expression))
    used = [pin for pin in inputs if re.search(r"\b%s\b" % re.escape(pin), expression)]
    arguments = ", ".join(["mask", "zero"] + used)
    return eval("lambda %s: (%s) & mask" % (arguments, expression)), used


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                head = re.match(r"(cell|pin|bus|pg_pin|bundle)\s*\(\s*\"?([^\")]+)", line)
                if head and head.group(1) == "cell":
                    cell = Master(head.group(2).strip())
                    masters[cell.name] = cell
                    pin = None
                elif cell is None:
                    continue
                elif head:
                    pin = head.group(2).strip() if head.group(1) in ("pin", "bus") else None
                elif re.match(r"(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", line):
                    cell.sequential = True
                elif pin and line.startswith("direction"):
                    direction = line.split(":")[1].strip(" ;")
                    if direction == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif direction == "output":
                        cell.outputs.setdefault(pin, None)
                elif pin and line.startswith("function") and pin in cell.outputs:
                    cell.outputs[pin] = line.split(":", 1)[1].strip(' ;"')
    for cell in masters.values():
        texts = cell.outputs.values()
        if not cell.outputs or any(text is None or re.search(r"\bI[A-Z]", text) for text in texts):
            cell.sequential = True
        if not cell.sequential:
            cell.functions = {pin: compile_function(text, cell.inputs) for pin, text in cell.outputs.items()}
    return masters

# ==============================================================================
# Verilog netlist
# ==============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|//[^\n]*|/\*.*?\*/|(\S)", re.S)


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, masters, path=None):
        self.masters = masters
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.ranges = {}
        self.assigns = []
        if path:
            with open(path) as handle:
                self.parse(handle.read())
            self.index()

    def copy(self):
        other = Netlist(self.masters)
        other.path = self.path
        other.inputs = list(self.inputs)
        other.outputs = list(self.outputs)
        other.instances = {name: Instance(name, instance.master, dict(instance.pins))
                           for name, instance in self.instances.items()}
        other.assigns = list(self.assigns)
        return other

    # --------------------------------------------------------------------------
    # Reading
    # --------------------------------------------------------------------------

    def parse(self, text):
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, name, number, other = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif name is not None:
                tokens.append(("id", name))
            elif number is not None:
                tokens.append(("num", number))
            elif other is not None:
                tokens.append(("op", other))
        position = 0
        while position < len(tokens):
            end = position
            while tokens[end][1] != ";" and tokens[end][1] != "endmodule":
                end += 1
            body = tokens[position:end]
            position = end + 1
            if not body:
                continue
            keyword = body[0][1]
            if keyword == "module":
                continue
            if keyword in ("input", "output", "wire", "inout"):
                self.declaration(keyword, body[1:])
            elif keyword == "assign":
                split = [token[1] for token in body].index("=")
                self.assigns.extend(zip(self.bits(body[1:split]), self.bits(body[split + 1:])))
            else:
                self.instance(body)

    def declaration(self, kind, body):
        width = None
        if body and body[0][1] == "[":
            width = (int(body[1][1]), int(body[3][1]))
            body = body[5:]
        for kind_of_token, name in body:
            if kind_of_token != "id":
                continue
            if width:
                self.ranges[name] = width
            if kind == "input":
                self.inputs.extend(self.expand(name))
            elif kind == "output":
                self.outputs.extend(self.expand(name))

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def bits(self, body):
        result = []
        index = 0
        while index < len(body):
            kind, value = body[index]
            if kind == "id":
                if index + 1 < len(body) and body[index + 1][1] == "[":
                    result.append("%s[%s]" % (value, body[index + 2][1]))
                    index += 4
                    continue
                result.extend(self.expand(value))
            elif kind == "num":
                digits = value.split("'")[1][1:] if "'" in value else value
                result.append("1'b%s" % digits[-1])
            index += 1
        return result

    def instance(self, body):
        master, name = body[0][1], body[1][1]
        pins = {}
        index = 3
        while index < len(body):
            if body[index][1] == ".":
                pin = body[index + 1][1]
                start = index = index + 3
                depth = 0
                while body[index][1] != ")" or depth:
                    depth += {"(": 1, ")": -1}.get(body[index][1], 0)
                    index += 1
                bits = self.bits(body[start:index])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            index += 1
        self.instances[name] = Instance(name, master, pins)

    def index(self):
        self.driver = {}
        self.loads = {}
        for instance in self.instances.values():
            master = self.masters.get(instance.master)
            if master is None:
                if instance.pins:
                    raise SystemExit("FAIL no library cell %s for %s" % (instance.master, instance.name))
                continue
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in master.outputs:
                    if net in self.driver:
                        raise SystemExit("FAIL net %s has two drivers in %s" % (net, self.path))
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))
        for left, right in self.assigns:
            self.driver[left] = ("=", right)
            self.loads.setdefault(right, []).append(("=", left))

    def master(self, name):
        return self.masters[self.instances[name].master]

    # --------------------------------------------------------------------------
    # Leaves and endpoints
    # --------------------------------------------------------------------------

    def leaf(self, net):
        """Name of the leaf behind a net, or None for a combinational net."""
        if net.startswith("1'b"):
            return net
        source = self.driver.get(net)
        if source is None:
            return "port:" + net if net in self.inputs else "float:" + net
        name, pin = source
        if name != "=" and self.master(name).sequential:
            return "%s/%s" % (name, pin)
        return None

    def tied(self, net):
        """True for a net that a constant or a tie cell drives."""
        if net.startswith("1'b"):
            return True
        source = self.driver.get(net)
        if source is None or source[0] == "=":
            return False
        return not self.master(source[0]).inputs

    def endpoints(self):
        result = {}
        for instance in self.instances.values():
            master = self.masters.get(instance.master)
            if master is None or master.combinational:
                continue
            # A flop whose every input is tied, clock included, is an unused
            # spare and holds no state of the design
            inputs = [net for pin, net in instance.pins.items() if pin.split("[")[0] in master.inputs]
            if inputs and all(self.tied(net) for net in inputs):
                continue
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in master.inputs and pin not in SCAN_PINS:
                    result["%s/%s" % (instance.name, pin)] = net
        for port in self.outputs:
            if not port.startswith(SCAN_PORTS):
                result["port:" + port] = port
        return result

# ==============================================================================
# Combinational model
# ==============================================================================

class Model:
    def __init__(self, netlist):
        self.netlist = netlist
        self.leaf = {}
        self.order = []
        self.cells = {}
        nets = {net for net in set(netlist.driver) | set(netlist.loads) | set(netlist.inputs)
                if not net.startswith("1'b")}
        for net in nets:
            leaf = netlist.leaf(net)
            if leaf is not None:
                self.leaf[net] = leaf
            else:
                self.cells[net] = self.cell(net)
        seen = set()
        for root in sorted(nets):
            if root in seen:
                continue
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    self.order.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                stack.append((net, True))
                if net in self.cells:
                    stack.extend((source, False) for source in self.cells[net][1]
                                 if source not in seen and not source.startswith("1'b"))

    def cell(self, net):
        name, pin = self.netlist.driver[net]
        if name == "=":
            return (lambda mask, zero, value: value), [pin]
        instance = self.netlist.instances[name]
        function, used = self.netlist.master(name).functions[pin]
        return function, [instance.pins.get(input_pin, "1'b0") for input_pin in used]

    def sources(self, net):
        return self.cells[net][1] if net in self.cells else []

    def simulate(self, value, mask):
        result = {"1'b0": 0, "1'b1": mask}
        for net in self.order:
            if net in self.leaf:
                result[net] = value(self.leaf[net])
            else:
                function, inputs = self.cells[net]
                result[net] = function(mask, 0, *[result[source] for source in inputs])
        return result

    def buffer_root(self, net):
        """Net driven by the cell nearest the source of a buffered signal."""
        while net in self.cells:
            name, pin = self.netlist.driver[net]
            if name == "=":
                net = pin
                continue
            master = self.netlist.master(name)
            if len(master.inputs) != 1 or master.outputs[pin].strip("() ") != master.inputs[0]:
                break
            net = self.netlist.instances[name].pins[master.inputs[0]]
        return net

    def chain_root(self, net):
        """Start of the buffer and inverter chain that ends in a net, with its phase."""
        phase = False
        while net in self.cells:
            name, pin = self.netlist.driver[net]
            if name == "=":
                net = pin
                continue
            master = self.netlist.master(name)
            if len(master.inputs) != 1 or len(master.outputs) != 1:
                break
            text = master.outputs[pin].replace(" ", "").strip("()")
            if text not in (master.inputs[0], "!" + master.inputs[0]):
                break
            phase = phase != (text != master.inputs[0])
            net = self.netlist.instances[name].pins[master.inputs[0]]
        return net, phase

    def port_buffer(self, net):
        """Output of the buffer that takes an input port, where there is one."""
        loads = self.netlist.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "=":
            name, pin = loads[0]
            master = self.netlist.master(name)
            outputs = [pin for pin in master.outputs]
            if (master.combinational and len(master.inputs) == 1 and len(outputs) == 1
                    and master.outputs[outputs[0]].strip("() ") == master.inputs[0]):
                return self.netlist.instances[name].pins.get(outputs[0], net)
        return net

# ==============================================================================
# Exact comparison over cuts
# ==============================================================================

def projections(count):
    size = 1 << count
    mask = (1 << size) - 1
    result = []
    for variable in range(count):
        period = 1 << variable
        unit = ((1 << period) - 1) << period
        pattern = unit
        width = 2 * period
        while width < size:
            pattern |= pattern << width
            width *= 2
        result.append(pattern)
    return result, mask


class Cone:
    """Cone of a net, cut at nets of a known class unless they were opened."""

    def __init__(self, model, classes, root):
        self.model = model
        self.classes = classes
        self.root = root
        self.opened = set()

    def cut_of(self, net):
        if net.startswith("1'b"):
            return None
        if net in self.model.leaf:
            return ("leaf:" + self.model.leaf[net], False)
        if net not in self.opened:
            return self.classes.get(net)
        return None

    def frontier(self):
        result = {}
        stack = [self.root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > CONE_LIMIT:
                return None
            cut = self.cut_of(net)
            if cut is not None:
                result[net] = cut
            else:
                stack.extend(self.model.sources(net))
        return result

    def table(self, variables, mask):
        values = {"1'b0": 0, "1'b1": mask}
        stack = [(self.root, False)]
        while stack:
            net, done = stack.pop()
            if net in values:
                continue
            if done:
                function, inputs = self.model.cells[net]
                values[net] = function(mask, 0, *[values[source] for source in inputs])
                continue
            cut = self.cut_of(net)
            if cut is not None:
                values[net] = variables[cut[0]] ^ (mask if cut[1] else 0)
                continue
            stack.append((net, True))
            stack.extend((source, False) for source in self.model.sources(net) if source not in values)
        return values[self.root]


def compare(left, right, inverted=False, limit=CUT_LIMIT, diagrams=False):
    """True when the two cones are proven equal (or complementary), else None.

    Cut nets stand for free variables, so equal tables prove equality even
    where the cut nets depend on each other. Unequal tables prove nothing, and
    the cuts are moved back toward the leaves and tried again, first only
    where the two cuts differ, then evenly on both sides.
    """
    for uniform in (False, True):
        left.opened, right.opened = set(), set()
        for round_number in range(CUT_ROUNDS):
            left_cut, right_cut = left.frontier(), right.frontier()
            if left_cut is None or right_cut is None:
                break
            left_ids = {cut[0] for cut in left_cut.values()}
            right_ids = {cut[0] for cut in right_cut.values()}
            identities = sorted(left_ids | right_ids)
            if len(identities) <= limit:
                masks, mask = projections(len(identities))
                variables = dict(zip(identities, masks))
                if left.table(variables, mask) == right.table(variables, mask) ^ (mask if inverted else 0):
                    return True
            elif diagrams:
                if diagram_tables(left, right, inverted):
                    return True
            elif left_ids == right_ids and not uniform:
                break
            grown = False
            for cone, cut, other_ids in ((left, left_cut, right_ids), (right, right_cut, left_ids)):
                for net, (identity, phase) in cut.items():
                    if not identity.startswith("leaf:") and (uniform or identity not in other_ids):
                        cone.opened.add(net)
                        grown = True
            if not grown:
                break
    return None


def leaf_compare(left_model, right_model, left_net, right_net):
    return compare(Cone(left_model, {}, left_net), Cone(right_model, {}, right_net), limit=LEAF_LIMIT)

# ==============================================================================
# Decision diagrams for the cones that the cuts leave undecided
# ==============================================================================

class DiagramFull(Exception):
    pass


class Diagrams:
    """Reduced ordered decision diagrams, enough to compare two cones exactly."""

    def __init__(self, limit):
        self.limit = limit
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}

    def make(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) > self.limit:
                raise DiagramFull()
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def apply(self, operator, left, right):
        if operator == "and":
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operator == "or":
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        else:
            if left == 0:
                return right
            if right == 0:
                return left
            if left == right:
                return 0
        if left > right:
            left, right = right, left
        key = (operator, left, right)
        if key in self.cache:
            return self.cache[key]
        left_variable, left_low, left_high = self.nodes[left]
        right_variable, right_low, right_high = self.nodes[right]
        variable = min(left_variable, right_variable)
        if left_variable != variable:
            left_low = left_high = left
        if right_variable != variable:
            right_low = right_high = right
        result = self.make(variable, self.apply(operator, left_low, right_low),
                           self.apply(operator, left_high, right_high))
        self.cache[key] = result
        return result


class Function:
    """Node of a decision diagram with Python's bit operators, as the cell functions use them."""

    def __init__(self, diagrams, node):
        self.diagrams = diagrams
        self.node = node

    def other(self, value):
        if isinstance(value, Function):
            return value.node
        return 1 if value else 0

    def __and__(self, value):
        return Function(self.diagrams, self.diagrams.apply("and", self.node, self.other(value)))

    def __or__(self, value):
        return Function(self.diagrams, self.diagrams.apply("or", self.node, self.other(value)))

    def __xor__(self, value):
        return Function(self.diagrams, self.diagrams.apply("xor", self.node, self.other(value)))

    def __invert__(self):
        return Function(self.diagrams, self.diagrams.apply("xor", self.node, 1))

    __rand__, __ror__, __rxor__ = __and__, __or__, __xor__

    def __eq__(self, value):
        return self.node == self.other(value)

    def __hash__(self):
        return self.node


def diagram_tables(left, right, inverted=False, limit=DIAGRAM_LIMIT):
    """Compares two cones at their present cuts: True, False, or None when the diagrams grow too large."""
    order = []
    for cone in (left, right):
        stack, seen = [cone.root], set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            cut = cone.cut_of(net)
            if cut is not None:
                if cut[0] not in order:
                    order.append(cut[0])
            else:
                stack.extend(reversed(cone.model.sources(net)))
    diagrams = Diagrams(limit)
    true = Function(diagrams, 1)
    variables = {identity: Function(diagrams, diagrams.make(index, 0, 1)) for index, identity in enumerate(order)}
    try:
        return left.table(variables, true) == right.table(variables, true) ^ (true if inverted else 0)
    except DiagramFull:
        return None


def diagram_compare(left_model, right_model, left_net, right_net):
    """Exact comparison over the leaves alone."""
    return diagram_tables(Cone(left_model, {}, left_net), Cone(right_model, {}, right_net))


# ==============================================================================
# Matching of two netlists
# ==============================================================================

def leaf_values(seed):
    """Random leaf values: a quarter of the bits even, the rest mostly ones or mostly zeros.

    Wide AND and OR trees look constant under even values, which would put
    hundreds of unrelated nets under one signature.
    """
    generator = random.Random(seed)
    quarter = SIGNATURE_BITS // 4
    values = {}

    def value(leaf):
        if leaf not in values:
            even = generator.getrandbits(quarter)
            draws = [generator.getrandbits(quarter) for _ in range(6)]
            ones = draws[0] | draws[1] | draws[2]
            zeros = draws[3] & draws[4] & draws[5]
            sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & zeros
            values[leaf] = even | ones << quarter | zeros << 2 * quarter | sparse << 3 * quarter
        return values[leaf]
    return value


class Matcher:
    """Proves nets of the new netlist equal to nets of the start, from the leaves on."""

    def __init__(self, new, start, seed=1):
        self.new, self.start = new, start
        self.mask = (1 << SIGNATURE_BITS) - 1
        value = leaf_values(seed)
        self.new_signature = new.simulate(value, self.mask)
        self.start_signature = start.simulate(value, self.mask)
        self.by_signature = {}
        for net in start.order:
            key, phase = self.canonical(self.start_signature[net])
            self.by_signature.setdefault(key, []).append((net, phase))
        self.new_class = {}
        self.start_class = {}
        self.match = {}
        for net, leaf in start.leaf.items():
            self.spread(net, ("leaf:" + leaf, False))

    def canonical(self, signature):
        inverse = signature ^ self.mask
        return (signature, False) if signature <= inverse else (inverse, True)

    def run(self):
        """Gives a class to every start net proven equal to a new net, or to its complement."""
        for net in self.new.order:
            if net in self.new.leaf:
                continue
            key, phase = self.canonical(self.new_signature[net])
            candidates = [(other, other_phase != phase) for other, other_phase in self.by_signature.get(key, [])]
            if len(candidates) > CANDIDATES:
                near = self.fanin_ids(self.new, self.new_class, net)
                candidates.sort(key=lambda item: -len(near & self.fanin_ids(self.start, self.start_class, item[0])))
            candidates.sort(key=lambda item: (item[0] not in self.start_class, item[1]))
            tried = 0
            for other, inverted in candidates:
                if other in self.start_class and net in self.new_class:
                    continue
                if tried == CANDIDATES:
                    break
                tried += 1
                self.prove(net, other, inverted)
            if net not in self.new_class and candidates:
                self.prove(net, candidates[0][0], candidates[0][1], diagrams=True)

    def fanin_ids(self, model, classes, net):
        """Classes of the nets that a net's cell reads, through buffers and inverters."""
        result = set()
        for source in model.sources(model.chain_root(net)[0]):
            identity = self.identity(classes, model, source)
            if identity is not None:
                result.add(identity[0])
        return result

    def prove(self, net, other, inverted, diagrams=False):
        left = Cone(self.new, self.new_class, net)
        if not compare(left, Cone(self.start, self.start_class, other), inverted, diagrams=diagrams):
            if not diagrams or not diagram_tables(Cone(self.new, {}, net), Cone(self.start, {}, other), inverted):
                return False
        root, root_phase = self.start.chain_root(other)
        identity = self.identity(self.start_class, self.start, root)
        if identity is None:
            identity = ("net:" + net, inverted != root_phase)
            self.new_class[net] = ("net:" + net, False)
        elif net not in self.new_class:
            self.new_class[net] = (identity[0], identity[1] ^ root_phase ^ inverted)
        self.spread(root, identity)
        self.match[net] = (other, inverted)
        return True

    def spread(self, root, identity):
        """Gives a class to a start net and to its copies through buffers and inverters."""
        stack = [(root, identity[1])]
        while stack:
            net, phase = stack.pop()
            if net not in self.start.leaf:
                if net in self.start_class and net != root:
                    continue
                self.start_class.setdefault(net, (identity[0], phase))
            for name, pin in self.start.netlist.loads.get(net, []):
                if name == "=":
                    continue
                master = self.start.netlist.master(name)
                if master.combinational and len(master.inputs) == 1 and len(master.outputs) == 1:
                    output, text = next(iter(master.outputs.items()))
                    text = text.replace(" ", "").strip("()")
                    if text in (pin, "!" + pin):
                        target = self.start.netlist.instances[name].pins.get(output)
                        if target:
                            stack.append((target, phase != (text != pin)))

    def identity(self, classes, model, net):
        if net in model.leaf:
            return ("leaf:" + model.leaf[net], False)
        return classes.get(net)

    def same(self, new_net, start_net):
        """True when proven equal, False when simulation tells them apart, None if undecided."""
        if self.new_signature[new_net] != self.start_signature[start_net]:
            return False
        left = self.identity(self.new_class, self.new, new_net)
        if left is not None and left == self.identity(self.start_class, self.start, start_net):
            return True
        if compare(Cone(self.new, self.new_class, new_net), Cone(self.start, self.start_class, start_net)):
            return True
        if leaf_compare(self.new, self.start, new_net, start_net):
            return True
        verdict = diagram_compare(self.new, self.start, new_net, start_net)
        if verdict is not None:
            return verdict
        if compare(Cone(self.new, self.new_class, new_net), Cone(self.start, self.start_class, start_net),
                   diagrams=True):
            return True
        return None

# ==============================================================================
# Endpoints
# ==============================================================================

def decide(matcher, new_ends, start_ends):
    """Sorts the endpoints into equal, changed and undecided."""
    equal, changed, undecided = [], [], []
    for name in sorted(set(new_ends) & set(start_ends)):
        verdict = matcher.same(new_ends[name], start_ends[name])
        (equal if verdict else changed if verdict is False else undecided).append(name)
    return equal, changed, undecided

# ==============================================================================
# Patch
# ==============================================================================

class Patch:
    def __init__(self):
        self.cells = []
        self.connections = []
        self.reconnections = []
        self.removals = []
        self.notes = []

    def write(self, prefix):
        with open(prefix + ".txt", "w") as handle:
            handle.write("# cell NAME MASTER, pin CELL PIN NET, end INSTANCE PIN NET; "
                         "start cells left without loads are listed as dead\n")
            for note in self.notes:
                handle.write("# %s\n" % note)
            for name, master in self.cells:
                handle.write("cell %s %s\n" % (name, master))
            for cell, pin, net in self.connections:
                handle.write("pin %s %s %s\n" % (cell, pin, tcl_word(net)))
            for instance, pin, net in self.reconnections:
                handle.write("end %s %s %s\n" % (tcl_word(instance), pin, tcl_word(net)))
            for instance in self.removals:
                handle.write("# dead %s\n" % tcl_word(instance))
        with open(prefix + ".json", "w") as handle:
            json.dump({"cells": [{"name": name, "master": master} for name, master in self.cells],
                       "pins": [{"cell": cell, "pin": pin, "net": net} for cell, pin, net in self.connections],
                       "ends": [{"instance": instance, "pin": pin, "net": net}
                                for instance, pin, net in self.reconnections],
                       "dead": self.removals}, handle, indent=2)
            handle.write("\n")

    @staticmethod
    def read(path):
        patch = Patch()
        with open(path) as handle:
            for line in handle:
                words = tcl_split(line)
                if words[:2] == ["#", "dead"]:
                    patch.removals.append(words[2])
                elif not words or words[0].startswith("#"):
                    continue
                elif words[0] == "cell":
                    patch.cells.append((words[1], words[2]))
                elif words[0] == "pin":
                    patch.connections.append((words[1], words[2], words[3]))
                elif words[0] == "end":
                    patch.reconnections.append((words[1], words[2], words[3]))
                else:
                    raise SystemExit("FAIL unknown patch line: %s" % line.strip())
        return patch


def tcl_word(text):
    return "{%s}" % text if re.search(r"[\s\[\]$\\{}\"]", text) else text


def tcl_split(line):
    return [braced or plain for braced, plain in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def derive(matcher, changed, new_ends, start_ends):
    """Walks back from each changed endpoint to nets that the start already has."""
    new, start = matcher.new, matcher.start
    patch = Patch()
    created = {}
    counter = [0]

    def existing(net):
        if net.startswith("1'b"):
            return net
        if net in new.leaf:
            leaf = new.leaf[net]
            if leaf.startswith("port:"):
                return start.port_buffer(leaf[5:])
            name, pin = leaf.rsplit("/", 1)
            instance = start.netlist.instances.get(name)
            if instance is None and {"D", "CLK"} <= set(new.netlist.master(name).inputs):
                return register(name, pin)
            if instance is None or pin not in instance.pins:
                raise SystemExit("FAIL leaf %s of the new netlist is not in the start" % leaf)
            return instance.pins[pin]
        if net in matcher.match and not matcher.match[net][1]:
            return start.buffer_root(matcher.match[net][0])
        return None

    def register(name, pin):
        # A new register keeps its name, so that the check pairs it with the
        # new netlist's. Its outputs are named before its inputs are built,
        # because its own output may feed its input cone.
        instance = new.netlist.instances[name]
        master = new.netlist.master(name)
        counter[0] += 1
        patch.cells.append((name, instance.master))
        patch.notes.append("%s is a new register of the new netlist" % name)
        outputs = [(output_pin, instance.pins[output_pin]) for output_pin in master.outputs
                   if output_pin in instance.pins]
        for output_pin, net in outputs:
            created[net] = "eco_net_%d_%s" % (counter[0], output_pin)
            patch.connections.append((name, output_pin, created[net]))
        for input_pin in master.inputs:
            patch.connections.append((name, input_pin, build(instance.pins.get(input_pin, "1'b0"))))
        return created[instance.pins[pin]]

    def build(net):
        if net in created:
            return created[net]
        found = existing(net)
        if found is not None:
            return found
        name, pin = new.netlist.driver[net]
        instance = new.netlist.instances[name]
        master = new.netlist.master(name)
        counter[0] += 1
        cell = "eco_%d" % counter[0]
        output = "eco_net_%d" % counter[0]
        created[net] = output
        patch.cells.append((cell, instance.master))
        patch.notes.append("%s is %s of the new netlist" % (cell, name))
        for input_pin in master.inputs:
            source = instance.pins.get(input_pin, "1'b0")
            patch.connections.append((cell, input_pin, build(source)))
        for output_pin in master.outputs:
            if output_pin == pin:
                patch.connections.append((cell, output_pin, output))
            elif instance.pins.get(output_pin) in new.netlist.loads:
                other = "eco_net_%d_%s" % (counter[0], output_pin)
                created[instance.pins[output_pin]] = other
                patch.connections.append((cell, output_pin, other))
        return output

    for endpoint in changed:
        source = build(new_ends[endpoint])
        if endpoint.startswith("port:"):
            raise SystemExit("FAIL output port %s changed; ports are not reconnected by this patch" % endpoint)
        instance, pin = endpoint.rsplit("/", 1)
        patch.reconnections.append((instance, pin, source))
    return patch


def dead_cells(netlist, patch):
    """Start cells whose outputs feed nothing once the patch is in."""
    loads = {net: list(pins) for net, pins in netlist.loads.items()}
    for instance, pin, net in patch.reconnections:
        old = netlist.instances[instance].pins[pin]
        loads[old] = [load for load in loads.get(old, []) if load != (instance, pin)]
    for cell, pin, net in patch.connections:
        loads.setdefault(net, []).append((cell, pin))
    removed = []
    queue = [netlist.instances[instance].pins[pin] for instance, pin, net in patch.reconnections]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in netlist.outputs or net not in netlist.driver:
            continue
        name, pin = netlist.driver[net]
        if name == "=" or name in removed:
            continue
        master = netlist.master(name)
        if master.sequential:
            continue
        instance = netlist.instances[name]
        if any(loads.get(instance.pins.get(output)) for output in master.outputs):
            continue
        removed.append(name)
        for input_pin in master.inputs:
            source = instance.pins.get(input_pin)
            if source:
                loads[source] = [load for load in loads.get(source, []) if load != (name, input_pin)]
                queue.append(source)
    return removed

# ==============================================================================
# Pins moved between constants
# ==============================================================================

def tie_values(netlist):
    """Nets driven by a tie cell, with the value that they carry."""
    result = {}
    for net, (name, pin) in netlist.driver.items():
        if name == "=":
            continue
        master = netlist.master(name)
        if master.combinational and not master.inputs and master.outputs[pin] in ("0", "1"):
            result[net] = int(master.outputs[pin])
    return result


def tie_pins(netlist, root, ties):
    """Pins on tie nets in the combinational cone of a net."""
    pins = []
    seen = set()
    stack = [root]
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        name, pin = netlist.driver[net]
        if name == "=":
            stack.append(pin)
            continue
        master = netlist.master(name)
        if master.sequential:
            continue
        instance = netlist.instances[name]
        for input_pin in master.inputs:
            source = instance.pins.get(input_pin)
            if source in ties:
                pins.append((name, input_pin, source))
            elif source:
                stack.append(source)
    return pins


class Flipper:
    """Values of the start's nets when some pins are held at constants."""

    def __init__(self, model, values, mask):
        self.netlist = model.netlist
        self.values = values
        self.mask = mask
        self.position = {net: index for index, net in enumerate(model.order)}

    def run(self, held):
        changed = {}
        queue, queued = [], set()

        def push(name):
            master = self.netlist.master(name)
            if name in queued or master.sequential:
                return
            queued.add(name)
            instance = self.netlist.instances[name]
            order = min(self.position.get(instance.pins.get(pin), 0) for pin in master.outputs)
            heapq.heappush(queue, (order, name))

        def update(net, value):
            changed[net] = value
            for load, pin in self.netlist.loads.get(net, []):
                if load == "=":
                    update(pin, value)
                else:
                    push(load)

        for name, pin in held:
            push(name)
        while queue:
            name = heapq.heappop(queue)[1]
            queued.discard(name)
            instance = self.netlist.instances[name]
            for output_pin, (function, used) in self.netlist.master(name).functions.items():
                net = instance.pins.get(output_pin)
                if net is None:
                    continue
                inputs = []
                for input_pin in used:
                    if (name, input_pin) in held:
                        inputs.append(self.mask if held[(name, input_pin)] else 0)
                    else:
                        source = instance.pins.get(input_pin, "1'b0")
                        inputs.append(changed.get(source, self.values.get(source, 0)))
                value = function(self.mask, 0, *inputs)
                if value != changed.get(net, self.values.get(net, 0)):
                    update(net, value)
        return changed


def tie_moves(matcher, changed, new_ends, start_ends):
    """Pins of the start moved to the other constant, chosen net by net while
    they make more changed endpoints equal and change no other endpoint."""
    netlist = matcher.start.netlist
    ties = tie_values(netlist)
    mask = matcher.mask
    pins = []
    for name in changed:
        if not name.startswith("port:") and start_ends[name] in ties:
            pins.append(tuple(name.rsplit("/", 1)) + (start_ends[name],))
        pins.extend(tie_pins(netlist, start_ends[name], ties))
    by_net = {}
    for name, pin, net in pins:
        if (name, pin) not in by_net.setdefault(net, []):
            by_net[net].append((name, pin))
    groups = [(net, tuple(members)) for net, members in sorted(by_net.items())]
    groups += [(net, (member,)) for net, members in sorted(by_net.items()) if len(members) > 1 for member in members]

    readers = {}
    for name, net in start_ends.items():
        readers.setdefault(net, []).append(name)
    flipper = Flipper(matcher.start, matcher.start_signature, mask)

    def outcome(held):
        values = flipper.run(held)
        touched = {name for net in values for name in readers.get(net, [])}
        touched |= {"%s/%s" % key for key in held if "%s/%s" % key in start_ends}

        def value(name):
            key = tuple(name.rsplit("/", 1))
            if key in held:
                return mask if held[key] else 0
            return values.get(start_ends[name], matcher.start_signature[start_ends[name]])

        fixed = {name for name in changed if value(name) == matcher.new_signature[new_ends[name]]}
        broken = [name for name in touched - set(changed)
                  if value(name) != matcher.start_signature[start_ends[name]]]
        return fixed, broken

    held, solved = {}, set()
    while len(solved) < len(changed):
        best = None
        for net, members in groups:
            if all(member in held for member in members):
                continue
            trial = dict(held)
            trial.update({member: 1 - ties[net] for member in members})
            fixed, broken = outcome(trial)
            if broken or len(fixed) <= len(solved):
                continue
            if best is None or (len(fixed), -len(trial)) > (len(best[1]), -len(best[0])):
                best = (trial, fixed)
        if best is None:
            break
        held, solved = best
    return held, solved

# ==============================================================================
# Applying a patch
# ==============================================================================

def fanout_endpoints(netlist, reconnections):
    """Endpoints that a moved pin reaches through combinational cells."""
    reached = set()
    queue = []
    for instance, pin, net in reconnections:
        master = netlist.master(instance)
        if master.sequential:
            reached.add("%s/%s" % (instance, pin))
        else:
            queue.append(instance)
    seen = set()
    while queue:
        name = queue.pop()
        if name in seen:
            continue
        seen.add(name)
        instance = netlist.instances[name]
        for output in netlist.master(name).outputs:
            net = instance.pins.get(output)
            if net in netlist.outputs:
                reached.add("port:" + net)
            for load, load_pin in netlist.loads.get(net, []):
                if load == "=":
                    continue
                if netlist.master(load).sequential:
                    reached.add("%s/%s" % (load, load_pin))
                else:
                    queue.append(load)
    return reached


def apply(netlist, patch):
    patched = netlist.copy()
    for name, master in patch.cells:
        if name in patched.instances:
            raise SystemExit("FAIL patch cell %s exists already" % name)
        if master not in patched.masters:
            raise SystemExit("FAIL patch cell %s has no library cell %s" % (name, master))
        patched.instances[name] = Instance(name, master, {})
    for cell, pin, net in patch.connections:
        if cell not in patched.instances:
            raise SystemExit("FAIL patch pin on unknown cell %s" % cell)
        patched.instances[cell].pins[pin] = net
    for instance, pin, net in patch.reconnections:
        if instance not in patched.instances or pin not in patched.instances[instance].pins:
            raise SystemExit("FAIL patch end on unknown pin %s/%s" % (instance, pin))
        patched.instances[instance].pins[pin] = net
    for instance in patch.removals:
        if instance not in patched.instances:
            raise SystemExit("FAIL removal of unknown instance %s" % instance)
        del patched.instances[instance]
    patched.index()
    floating = [net for net in patched.loads if net not in patched.driver and net not in patched.inputs
                and not net.startswith("1'b") and net not in netlist.loads]
    if floating:
        raise SystemExit("FAIL nets read but not driven after the patch: %s" % " ".join(sorted(floating)[:10]))
    return patched

# ==============================================================================
# Main
# ==============================================================================

def log(text):
    print(text, flush=True)


def match_netlists(new_netlist, start_netlist, label):
    began = time.time()
    new, start = Model(new_netlist), Model(start_netlist)
    matcher = Matcher(new, start)
    matcher.run()
    new_ends, start_ends = new_netlist.endpoints(), start_netlist.endpoints()
    equal, changed, undecided = decide(matcher, new_ends, start_ends)
    log("%s: %d endpoints equal, %d changed, %d undecided, %d nets of %d matched (%.0f s)"
        % (label, len(equal), len(changed), len(undecided), len(matcher.match),
           len(new.order) - len(new.leaf), time.time() - began))
    only_new = sorted(set(new_ends) - set(start_ends))
    only_start = sorted(set(start_ends) - set(new_ends))
    return matcher, new_ends, start_ends, equal, changed, undecided, only_new, only_start


def report(label, names, limit=50):
    for name in names[:limit]:
        log("  %s %s" % (label, name))
    if len(names) > limit:
        log("  ... %d more" % (len(names) - limit))


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from two gate netlists")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the routed start")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", help="prefix of the patch files to write")
    parser.add_argument("--check", help="patch file to check instead of deriving one")
    parser.add_argument("--report", help="JSON record of the endpoints and the check")
    parser.add_argument("--ties", action="store_true",
                        help="move start pins between constants before copying cells, as a metal-only change does")
    arguments = parser.parse_args()

    began = time.time()
    masters = read_liberty(arguments.liberty)
    new_netlist = Netlist(masters, arguments.new)
    start_netlist = Netlist(masters, arguments.start)
    log("read %d cells of the new netlist and %d of the start (%.0f s)"
        % (len(new_netlist.instances), len(start_netlist.instances), time.time() - began))

    failed = False
    record = {}
    if arguments.check:
        patch = Patch.read(arguments.check)
        changed = sorted(set("%s/%s" % (instance, pin) for instance, pin, net in patch.reconnections)
                         | fanout_endpoints(start_netlist, patch.reconnections))
    else:
        matcher, new_ends, start_ends, equal, changed, undecided, only_new, only_start = \
            match_netlists(new_netlist, start_netlist, "new against start")
        report("changed", changed)
        report("undecided", undecided)
        report("only in new", only_new)
        report("only in start", only_start)
        record.update(changed=changed, undecided=undecided, only_new=only_new, only_start=only_start,
                      equal=len(equal))
        held, solved = {}, set()
        if arguments.ties:
            held, solved = tie_moves(matcher, changed, new_ends, start_ends)
            log("ties: %d pins moved to the other constant make %d of %d changed endpoints equal"
                % (len(held), len(solved), len(changed)))
        patch = derive(matcher, [name for name in changed if name not in solved], new_ends, start_ends)
        patch.reconnections[:0] = [(name, pin, "1'b%d" % value) for (name, pin), value in sorted(held.items())]
        patch.removals = dead_cells(start_netlist, patch)
        registers = {name for name, master in patch.cells}
        missing = [name for name in only_new if name.rsplit("/", 1)[0] not in registers]
        if undecided or missing or only_start:
            failed = True
            log("FAIL endpoints undecided or not in both netlists")
        log("patch: %d cells, %d reconnections, %d removals"
            % (len(patch.cells), len(patch.reconnections), len(patch.removals)))
        if arguments.out:
            patch.write(arguments.out)

    # check of the patch on the start
    patched = apply(start_netlist, patch)
    matcher, new_ends, patched_ends, equal, wrong, undecided, only_new, only_patched = \
        match_netlists(new_netlist, patched, "new against patched start")
    report("differs after patch", wrong)
    report("undecided after patch", undecided)
    touched = set(changed)
    start_ends = start_netlist.endpoints()
    mask = (1 << SIGNATURE_BITS) - 1
    value = leaf_values(2)
    before = Model(start_netlist).simulate(value, mask)
    after = Model(patched).simulate(value, mask)
    moved = [name for name in sorted(set(patched_ends) & set(start_ends) - touched)
             if before[start_ends[name]] != after[patched_ends[name]]]
    report("untouched endpoint moved", moved)
    record.update(check_equal=len(equal), check_wrong=wrong, check_undecided=undecided, moved=moved)
    if wrong or undecided or only_new or only_patched or moved:
        failed = True
        log("FAIL patched start is not equal to the new netlist at every endpoint")
    else:
        log("patched start equals the new netlist at all %d endpoints" % len(equal))

    if arguments.report:
        with open(arguments.report, "w") as handle:
            json.dump(record, handle, indent=2)
            handle.write("\n")
    log("%s (%.0f s)" % ("FAIL" if failed else "PASS", time.time() - began))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
