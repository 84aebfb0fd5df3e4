#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_picture.py    Nets and spares of a metal revision over its layout
# ------------------------------------------------------------------------------
"""usage: metal_picture.py REVISED.def BASE.def OUT.png LEF [LEF ...]"""

import re
import sys

import numpy

from spare_picture import components, lef_sizes, write_png

SCALE = 4


def routed_nets(path):
    """Routed segments of each signal net, in microns."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    nets = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split(None, 1)[0].lstrip("\\")
        segments = []
        for path_text in re.findall(r"(?:ROUTED|NEW) \S+(.*?)(?=NEW|;|\+)", block, re.S):
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path_text):
                last = points[-1] if points else (None, None)
                px = last[0] if x == "*" else int(x) / units
                py = last[1] if y == "*" else int(y) / units
                points.append((px, py))
            segments.extend(zip(points, points[1:]))
        nets[name] = (block.split(";")[0], segments)
    return nets


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    revised_path, base_path, out_path = sys.argv[1:4]
    sizes = lef_sizes(sys.argv[4:])
    width, height, cells = components(revised_path)
    revised = routed_nets(revised_path)
    base = routed_nets(base_path)

    # A changed net is one whose connections or wires differ from the base's;
    # the groups' tie nets, which lose the inputs of the spares in use, are
    # left out
    changed = [name for name, (pins, segments) in revised.items()
               if (name not in base or base[name][0] != pins or base[name][1] != segments)
               and not re.match(r"spare_g\d+_low$", name)]
    used = set()
    for name in changed:
        for instance in re.findall(r"\( (\S+) \S+ \)", revised[name][0]):
            if instance.startswith("spare_g") and not instance.endswith("_tie"):
                used.add(instance)

    image = numpy.zeros((int(height * SCALE) + 1, int(width * SCALE) + 1, 3), dtype=numpy.uint8)

    def fill(x, y, dx, dy, colour):
        x0, y0 = int(x * SCALE), int((height - y - dy) * SCALE)
        image[max(y0, 0):int((height - y) * SCALE) + 1, max(x0, 0):int((x + dx) * SCALE) + 1] = colour

    places = {}
    for name, master, x, y in cells:
        dx, dy = sizes.get(master, (0.0, 0.0))
        places[name] = (x, y, dx, dy)
        if master.startswith("fakeram"):
            fill(x, y, dx, dy, (70, 70, 90))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            fill(x, y, dx, dy, (90, 90, 90))

    for name in changed:
        for (x0, y0), (x1, y1) in revised[name][1]:
            fill(min(x0, x1) - 0.1, min(y0, y1) - 0.1, abs(x1 - x0) + 0.2, abs(y1 - y0) + 0.2, (255, 60, 60))
    for name in used:
        x, y, dx, dy = places[name]
        fill(x + dx / 2 - 0.6, y + dy / 2 - 0.6, 1.2, 1.2, (255, 230, 0))

    write_png(out_path, image)
    print(f"{out_path}: {len(changed)} changed nets, {len(used)} spares in use")


if __name__ == "__main__":
    main()
