#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_picture.py    Spare groups coloured by unit over a placed DEF
# ------------------------------------------------------------------------------
"""usage: spare_picture.py PLACED.def SPARE_TABLE OUT.png LEF [LEF ...]"""

import re
import struct
import sys
import zlib

import numpy

SCALE = 4  # pixels a micron
COLOURS = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230), (250, 190, 212)]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name and name not in sizes:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    units = 1000
    die = None
    found = []
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                         section):
        found.append((name.lstrip("\\"), master, int(x) / units, int(y) / units))
    return die[2] / units, die[3] / units, found


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    def_path, table_path, out_path = sys.argv[1:4]
    sizes = lef_sizes(sys.argv[4:])
    width, height, cells = components(def_path)

    groups = {}
    units = []
    for line in open(table_path).readlines()[1:]:
        group, unit, x, y = line.split()[:4]
        groups[group] = (unit, float(x), float(y))
        if unit not in units:
            units.append(unit)

    image = numpy.zeros((int(height * SCALE) + 1, int(width * SCALE) + 1, 3), dtype=numpy.uint8)

    def fill(x, y, dx, dy, colour):
        x0, y0 = int(x * SCALE), int((height - y - dy) * SCALE)
        image[max(y0, 0):int((height - y) * SCALE) + 1, max(x0, 0):int((x + dx) * SCALE) + 1] = colour

    spares = []
    for name, master, x, y in cells:
        dx, dy = sizes.get(master, (0.0, 0.0))
        match = re.match(r"^(spare_g\d+)_", name)
        if match and match.group(1) in groups:
            spares.append((match.group(1), x, y, dx, dy))
        elif master.startswith("fakeram"):
            fill(x, y, dx, dy, (70, 70, 90))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            fill(x, y, dx, dy, (110, 110, 110))

    # Spares enlarged to a micron square, so that each group shows
    for group, x, y, dx, dy in spares:
        colour = COLOURS[units.index(groups[group][0]) % len(COLOURS)]
        fill(x + dx / 2 - 0.5, y + dy / 2 - 0.5, 1.0, 1.0, colour)
    for unit, x, y in groups.values():
        fill(x - 1.5, y - 0.25, 3.0, 0.5, (255, 255, 255))
        fill(x - 0.25, y - 1.5, 0.5, 3.0, (255, 255, 255))

    write_png(out_path, image)
    legend = ", ".join(f"{unit} {COLOURS[index % len(COLOURS)]}" for index, unit in enumerate(units))
    print(f"{out_path}: {len(spares)} spare cells in {len(groups)} groups; colours {legend}")


if __name__ == "__main__":
    main()
