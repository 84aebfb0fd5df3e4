#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# grade_design.py    Design description of a speed grade
# ------------------------------------------------------------------------------
"""Writes the design description of a speed grade from design.json.

The grade's description differs in the core clock's period and target, and
every testbench run takes that period as +period_ns. The nearfield run paces
its input at 12.8 cycles a strip pixel, which is 60 frames/s at the period of
design.json only. At any other period it is given the frame period of
60 frames/s as +frame_period_ns, and the pace is then set in time. The file
is rewritten only when its content changes, so that stages stamped on it
keep their results.
"""

import json
import sys

NEAR_FIELD_FRAME_NS = 1e9 / 60


def main():
    source, period_ps, target = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    design = json.load(open(source))
    period_ns = period_ps / 1000.0

    base_period_ns = None
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            base_period_ns = clock["period_ns"]
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns

    runs = []
    for run in design["bench"]["plusargs"]:
        run = f"{run} +period_ns={period_ns}"
        if run.split()[0] == "+test=nearfield" and period_ns != base_period_ns:
            run += f" +frame_period_ns={NEAR_FIELD_FRAME_NS:.0f}"
        runs.append(run)
    design["bench"]["plusargs"] = runs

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
