#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_lef.py    Footprint of the L in the abstract LEF
# ------------------------------------------------------------------------------
"""Adds the block's L-shaped footprint to an abstract LEF as an OVERLAP
polygon in the macro's OBS, from the die and notch that handoff_views.tcl
wrote, and writes the result with a header naming both generators.

usage: handoff_lef.py --lef IN.lef --notch NOTCH.txt --out OUT.lef
"""

import argparse
import re
import sys


def fail(message):
    print(f"handoff_lef.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_outline(path):
    """Die and notch rectangles in um from the NOTCH file."""
    boxes = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in ("die", "notch") or len(fields) != 5:
                fail(f"{path}: unparsed line '{line.rstrip()}'")
            try:
                boxes[fields[0]] = tuple(float(value) for value in fields[1:])
            except ValueError:
                fail(f"{path}: unparsed line '{line.rstrip()}'")
    for name in ("die", "notch"):
        if name not in boxes:
            fail(f"{path} gives no {name}")
    return boxes["die"], boxes["notch"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--notch", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    (dx0, dy0, dx1, dy1), (nx0, ny0, nx1, ny1) = read_outline(options.notch)
    north_east = (nx1, ny1) == (dx1, dy1) and dx0 < nx0 < dx1
    north_west = (nx0, ny1) == (dx0, dy1) and dx0 < nx1 < dx1
    if not (north_east or north_west) or not dy0 < ny0 < dy1:
        fail(f"the notch {nx0} {ny0} {nx1} {ny1} is not the north-east or north-west corner of the die "
             f"{dx0} {dy0} {dx1} {dy1}")

    with open(options.lef) as handle:
        lines = handle.read().splitlines()

    size = [line for line in lines if re.match(r"\s*SIZE\s", line)]
    if len(size) != 1:
        fail(f"{options.lef} has {len(size)} SIZE lines, one expected")
    match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", size[0])
    if not match or (float(match.group(1)), float(match.group(2))) != (dx1 - dx0, dy1 - dy0):
        fail(f"{options.lef}: '{size[0].strip()}' is not the die {dx1 - dx0:g} x {dy1 - dy0:g}")

    starts = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        fail(f"{options.lef} has {len(starts)} OBS sections, one expected")
    if any(re.match(r"\s*LAYER\s+OVERLAP\b", line) for line in lines):
        fail(f"{options.lef} already has an OVERLAP layer")

    # The L, counter-clockwise from the south-west corner
    if north_east:
        points = [(dx0, dy0), (dx1, dy0), (dx1, ny0), (nx0, ny0), (nx0, dy1), (dx0, dy1)]
    else:
        points = [(dx0, dy0), (dx1, dy0), (dx1, dy1), (nx1, dy1), (nx1, ny0), (dx0, ny0)]
    polygon = " ".join(f"{x:.3f} {y:.3f}" for x, y in points)
    footprint = ["    LAYER OVERLAP ;", f"     POLYGON  {polygon} ;"]

    header = ["# Abstract of the routed block, written by flow/handoff_views.tcl (write_abstract_lef",
              "# with the notch keep-outs taken out of the session's copy of the database), with",
              "# the L footprint added as an OVERLAP polygon by scripts/handoff_lef.py.",
              f"# Notch left to the parent: ({nx0:.3f}, {ny0:.3f}) to ({nx1:.3f}, {ny1:.3f}) um.",
              "# The technology LEF must define LAYER OVERLAP (TYPE OVERLAP) for the footprint",
              "# to be read; without it a reader warns and keeps the other obstructions."]
    # Last in the OBS: a reader whose technology has no OVERLAP layer (the kit's
    # LEF has it commented out) warns and drops the shapes after the unknown
    # layer, and so keeps every routing obstruction
    ends = [index for index in range(starts[0] + 1, len(lines)) if lines[index].strip() == "END"]
    if not ends:
        fail(f"{options.lef}: the OBS section has no END")
    body = lines[:ends[0]] + footprint + lines[ends[0]:]
    with open(options.out, "w") as handle:
        handle.write("\n".join(header + body) + "\n")


if __name__ == "__main__":
    main()
