#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_coverage.py    Unit cells with two spare groups in reach
# ------------------------------------------------------------------------------
"""usage: spare_coverage.py --def BLOCK.def --table SPARE_TABLE --lef LEF [LEF ...]
                         [--reach UM [UM ...]] [--groups N [N ...]] [--starts K]"""

import argparse
import collections
import re
import sys

import numpy

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_lefs(paths):
    macros = {}
    name = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                macros.setdefault(name, {"class": "", "size": (0.0, 0.0), "outputs": set()})
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] in ("OUTPUT", "INOUT"):
                macros[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    units = 1000
    cells = {}
    nets = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x), int(y))
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    net = {"pins": [], "clock": False, "open": True}
                    nets.append(net)
                    text = text.split(None, 2)[2] if len(text.split()) > 2 else ""
                if net is None:
                    continue
                if "USE CLOCK" in text:
                    net["clock"] = True
                if net["open"]:
                    head, plus, _ = text.partition("+")
                    net["pins"].extend(pair for pair in CONNECTION.findall(head) if pair[0] != "PIN")
                    if plus or head.rstrip().endswith(";"):
                        net["open"] = False
    return units, cells, nets


def read_table(path):
    groups = {}
    for line in open(path).readlines()[1:]:
        words = line.split()
        if len(words) >= 4:
            groups[words[0]] = words[1]
    return groups


def assign_units(cells, nets, macros, units):
    """Named cells take their prefix's unit; an unnamed logic cell takes the
    unit of the nearest named cell in its fanout, else in its fan-in, as the
    placement of the groups does. Clock nets are not followed, so that the
    clock tree's buffers stay outside every unit."""
    unit_of = {}
    for name, (master, _, _) in cells.items():
        if macros.get(master, {}).get("class", "").startswith("BLOCK"):
            continue
        plain = name.replace("\\", "")
        for unit in units:
            if plain.startswith(unit + "."):
                unit_of[name] = unit
                break

    drivers = collections.defaultdict(set)
    loads = collections.defaultdict(set)
    for net in nets:
        if net["clock"]:
            continue
        sources = [inst for inst, pin in net["pins"] if pin in macros.get(cells.get(inst, ("",))[0], {}).get("outputs", ())]
        sinks = [inst for inst, pin in net["pins"] if inst not in sources]
        for sink in sinks:
            drivers[sink].update(sources)
        for source in sources:
            loads[source].update(sinks)

    def spread(frontier, links):
        while frontier:
            following = []
            for inst in frontier:
                for other in links[inst]:
                    if other in unit_of or other not in cells or macros.get(cells[other][0], {}).get("class") != "CORE":
                        continue
                    unit_of[other] = unit_of[inst]
                    following.append(other)
            frontier = following

    spread(list(unit_of), drivers)
    spread(list(unit_of), loads)
    return unit_of


def covered(points, centres, reach):
    """Cells with at least two group centres within reach (Manhattan)."""
    hits = numpy.zeros(len(points), dtype=int)
    for x, y in centres:
        hits += (numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y)) <= reach
    return hits >= 2


def shares(counts, total_groups):
    total = sum(counts.values())
    quota = {unit: total_groups * count / total for unit, count in counts.items()}
    given = {unit: max(1, int(value)) for unit, value in quota.items()}
    remainders = sorted(counts, key=lambda unit: quota[unit] - given[unit], reverse=True)
    for unit in remainders:
        if sum(given.values()) >= total_groups:
            break
        given[unit] += 1
    for unit in reversed(remainders):
        if sum(given.values()) <= total_groups:
            break
        if given[unit] > 1:
            given[unit] -= 1
    return given


def cluster(points, count, seed):
    """k-means with k-means++ starts"""
    generator = numpy.random.default_rng(seed)
    centres = [points[generator.integers(len(points))]]
    for _ in range(1, count):
        distance = numpy.min([((points - centre) ** 2).sum(axis=1) for centre in centres], axis=0)
        centres.append(points[generator.choice(len(points), p=distance / distance.sum())])
    centres = numpy.array(centres, dtype=float)
    for _ in range(30):
        nearest = numpy.argmin(((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2), axis=1)
        for index in range(count):
            members = points[nearest == index]
            if len(members):
                centres[index] = members.mean(axis=0)
    return centres


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", nargs="+", type=float, default=[20.0])
    parser.add_argument("--groups", nargs="*", type=int, default=[])
    parser.add_argument("--starts", type=int, default=3)
    options = parser.parse_args()

    if any(reach <= 0 for reach in options.reach):
        sys.exit("FAIL: a reach must be above 0 um")
    table = read_table(options.table)
    if not table:
        sys.exit(f"FAIL: no spare groups listed in {options.table}")
    units = list(dict.fromkeys(table.values()))
    macros = read_lefs(options.lef)
    scale, cells, nets = read_def(options.def_path)
    if not cells or not nets:
        sys.exit(f"FAIL: no placed components or no nets in {options.def_path}")
    missing = sorted({master for master, _, _ in cells.values()} - set(macros))
    if missing:
        sys.exit(f"FAIL: {len(missing)} masters without a LEF view, first {missing[0]}")

    def centre(name):
        master, x, y = cells[name]
        width, height = macros[master]["size"]
        return x / scale + width / 2, y / scale + height / 2

    # Placed groups
    members = collections.defaultdict(list)
    for name in cells:
        match = re.match(r"^(spare_g\d+)_", name)
        if match:
            members[match.group(1)].append(name)
    unlisted = sorted(set(members) - set(table))
    empty = sorted(set(table) - set(members))
    sizes = {len(names) for names in members.values()}
    if unlisted or empty or len(sizes) != 1:
        sys.exit(f"FAIL: groups in the DEF but not listed {unlisted[:3]}, listed but not placed {empty[:3]}, "
                 f"group sizes {sorted(sizes)}")
    placed = {group: numpy.mean([centre(name) for name in names], axis=0) for group, names in members.items()}
    group_area = sum(numpy.prod(macros[cells[name][0]]["size"]) for name in next(iter(members.values())))

    # Unit cells
    spares = {name for names in members.values() for name in names}
    logic = {name: cells[name] for name in cells if name not in spares}
    unit_of = assign_units(logic, nets, macros, units)
    names = sorted(unit_of)
    if not names:
        sys.exit("FAIL: no cell belongs to a unit")
    points = numpy.array([centre(name) for name in names])
    unit_names = numpy.array([unit_of[name] for name in names])
    standard = [name for name in logic if macros[cells[name][0]]["class"].startswith("CORE")
                and macros[cells[name][0]]["class"] not in ("CORE SPACER", "CORE WELLTAP")]
    cell_area = sum(numpy.prod(macros[cells[name][0]]["size"]) for name in standard)
    counts = collections.Counter(unit_of.values())

    print(f"Block {options.def_path}: {len(cells)} placed components, {len(names)} unit cells, "
          f"{len(standard) - len(names)} other logic cells outside the units (clock tree, ties)")
    print(f"Cell area without spares {cell_area:.1f} um2, group {group_area:.3f} um2")
    print("Unit cells: " + ", ".join(f"{unit} {counts[unit]}" for unit in units))

    # Coverage of the placed groups
    centres = list(placed.values())
    for reach in options.reach:
        inside = covered(points, centres, reach)
        out = collections.Counter(unit_names[~inside])
        print(f"Coverage placed {len(centres)} groups, {reach:g} um: {100.0 * inside.mean():.1f}% "
              f"({int((~inside).sum())} of {len(names)} cells out)")
        print(f"  out by unit at {reach:g} um: " + ", ".join(f"{unit} {out[unit]}" for unit in units))

    # Coverage at other counts, groups at each unit's cluster centres
    for total_groups in options.groups:
        if total_groups < len(units):
            sys.exit(f"FAIL: {total_groups} groups for {len(units)} units")
        given = shares(counts, total_groups)
        for reach in options.reach:
            results = []
            for start in range(options.starts):
                centres = []
                for unit in units:
                    centres.extend(cluster(points[unit_names == unit], given[unit], start + 1))
                results.append(100.0 * covered(points, centres, reach).mean())
            print(f"Coverage clustered {total_groups} groups, {reach:g} um: {min(results):.1f} to {max(results):.1f}% "
                  f"over {options.starts} starts, {total_groups * group_area:.1f} um2, "
                  f"{100.0 * total_groups * group_area / cell_area:.2f}% of the cell area")


if __name__ == "__main__":
    main()
