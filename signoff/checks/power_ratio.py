#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_ratio.py    Idle and near-field power against full load
# ------------------------------------------------------------------------------

import argparse
import re

import readers
from readers import CheckError

NAME = "power_ratio"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def arguments():
    parser = argparse.ArgumentParser(
        description="Standard-cell power (macros and pads aside) of the idle and near-field runs "
                    "over that of the full-load run, from the reports that power_report.tcl writes.",
        usage="power_ratio.py --full REPORT --idle REPORT --near REPORT [--max-idle 15] [--max-near 60]")
    parser.add_argument("--full", required=True, help="report of the full-load run")
    parser.add_argument("--idle", required=True, help="report of the idle run")
    parser.add_argument("--near", required=True, help="report of the near-field run")
    parser.add_argument("--max-idle", type=float, default=15.0, help="percent of full load (default 15)")
    parser.add_argument("--max-near", type=float, default=60.0, help="percent of full load (default 60)")
    return parser.parse_args()


def read_report(path):
    """Run name, activity file and the total power of each group in mW."""
    with readers.open_text(path) as handle:
        text = handle.read()
    header = dict(re.findall(r"^(run|activity) (.+)$", text, flags=re.M))
    if "run" not in header or "activity" not in header:
        raise CheckError(f"{path} names no run or activity file")
    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, flags=re.M)
        if match is None:
            raise CheckError(f"{path} has no {group} row")
        try:
            groups[group] = float(match.group(4)) * 1e3
        except ValueError:
            raise CheckError(f"{path}: unparsed {group} row '{match.group(0)}'")
    standard = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if abs(standard + groups["Macro"] + groups["Pad"] - groups["Total"]) > 0.02 * max(groups["Total"], 1e-9):
        raise CheckError(f"{path}: the groups do not add up to the total")
    return {"run": header["run"].strip(), "activity": header["activity"].strip(), "path": path,
            "standard": standard, "macro": groups["Macro"], "total": groups["Total"]}


def check(options):
    reports = {role: read_report(path) for role, path in
               (("full", options.full), ("idle", options.idle), ("near", options.near))}
    full = reports["full"]["standard"]
    if full <= 0:
        raise CheckError(f"the full-load run {reports['full']['run']} shows no standard-cell power")

    print("role   run                  standard cells   macros      total   activity")
    for role, report in reports.items():
        print(f"{role:<6} {report['run']:<20} {report['standard']:10.4f} mW {report['macro']:8.4f} "
              f"{report['total']:10.4f}   {report['activity']}")
        readers.figure(f"power_standard_{report['run']}_mw", f"{report['standard']:.4f}")

    problems = []
    for role, limit in (("idle", options.max_idle), ("near", options.max_near)):
        report = reports[role]
        ratio = 100.0 * report["standard"] / full
        print(f"{role} ratio     {ratio:6.2f} % of full load ({report['run']} over {reports['full']['run']}), "
              f"at most {limit:g} %")
        readers.figure(f"power_ratio_{report['run']}_pct", f"{ratio:.2f}")
        if ratio > limit:
            problems.append(f"{role} run {report['run']} draws {ratio:.2f}% of the standard-cell power of "
                            f"{reports['full']['run']}, at most {limit:g}%")
    return "; ".join(problems) if problems else None


def main():
    options = arguments()
    return readers.run_check(NAME, lambda: check(options))


if __name__ == "__main__":
    readers.main_guard(main)
