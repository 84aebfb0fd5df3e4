#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# l_utilization.py    Utilization over the L outline
# ------------------------------------------------------------------------------

import argparse

import readers
from readers import CheckError

NAME = "l_utilization"


def arguments():
    parser = argparse.ArgumentParser(
        description="Utilization (cells, taps and macros) over the L: the die minus its notch of a "
                    "third of the width by half the height at the north-east or north-west corner. "
                    "Fails on a notch of the wrong size or at the wrong corner, a row or an instance in "
                    "the notch, or a utilization outside the target.",
        usage="l_utilization.py --def FILE --lef GLOB [--lef GLOB ...] [--corner ne|nw] [--target PCT] "
              "[--tolerance PCT]")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files, glob allowed")
    parser.add_argument("--target", type=float, default=52.0, help="utilization in percent (default 52)")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="allowed distance from the target in points (default 2)")
    parser.add_argument("--corner", choices=("ne", "nw"), default="ne",
                        help="north corner that holds the notch (default ne)")
    parser.add_argument("--aspect", type=float, default=1.6, help="width over height (default 1.6)")
    parser.add_argument("--notch-tolerance", type=float, default=1.0,
                        help="allowed distance of the notch edges from W/3 and H/2 in um (default 1)")
    return parser.parse_args()


# ==============================================================================
# Geometry
# ==============================================================================

def overlaps(first, second):
    """True when two rectangles share area (touching edges do not count)."""
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def polygon_area(points):
    total = 0
    for index, (x, y) in enumerate(points):
        next_x, next_y = points[(index + 1) % len(points)]
        total += x * next_y - next_x * y
    return abs(total) / 2


def find_notch(design, width, height, origin, corner):
    """The notch at the north corner CORNER (ne or nw) in database units, and
    where it was found."""
    x0, y0 = origin
    die = design["die"]
    east = corner == "ne"
    name = "north-east" if east else "north-west"
    if len(die) > 2:
        corners = set(die)
        missing = (x0 + width if east else x0, y0 + height)
        if missing in corners:
            raise CheckError(f"the die outline keeps its {name} corner")
        inner = [(x, y) for x, y in die if x0 < x < x0 + width and y0 < y < y0 + height]
        if len(inner) != 1 or polygon_area(die) <= 0:
            raise CheckError(f"the die outline is not an L with a {name} notch: {die}")
        x, y = inner[0]
        return ((x, y, x0 + width, y0 + height) if east else (x0, y, x, y0 + height)), "die outline"
    found = [rect for kind, _, rect in design["blockages"]
             if kind == "placement" and rect[3] == y0 + height and (rect[2] == x0 + width if east else rect[0] == x0)]
    if found:
        rect = max(found, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
        return rect, "placement blockage"
    if east:
        notch = (x0 + round(2 * width / 3), y0 + round(height / 2), x0 + width, y0 + height)
    else:
        notch = (x0, y0 + round(height / 2), x0 + round(width / 3), y0 + height)
    return notch, "die size (no blockage in the DEF)"


def footprint(component, macros, units):
    info = macros.get(component["master"])
    if info is None or info["size"] is None:
        raise CheckError(f"no LEF size for {component['master']} ({component['name']})")
    size_x, size_y = (round(value * units) for value in info["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    return (component["x"], component["y"], component["x"] + size_x, component["y"] + size_y)


def category(info):
    kind = info["class"].upper()
    if kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
        return "macros"
    if kind == "CORE WELLTAP":
        return "taps"
    if kind == "CORE SPACER":
        return "fill"
    if kind.startswith("CORE") or kind.startswith("ENDCAP"):
        return "cells"
    raise CheckError(f"LEF class '{info['class']}' is not counted")


# ==============================================================================
# Check
# ==============================================================================

def check(options):
    macros, sites = readers.read_lef_macros(readers.expand(options.lef))
    design = readers.read_def(options.def_file)
    units = design["units"]
    um = lambda value: value / units

    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    origin = (min(xs), min(ys))
    width, height = max(xs) - origin[0], max(ys) - origin[1]
    notch, found_by = find_notch(design, width, height, origin, options.corner)
    notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
    die_area = um(width) * um(height)
    l_area = die_area - um(notch_width) * um(notch_height)

    problems = []
    if abs(um(notch_width) - um(width) / 3) > options.notch_tolerance:
        problems.append(f"notch width {um(notch_width):.3f} um is not a third of {um(width):.3f}")
    if abs(um(notch_height) - um(height) / 2) > options.notch_tolerance:
        problems.append(f"notch height {um(notch_height):.3f} um is not half of {um(height):.3f}")
    aspect = width / height
    if abs(aspect - options.aspect) > 0.01 * options.aspect:
        problems.append(f"width over height is {aspect:.3f}, not {options.aspect:g}")

    # Rows
    rows_in_notch = []
    for row in design["rows"]:
        site = sites.get(row["site"])
        if site is None:
            raise CheckError(f"no LEF size for site {row['site']}")
        step_x = row["step_x"] or round(site[0] * units)
        step_y = row["step_y"] or round(site[1] * units)
        box = (row["x"], row["y"], row["x"] + row["count_x"] * step_x,
               row["y"] + (row["count_y"] - 1) * step_y + round(site[1] * units))
        if overlaps(box, notch):
            rows_in_notch.append(row["name"])
    if not design["rows"]:
        problems.append("the DEF has no rows")
    if rows_in_notch:
        problems.append(f"rows reaching into the notch: {len(rows_in_notch)} ({', '.join(rows_in_notch[:4])})")

    # Instances
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {name: 0 for name in areas}
    in_notch = []
    unplaced = []
    for component in design["components"]:
        if component["status"] == "UNPLACED":
            unplaced.append(component["name"])
            continue
        box = footprint(component, macros, units)
        group = category(macros[component["master"]])
        areas[group] += um(box[2] - box[0]) * um(box[3] - box[1])
        counts[group] += 1
        if overlaps(box, notch):
            in_notch.append(component["name"])
    if not design["components"]:
        problems.append("the DEF has no components")
    if unplaced:
        problems.append(f"instances not placed: {len(unplaced)} ({', '.join(unplaced[:4])})")
    if in_notch:
        problems.append(f"instances in the notch: {len(in_notch)} ({', '.join(in_notch[:4])})")

    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / l_area

    print(f"def            {options.def_file}")
    print(f"die            W {um(width):.3f} um, H {um(height):.3f} um, W/H {aspect:.3f}")
    print(f"notch          {options.corner}: ({um(notch[0]):.3f}, {um(notch[1]):.3f}) to ({um(notch[2]):.3f}, {um(notch[3]):.3f}), "
          f"{um(notch_width):.3f} x {um(notch_height):.3f} um, from the {found_by}")
    print(f"die area       {die_area:12.1f} um2")
    print(f"L area         {l_area:12.1f} um2")
    for group in ("cells", "taps", "macros"):
        print(f"{group:<14} {areas[group]:12.1f} um2  ({counts[group]})")
    print(f"not counted    {areas['fill']:12.1f} um2  ({counts['fill']} fill and decap)")
    print(f"utilization    {utilization:12.2f} %  (target {options.target:g} +/- {options.tolerance:g})")
    readers.figure("l_utilization_pct", f"{utilization:.2f}")
    readers.figure("l_area_um2", f"{l_area:.1f}")

    if abs(utilization - options.target) > options.tolerance:
        problems.append(f"utilization over the L is {utilization:.2f}%, "
                        f"target {options.target:g} +/- {options.tolerance:g}")
    return "; ".join(problems) if problems else None


def main():
    options = arguments()
    return readers.run_check(NAME, lambda: check(options))


if __name__ == "__main__":
    readers.main_guard(main)
