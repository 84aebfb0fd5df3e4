#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# grade_design.py    Design description of a speed grade
# ------------------------------------------------------------------------------
"""Writes the design description of a speed grade from design.json.

The grade's description differs in the core clock's period and target, and
every testbench run takes that period as +period_ns. The file is rewritten
only when its content changes, so that stages stamped on it keep their
results.
"""

import json
import sys


def main():
    source, period_ps, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    design = json.load(open(source))
    period_ns = period_ps / 1000.0

    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns

    design["bench"]["plusargs"] = [f"{run} +period_ns={period_ns}" for run in design["bench"]["plusargs"]]

    text = json.dumps(design, indent=2) + "\n"
    try:
        if open(target).read() == text:
            return
    except FileNotFoundError:
        pass
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
