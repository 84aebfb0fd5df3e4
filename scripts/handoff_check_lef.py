#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_check_lef.py    Notch, footprint, pins and supplies of the abstract
# ------------------------------------------------------------------------------
"""Checks the hand-off abstract LEF against the routed DEF:

* the notch (the rectangle at the die's north-east or north-west corner that the DEF
  obstructs on every routing layer) holds no OBS shape of any layer;
* OVERLAP shapes in the OBS cover exactly the L: the die less the notch;
* every signal pin lies on the west edge (x = 0) or the south edge (y = 0),
  outside the notch;
* the supply pins are the M9 straps: every VDD and VSS pin shape is an M9
  wire of the same net in the DEF's special nets, and every such strap is a
  pin shape.

Prints what it found, then 'CHECK PASS handoff_lef' or 'CHECK FAIL
handoff_lef: reasons', and exits 1 on a failure.

usage: handoff_check_lef.py --lef BLOCK.lef --def BLOCK.def [--macro orpharion_sga]
"""

import argparse
import re
import sys

NAME = "handoff_lef"
EPS = 0.0005


class Failure(Exception):
    pass


# ==============================================================================
# DEF
# ==============================================================================

def read_def(path):
    """Die, layer blockages and the M9 special wires of VDD and VSS, in um."""
    units = None
    die = None
    blockages = {}
    straps = {"VDD": [], "VSS": []}
    section = None
    net = None
    wire = re.compile(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+(?:\+ SHAPE \S+\s+)?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise Failure(f"{path}: unparsed line '{line.strip()}' (the checker wants a rectangular die)")
                die = numbers
            elif line.startswith("BLOCKAGES"):
                section = "blockages"
            elif line.startswith("END BLOCKAGES"):
                section = None
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END SPECIALNETS"):
                break
            elif section == "blockages":
                match = re.match(r"\s*-\s+LAYER\s+(\S+)", line)
                if match:
                    layer = match.group(1)
                box = re.search(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if box and layer:
                    blockages.setdefault(tuple(float(value) for value in box.groups()), set()).add(layer)
                if line.strip().endswith(";"):
                    layer = None
            elif section == "specialnets":
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                if net not in straps:
                    continue
                for match in wire.finditer(line):
                    width = float(match.group(1))
                    x1, y1 = float(match.group(2)), float(match.group(3))
                    x2 = x1 if match.group(4) == "*" else float(match.group(4))
                    y2 = y1 if match.group(5) == "*" else float(match.group(5))
                    if x1 == x2:
                        box = (x1 - width / 2, min(y1, y2), x1 + width / 2, max(y1, y2))
                    else:
                        box = (min(x1, x2), y1 - width / 2, max(x1, x2), y1 + width / 2)
                    straps[net].append(box)
    if units is None or die is None:
        raise Failure(f"{path} has no UNITS or DIEAREA")
    scale = lambda box: tuple(round(value / units, 4) for value in box)
    die = scale(die)
    blockages = {scale(box): layers for box, layers in blockages.items()}
    straps = {net: sorted(set(scale(box) for box in boxes)) for net, boxes in straps.items()}
    return die, blockages, straps


def find_notch(die, blockages):
    """The blockage rectangle at the die's north-east or north-west corner on M1 to M9."""
    metals = {f"M{index}" for index in range(1, 10)}
    found = [box for box, layers in blockages.items()
             if metals <= layers and abs(box[3] - die[3]) < EPS
             and (abs(box[2] - die[2]) < EPS or abs(box[0] - die[0]) < EPS)]
    if len(found) != 1:
        raise Failure(f"the DEF obstructs {len(found)} rectangles at a north corner on M1 to M9, one expected")
    return found[0]


# ==============================================================================
# LEF
# ==============================================================================

def polygon_rects(points):
    """Rectilinear polygon as rectangles, by horizontal slabs."""
    if len(points) < 4 or len(points) % 2:
        raise Failure(f"polygon of {len(points)} points")
    edges = [(points[index], points[(index + 1) % len(points)]) for index in range(len(points))]
    for (x1, y1), (x2, y2) in edges:
        if x1 != x2 and y1 != y2:
            raise Failure("polygon is not rectilinear")
    ys = sorted(set(y for x, y in points))
    rects = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x1 for (x1, y1), (x2, y2) in edges
                           if x1 == x2 and min(y1, y2) < middle < max(y1, y2))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def read_lef(path, macro):
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [index for index, line in enumerate(lines) if re.match(rf"\s*MACRO\s+{re.escape(macro)}\s*$", line)]
    if len(starts) != 1:
        raise Failure(f"{path} has {len(starts)} macros named {macro}, one expected")
    pins = {}
    obs = []
    size = None
    pin = None
    section = None
    layer = None
    use = {}
    for number, raw in enumerate(lines[starts[0] + 1:], start=starts[0] + 2):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if re.match(rf"END\s+{re.escape(macro)}$", line):
            break
        fields = line.replace(";", " ; ").split()
        keyword = fields[0]
        if keyword == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif keyword == "PIN":
            pin = fields[1]
            section = "pin"
            pins[pin] = []
        elif keyword == "USE" and section == "pin":
            use[pin] = fields[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = fields[1]
        elif keyword == "RECT":
            values = [value for value in fields[1:] if value != ";"]
            if values and values[0] == "MASK":
                values = values[2:]
            try:
                box = tuple(float(value) for value in values[:4])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line '{line}'")
            if len(box) != 4:
                raise Failure(f"{path}:{number}: unparsed line '{line}'")
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            (pins[pin] if section == "pin" else obs).append((layer, box, "rect"))
        elif keyword == "POLYGON":
            values = [value for value in fields[1:] if value != ";"]
            if values and values[0] == "MASK":
                values = values[2:]
            try:
                numbers = [float(value) for value in values]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line '{line}'")
            points = list(zip(numbers[0::2], numbers[1::2]))
            for box in polygon_rects(points):
                (pins[pin] if section == "pin" else obs).append((layer, box, "polygon"))
        elif keyword == "END" and len(fields) > 1 and section == "pin" and fields[1] == pin:
            section = None
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "DIRECTION", "PORT", "END",
                         "SHAPE", "PROPERTY", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                         "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "MUSTJOIN"):
            continue
        else:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
    if size is None:
        raise Failure(f"{path}: macro {macro} has no SIZE")
    return size, pins, use, obs


# ==============================================================================
# Geometry
# ==============================================================================

def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EPS and min(a[3], b[3]) - max(a[1], b[1]) > EPS


def union_area(boxes):
    xs = sorted(set([box[0] for box in boxes] + [box[2] for box in boxes]))
    ys = sorted(set([box[1] for box in boxes] + [box[3] for box in boxes]))
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if any(box[0] <= cx <= box[2] and box[1] <= cy <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def same(a, b):
    return all(abs(x - y) < EPS for x, y in zip(a, b))


# ==============================================================================
# Check
# ==============================================================================

def check(options):
    die, blockages, straps = read_def(options.def_path)
    notch = find_notch(die, blockages)
    size, pins, use, obs = read_lef(options.lef, options.macro)
    problems = []
    print(f"DIE     {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} (DEF), SIZE {size[0]:.3f} BY {size[1]:.3f} (LEF)")
    print(f"NOTCH   {notch[0]:.3f} {notch[1]:.3f} {notch[2]:.3f} {notch[3]:.3f}, obstructed in the DEF on "
          f"{len(blockages[notch])} layers")
    if not same(size, (die[2] - die[0], die[3] - die[1])):
        problems.append(f"LEF SIZE {size[0]:g} x {size[1]:g} is not the die")

    # Obstructions in the notch
    inside = {}
    for layer, box, kind in obs:
        if overlaps(box, notch):
            inside.setdefault(layer, []).append(box)
    layers = sorted(set(layer for layer, box, kind in obs))
    print(f"OBS     {len(obs)} shapes on {len(layers)} layers, "
          f"{sum(len(boxes) for boxes in inside.values())} overlapping the notch")
    print(f"FIGURE lef_obs_in_notch {sum(len(boxes) for boxes in inside.values())}")
    for layer, boxes in sorted(inside.items()):
        print(f"OBS-IN-NOTCH {layer} {len(boxes)} shapes, first {' '.join(f'{value:g}' for value in boxes[0])}")
    if inside:
        problems.append("OBS shapes overlap the notch on " + ", ".join(sorted(inside)))

    # Footprint
    overlap = [box for layer, box, kind in obs if layer == "OVERLAP"]
    kinds = sorted(set(kind for layer, box, kind in obs if layer == "OVERLAP"))
    l_area = (die[2] - die[0]) * (die[3] - die[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    if not overlap:
        print("OVERLAP none")
        print("FIGURE lef_overlap_um2 0")
        problems.append("no OVERLAP outline in the OBS")
    else:
        area = union_area(overlap)
        outside = [box for box in overlap if box[0] < die[0] - EPS or box[1] < die[1] - EPS
                   or box[2] > die[2] + EPS or box[3] > die[3] + EPS]
        in_notch = [box for box in overlap if overlaps(box, notch)]
        print(f"OVERLAP {len(overlap)} rectangles from {'/'.join(kinds)}, union {area:.3f} um2, "
              f"L {l_area:.3f} um2, {len(in_notch)} in the notch, {len(outside)} outside the die")
        print(f"FIGURE lef_overlap_um2 {area:.3f}")
        if in_notch or outside or abs(area - l_area) > 0.01:
            problems.append(f"the OVERLAP outline ({area:.3f} um2) is not the L ({l_area:.3f} um2)")

    # Signal pins
    sides = {}
    wrong = []
    for name, shapes in sorted(pins.items()):
        if use.get(name) in ("POWER", "GROUND"):
            continue
        if not shapes:
            wrong.append(f"{name} (no shape)")
            continue
        for layer, box, kind in shapes:
            if abs(box[0] - die[0]) < EPS:
                side = "west"
            elif abs(box[1] - die[1]) < EPS:
                side = "south"
            else:
                side = None
            if side is None or overlaps(box, notch):
                wrong.append(f"{name} {layer} {' '.join(f'{value:g}' for value in box)}")
            else:
                sides.setdefault((side, layer), set()).add(name)
    for (side, layer), names in sorted(sides.items()):
        print(f"PINS    {side} {layer} {len(names)}")
        print(f"FIGURE lef_pins_{side}_{layer} {len(names)}")
    print(f"FIGURE lef_pins_off_edge {len(wrong)}")
    for entry in wrong[:5]:
        print(f"PIN-OFF-EDGE {entry}")
    if wrong:
        problems.append(f"{len(wrong)} signal pin shapes are not on the west or south edge ({wrong[0]})")

    # Supply pins
    for net in ("VDD", "VSS"):
        shapes = pins.get(net, [])
        kind = "POWER" if net == "VDD" else "GROUND"
        if use.get(net) != kind:
            problems.append(f"no {kind} pin {net}")
            print(f"SUPPLY  {net} missing")
            continue
        layers = sorted(set(layer for layer, box, kind in shapes))
        boxes = [box for layer, box, kind in shapes if layer == "M9"]
        unmatched = [box for box in boxes if not any(same(box, strap) for strap in straps[net])]
        missing = [strap for strap in straps[net] if not any(same(box, strap) for box in boxes)]
        widths = {}
        for box in boxes:
            width = round(min(box[2] - box[0], box[3] - box[1]), 3)
            widths[width] = widths.get(width, 0) + 1
        print(f"SUPPLY  {net} {len(shapes)} shapes on {','.join(layers) or 'no layer'}, widths "
              + ", ".join(f"{width:g} um x {count}" for width, count in sorted(widths.items()))
              + f"; DEF M9 wires {len(straps[net])}, pin shapes not in the DEF {len(unmatched)}, "
              f"DEF wires not pins {len(missing)}")
        print(f"FIGURE lef_supply_{net}_m9_straps {len(boxes) - len(unmatched)}")
        if layers != ["M9"]:
            problems.append(f"{net} pin shapes on {', '.join(layers) or 'no layer'}, M9 alone expected")
        if unmatched or missing or not boxes:
            problems.append(f"{net} pins are not the M9 straps ({len(unmatched)} shapes not in the DEF, "
                            f"{len(missing)} straps not pins)")
    return "; ".join(problems) if problems else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro", default="orpharion_sga")
    options = parser.parse_args()
    try:
        problem = check(options)
    except (Failure, OSError, ValueError) as error:
        problem = f"{error}"
    if problem:
        print(f"CHECK FAIL {NAME}: {problem}")
        sys.exit(1)
    print(f"CHECK PASS {NAME}")


if __name__ == "__main__":
    main()
