#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# metal_reach.py    Spare groups within reach of a metal-only change
# ------------------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def kind_of(master):
    match = re.match(r"^([A-Z0-9]+?)x[0-9p]+[a-z]*_", master)
    kind = match.group(1) if match else master
    return "SDFH" if kind.startswith("DFF") else kind


def read_def(path):
    units = 1000
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description="Spare groups within reach of a metal-only change")
    parser.add_argument("--def", dest="def_file", required=True, help="base's final DEF")
    parser.add_argument("--patch", required=True, help="patch whose cells need spares")
    parser.add_argument("--site", nargs="+", required=True, help="patterns of the registers that the change works with")
    parser.add_argument("--reach", type=float, default=100.0, help="reach in um, Manhattan from the site")
    arguments = parser.parse_args()

    places = read_def(arguments.def_file)
    need = Counter()
    with open(arguments.patch) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["cell"]:
                need[kind_of(words[2])] += 1
    if not need:
        sys.exit("FAIL the patch %s has no cells" % arguments.patch)

    patterns = [re.compile(pattern) for pattern in arguments.site]
    site = [(x, y) for name, (master, x, y) in places.items()
            if any(pattern.search(name) for pattern in patterns) and not name.startswith("spare_")]
    if not site:
        sys.exit("FAIL no register of the site in %s" % arguments.def_file)
    site_x = sum(x for x, y in site) / len(site)
    site_y = sum(y for x, y in site) / len(site)

    groups = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_(g\d+)_", name)
        if match and not name.endswith("_tie"):
            groups[match.group(1)].append((kind_of(master), x, y))

    print("site: %d registers, centre (%.1f, %.1f) um" % (len(site), site_x, site_y))
    print("need: %s" % ", ".join("%d %s" % (count, kind) for kind, count in sorted(need.items())))
    rows = []
    for group, cells in groups.items():
        x = sum(cell[1] for cell in cells) / len(cells)
        y = sum(cell[2] for cell in cells) / len(cells)
        rows.append((abs(x - site_x) + abs(y - site_y), group, x, y, Counter(cell[0] for cell in cells)))
    rows.sort()

    have = Counter()
    met_at = None
    print("%-6s %8s %8s %8s  %s" % ("group", "x_um", "y_um", "dist_um", "kinds met so far"))
    for distance, group, x, y, kinds in rows:
        if met_at is not None or distance > arguments.reach:
            break
        have.update(kinds)
        short = {kind: count - have[kind] for kind, count in need.items() if have[kind] < count}
        if not short and met_at is None:
            met_at = distance
        print("%-6s %8.1f %8.1f %8.1f  %s" % (group, x, y, distance,
              "all" if not short else "short " + ", ".join("%d %s" % (count, kind) for kind, count in sorted(short.items()))))
    within = [row for row in rows if row[0] <= arguments.reach]
    counts = Counter()
    for row in within:
        counts.update(row[4])
    print("REACH %.0f um: %d groups, %s" % (arguments.reach, len(within),
          ", ".join("%d %s" % (counts[kind], kind) for kind in sorted(need))))
    if met_at is None or met_at > arguments.reach:
        print("REACH FAIL the groups within %.0f um lack spares of the change's kinds: it needs base layers" % arguments.reach)
        return 1
    print("REACH PASS every kind is held by the groups within %.1f um" % met_at)
    return 0


if __name__ == "__main__":
    sys.exit(main())
