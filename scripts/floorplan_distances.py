#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_distances.py    Data-flow distances of a placed block
# ------------------------------------------------------------------------------
"""Prints the Manhattan distances of the block's long data paths, from a
placed or routed DEF: the score and weight pins to the lanes, the RAMs' pin
edges to the lanes that read them, and the weight broadcast. A report for the
floorplan's documents, not a check.

usage: floorplan_distances.py DEF [--lef MACRO.lef ...]
"""

import argparse
import re
import statistics
import sys

ENGINES = {"u_dir_left": None, "u_dir_upleft": "ul", "u_dir_up": "up", "u_dir_upright": "ur"}


def read_def(path):
    units = 1000
    components = {}
    pins = {}
    section = None
    pin_name = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section == "components":
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                                        match.group(5))
            elif section == "pins":
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    pin_name = start.group(1).replace("\\", "")
                placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if placed and pin_name is not None:
                    pins[pin_name] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    return components, pins


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                start = re.match(r"^\s*MACRO\s+(\S+)", line)
                if start:
                    macro = start.group(1)
                size = re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if size and macro:
                    sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    return (statistics.fmean(x for x, _ in points), statistics.fmean(y for _, y in points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF files, for the RAMs' sizes")
    options = parser.parse_args()

    components, pins = read_def(options.def_file)
    sizes = read_sizes(options.lef)

    # Lanes and broadcast registers by engine
    lanes = {}
    weights = {}
    for name, (master, x, y, _) in components.items():
        lane = re.match(r"^(u_dir_\w+)\.u_core\.g_lane\[(\d+)\]\.u_lane\.", name)
        if lane:
            lanes.setdefault((lane.group(1), int(lane.group(2))), []).append((x, y))
        weight = re.match(r"^(u_dir_\w+)\.u_core\.b_weight\[", name)
        if weight:
            weights.setdefault(weight.group(1), []).append((x, y))
    if not lanes:
        sys.exit(f"{options.def_file}: no lane registers (u_dir_*.u_core.g_lane[N].u_lane.*)")
    lane_centres = {key: centre(points) for key, points in lanes.items()}

    # Pin edge middle of each RAM: the west edge in R0, the east edge in MY
    rams = {}
    for name, (master, x, y, orient) in components.items():
        if name.endswith(".u_macro") and master.startswith("fakeram"):
            if master not in sizes:
                sys.exit(f"no LEF size for {master}: give its LEF with --lef")
            width, height = sizes[master]
            edge_x = x if orient in ("N", "R0") else x + width
            rams[name] = (edge_x, y + height / 2)

    score_pins = [point for name, point in pins.items() if name.startswith("cost_data[")]
    weight_pins = [point for name, point in pins.items() if name.startswith("weight_data[")]
    if not score_pins or not weight_pins:
        sys.exit(f"{options.def_file}: no placed cost_data or weight_data pins")
    score_in = centre(score_pins)
    weight_in = centre(weight_pins)
    weight_ram = rams.get("u_wrow.u_ram.u_macro")
    weight_regs = [(x, y) for name, (_, x, y, _) in components.items() if name.startswith("u_wrow.wgt_data[")]
    if weight_ram is None or not weight_regs:
        sys.exit(f"{options.def_file}: no weight RAM or u_wrow.wgt_data registers")
    weight_out = centre(weight_regs)

    print(f"def {options.def_file}")
    print(f"{'path':<44} {'from (um)':>18} {'to':<30} {'um':>7}")

    def row(path, start, target, point):
        print(f"{path:<44} ({start[0]:7.1f},{start[1]:7.1f}) {target:<30} {distance(start, point):7.1f}")

    farthest = max(lane_centres, key=lambda key: distance(score_in, lane_centres[key]))
    row("score pins to farthest lane", score_in, f"{farthest[0]} lane {farthest[1]}", lane_centres[farthest])
    row("weight pins to weight RAM pin edge", weight_in, "u_wrow.u_ram", weight_ram)
    row("weight RAM pin edge to weight registers", weight_ram, "u_wrow.wgt_data", weight_out)
    for engine in ENGINES:
        if engine not in weights:
            continue
        broadcast = centre(weights[engine])
        keys = [key for key in lane_centres if key[0] == engine]
        far = max(keys, key=lambda key: distance(broadcast, lane_centres[key]))
        row(f"weight registers to {engine} b_weight", weight_out, f"{engine}.b_weight", broadcast)
        row(f"{engine} b_weight to farthest lane", broadcast, f"lane {far[1]} of {len(keys)}", lane_centres[far])
    for engine, prefix in ENGINES.items():
        if prefix is None:
            continue
        keys = [key for key in lane_centres if key[0] == engine]
        for ram in sorted(name for name in rams if f"u_ram_{prefix}" in name):
            far = max(keys, key=lambda key: distance(rams[ram], lane_centres[key]))
            row(f"{ram.split('.')[1]} pin edge to farthest lane", rams[ram], f"{engine} lane {far[1]}",
                lane_centres[far])
    return 0


if __name__ == "__main__":
    sys.exit(main())
