#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gated_flops.py    Share of flip-flops clocked through a clock gate
# ------------------------------------------------------------------------------

import argparse
from collections import Counter

import readers
from readers import CheckError

NAME = "gated_flops"


def arguments():
    parser = argparse.ArgumentParser(
        description="Share of the netlist's flip-flops and latches whose clock pin is reached "
                    "through an integrated clock gate.",
        usage="gated_flops.py --netlist FILE --liberty GLOB [--liberty GLOB ...] [--top NAME] [--min PCT]")
    parser.add_argument("--netlist", action="append", required=True, help="structural Verilog (repeatable)")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty files of every cell in the netlist, glob allowed (repeatable)")
    parser.add_argument("--top", default="orpharion_sga")
    parser.add_argument("--min", type=float, default=90.0, help="least share in percent (default 90)")
    parser.add_argument("--list", type=int, default=20, help="ungated flops to name (default 20)")
    return parser.parse_args()


# ==============================================================================
# Clock trace
# ==============================================================================

def tied_high(netlist, net):
    """True when a net is a constant 1, from a literal or a tie cell."""
    driver = netlist.driver(net)
    if driver is None:
        return False
    owner, pin = driver
    if owner == "constant":
        return pin == "1'b1"
    if owner == "port":
        return False
    cell = netlist.library[netlist.cells[owner][0]]
    function = cell.pins[pin].get("function", "").strip()
    return not cell.inputs() and function == "1"


def clock_source(netlist, net, open_gates):
    """Follows a clock net back to a working clock gate, a port or another cell.

    A gate whose enable or test enable is tied high passes every edge, so it
    is traced through and does not count as gating.
    """
    for _ in range(256):
        driver = netlist.driver(net)
        if driver is None:
            return ("open", str(net))
        owner, pin = driver
        if owner in ("port", "constant"):
            return (owner, pin)
        cell = netlist.library[netlist.cells[owner][0]]
        if cell.clock_gate:
            enable = cell.pin_with("clock_gate_enable_pin") or "ENA"
            test = cell.pin_with("clock_gate_test_pin") or "SE"
            enable_net = netlist.net_of(owner, enable)
            test_net = netlist.net_of(owner, test)
            always = any(node is not None and tied_high(netlist, node) for node in (enable_net, test_net))
            if not always:
                return ("gate", owner)
            open_gates.add(owner)
            net = netlist.net_of(owner, cell.pin_with("clock_gate_clock_pin") or "CLK")
            if net is None:
                return ("open", owner)
            continue
        kind = cell.buffer_kind()
        if kind is None:
            return ("cell", cell.name)
        net = netlist.net_of(owner, cell.inputs()[0])
        if net is None:
            return ("open", owner)
    raise CheckError(f"clock trace from {net} runs through more than 256 cells")


# ==============================================================================
# Check
# ==============================================================================

def check(options):
    netlist = readers.load_netlist(options.netlist, options.top, options.liberty)
    netlist.require_known_cells()

    flops = []
    gates = []
    for path, (cell_name, pins) in netlist.cells.items():
        cell = netlist.library.get(cell_name)
        if cell is None:
            continue
        if cell.clock_gate:
            gates.append(path)
        elif cell.sequential:
            flops.append((path, cell))
    if not flops:
        raise CheckError("the netlist holds no flip-flop")

    gated = 0
    ungated = []
    spares = []
    sources = Counter()
    open_gates = set()
    for path, cell in flops:
        clock_pins = cell.clock_pins()
        if not clock_pins:
            raise CheckError(f"{cell.name} has no clock pin in Liberty")
        net = netlist.net_of(path, clock_pins[0])
        if readers.is_spare_flop(netlist, path, net):
            spares.append(path)
            continue
        kind, where = ("open", "unconnected") if net is None else clock_source(netlist, net, open_gates)
        if kind == "gate":
            gated += 1
            continue
        ungated.append(path)
        sources[f"{kind} {where}"] += 1

    counted = len(flops) - len(spares)
    if counted == 0:
        raise CheckError("the netlist holds no flip-flop but spares")
    share = 100.0 * gated / counted
    print(f"netlist        {', '.join(options.netlist)}")
    print(f"flops          {counted}  (every Liberty cell with an ff or latch group, clock gates and spares aside)")
    print(f"spare flops    {len(spares)}  (clock on their group's tie cell, neither gated nor ungated)")
    print(f"gated          {gated}")
    print(f"ungated        {len(ungated)}")
    for source, count in sources.most_common():
        print(f"  from {source:<32} {count}")
    print(f"clock gates    {len(gates)}  ({len(open_gates)} tied open, not counted as gating)")
    if ungated:
        print(f"ungated flops, first {min(options.list, len(ungated))}:")
        for path in sorted(ungated)[:options.list]:
            print(f"  {path}")
    readers.figure("gated_flops_pct", f"{share:.2f}")
    readers.figure("flops", counted)
    readers.figure("spare_flops", len(spares))
    if share < options.min:
        return f"{share:.2f}% of {counted} flops are behind a clock gate, at least {options.min:g}% needed"
    return None


def main():
    options = arguments()
    return readers.run_check(NAME, lambda: check(options))


if __name__ == "__main__":
    readers.main_guard(main)
