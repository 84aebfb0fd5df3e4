#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# placed_cells.py    Placed cells by origin and hold buffers by path
# ------------------------------------------------------------------------------
"""Counts the cells of a routed DEF by the stage that added them, and sorts
its hold buffers by the stage that inserted them and the pins they drive.

usage: placed_cells.py SYNTH.def TREE.def FINAL.def
"""

import collections
import re
import sys

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK"}

# Prefixes that the layout tools give the cells they insert
ADDED = [
    ("hold", "hold buffers"),
    ("clkbuf", "clock-tree buffers"),
    ("rebuffer", "setup and slew repair buffers"),
    ("load_slew", "setup and slew repair buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
]


def read_def(path, with_nets):
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS") and with_nets:
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    components[match.group(1)] = match.group(2)
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1]
                    nets[net] = []
                    connections = True
                if net is not None:
                    if text.startswith("+"):
                        connections = False
                    if connections:
                        nets[net].extend(CONNECTION.findall(text.split("+")[0]))
                    if text.endswith(";"):
                        net = None
    if not components:
        sys.exit(f"{path}: no COMPONENTS section")
    if with_nets and not nets:
        sys.exit(f"{path}: no NETS section")
    return components, nets


def origin(name, master, synthesized):
    plain = name.lstrip("\\")
    if master.startswith("fakeram"):
        return "RAM macros"
    if "TAPCELL" in master:
        return "tap cells"
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap cells"
    if plain.startswith("spare_"):
        return "spare cells"
    for prefix, label in ADDED:
        if plain.startswith(prefix):
            return label
    if name in synthesized:
        return "synthesized cells"
    if master.startswith("TIE"):
        return "tie cells"
    return "cells remapped by repair, scan port and RAM clock buffers"


def hold_classes(components, nets, tree_holds):
    drivers = {}
    sinks = collections.defaultdict(list)
    inputs = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                sinks[net].append(("PIN", pin))
            elif pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[instance] = net
            else:
                sinks[net].append((instance, pin))
                if pin == "A" and instance.lstrip("\\").startswith("hold"):
                    inputs[instance] = net

    def endpoints(net, depth=0):
        found = []
        for instance, pin in sinks[net]:
            if instance.lstrip("\\").startswith("hold") and depth < 64:
                found += endpoints(drivers[instance], depth + 1)
            else:
                found.append((instance, pin))
        return found

    classes = collections.Counter()
    for name, master in components.items():
        if not name.lstrip("\\").startswith("hold"):
            continue
        if name not in drivers:
            sys.exit(f"hold buffer {name} drives no net")
        kinds = set()
        for instance, pin in endpoints(drivers[name]):
            if instance == "PIN":
                kinds.add("output ports")
            elif components.get(instance, "").startswith("fakeram"):
                kinds.add("RAM inputs")
            elif pin == "SI":
                kinds.add("scan links (SI)")
            else:
                kinds.add("functional inputs")
        if not kinds:
            sys.exit(f"hold buffer {name} reaches no pin")
        stage = "clock tree" if name in tree_holds else "global route"
        classes[(stage, " and ".join(sorted(kinds)))] += 1
    return classes


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    synthesized, _ = read_def(sys.argv[1], False)
    tree, _ = read_def(sys.argv[2], False)
    final, nets = read_def(sys.argv[3], True)

    counts = collections.Counter(origin(n, m, synthesized) for n, m in final.items())
    outside = {"tap cells", "fill and decap cells", "RAM macros"}
    placed = sum(v for k, v in counts.items() if k not in outside)
    print(f"{'origin':60s} {'cells':>8s}")
    for label, value in counts.most_common():
        if label not in outside:
            print(f"{label:60s} {value:8,d}")
    print(f"{'placed standard cells':60s} {placed:8,d}")
    for label in sorted(outside):
        print(f"{label + ' (not counted)':60s} {counts[label]:8,d}")
    gates = sum(1 for m in final.values() if m.startswith("ICG"))
    print(f"{'clock gates among the synthesized cells':60s} {gates:8,d}")

    tree_holds = {n for n in tree if n.lstrip("\\").startswith("hold")}
    classes = hold_classes(final, nets, tree_holds)
    total = sum(classes.values())
    if total != counts["hold buffers"]:
        sys.exit(f"hold buffers: {total} sorted, {counts['hold buffers']} placed")
    print()
    print(f"{'hold buffers: stage':16s} {'path':44s} {'cells':>8s}")
    for (stage, kinds), value in sorted(classes.items(), key=lambda item: (item[0][0], -item[1])):
        print(f"{stage:16s} {kinds:44s} {value:8,d}")
    print(f"{'total':61s} {total:8,d}")


if __name__ == "__main__":
    main()
