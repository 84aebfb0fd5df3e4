#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_sdc.py    Stand-alone SDC of one mode and corner for the hand-off
# ------------------------------------------------------------------------------
"""Writes the hand-off SDC of one mode at one corner from what
flow/handoff_sdc.tcl evaluated: the signed-off constraints as write_sdc gave
them, and the clock arrivals at the reference pins of their port delays.

Each port delay of the signed-off SDC counts from the clock arrival at a
reference register, the one nearest the mean arrival of the built tree. Here
it becomes a plain number against the clock edge at the clock port, with that
arrival added: the late arrival for -max and the early one for -min, which
are the arrivals that the timer takes at the reference pin. Port lines are
grouped by clock and value, every exception gets its one-line reason, and a
command that this script does not know, or an exception without a reason,
stops it.

usage: handoff_sdc.py --written W.sdc --arrivals A.txt --mode func --corner ss
                      --source constraints/orpharion_sga_func.sdc --out OUT.sdc
"""

import argparse
import re
import sys

# Reasons of the exceptions, by command, the hold flag and the -from and -to
# objects. An exception of the signed-off SDC that is missing here stops the
# script, so that none reaches the hand-off without its reason.
REASONS = {
    ("set_max_delay", False, "clocks", ("fab_clk",), ("core_clk",)):
        "fabric to core ends in a two-flop synchronizer or in data the configuration handshake holds; one core period keeps it settled",
    ("set_max_delay", False, "clocks", ("core_clk",), ("fab_clk",)):
        "core to fabric (status snapshot, CONFIGURED level) ends in a synchronizer or held data, bounded alike",
    ("set_max_delay", False, "ports", ("hresetn", "rst_n"), ()):
        "asynchronous resets enter through their synchronizers; the bound keeps the wire to the first stage short",
    ("set_false_path", True, "clocks", ("fab_clk",), ("core_clk",)):
        "the clocks are asynchronous, so no hold relation exists from fabric to core",
    ("set_false_path", True, "clocks", ("core_clk",), ("fab_clk",)):
        "the clocks are asynchronous, so no hold relation exists from core to fabric",
    ("set_false_path", True, "ports", ("hresetn", "rst_n"), ()):
        "hold has no meaning on the asynchronous reset inputs in the functional mode",
    ("set_false_path", True, "ports", ("hresetn", "rst_n"),
     ("u_rst_core.stage1_n$_DFF_P_", "u_rst_fab.stage1_n$_DFF_P_")):
        "the first synchronizer stages sample the reset pins asynchronously, and test_mode bypasses both stages",
}

CASE_REASONS = {
    ("func", "scan_en", "0"): "functional mode: scan shift off",
    ("func", "test_mode", "0"): "functional mode: reset synchronizers in use, bypass closed",
    ("shift", "scan_en", "1"): "shift mode: every scan flop takes its scan input",
    ("shift", "test_mode", "1"): "shift mode: the reset ports drive the resets directly",
}


class Failure(Exception):
    pass


def commands(path):
    """Commands of a write_sdc file, continuation lines joined."""
    result = []
    pending = ""
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            result.append(" ".join((pending + line).split()))
            pending = ""
    if pending:
        raise Failure(f"{path} ends inside a continued command")
    return result


def read_arrivals(path):
    """{pin: (clock, early, late)} in ps."""
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "slack":
                continue
            if fields[0] != "arrival" or len(fields) != 6 or fields[3] != "rise":
                raise Failure(f"{path}: unparsed line '{line.rstrip()}'")
            try:
                arrivals[fields[1]] = (fields[2], float(fields[4]), float(fields[5]))
            except ValueError:
                raise Failure(f"{path}: unparsed line '{line.rstrip()}'")
    return arrivals


def names(text):
    """Object names inside the {...} of get_* calls."""
    found = []
    for group in re.findall(r"\[get_\w+ \{([^}]*)\}\]", text):
        found.extend(group.split())
    return found


def natural(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def port_list(ports, indent="    "):
    """[get_ports {...}] of sorted ports, wrapped at about 100 columns."""
    ports = sorted(set(ports), key=natural)
    lines, line = [], ""
    for port in ports:
        if line and len(line) + len(port) > 88:
            lines.append(line)
            line = ""
        line = f"{line} {port}" if line else port
    lines.append(line)
    if len(lines) == 1:
        return f"[get_ports {{{lines[0]}}}]"
    return "[get_ports {" + (" \\\n" + indent).join(lines) + "}]"


def number(value):
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def convert(options):
    written = commands(options.written)
    arrivals = read_arrivals(options.arrivals)
    used_pins = {}

    clocks, mode_lines, derates, exceptions = [], [], [], []
    loads, drivers, delays = {}, {}, {}
    design = None

    for command in written:
        verb = command.split()[0]
        if verb == "current_design":
            design = command
        elif verb in ("create_clock", "set_clock_uncertainty", "set_propagated_clock"):
            clocks.append(command)
        elif verb == "set_case_analysis":
            match = re.match(r"^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$", command)
            if not match:
                raise Failure(f"unparsed line '{command}'")
            value, port = match.groups()
            reason = CASE_REASONS.get((options.mode, port, value))
            if reason is None:
                raise Failure(f"no reason known for '{command}' in mode {options.mode}")
            mode_lines.append((command, reason))
        elif verb == "set_timing_derate":
            derates.append(command)
        elif verb == "set_load":
            match = re.match(r"^set_load (.*) \[get_ports \{(\S+)\}\]$", command)
            if not match:
                raise Failure(f"unparsed line '{command}'")
            loads.setdefault(match.group(1), []).append(match.group(2))
        elif verb == "set_driving_cell":
            match = re.match(r"^set_driving_cell (.*) \[get_ports \{(\S+)\}\]$", command)
            if not match:
                raise Failure(f"unparsed line '{command}'")
            drivers.setdefault(match.group(1), []).append(match.group(2))
        elif verb in ("set_input_delay", "set_output_delay"):
            match = re.match(r"^(set_\w+_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*?)"
                             r"(?:-reference_pin \[get_pins \{(\S+)\}\] )?\[get_ports \{(\S+)\}\]$", command)
            if not match:
                raise Failure(f"unparsed line '{command}'")
            verb, value, clock, flags, pin, port = match.groups()
            flags = flags.split()
            if any(flag not in ("-min", "-max", "-add_delay") for flag in flags):
                raise Failure(f"unhandled option in '{command}'")
            sides = [flag for flag in flags if flag in ("-min", "-max")]
            if len(sides) != 1:
                raise Failure(f"'{command}' is not a -min or a -max delay alone")
            side = sides[0]
            budget = float(value)
            if pin is None:
                latency = 0.0
            else:
                if pin not in arrivals:
                    raise Failure(f"no clock arrival for the reference pin {pin}")
                pin_clock, early, late = arrivals[pin]
                if pin_clock != clock:
                    raise Failure(f"reference pin {pin} is clocked by {pin_clock}, the delay names {clock}")
                latency = late if side == "-max" else early
                used_pins.setdefault(clock, {})[pin] = (early, late)
            plain = budget + latency if verb == "set_input_delay" else budget - latency
            key = (verb, clock, side, number(plain), number(budget), number(latency))
            delays.setdefault(key, []).append(port)
        elif verb in ("set_max_delay", "set_false_path"):
            hold = " -hold" in command
            setup = " -setup" in command
            if setup or (verb == "set_max_delay" and hold):
                raise Failure(f"unhandled option in '{command}'")
            head = command.split(" -from ", 1)
            if len(head) != 2:
                raise Failure(f"exception without -from: '{command}'")
            rest = head[1]
            from_text, _, to_text = rest.partition(" -to ")
            kinds = set(re.findall(r"\[get_(\w+) ", from_text))
            if len(kinds) != 1:
                raise Failure(f"unparsed -from in '{command}'")
            kind = kinds.pop()
            key = (verb, hold, kind, tuple(sorted(names(from_text))), tuple(sorted(names(to_text))))
            reason = REASONS.get(key)
            if reason is None:
                raise Failure(f"no reason known for the exception '{command}'")
            exceptions.append((command, reason))
        else:
            raise Failure(f"unhandled command '{command}'")

    if design is None or not clocks:
        raise Failure(f"{options.written} holds no design or no clock")
    for pin in arrivals:
        if not any(pin in pins for pins in used_pins.values()):
            raise Failure(f"reference pin {pin} has an arrival but no port delay")

    out = []
    source = options.source
    corner = options.corner.upper()
    out += ["# " + "-" * 78,
            f"# {options.out.rsplit('/', 1)[-1]}    Hand-off constraints, mode {options.mode}, corner {corner}",
            "# " + "-" * 78,
            "# Generated; do not edit. Written by scripts/handoff_sdc.py from the signed-off",
            f"# {source}, which flow/handoff_sdc.tcl read in an",
            f"# OpenROAD session on the routed database (DEF, extracted SPEF, {corner}",
            "# libraries) with the clock tree built, and wrote out with write_sdc.",
            "# Times in ps, loads in fF.",
            "#",
            "# Stand-alone: no file is sourced and nothing depends on the environment.",
            "# Port delays are plain numbers against the clock edge at the clock port",
            "# (clk, hclk), with the clocks propagated through the block's own tree. The",
            "# signed-off SDC counts each budget from the clock arrival at the register",
            "# nearest the mean arrival of the tree; the numbers below add that arrival,",
            f"# as the timer takes it at the {corner} corner (with the 5% OCV derate): the",
            "# late arrival for -max and the early one for -min. The clock latency they",
            "# assume is therefore:"]
    for clock in sorted(used_pins):
        for pin, (early, late) in sorted(used_pins[clock].items()):
            out.append(f"#   {clock}: {number(late)} ps late (max delays), {number(early)} ps early (min delays),")
            out.append(f"#     at {pin}")
    out += ["# Another corner has another latency: use the file of the corner timed.", ""]
    out += [design, ""]

    out += ["# " + "=" * 78, "# Clocks", "# " + "=" * 78, ""] + clocks + [""]

    out += ["# " + "=" * 78, "# Mode", "# " + "=" * 78, ""]
    for command, reason in mode_lines:
        out += [f"# {reason}", command]
    out.append("")

    out += ["# " + "=" * 78, "# Drivers and loads", "# " + "=" * 78, ""]
    for flags, ports in sorted(drivers.items()):
        out.append(f"set_driving_cell {flags} \\\n  {port_list(ports, '    ')}")
    for flags, ports in sorted(loads.items()):
        out.append(f"set_load {flags} \\\n  {port_list(ports, '    ')}")
    out.append("")

    out += ["# " + "=" * 78, "# On-chip variation", "# " + "=" * 78, "",
            "# 5% each way, and 10% on the SRAMs, which have a typical view only"] + derates + [""]

    out += ["# " + "=" * 78, "# Port delays", "# " + "=" * 78, ""]
    for key in sorted(delays, key=lambda k: (k[0], k[1], k[4], k[2])):
        verb, clock, side, plain, budget, latency = key
        sign = "+" if verb == "set_input_delay" else "-"
        out.append(f"# budget {budget} {sign} latency {latency}")
        out.append(f"{verb} {plain} -clock {clock} {side} -add_delay \\\n  {port_list(delays[key], '    ')}")
    out.append("")

    out += ["# " + "=" * 78, "# Exceptions", "# " + "=" * 78, "",
            "# The Liberty timing models leave out the exceptions that name -to, the",
            "# bounds and hold false paths between the clocks: the parent carries those.", ""]
    for command, reason in exceptions:
        out += [f"# {reason}", command]
    out.append("")

    with open(options.out, "w") as handle:
        handle.write("\n".join(out))
    count = sum(len(ports) for ports in delays.values())
    print(f"{options.out}: {count} port delays in {len(delays)} groups, {len(exceptions)} exceptions, "
          f"{len(mode_lines)} case settings")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--written", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        convert(options)
    except (Failure, OSError) as error:
        print(f"handoff_sdc.py: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
