#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py    Scan chains traced and shifted in simulation
# ------------------------------------------------------------------------------

import argparse
import os
import re

import readers
import simulate
from readers import CheckError

NAME = "scan_shift"
SHIFT_PERIOD_NS = 10.0


def arguments():
    parser = argparse.ArgumentParser(
        description="Traces every scan chain of a stitched netlist from scan_in to scan_out, then "
                    "shifts a known pattern through all chains at once in a four-state simulation "
                    "(scan_en = test_mode = 1, both clocks at 10 ns). The simulator command comes from "
                    "SIM, with {filelist} and {top} in it.",
        usage="SIM='...' scan_shift.py --netlist FILE --liberty GLOB --cells DIR --out DIR "
              "[--model FILE ...] [--core-chains 15] [--fabric-chains 1]")
    parser.add_argument("--netlist", action="append", required=True, help="scan-stitched netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files, glob allowed")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[],
                        help="own model of a macro or cell, used in place of the kit's (repeatable)")
    parser.add_argument("--out", required=True, help="scratch folder for the testbench and the log")
    parser.add_argument("--top", default="orpharion_sga")
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--fabric-clock", default="hclk")
    parser.add_argument("--core-chains", type=int, default=15)
    parser.add_argument("--fabric-chains", type=int, default=1)
    parser.add_argument("--max-imbalance", type=int, default=2,
                        help="largest length difference between chains of one domain (default 2)")
    parser.add_argument("--hold", action="append", default=None,
                        help="PORT=VALUE held during the shift (default scan_en=1 test_mode=1 rst_n=1 "
                             "hresetn=1, every other input 0)")
    parser.add_argument("--pattern-bits", type=int, default=48)
    parser.add_argument("--timeout", type=int, default=3600, help="simulation time limit in s")
    return parser.parse_args()


# ==============================================================================
# Chain trace
# ==============================================================================

def is_scan_cell(cell):
    return cell is not None and cell.sequential and "SI" in cell.pins and "SE" in cell.pins


def forward(netlist, net, limit=64):
    """SI pins and output ports reached from a net through buffers and inverters.

    Returns a list of (kind, owner, inversions).
    """
    found = []
    frontier = [(net, 0)]
    seen = set()
    for _ in range(limit):
        if not frontier:
            return found
        following = []
        for current, inversions in frontier:
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in netlist.loads.get(current, []):
                if owner == "port":
                    found.append(("port", pin, inversions))
                    continue
                cell = netlist.library[netlist.cells[owner][0]]
                if is_scan_cell(cell) and pin == "SI":
                    found.append(("flop", owner, inversions))
                    continue
                kind = cell.buffer_kind()
                if kind is None:
                    continue
                output = netlist.net_of(owner, cell.outputs()[0])
                if output is not None:
                    following.append((output, inversions + (kind == "inverter")))
        frontier = following
    raise CheckError(f"scan path from {net} runs through more than {limit} buffers")


def trace_chain(netlist, index, scan_cells):
    start = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    if start not in netlist.ports or end not in netlist.ports:
        raise CheckError(f"the netlist has no port {start} or {end}")
    flops = []
    inversions = 0
    net = netlist.find(start)
    visited = set()
    while True:
        reached = forward(netlist, net)
        steps = [entry for entry in reached if entry[0] == "flop" or entry[1].startswith("scan_out[")]
        where = flops[-1] if flops else start
        if not steps:
            raise CheckError(f"chain {index} is broken after {where}: it reaches no SI pin and no scan_out")
        if len(steps) > 1:
            names = ", ".join(owner for _, owner, _ in steps[:4])
            raise CheckError(f"chain {index} forks after {where} into {names}")
        kind, owner, path_inversions = steps[0]
        inversions += path_inversions
        if kind == "port":
            if owner != end:
                raise CheckError(f"chain {index} ends at {owner}, not {end}")
            return flops, inversions % 2
        if owner in visited:
            raise CheckError(f"chain {index} loops back to {owner}")
        visited.add(owner)
        flops.append(owner)
        cell = netlist.library[netlist.cells[owner][0]]
        outputs = [pin for pin in cell.outputs() if netlist.net_of(owner, pin) is not None]
        if len(outputs) != 1:
            raise CheckError(f"{owner} of chain {index} has {len(outputs)} connected outputs")
        inversions += readers.scan_inversion(cell, outputs[0])
        net = netlist.net_of(owner, outputs[0])
        if len(flops) > len(scan_cells):
            raise CheckError(f"chain {index} is longer than the number of scan flops")


def clock_port(netlist, owner, cell):
    net = netlist.net_of(owner, cell.clock_pins()[0])
    if net is None:
        return "unconnected"
    kind, where, _, _ = readers.trace_back(netlist, net, through_gates=True)
    return where if kind == "port" else f"{kind} {where}"


# ==============================================================================
# Testbench
# ==============================================================================

def pattern_for(index, bits):
    """A marker, the chain number in five bits, then alternating bits."""
    marker = [1, 1, 1, 0] + [(index >> bit) & 1 for bit in range(4, -1, -1)] + [0]
    body = [(position & 1) for position in range(bits - len(marker))]
    return (marker + body)[:bits]


def testbench(path, top, ports, clocks, holds, chains, patterns, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, port in ports.items():
        lines.append(simulate.declare(name, port, "logic" if port[0] == "input" else "wire"))
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", ""]
    lines.append(f"  logic [{max(len(pattern) for pattern in patterns) - 1}:0] pattern [{len(chains)}];")
    lines.append(f"  string seen [{len(chains)}];")
    lines += ["", "  // Both clocks in phase at the shift period",
              "  initial begin"]
    lines += [f"    {clock} = 1'b0;" for clock in clocks]
    lines += ["    forever begin",
              f"      #{SHIFT_PERIOD_NS / 2:g};"]
    lines += [f"      {clock} = ~{clock};" for clock in clocks]
    lines += ["    end", "  end", ""]

    lines.append("  initial begin")
    for name, port in ports.items():
        if port[0] == "input" and name not in clocks and not name.startswith("scan_in"):
            lines.append(f"    {name} = '{holds.get(name, 0)};")
    for index, pattern in enumerate(patterns):
        value = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"    pattern[{index}] = {len(pattern)}'b{value};")
        lines.append(f"    seen[{index}] = \"\";")
    lines.append("    scan_in = '0;")
    for index, chain in enumerate(chains):
        lines.append(f"    scan_in[{chain}] = pattern[{index}][0];")
    lines += [f"    for (int cycle = 1; cycle <= {cycles}; cycle++) begin",
              f"      @(negedge {clocks[0]});"]
    for index, chain in enumerate(chains):
        lines.append(f"      seen[{index}] = {{seen[{index}], $sformatf(\"%b\", scan_out[{chain}])}};")
        lines.append(f"      scan_in[{chain}] = cycle < {len(patterns[index])} ? pattern[{index}][cycle] : 1'b0;")
    lines.append("    end")
    for index, chain in enumerate(chains):
        lines.append(f"    $display(\"SCAN_OUT {chain} %s\", seen[{index}]);")
    lines += ["    $display(\"SCAN_DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ==============================================================================
# Check
# ==============================================================================

def check(options):
    netlist = readers.load_netlist(options.netlist, options.top, options.liberty)
    netlist.require_known_cells()

    # Spare flops belong to no chain; a flop with a tied clock that is no
    # spare stays among the scan flops and must sit in a chain. A spare flop
    # that a metal revision clocks keeps SE on its group's tie and stays
    # outside the chains; one whose SE is not on that tie must be chained.
    scan_cells = {}
    spares = []
    spares_in_use = []
    plain = []
    for path, (cell_name, _) in netlist.cells.items():
        cell = netlist.library.get(cell_name)
        if is_scan_cell(cell) and readers.is_spare_flop(netlist, path, netlist.net_of(path, cell.clock_pins()[0])):
            spares.append(path)
        elif is_scan_cell(cell) and readers.is_spare_flop(netlist, path, netlist.net_of(path, "SE")):
            spares_in_use.append(path)
        elif is_scan_cell(cell):
            scan_cells[path] = cell
        elif cell is not None and cell.sequential:
            plain.append(path)
    if not scan_cells:
        raise CheckError("the netlist holds no scan flop")

    # Chains
    total = options.core_chains + options.fabric_chains
    problems = []
    traced = []
    chained = set()
    for index in range(total):
        flops, inversion = trace_chain(netlist, index, scan_cells)
        domains = sorted({clock_port(netlist, flop, scan_cells[flop]) for flop in flops})
        traced.append((index, flops, inversion, domains))
        for flop in flops:
            if flop in chained:
                problems.append(f"{flop} sits in two chains")
            chained.add(flop)
    extra = [name for name in netlist.ports if re.fullmatch(rf"scan_in\[(\d+)\]", name)
             and int(name[8:-1]) >= total]
    if extra:
        problems.append(f"scan inputs beyond the {total} chains: {', '.join(extra[:4])}")
    left_out = sorted(set(scan_cells) - chained)
    if left_out:
        problems.append(f"scan flops in no chain: {len(left_out)} ({', '.join(left_out[:4])})")

    # Scan enables
    scan_en = netlist.find("scan_en") if "scan_en" in netlist.ports else None
    wrong_enable = []
    for flop in scan_cells:
        net = netlist.net_of(flop, "SE")
        source = readers.trace_back(netlist, net) if net is not None else ("open", None, None, 0)
        if source[0] != "port" or source[1] != "scan_en" or source[3] % 2:
            wrong_enable.append(flop)
    if scan_en is None or wrong_enable:
        problems.append(f"scan flops whose SE is not scan_en: {len(wrong_enable)} ({', '.join(wrong_enable[:4])})")

    # Domains and balance
    lengths = {options.core_clock: [], options.fabric_clock: []}
    print(f"netlist        {', '.join(options.netlist)}")
    print(f"scan flops     {len(scan_cells)}   plain flops {len(plain)}   spare flops {len(spares)}   "
          f"spare flops in use, outside the chains {len(spares_in_use)}")
    print("chain  domain   length  polarity")
    for index, flops, inversion, domains in traced:
        domain = domains[0] if len(domains) == 1 else "+".join(domains)
        print(f"{index:>5}  {domain:<7} {len(flops):>7}  {'inverted' if inversion else 'true'}")
        if len(domains) != 1 or domain not in lengths:
            problems.append(f"chain {index} is clocked from {domain}")
            continue
        lengths[domain].append(len(flops))
    for domain, expected in ((options.core_clock, options.core_chains), (options.fabric_clock, options.fabric_chains)):
        found = lengths[domain]
        if len(found) != expected:
            problems.append(f"{len(found)} chains on {domain}, {expected} expected")
        if found:
            spread = max(found) - min(found)
            print(f"balance        {domain}: {len(found)} chains of {min(found)} to {max(found)} flops, "
                  f"spread {spread}")
            readers.figure(f"scan_imbalance_{domain}", spread)
            if spread > options.max_imbalance:
                problems.append(f"chains on {domain} differ by {spread} flops, at most {options.max_imbalance}")
    readers.figure("scan_chains", len(traced))
    readers.figure("scan_flops", len(scan_cells))
    readers.figure("spare_flops", len(spares))
    readers.figure("spare_flops_in_use", len(spares_in_use))
    if problems:
        return "; ".join(problems)

    # Shift simulation
    ports = simulate.top_ports(options.netlist, options.top)
    holds = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "hresetn": 1}
    if options.hold:
        holds = {}
        for item in options.hold:
            name, _, value = item.partition("=")
            holds[name] = int(value)
    unknown = sorted(set(holds) - set(ports))
    if options.hold and unknown:
        raise CheckError(f"held ports not in {options.top}: {', '.join(unknown)}")
    holds = {name: value for name, value in holds.items() if name in ports}
    clocks = [options.core_clock] + ([options.fabric_clock] if options.fabric_chains else [])
    for clock in clocks:
        if clock not in ports:
            raise CheckError(f"no clock port {clock}")

    patterns = [pattern_for(index, options.pattern_bits) for index, _, _, _ in traced]
    cycles = max(len(flops) for _, flops, _, _ in traced) + options.pattern_bits
    os.makedirs(options.out, exist_ok=True)
    bench = os.path.join(options.out, "scan_shift_tb.sv")
    testbench(bench, options.top, ports, clocks, holds, [index for index, _, _, _ in traced], patterns, cycles)
    skip = simulate.defined_modules(options.model)
    cells = simulate.cell_library(options.cells, os.path.join(options.out, "cells"), skip)
    cells.append(simulate.physical_cells(options.netlist, simulate.defined_modules(cells + options.model),
                                         os.path.join(options.out, "physical_cells.v")))
    output = simulate.run(os.environ.get("SIM", ""), cells + options.model + options.netlist + [bench],
                          "scan_shift_tb", options.out, options.timeout)

    seen = dict(re.findall(r"^SCAN_OUT (\d+) ([01xzXZ]*)\s*$", output, flags=re.M))
    if "SCAN_DONE" not in output:
        raise CheckError("the shift testbench did not finish")
    failures = []
    for (index, flops, inversion, _), pattern in zip(traced, patterns):
        bits = seen.get(str(index))
        if bits is None or len(bits) != cycles:
            failures.append(f"chain {index} gave no complete output")
            continue
        start = len(flops) - 1
        window = bits[start:start + len(pattern)]
        expected = "".join(str(bit ^ inversion) for bit in pattern)
        if window == expected:
            continue
        complement = "".join(str(1 - (bit ^ inversion)) for bit in pattern)
        if window == complement:
            failures.append(f"chain {index} shifts with the opposite polarity to its trace")
            continue
        first = next(position for position, (got, want) in enumerate(zip(window, expected)) if got != want)
        earlier = bits.find(expected[:12])
        note = f", the pattern shows {start - earlier} cycles early" if 0 <= earlier < start else ""
        failures.append(f"chain {index} differs at bit {first} of the pattern "
                        f"(got {window[first:first + 8]}, expected {expected[first:first + 8]}{note})")
    good = len(traced) - len(failures)
    print(f"shift          {cycles} cycles at {SHIFT_PERIOD_NS:g} ns, {good} of {len(traced)} chains "
          f"returned their pattern")
    readers.figure("scan_chains_shifted", good)
    return "; ".join(failures) if failures else None


def main():
    options = arguments()
    return readers.run_check(NAME, lambda: check(options))


if __name__ == "__main__":
    readers.main_guard(main)
