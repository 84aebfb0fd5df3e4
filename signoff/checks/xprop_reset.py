#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# xprop_reset.py    No unknown control output after both resets
# ------------------------------------------------------------------------------

import argparse
import os
import re

import readers
import simulate
from readers import CheckError

NAME = "xprop_reset"

CONTROL_OUTPUTS = ["cost_ready:clk", "weight_ready:clk", "disp_valid:clk", "disp_first:clk",
                   "hreadyout:hclk", "hresp:hclk", "irq:hclk"]
IDLE_INPUTS = ["cost_valid=0", "weight_valid=0", "disp_ready=1", "hsel=0", "htrans=0", "hready=1",
               "scan_en=0", "test_mode=0", "scan_in=0"]


def arguments():
    parser = argparse.ArgumentParser(
        description="Four-state simulation from an all-X start: both resets are applied and released, "
                    "and after the settling time no control output may be X or Z at any sample. "
                    "Inputs not held idle are driven X. The simulator command comes from SIM, with "
                    "{filelist} and {top} in it.",
        usage="SIM='...' xprop_reset.py --source FILE [--source FILE ...] [--cells DIR] --out DIR "
              "[--top NAME]")
    parser.add_argument("--source", action="append", required=True,
                        help="RTL, or a netlist, and the models it needs (repeatable)")
    parser.add_argument("--cells", help="folder of the kit's Verilog cell models, for a netlist")
    parser.add_argument("--out", required=True, help="scratch folder for the testbench and the log")
    parser.add_argument("--top", default="orpharion_sga")
    parser.add_argument("--clock", action="append", default=None,
                        help="PORT:PERIOD_NS (default clk:1.176 and hclk:2.5)")
    parser.add_argument("--reset", action="append", default=None,
                        help="PORT:CLOCK, active low (default rst_n:clk and hresetn:hclk)")
    parser.add_argument("--output", action="append", default=None,
                        help="control output as PORT:CLOCK, sampled on that clock's falling edge "
                             "(default the seven link, bus and interrupt controls)")
    parser.add_argument("--idle", action="append", default=None,
                        help="PORT=VALUE held from the start (default the valids, hsel, htrans and test "
                             "inputs off, disp_ready and hready on)")
    parser.add_argument("--reset-cycles", type=int, default=16, help="cycles of each clock in reset")
    parser.add_argument("--settle-cycles", type=int, default=400,
                        help="core cycles after the later release before sampling starts (default 400)")
    parser.add_argument("--sample-cycles", type=int, default=200, help="core cycles sampled (default 200)")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time limit in s")
    return parser.parse_args()


def pairs(items, separator):
    result = {}
    for item in items:
        name, mark, value = item.partition(separator)
        if not mark or not name or not value:
            raise CheckError(f"'{item}' is not NAME{separator}VALUE")
        result[name] = value
    return result


# ==============================================================================
# Testbench
# ==============================================================================

def testbench(path, options, ports, clocks, resets, outputs, idle):
    lines = ["`timescale 1ns/1ps", "", "module xprop_reset_tb;", ""]
    for name, port in ports.items():
        lines.append(simulate.declare(name, port, "logic" if port[0] == "input" else "wire"))
    lines += ["", f"  {options.top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", "", "  logic sampling = 1'b0;", ""]

    lines.append("  // Clocks")
    for clock, period in clocks.items():
        lines += ["  initial begin", f"    {clock} = 1'b0;",
                  f"    forever #{period / 2:.4f} {clock} = ~{clock};", "  end"]
    lines.append("")

    lines.append("  // Unknown samples of each control output")
    for name, clock in outputs.items():
        lines += [f"  int unknown_{name} = 0;", f"  int samples_{name} = 0;", f"  realtime first_{name} = -1;",
                  f"  always @(negedge {clock}) begin",
                  "    if (sampling) begin",
                  f"      samples_{name}++;",
                  f"      if ($isunknown({name})) begin",
                  f"        if (unknown_{name} == 0) first_{name} = $realtime;",
                  f"        unknown_{name}++;",
                  "      end", "    end", "  end"]
    lines.append("")

    core_clock = next(iter(clocks))
    lines += ["  initial begin"]
    for name, port in ports.items():
        if port[0] != "input" or name in clocks:
            continue
        if name in resets:
            lines.append(f"    {name} = 1'b0;")
        elif name in idle:
            lines.append(f"    {name} = {idle[name]};")
        else:
            lines.append(f"    {name} = 'x;")
    lines.append("    fork")
    for reset, clock in resets.items():
        lines += ["      begin", f"        repeat ({options.reset_cycles}) @(negedge {clock});",
                  f"        {reset} = 1'b1;", "      end"]
    lines += ["    join",
              f"    repeat ({options.settle_cycles}) @(negedge {core_clock});",
              "    sampling = 1'b1;",
              f"    repeat ({options.sample_cycles}) @(negedge {core_clock});",
              "    sampling = 1'b0;"]
    for name in outputs:
        lines.append(f"    $display(\"XPROP {name} %0d %0d %0.3f %b\", samples_{name}, unknown_{name}, "
                     f"first_{name}, {name});")
    lines += ["    $display(\"XPROP_DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ==============================================================================
# Check
# ==============================================================================

def check(options):
    clocks = {name: float(value) for name, value in
              pairs(options.clock or ["clk:1.176", "hclk:2.5"], ":").items()}
    resets = pairs(options.reset or ["rst_n:clk", "hresetn:hclk"], ":")
    outputs = pairs(options.output or CONTROL_OUTPUTS, ":")
    idle = pairs(options.idle or IDLE_INPUTS, "=")

    sources = readers.expand(options.source)
    ports = simulate.top_ports(sources, options.top)
    for name in list(clocks) + list(resets) + list(outputs):
        if name not in ports:
            raise CheckError(f"{options.top} has no port {name}")
    for name, clock in list(resets.items()) + list(outputs.items()):
        if clock not in clocks:
            raise CheckError(f"{name} names the clock {clock}, which is not driven")
    for name in outputs:
        if ports[name][0] != "output":
            raise CheckError(f"{name} is not an output of {options.top}")

    os.makedirs(options.out, exist_ok=True)
    bench = os.path.join(options.out, "xprop_reset_tb.sv")
    testbench(bench, options, ports, clocks, resets, outputs, idle)
    files = []
    if options.cells:
        files = simulate.cell_library(options.cells, os.path.join(options.out, "cells"),
                                      simulate.defined_modules(sources))
        files.append(simulate.physical_cells(sources, simulate.defined_modules(files + sources),
                                             os.path.join(options.out, "physical_cells.v")))
    output = simulate.run(os.environ.get("SIM", ""), files + sources + [bench], "xprop_reset_tb",
                          options.out, options.timeout)
    if "XPROP_DONE" not in output:
        raise CheckError("the reset testbench did not finish")

    results = {}
    for name, samples, unknown, first, last in re.findall(
            r"^XPROP (\w+) (\d+) (\d+) (\S+) (\S+)\s*$", output, flags=re.M):
        results[name] = (int(samples), int(unknown), first, last)
    print(f"sources        {', '.join(sources)}")
    print(f"reset          {options.reset_cycles} cycles of each clock, then {options.settle_cycles} core "
          f"cycles to settle and {options.sample_cycles} sampled")
    print("output         clock   samples  unknown  first unknown (ns)  last value")
    problems = []
    for name, clock in outputs.items():
        if name not in results:
            problems.append(f"{name} was not reported")
            continue
        samples, unknown, first, last = results[name]
        first_text = first if unknown else "-"
        print(f"{name:<14} {clock:<7} {samples:>7}  {unknown:>7}  {first_text:>18}  {last}")
        if samples == 0:
            problems.append(f"{name} was never sampled")
        elif unknown:
            problems.append(f"{name} is unknown in {unknown} of {samples} samples")
    bad = sum(1 for name in outputs if name in results and results[name][1])
    readers.figure("xprop_unknown_outputs", bad if len(results) == len(outputs) else len(outputs))
    return "; ".join(problems) if problems else None


def main():
    options = arguments()
    return readers.run_check(NAME, lambda: check(options))


if __name__ == "__main__":
    readers.main_guard(main)
