#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_power.py    Summary table of the power check's three runs
# ------------------------------------------------------------------------------
"""Writes one table of the workload, idle and nearfield power figures from
the reports of the power check (signoff/checks/power_report.tcl) and the
windows that the activity check printed, as reStructuredText.

usage: handoff_power.py --run workload:REPORT:ACTIVITY_LOG --run idle:... --run nearfield:...
                        --basis workload --corner TT --period-ns 1.176 --out TABLE.rst

Standard cells are the Sequential, Combinational and Clock groups, RAMs the
Macro group. A missing report, a missing row or an unparsed line stops it.
"""

import argparse
import os
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


class Failure(Exception):
    pass


def read_report(path, run):
    if not os.path.isfile(path):
        raise Failure(f"missing report {path}")
    with open(path) as handle:
        text = handle.read()
    header = dict(re.findall(r"^(run|activity|scope) (.+)$", text, flags=re.M))
    for key in ("run", "activity", "scope"):
        if key not in header:
            raise Failure(f"{path} names no {key}")
    if header["run"].strip() != run:
        raise Failure(f"{path} is the report of run {header['run'].strip()}, not {run}")
    annotated = re.search(r"^annotated (\S+) % of (\d+) pins$", text, flags=re.M)
    if annotated is None:
        raise Failure(f"{path} has no line 'annotated ... % of ... pins'")
    watts = {}
    for group in GROUPS:
        lines = [line for line in text.splitlines() if re.match(rf"^{group}\s", line)]
        if len(lines) != 1:
            raise Failure(f"{path} has {len(lines)} {group} rows, one expected")
        fields = lines[0].split()
        try:
            watts[group] = float(fields[4])
        except (IndexError, ValueError):
            raise Failure(f"{path}: unparsed {group} row '{lines[0]}'")
    standard = watts["Sequential"] + watts["Combinational"] + watts["Clock"]
    if abs(standard + watts["Macro"] + watts["Pad"] - watts["Total"]) > 0.001 * watts["Total"]:
        raise Failure(f"{path}: the groups do not add up to the Total row")
    return {"total": watts["Total"] * 1e3, "standard": standard * 1e3, "macro": watts["Macro"] * 1e3,
            "activity": os.path.basename(header["activity"].strip()), "scope": header["scope"].strip(),
            "annotated": float(annotated.group(1))}


def read_window(path):
    if not os.path.isfile(path):
        raise Failure(f"missing activity log {path}")
    with open(path) as handle:
        text = handle.read()
    window = []
    for name in ("power_from_ns", "power_to_ns"):
        found = re.findall(rf"^FIGURE {name} (\S+)\s*$", text, flags=re.M)
        if len(found) != 1:
            raise Failure(f"{path} gives {len(found)} values of {name}, one expected")
        try:
            window.append(float(found[0]))
        except ValueError:
            raise Failure(f"{path}: unparsed {name} '{found[0]}'")
    if not re.search(r"^CHECK PASS activity$", text, flags=re.M):
        raise Failure(f"{path} has no CHECK PASS activity")
    return window


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="NAME:REPORT:ACTIVITY_LOG")
    parser.add_argument("--basis", required=True, help="run whose standard-cell power is 100%%")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--period-ns", required=True, type=float, help="core clock period of the bench runs")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        runs = []
        for entry in options.run:
            parts = entry.split(":")
            if len(parts) != 3:
                raise Failure(f"--run {entry} is not NAME:REPORT:ACTIVITY_LOG")
            name, report, log = parts
            runs.append((name, read_report(report, name), read_window(log)))
        basis = [figures for name, figures, window in runs if name == options.basis]
        if len(basis) != 1 or basis[0]["standard"] <= 0:
            raise Failure(f"no run {options.basis} with standard-cell power to take as the basis")
        basis = basis[0]["standard"]
    except (Failure, OSError) as error:
        print(f"handoff_power.py: {error}", file=sys.stderr)
        sys.exit(1)

    rows = [["run", "window (ns)", "corner", "total (mW)", "standard cells (mW)", "RAMs (mW, estimate)",
             f"standard cells / {options.basis}", "activity"]]
    for name, figures, (start, stop) in runs:
        rows.append([name, f"{start:.3f} to {stop:.3f}", options.corner, f"{figures['total']:.2f}",
                     f"{figures['standard']:.2f}", f"{figures['macro']:.2f}",
                     f"{100.0 * figures['standard'] / basis:.2f}%",
                     f"{figures['activity']}, {figures['annotated']:.2f}% of pins"])
    period = options.period_ns
    lines = [f"Power of the bench runs' windows with the core clock at {period:.3f} ns ({1000.0 / period:.0f} MHz),",
             f"at the {options.corner} corner with the extracted parasitics, from the power check's reports",
             "(signoff/checks/power_report.tcl). Standard cells are its Sequential, Combinational and Clock",
             "groups, RAMs its Macro group. The RAM figures are estimates: the macros have typical-corner",
             "views only, and the sign-off's IR analysis assumed 3 mW for each fakeram_256x128 and 5 mW",
             "for the fakeram7_256x256 instead. Written by scripts/handoff_power.py.", ""] + table(rows)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for name, figures, window in runs:
        print(f"FIGURE power_total_{name}_mw {figures['total']:.4f}")
        print(f"FIGURE power_standard_{name}_mw {figures['standard']:.4f}")
        print(f"FIGURE power_ram_{name}_mw {figures['macro']:.4f}")


if __name__ == "__main__":
    main()
