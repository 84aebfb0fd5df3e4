#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# run_checks.py    Each sign-off check on its good and bad inputs
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TESTS = "tests/checks"
CHECKS = "signoff/checks"


def arguments():
    parser = argparse.ArgumentParser(
        description="Runs every check on the small inputs in tests/checks and compares each verdict, "
                    "and each failure's reason, with the expected one. Needs FLOW_HOME, SIM and "
                    "openroad on PATH.",
        usage="SIM='...' run_checks.py [--out DIR] [--only NAME]")
    parser.add_argument("--out", default="build/checks/tests", help="scratch folder (default build/checks/tests)")
    parser.add_argument("--only", help="run the cases of one check")
    return parser.parse_args()


def cases(kit, out):
    nldm = f"{kit}/lib/NLDM"
    lef = f"{kit}/lef"
    cells = f"{kit}/verilog/stdcell"
    python = [sys.executable]
    liberty = ["--liberty", f"{nldm}/asap7sc7p5t_*_*VT_SS_nldm_2*"]
    lefs = ["--lef", f"{lef}/asap7sc7p5t_28_*_1x_220121a.lef", "--lef", f"{lef}/fakeram*_256x*.lef"]
    tiny = {
        "DEF": f"{TESTS}/core_skew/good_skew.def",
        "LEFS": f"{lef}/asap7_tech_1x_201209.lef {lef}/asap7sc7p5t_28_L_1x_220121a.lef {lef}/fakeram_256x128.lef",
        "SDC": f"{TESTS}/core_skew/tiny.sdc",
    }
    corners = {
        "CORNERS": "ss ff",
        "LIBS_ss": f"{nldm}/asap7sc7p5t_*_LVT_SS_nldm_2* {nldm}/fakeram_256x128.lib",
        "LIBS_ff": f"{nldm}/asap7sc7p5t_*_LVT_FF_nldm_2* {nldm}/fakeram_256x128.lib",
        "SPEF_ss": f"{TESTS}/core_skew/tiny.spef",
        "SPEF_ff": f"{TESTS}/core_skew/tiny.spef",
    }
    openroad = ["openroad", "-exit", "-no_init", "-no_splash"]

    # Gated flops
    for name, verdict, reason in (("good_gated", "pass", None), ("bad_ungated", "fail", "70.00% of 10 flops"),
                                  ("good_spare", "pass", None), ("bad_tied_clock", "fail", "81.82% of 11 flops")):
        yield ("gated_flops", name, verdict, reason, {},
               python + [f"{CHECKS}/gated_flops.py", "--top", "tiny", "--netlist",
                         f"{TESTS}/gated_flops/{name}.v"] + liberty)

    # SLVT share
    for name, verdict, reason in (("good_slvt", "pass", None), ("bad_slvt", "fail", "30.00% of 10 standard cells")):
        yield ("slvt_share", name, verdict, reason, {},
               python + [f"{CHECKS}/slvt_share.py", "--def", f"{TESTS}/slvt_share/{name}.def"])

    # Utilization over the L
    for name, verdict, reason in (("good_l", "pass", None),
                                  ("bad_notch_cell", "fail", "instances in the notch: 1 (u_stray)"),
                                  ("bad_notch_row", "fail", "rows reaching into the notch")):
        yield ("l_utilization", name, verdict, reason, {},
               python + [f"{CHECKS}/l_utilization.py", "--def", f"{TESTS}/l_utilization/{name}.def"] + lefs)
    for name, source, verdict, reason in (("good_l_nw", "good_l_nw", "pass", None),
                                          ("bad_notch_cell_nw", "bad_notch_cell_nw", "fail",
                                           "instances in the notch: 1 (u_stray)"),
                                          ("bad_wrong_corner", "good_l", "fail", "rows reaching into the notch")):
        yield ("l_utilization", name, verdict, reason, {},
               python + [f"{CHECKS}/l_utilization.py", "--def", f"{TESTS}/l_utilization/{source}.def",
                         "--corner", "nw"] + lefs)

    # Core skew
    for name, verdict, reason in (("good_skew", "pass", None), ("bad_skew", "fail", "skew of core_clk at ss")):
        yield ("core_skew", name, verdict, reason, {**tiny, **corners, "DEF": f"{TESTS}/core_skew/{name}.def"},
               openroad + [f"{CHECKS}/core_skew.tcl"])

    # Scan shift
    for name, verdict, reason in (("good_chains", "pass", None),
                                  ("bad_broken_link", "fail", "chain 0 is broken after f1"),
                                  ("bad_blocked_clock", "fail", "chain 0 differs at bit 0"),
                                  ("good_spare", "pass", None),
                                  ("bad_tied_clock", "fail", "scan flops in no chain: 1 (f9)")):
        yield ("scan_shift", name, verdict, reason, {},
               python + [f"{CHECKS}/scan_shift.py", "--top", "tiny_scan", "--netlist",
                         f"{TESTS}/scan_shift/{name}.v", "--cells", cells, "--out", f"{out}/scan_shift/{name}",
                         "--core-chains", "2", "--fabric-chains", "1", "--pattern-bits", "24"] + liberty)

    # Unknown outputs after reset
    for name, verdict, reason in (("good_reset", "pass", None), ("bad_reset", "fail", "irq is unknown")):
        yield ("xprop_reset", name, verdict, reason, {},
               python + [f"{CHECKS}/xprop_reset.py", "--top", "tiny_reset", "--source",
                         f"{TESTS}/xprop_reset/{name}.v", "--cells", cells, "--out", f"{out}/xprop_reset/{name}"])

    # Power window of an activity file
    for name, verdict, reason, window in (("good_window", "pass", None, ("58.8", "176.4")),
                                          ("bad_past_end", "fail", "before the window's end", ("200", "300"))):
        yield ("vcd_window", name, verdict, reason, {},
               python + [f"{CHECKS}/vcd_window.py", "--vcd", f"{TESTS}/power_ratio/full.vcd",
                         "--from-ns", window[0], "--to-ns", window[1], "--out", f"{out}/vcd_window/{name}.vcd"])

    # Power of three runs, then their ratios
    for run in ("full", "idle", "near"):
        yield ("power_ratio", f"report_{run}", "pass", None,
               {**tiny, "RUN": f"tiny_{run}", "ACTIVITY": f"{TESTS}/power_ratio/{run}.vcd", "SCOPE": "tb/dut",
                "LIBS": f"{nldm}/asap7sc7p5t_*_LVT_TT_nldm_2* {nldm}/fakeram_256x128.lib",
                "SPEF": f"{TESTS}/core_skew/tiny.spef", "REPORT": f"{out}/power_ratio/{run}.rpt"},
               openroad + [f"{CHECKS}/power_report.tcl"])
    yield ("power_ratio", "bad_tiny_runs", "fail", "idle run tiny_idle draws",
           {}, python + [f"{CHECKS}/power_ratio.py", "--full", f"{out}/power_ratio/full.rpt",
                         "--idle", f"{out}/power_ratio/idle.rpt", "--near", f"{out}/power_ratio/near.rpt"])
    yield ("power_ratio", "good_reports", "pass", None,
           {}, python + [f"{CHECKS}/power_ratio.py", "--full", f"{TESTS}/power_ratio/good_full.rpt",
                         "--idle", f"{TESTS}/power_ratio/good_idle.rpt",
                         "--near", f"{TESTS}/power_ratio/good_near.rpt"])


def main():
    options = arguments()
    if not os.environ.get("FLOW_HOME"):
        print("FLOW_HOME is not set")
        return 2
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    os.makedirs(os.path.join(ROOT, options.out), exist_ok=True)
    unexpected = 0
    count = 0
    for check, name, verdict, reason, env, command in cases(kit, options.out):
        if options.only and check != options.only:
            continue
        count += 1
        log = os.path.join(ROOT, options.out, f"{check}.{name}.log")
        result = subprocess.run(command, cwd=ROOT, env={**os.environ, **env}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, errors="replace")
        with open(log, "w") as handle:
            handle.write(result.stdout)
        lines = re.findall(rf"^CHECK (PASS|FAIL) \w+(?:: (.*))?$", result.stdout, flags=re.M)
        got = lines[-1][0].lower() if lines else "none"
        why = lines[-1][1] if lines else ""
        good = got == verdict and (result.returncode == 0) == (verdict == "pass")
        if good and reason is not None and reason not in why:
            good = False
        unexpected += not good
        mark = "ok " if good else "BAD"
        print(f"{mark} {check:<14} {name:<18} {got:<5} {why[:90]}")
    print(f"{count - unexpected} of {count} cases as expected")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
