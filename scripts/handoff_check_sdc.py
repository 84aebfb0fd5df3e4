#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_check_sdc.py    Hand-off SDC against the signed-off SDC
# ------------------------------------------------------------------------------
"""For each mode and corner, times the block twice, each time in a fresh
session of flow/handoff_slack.tcl with the corner's Liberty and the hand-off
SPEF: the hand-off netlist with the hand-off SDC in OpenSTA, as the
integrator has them, and, as the reference, the routed DEF with the
signed-off SDC and the clock tree taken as built in OpenROAD, as the power
and skew checks read it (the signed-off SDC leaves the macros out of the
tree's mean arrival only where the session has the database). It fails
when a session prints an unmatched object (STA-0349, 0363, 0366, 0471 or any
'not found'), crashes or leaves a line unparsed, when the two sessions give
different path groups, or when a worst setup or hold slack of a group differs
by more than the tolerance. The figures of the database session that wrote
the hand-off SDC (flow/handoff_sdc.tcl, on the DEF) are compared alike, when
given.

usage: handoff_check_sdc.py --netlist V --def DEF --lefs LEF,LEF.. --spef SPEF --corner ss=LIB,LIB.. [--corner ff=..]
         --mode func=SIGNED.sdc [--mode shift=..] --handoff 'DIR/orpharion_sga_{mode}_{corner}.sdc'
         [--database 'DIR/sdc_{mode}_{corner}.txt'] [--tolerance 2] [--jobs 4] [--sta sta] [--openroad openroad]
         --script flow/handoff_slack.tcl --out DIR
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

NAME = "handoff_sdc"
UNMATCHED = re.compile(r"(STA-0?(349|363|366|471)\b|\b(Warning|Error):? 0?(349|363|366|471)\b|not found)",
                       re.IGNORECASE)
SLACK = re.compile(r"^SLACK (setup|hold) (\S+) (-?\d+(?:\.\d+)?)$")


class Failure(Exception):
    pass


def session(options, corner, libs, sdc, reference, log):
    """Runs one session; returns (slacks, problems)."""
    env = {key: value for key, value in os.environ.items() if key != "LAYOUT_SHIFT_PATHS"}
    env.update({"LIBS": " ".join(libs), "SPEF": options.spef, "SDC": sdc})
    if reference:
        env.update({"CLOCK_TREE_BUILT": "1", "DEF": options.def_path, "LEFS": " ".join(options.lefs.split(","))})
        command = [options.openroad, "-exit", "-no_init", "-no_splash", "-threads", "1", options.script]
    else:
        env["NETLIST"] = options.netlist
        command = [options.sta, "-no_init", "-exit", options.script]
    try:
        done = subprocess.run(command, env=env,
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=options.timeout)
        output, status = done.stdout, done.returncode
    except subprocess.TimeoutExpired:
        output, status = "", "timeout"
    with open(log, "w") as handle:
        handle.write(output)
    problems = []
    label = f"{os.path.basename(sdc)} at {corner}"
    unmatched = [line.strip() for line in output.splitlines() if UNMATCHED.search(line)]
    if unmatched:
        problems.append(f"{label}: {len(unmatched)} unmatched: {unmatched[0]}")
        for line in unmatched[:10]:
            print(f"UNMATCHED {corner} {os.path.basename(sdc)}: {line}")
    errors = [line.strip() for line in output.splitlines() if line.startswith("SESSION ERROR")]
    if status != 0 or errors or "SESSION DONE" not in output.splitlines():
        problems.append(f"{label}: session failed (exit {status}{', ' + errors[0] if errors else ''}; log {log})")
    slacks = {}
    for line in output.splitlines():
        if line.startswith("SLACK"):
            match = SLACK.match(line.strip())
            if match is None:
                problems.append(f"{label}: unparsed line '{line.strip()}'")
                continue
            slacks[(match.group(1), match.group(2))] = float(match.group(3))
    if not slacks and not problems:
        problems.append(f"{label}: no slack reported")
    return slacks, problems


def database_figures(path):
    slacks = {}
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    with open(path) as handle:
        for line in handle:
            if line.startswith("slack"):
                fields = line.split()
                if len(fields) != 4:
                    raise Failure(f"{path}: unparsed line '{line.rstrip()}'")
                try:
                    slacks[(fields[1], fields[2])] = float(fields[3])
                except ValueError:
                    raise Failure(f"{path}: unparsed line '{line.rstrip()}'")
    if not slacks:
        raise Failure(f"{path} holds no slack")
    return slacks


def check(options):
    corners = {}
    for entry in options.corner:
        name, _, libs = entry.partition("=")
        corners[name] = [lib for lib in libs.split(",") if lib]
    modes = dict(entry.partition("=")[::2] for entry in options.mode)
    inputs = [options.netlist, options.def_path, options.spef, options.script] + options.lefs.split(",") \
        + list(modes.values()) \
        + [lib for libs in corners.values() for lib in libs]
    cases = [(mode, corner) for mode in modes for corner in corners]
    for mode, corner in cases:
        inputs.append(options.handoff.format(mode=mode, corner=corner))
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise Failure(f"missing input {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    os.makedirs(options.out, exist_ok=True)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for mode, corner in cases:
            for role, sdc, reference in (("handoff", options.handoff.format(mode=mode, corner=corner), False),
                                         ("reference", modes[mode], True)):
                log = os.path.join(options.out, f"{role}_{mode}_{corner}.log")
                jobs[(mode, corner, role)] = pool.submit(session, options, corner, corners[corner], sdc,
                                                         reference, log)
    problems = []
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'group':<11} {'hand-off':>10} {'reference':>10} "
          f"{'database':>10} {'diff':>7}")
    for mode, corner in cases:
        handoff, handoff_problems = jobs[(mode, corner, "handoff")].result()
        reference, reference_problems = jobs[(mode, corner, "reference")].result()
        problems += handoff_problems + reference_problems
        database = {}
        if options.database:
            database = database_figures(options.database.format(mode=mode, corner=corner))
        if handoff_problems or reference_problems:
            continue
        if set(handoff) != set(reference):
            problems.append(f"{mode} at {corner}: path groups {sorted(handoff)} against the reference's "
                            f"{sorted(reference)}")
            continue
        for key in sorted(reference):
            check_name, group = key
            ours, theirs = handoff[key], reference[key]
            own = database.get(key)
            diff = ours - theirs
            print(f"{mode:<6} {corner:<6} {check_name:<6} {group:<11} {ours:10.3f} {theirs:10.3f} "
                  f"{own if own is not None else float('nan'):10.3f} {diff:+7.3f}")
            print(f"FIGURE sdc_{mode}_{corner}_{check_name}_{group}_ps {ours:.3f}")
            if abs(diff) > options.tolerance:
                problems.append(f"{mode} {check_name} slack of {group} at {corner} is {ours:.3f} ps with the "
                                f"hand-off SDC against {theirs:.3f} ps signed off (tolerance {options.tolerance:g} ps)")
            if options.database:
                if own is None:
                    problems.append(f"{mode} at {corner}: the database session gives no {check_name} slack of {group}")
                elif abs(own - theirs) > options.tolerance:
                    problems.append(f"{mode} {check_name} slack of {group} at {corner}: {theirs:.3f} ps from the "
                                    f"netlist against {own:.3f} ps from the database (tolerance {options.tolerance:g} ps)")
    return "; ".join(problems) if problems else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the reference sessions")
    parser.add_argument("--lefs", required=True, help="technology, cell and macro LEFs, comma-separated")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--handoff", required=True, help="path with {mode} and {corner}")
    parser.add_argument("--database", help="figures of the generating session, path with {mode} and {corner}")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps (default 2)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        problem = check(options)
    except (Failure, OSError) as error:
        problem = f"{error}"
    print(f"FIGURE sdc_tolerance_ps {options.tolerance:g}")
    if problem:
        print(f"CHECK FAIL {NAME}: {problem}")
        sys.exit(1)
    print(f"CHECK PASS {NAME}")


if __name__ == "__main__":
    main()
