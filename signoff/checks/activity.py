#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# activity.py    Activity of one bench run on a netlist
# ------------------------------------------------------------------------------

import argparse
import os
import re

import readers
import simulate
from readers import CheckError

NAME = "activity"


def arguments():
    parser = argparse.ArgumentParser(
        description="Runs one run of the testbench on a netlist, from the current folder as the bench "
                    "expects, and writes the activity of the whole hierarchy as a VCD for "
                    "power_report.tcl. The simulator command comes from SIM_ACTIVITY, with {filelist}, "
                    "{top}, {vcd} and {plusargs} in it.",
        usage="SIM_ACTIVITY='...' activity.py --netlist FILE --cells DIR --bench FILE [--bench FILE ...] "
              "--plusargs '+test=idle' --vcd FILE --out DIR")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[], help="own model of a macro (repeatable)")
    parser.add_argument("--bench", action="append", required=True, help="testbench files, packages first")
    parser.add_argument("--top", default="sga_tb")
    parser.add_argument("--plusargs", required=True, help="the run, for example '+test=idle +period_ns=1.176'")
    parser.add_argument("--vcd", required=True, help="activity file to write")
    parser.add_argument("--out", required=True, help="scratch folder for the file list and the log")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time limit in s")
    return parser.parse_args()


def check(options):
    skip = simulate.defined_modules(options.model)
    cells = simulate.cell_library(options.cells, os.path.join(options.out, "cells"), skip)
    cells.append(simulate.physical_cells(options.netlist, simulate.defined_modules(cells + options.model),
                                         os.path.join(options.out, "physical_cells.v")))
    vcd = os.path.abspath(options.vcd)
    os.makedirs(os.path.dirname(vcd), exist_ok=True)
    if os.path.exists(vcd):
        os.remove(vcd)
    output = simulate.run(os.environ.get("SIM_ACTIVITY", ""), cells + options.model + options.netlist + options.bench,
                          options.top, options.out, options.timeout,
                          {"vcd": vcd, "plusargs": options.plusargs}, cwd=os.getcwd())
    lines = [line for line in output.splitlines() if line.strip()]
    print(f"run            {options.top} {options.plusargs}")
    print(f"vcd            {options.vcd}")
    if not lines or lines[-1].strip() != "BENCH PASS" or re.search(r"BENCH FAIL", output):
        return f"the run {options.plusargs} did not end with BENCH PASS"
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        return f"no activity written to {options.vcd}"
    readers.figure("activity_vcd_mb", f"{os.path.getsize(vcd) / 1e6:.1f}")
    return None


def main():
    options = arguments()
    return readers.run_check(NAME, lambda: check(options))


if __name__ == "__main__":
    readers.main_guard(main)
