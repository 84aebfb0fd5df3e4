#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# miter.py    Sequential miter of two flat designs with gates as enables
# -----------------------------------------------------------------------------

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--gold", required=True, help="flat JSON netlist of the original")
parser.add_argument("--gate", required=True, help="flat JSON netlist of the changed design")
parser.add_argument("--top", required=True)
parser.add_argument("--clock", required=True, help="the one clock: every step is one of its edges")
parser.add_argument("--hold", action="append", default=[], help="NAME=0|1")
parser.add_argument("--cut", action="append", default=[], help="module whose instances are cut")
parser.add_argument("--qualify", action="append", default=[],
                    help="OUTPUT=VALID: the output is compared only while the original's VALID is 1")
parser.add_argument("--clock-gate", default="sga_icg")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

SEQUENTIAL = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$dlatch", "$ff",
              "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sr", "$mem", "$mem_v2", "$anyinit"}


def load(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if arguments.top not in modules:
        sys.exit(f"miter: {path} has no module {arguments.top}")
    return modules[arguments.top]


gold = load(arguments.gold)
gate = load(arguments.gate)

# ==============================================================================
# Shared ports
# ==============================================================================

held = {}
for entry in arguments.hold:
    name, value = entry.split("=")
    held[name] = value

cells = {}
ports = {}
next_bit = 2


def new_bits(count):
    global next_bit
    bits = list(range(next_bit, next_bit + count))
    next_bit += count
    return bits


def add_cell(name, kind, parameters, directions, connections):
    cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                   "port_directions": directions, "connections": connections}


def binary(a, b, kind, width=1):
    output = new_bits(width)
    add_cell(f"$miter${kind}${output[0]}", kind,
             {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": width},
             {"A": "input", "B": "input", "Y": "output"}, {"A": a, "B": b, "Y": output})
    return output


def reduce_or(bits):
    output = new_bits(1)
    add_cell(f"$miter$reduce${output[0]}", "$reduce_or", {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": 1},
             {"A": "input", "Y": "output"}, {"A": bits, "Y": output})
    return output[0]


def differ(a, b):
    return reduce_or(binary(a, b, "$xor", len(a)))


shared_inputs = {}
for name, port in gold["ports"].items():
    other = gate["ports"].get(name)
    if other is None or other["direction"] != port["direction"] or len(other["bits"]) != len(port["bits"]):
        sys.exit(f"miter: port {name} differs between the two designs")
    if port["direction"] == "input":
        if name in held:
            shared_inputs[name] = [held[name]] * len(port["bits"])
        else:
            bits = new_bits(len(port["bits"]))
            shared_inputs[name] = bits
            ports[name] = {"direction": "input", "bits": bits}
for name in held:
    if name not in shared_inputs:
        sys.exit(f"miter: no input {name} to hold")

if arguments.clock not in shared_inputs or len(shared_inputs[arguments.clock]) != 1:
    sys.exit(f"miter: no one-bit clock input {arguments.clock}")
clock_bit = shared_inputs[arguments.clock][0]

# Instances cut out of both copies read the same free values
cut_outputs = {}
cut_users = {}

# ==============================================================================
# Copies
# ==============================================================================


def clock_root(module, clock):
    """Tells whether a clock bit is the named clock, through any clock gates."""
    if "gate_parents" not in module:
        module["gate_parents"] = {cell["connections"]["gclk"][0]: cell["connections"]["clk"][0]
                                  for cell in module["cells"].values() if cell["type"] == arguments.clock_gate}
        module["port_names"] = {bit: name for name, port in module["ports"].items() for bit in port["bits"]}
    while clock in module["gate_parents"]:
        clock = module["gate_parents"][clock]
    return module["port_names"].get(clock) == arguments.clock


def place(module, prefix):
    """Copies a design into the miter and returns its output bits and cut pins."""
    mapping = {}
    cut_flops = set()
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit, shared in zip(port["bits"], shared_inputs[name]):
                mapping[bit] = shared

    def map_bit(bit):
        if not isinstance(bit, int):
            return bit
        if bit not in mapping:
            mapping[bit] = new_bits(1)[0]
        return mapping[bit]

    def share(key, bits):
        if key not in cut_outputs:
            cut_outputs[key] = new_bits(len(bits))
            ports["cut:" + key] = {"direction": "input", "bits": cut_outputs[key]}
        cut_users.setdefault(key, set()).add(prefix)
        for bit, shared in zip(bits, cut_outputs[key]):
            if isinstance(bit, int):
                mapping[bit] = shared

    # Cut instances: outputs shared between the copies by instance name
    cut_pins = {}
    for name, cell in module["cells"].items():
        if cell["type"] in arguments.cut:
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    share(f"{name}.{pin}", bits)
            cut_pins[name] = cell

    # Flops on another clock are cut too, and paired by the name of their
    # output, as the names of flop cells follow the order of elaboration
    names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name", 0):
            for index, bit in enumerate(net["bits"]):
                names.setdefault(bit, f"{name}[{index}]")
    for name, cell in module["cells"].items():
        if cell["type"] == "$dff" and not clock_root(module, cell["connections"]["CLK"][0]):
            output = cell["connections"]["Q"]
            if not all(bit in names for bit in output):
                sys.exit(f"miter: {prefix}{name} has an output without a name")
            key = ",".join(names[bit] for bit in output)
            share(key, output)
            cut_pins[key] = {"type": "$dff", "port_directions": {"D": "input"},
                             "connections": {"D": cell["connections"]["D"]}}
            cut_flops.add(name)

    # Clock gates: gated clock bit to (parent clock bit, enable bit)
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"] == arguments.clock_gate:
            pins = cell["connections"]
            gates[pins["gclk"][0]] = (pins["clk"][0], pins["en"][0])

    chains = {}

    def enable_of(clock):
        enables = []
        while clock in gates:
            clock, enable = gates[clock]
            enables.append(map_bit(enable))
        root = map_bit(clock)
        if root != clock_bit:
            return None, None
        if not enables:
            return root, None
        key = tuple(enables)
        if key not in chains:
            result = enables[0]
            for enable in enables[1:]:
                result = binary([result], [enable], "$and")[0]
            chains[key] = result
        return root, chains[key]

    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == arguments.clock_gate or kind in arguments.cut or name in cut_flops:
            continue
        connections = {pin: [map_bit(bit) for bit in bits] for pin, bits in cell["connections"].items()}
        parameters = dict(cell["parameters"])
        directions = dict(cell["port_directions"])
        if kind in SEQUENTIAL:
            if kind != "$dff":
                sys.exit(f"miter: {prefix}{name} is a {kind}, which is not handled")
            polarity = parameters.get("CLK_POLARITY", 1)
            if isinstance(polarity, str):
                polarity = int(polarity, 2)
            if polarity != 1:
                sys.exit(f"miter: {prefix}{name} takes a falling clock")
            root, enable = enable_of(cell["connections"]["CLK"][0])
            connections["CLK"] = [root]
            if enable is not None:
                kind = "$dffe"
                parameters["EN_POLARITY"] = 1
                directions["EN"] = "input"
                connections["EN"] = [enable]
        elif kind.startswith("$") is False:
            sys.exit(f"miter: {prefix}{name} is an instance of {kind}, which is neither cut nor known")
        cells[prefix + name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                                "port_directions": directions, "connections": connections}

    outputs = {name: [map_bit(bit) for bit in port["bits"]]
               for name, port in module["ports"].items() if port["direction"] == "output"}
    pins = {name: {pin: [map_bit(bit) for bit in bits] for pin, bits in cell["connections"].items()
                   if cell["port_directions"][pin] == "input"}
            for name, cell in cut_pins.items()}
    return outputs, pins


gold_outputs, gold_cut = place(gold, "gold.")
gate_outputs, gate_cut = place(gate, "gate.")

# ==============================================================================
# Comparison
# ==============================================================================

# Every output in every step, or only while its valid is 1, and the pins of
# each cut instance as far as they act: a memory reads its address only with
# ce, and writes only with we
qualifiers = dict(entry.split("=") for entry in arguments.qualify)
differences = []
for name in gold_outputs:
    difference = differ(gold_outputs[name], gate_outputs[name])
    if name in qualifiers:
        difference = binary(gold_outputs[qualifiers[name]], [difference], "$and")[0]
    differences.append(difference)

if set(gold_cut) != set(gate_cut) or any(len(users) != 2 for users in cut_users.values()):
    sys.exit("miter: the two designs cut different instances or flops")
for name in gold_cut:
    a = gold_cut[name]
    b = gate_cut[name]
    if set(a) >= {"ce", "we", "addr", "wdata"}:
        active = a["ce"][0]
        write = binary(a["ce"], a["we"], "$and")[0]
        differences.append(differ(a["ce"], b["ce"]))
        for pin, guard in (("we", active), ("addr", active), ("wdata", write)):
            differences.append(binary([guard], [differ(a[pin], b[pin])], "$and")[0])
        rest = set(a) - {"ce", "we", "addr", "wdata"}
    else:
        rest = set(a)
    for pin in sorted(rest):
        differences.append(differ(a[pin], b[pin]))

trigger = reduce_or(differences)

ports["trigger"] = {"direction": "output", "bits": [trigger]}

netnames = {name: {"hide_name": 0, "bits": port["bits"], "attributes": {}} for name, port in ports.items()}
design = {"creator": "miter.py", "modules": {"miter": {"attributes": {"top": "00000000000000000000000000000001"},
                                                        "ports": ports, "cells": cells, "netnames": netnames}}}
with open(arguments.output, "w") as handle:
    json.dump(design, handle)
print(f"miter: {sum(1 for cell in cells.values() if cell['type'] == '$dffe')} flop cells, "
      f"{len(cut_outputs)} cut outputs, {len(differences)} compared points")
