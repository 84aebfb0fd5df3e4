#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# activity.py    Activity of one bench run on a netlist
# ------------------------------------------------------------------------------

import argparse
import os
import re

import readers
import simulate
import vcd_window
from readers import CheckError

NAME = "activity"
WRAPPER = "activity_window"

# The dump opens a little before the window and closes a little after it, so
# that rounding of the delays loses no edge; the cut keeps the window alone
MARGIN_NS = 1.0


def arguments():
    parser = argparse.ArgumentParser(
        description="Runs one run of the testbench on a netlist, from the current folder as the bench "
                    "expects, and writes the activity of the design within the run's power window as "
                    "a VCD for power_report.tcl. The window is the bench's FIGURE power_from_ns and "
                    "power_to_ns. A first run finds it, and a second run dumps the design under a "
                    "wrapper module only within it, because a dump of the whole run takes gigabytes. "
                    "The simulator command comes from SIM_BENCH, with {filelist}, {top} and "
                    "{plusargs} in it.",
        usage="SIM_BENCH='...' activity.py --netlist FILE --cells DIR --bench FILE [--bench FILE ...] "
              "--plusargs '+test=idle' --vcd FILE --out DIR")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[], help="own model of a macro (repeatable)")
    parser.add_argument("--bench", action="append", required=True, help="testbench files, packages first")
    parser.add_argument("--top", default="sga_tb")
    parser.add_argument("--dut", default="dut", help="instance of the design in the bench (default dut)")
    parser.add_argument("--plusargs", required=True, help="the run, for example '+test=idle +period_ns=1.176'")
    parser.add_argument("--vcd", required=True, help="activity file of the power window to write")
    parser.add_argument("--out", required=True, help="scratch folder for the file lists and the logs")
    parser.add_argument("--timeout", type=int, default=3600, help="time limit of each simulation in s")
    return parser.parse_args()


def wrapper(path, top, dut, dump, start_ns, stop_ns):
    lines = ["`timescale 1ns/1ps", "", f"module {WRAPPER};", "", f"  {top} {top} ();", "",
             "  initial begin",
             f"    $dumpfile(\"{dump}\");",
             f"    #{start_ns:.3f};",
             f"    $dumpvars(0, {WRAPPER}.{top}.{dut});",
             f"    #{stop_ns - start_ns:.3f};",
             "    $dumpoff;",
             "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def bench_result(output, plusargs):
    """The power window of a run that passed, in ns."""
    lines = [line for line in output.splitlines() if line.strip()]
    if not lines or lines[-1].strip() != "BENCH PASS" or re.search(r"BENCH FAIL", output):
        raise CheckError(f"the run {plusargs} did not end with BENCH PASS")
    window = []
    for name in ("power_from_ns", "power_to_ns"):
        found = re.findall(rf"^FIGURE {name} (\S+)\s*$", output, flags=re.M)
        if len(found) != 1:
            raise CheckError(f"the run {plusargs} printed {len(found)} values of {name}, one expected")
        try:
            window.append(float(found[0]))
        except ValueError:
            raise CheckError(f"the run {plusargs} printed {name} '{found[0]}', not a number")
    return tuple(window)


def check(options):
    template = os.environ.get("SIM_BENCH", "")
    if template and "{plusargs}" not in template:
        raise CheckError("SIM_BENCH must hold {plusargs}")
    skip = simulate.defined_modules(options.model)
    cells = simulate.cell_library(options.cells, os.path.join(options.out, "cells"), skip)
    cells.append(simulate.physical_cells(options.netlist, simulate.defined_modules(cells + options.model),
                                         os.path.join(options.out, "physical_cells.v")))
    files = cells + options.model + options.netlist + options.bench
    fields = {"plusargs": options.plusargs}
    vcd = os.path.abspath(options.vcd)
    dump = os.path.abspath(os.path.join(options.out, "window", "dump.vcd"))
    for path in (vcd, dump):
        if os.path.exists(path):
            os.remove(path)

    # Window
    output = simulate.run(template, files, options.top, os.path.join(options.out, "run"), options.timeout,
                          fields, cwd=os.getcwd())
    start, stop = bench_result(output, options.plusargs)
    print(f"run            {options.top} {options.plusargs}")
    print(f"power window   {start:.3f} to {stop:.3f} ns")
    readers.figure("power_from_ns", f"{start:.3f}")
    readers.figure("power_to_ns", f"{stop:.3f}")
    if stop <= start:
        return f"the run {options.plusargs} gave an empty power window"

    # Dump of the window
    os.makedirs(os.path.dirname(dump), exist_ok=True)
    window_top = os.path.join(options.out, "window", f"{WRAPPER}.sv")
    wrapper(window_top, options.top, options.dut, dump, max(0.0, start - MARGIN_NS), stop + MARGIN_NS)
    output = simulate.run(template, files + [window_top], WRAPPER, os.path.join(options.out, "window"),
                          options.timeout, fields, cwd=os.getcwd())
    again = bench_result(output, options.plusargs)
    if again != (start, stop):
        return (f"the run {options.plusargs} moved its power window from {start:.3f}-{stop:.3f} ns "
                f"to {again[0]:.3f}-{again[1]:.3f} ns under the dump wrapper")
    if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
        return f"the run {options.plusargs} wrote no activity"
    readers.figure("activity_dump_mb", f"{os.path.getsize(dump) / 1e6:.1f}")

    signals, changes = vcd_window.cut(dump, start, stop, vcd)
    os.remove(dump)
    print(f"vcd            {options.vcd}, scope {WRAPPER}/{options.top}/{options.dut}, {signals} signals, "
          f"{changes} changes")
    readers.figure("activity_vcd_mb", f"{os.path.getsize(vcd) / 1e6:.1f}")
    return None


def main():
    options = arguments()
    return readers.run_check(NAME, lambda: check(options))


if __name__ == "__main__":
    readers.main_guard(main)
