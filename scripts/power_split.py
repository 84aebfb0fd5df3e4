#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_split.py    Power of bench runs split by unit and tree level
# ------------------------------------------------------------------------------
"""Sums the instance lines of scripts/power_split.tcl for one or more runs.

usage: power_split.py RUN=FILE.csv [RUN=FILE.csv ...] [--hold-pattern REGEX]
"""

import argparse
import csv
import re
import sys
from collections import defaultdict


def read_run(path):
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            for key in ("internal", "switching", "leakage", "total"):
                row[key] = float(row[key])
            row["gate_level"] = int(row["gate_level"])
            rows.append(row)
    if not rows:
        sys.exit(f"{path}: no instance lines")
    return rows


def tree_level(row):
    if row["class"] != "clock_buffer":
        return None
    if row["gate"] == "none":
        return "no gate (to the units)"
    if row["gate"] == "sram_tap":
        return "no gate (SRAM taps)"
    if row["gate_level"] == 1:
        return "a unit root gate only"
    return "a fine gate"


def table(title, keys, runs, value, count=None):
    names = list(runs)
    print(f"\n{title}")
    header = f"{'':34s}" + ("  count" if count else "") + "".join(f"  {name:>10s}" for name in names)
    if len(names) >= 2:
        header += f"  {'ratio':>7s}"
    print(header)
    for key in keys:
        line = f"{key:34s}"
        if count:
            line += f"  {count(key):5d}"
        figures = [value(runs[name], key) for name in names]
        line += "".join(f"  {figure * 1e3:10.3f}" for figure in figures)
        if len(names) >= 2 and figures[0] > 0:
            line += f"  {100 * figures[1] / figures[0]:6.1f}%"
        print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="RUN=FILE.csv, the full-load run first")
    parser.add_argument("--hold-pattern", default=r"^hold\d+$",
                        help="instance names of the hold buffers")
    args = parser.parse_args()

    runs = {}
    for entry in args.runs:
        name, _, path = entry.partition("=")
        if not path:
            sys.exit(f"bad run argument {entry}")
        runs[name] = read_run(path)
    first = next(iter(runs.values()))

    def standard(rows):
        return [row for row in rows if row["class"] != "macro"]

    # Standard-cell power by unit
    units = sorted({row["unit"] for row in first})
    sums = {name: defaultdict(float) for name in runs}
    for name, rows in runs.items():
        for row in standard(rows):
            sums[name][row["unit"]] += row["total"]
    units.sort(key=lambda unit: -sums[next(iter(runs))][unit])
    table("standard-cell power by unit (mW)", units + ["all"], runs,
          lambda rows, key: sum(row["total"] for row in standard(rows) if key in ("all", row["unit"])))

    # By cell class
    classes = ["clock_buffer", "icg", "flop", "logic", "macro"]
    table("power by cell class (mW)", classes, runs,
          lambda rows, key: sum(row["total"] for row in rows if row["class"] == key),
          count=lambda key: sum(1 for row in first if row["class"] == key))

    # Clock buffers by the nearest gate above them
    levels = ["no gate (to the units)", "no gate (SRAM taps)", "a unit root gate only", "a fine gate"]
    table("clock buffers by the nearest gate above them (mW)", levels, runs,
          lambda rows, key: sum(row["total"] for row in rows if tree_level(row) == key),
          count=lambda key: sum(1 for row in first if tree_level(row) == key))

    # Buffers below each unit's root gate
    roots = sorted({row["gate"] for rows in runs.values() for row in rows
                    if tree_level(row) == "a unit root gate only"})
    table("clock buffers below each root gate (mW)", roots, runs,
          lambda rows, key: sum(row["total"] for row in rows
                                if tree_level(row) == "a unit root gate only" and row["gate"] == key),
          count=lambda key: sum(1 for row in first
                                if tree_level(row) == "a unit root gate only" and row["gate"] == key))

    # Hold buffers, in all and by component
    hold = re.compile(args.hold_pattern)
    table("hold buffers (mW)", ["hold buffers"], runs,
          lambda rows, key: sum(row["total"] for row in rows if hold.search(row["instance"])),
          count=lambda key: sum(1 for row in first if hold.search(row["instance"])))
    components = ["internal", "switching", "leakage", "total"]
    table("hold buffers by component (mW)", components, runs,
          lambda rows, key: sum(row[key] for row in rows if hold.search(row["instance"])))

    # Ratios of each run to the first, of the standard cells as they are and
    # with the hold buffers left out: the figure that removing every hold
    # buffer would give if nothing else changed
    if len(runs) >= 2:
        names = list(runs)
        print("\nstandard-cell power ratios to the first run (%)")
        print(f"{'':34s}" + "".join(f"  {name:>10s}" for name in names[1:]))
        for title, keep in (("as built", lambda row: True),
                            ("without the hold buffers", lambda row: not hold.search(row["instance"]))):
            base = sum(row["total"] for row in standard(runs[names[0]]) if keep(row))
            line = f"{title:34s}"
            for name in names[1:]:
                figure = sum(row["total"] for row in standard(runs[name]) if keep(row))
                line += f"  {100 * figure / base:10.2f}"
            print(line)


if __name__ == "__main__":
    main()
