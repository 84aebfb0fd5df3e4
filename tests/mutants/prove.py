#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prove.py    Sequential proof of a changed design against the RTL
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))

# Modules read as black boxes. Clock gates become enables of the flops behind
# them. The others are cut from both copies: their outputs are free inputs that
# the copies share, and their inputs are compared at every edge.
CUT_TOP = ["sga_icg", "sga_ram_state", "sga_ram_weight", "sga_regs"]
CUT_ENGINE = ["sga_icg"]

# Each change is a text edit of one RTL file. The mutant numbers are those of
# the last sign-off's mutation check.
CHANGES = {
    # Mutant 91 in two steps: the left engine raises its result valid only
    # after res_next or its own valid, and with that rule on the cut left
    # engine the up engine meets the sequencer, the state unit and the merge
    # with the other engines and the weight rows cut
    "91-left": {
        "what": "left engine's res_valid forced to follow res_next or res_valid",
        "top": "sga_dir_left",
        "file": "rtl/sga_dir_left.sv",
        "edits": [("module sga_dir_left\n", "module sga_dir_left_inner\n")],
        "outer": ("sga_dir_left", "sga_dir_left_inner", "next"),
    },
    "91-up": {
        "what": "u_dir_up.u_core.b_valid stuck at 1, the other engines cut, the left one under its rule",
        "top": "orpharion_sga",
        "file": "rtl/sga_dir_core.sv",
        "edits": [
            ("  logic                b_valid;\n",
             "  logic                b_valid_q;\n  logic                b_valid;\n\n"
             "  assign b_valid = (MISS_BIT == 2) | b_valid_q;\n"),
            ("      b_valid       <= 1'b0;\n", "      b_valid_q     <= 1'b0;\n"),
            ("      b_valid       <= iss_valid;\n", "      b_valid_q     <= iss_valid;\n"),
        ],
        "qualify": ["disp_first=disp_valid", "disp_frame=disp_valid", "disp_near=disp_valid",
                    "disp_data=disp_valid"],
        "cut": ["sga_wrow"],
        "cut_instances": [
            ("rtl/orpharion_sga.sv", "sga_dir_left", "next",
             "  sga_dir_left #(\n    .LANES (LANES)\n  ) u_dir_left (\n"),
            ("rtl/orpharion_sga.sv", "sga_dir_upper", None,
             "  sga_dir_upper #(\n    .LANES (LANES),\n    .DIR   (1)\n  ) u_dir_upleft (\n"),
            ("rtl/orpharion_sga.sv", "sga_dir_upper", None,
             "  sga_dir_upper #(\n    .LANES (LANES),\n    .DIR   (3)\n  ) u_dir_upright (\n"),
        ],
    },
    "101": {
        "what": "reset term of the enable of u_dir_left.u_gate_store stuck at 0",
        "top": "sga_dir_left",
        "file": "rtl/sga_dir_left.sv",
        "old": "    .en      (~rst_logic_n | res_valid | (|gm_load)),\n",
        "new": "    .en      (res_valid | (|gm_load)),\n",
    },
    # Mutant 4 in two steps: iss_active[1] is set whenever iss_valid is, and
    # under that rule the left engine's core is unchanged
    "4-issue": {
        "what": "iss_active[1] set whenever iss_valid is",
        "top": "sga_seq",
        "file": "rtl/sga_seq.sv",
        "edits": [
            ("    iss_active    <= active_select;\n", "    iss_active_q  <= active_select;\n"),
            ("  always_ff @(posedge issue_clk) begin\n",
             "  logic [LANES-1:0] iss_active_q;\n\n"
             "  assign iss_active = iss_active_q | (LANES'(iss_valid) << 1);\n\n"
             "  always_ff @(posedge issue_clk) begin\n"),
        ],
    },
    "4-core": {
        "what": "l1_active[1] stuck at 1 in a core whose valid groups have lane 1 active",
        "top": "sga_dir_core_rule",
        "wrap": "sga_dir_core",
        "rule": "lane1",
        "file": "rtl/sga_dir_core.sv",
        "old": "    l2_active <= l1_active;\n",
        "new": "    l2_active <= l1_active | (LANES'(MISS_BIT == 0) << 1);\n",
    },
    # Mutant 108 in two steps: the engine enable covers the engines' busy
    # pipeline, and an engine whose enable covers it may have its unit gate
    # open at every edge
    "108-seq": {
        "what": "engine_en covers the engines' busy pipeline",
        "top": "sga_seq",
        "file": "rtl/sga_seq.sv",
        "edits": [
            ("    engine_en <= ~rst_logic_n | go | sel_valid",
             "    engine_en_q <= ~rst_logic_n | go | sel_valid"),
            ("  // The engines' last flops change 7 edges after the last group leaves the\n",
             "  logic       engine_en_q;\n  logic [4:0] engine_busy;\n  logic       engine_need;\n\n"
             "  assign engine_need = iss_valid | (|engine_busy);\n"
             "  assign engine_en   = engine_en_q | engine_need;\n\n"
             "  always_ff @(posedge clk) begin\n    if (engine_en) begin\n      if (!rst_logic_n) begin\n"
             "        engine_busy <= '0;\n      end else begin\n"
             "        engine_busy <= {engine_busy[3:0], iss_valid};\n      end\n    end\n  end\n\n"
             "  // The engines' last flops change 7 edges after the last group leaves the\n"),
        ],
    },
    "108-left": {
        "what": "left engine's unit gate always open, its enable covering the busy pipeline",
        "top": "sga_dir_left_rule",
        "wrap": "sga_dir_left",
        "rule": "busy",
        "file": "rtl/sga_dir_left.sv",
        "old": "    .en      (unit_en | ~rst_logic_n),\n",
        "new": "    .en      (1'b1),\n",
    },
    **{f"108-upper{direction}": {
        "what": f"upper engine {direction}'s unit gate always open, its enable covering the busy pipeline",
        "top": "sga_dir_upper_rule",
        "wrap": "sga_dir_upper",
        "rule": "busy",
        "parameters": {"DIR": direction},
        "file": "rtl/sga_dir_upper.sv",
        "old": "    .en      (unit_en | ~rst_logic_n),\n",
        "new": "    .en      (1'b1),\n",
    } for direction in (1, 2, 3)},
    # Changes that the testbench catches, on which the proof must fail
    "16": {
        "what": "bit 7 of lane 5 stuck at 1 in the left engine's group maximum",
        "top": "sga_dir_left",
        "file": "rtl/sga_dir_left.sv",
        "old": "      lane_value[k] = res_active[k] ? res_data[8*k +: 8] : 8'd0;\n",
        "new": "      lane_value[k] = res_active[k] ? (res_data[8*k +: 8] | ((k == 5) ? 8'h80 : 8'h00)) : 8'd0;\n",
    },
    "19": {
        "what": "test_mode stuck at 0 at the core reset bypass",
        "top": "orpharion_sga",
        "file": "rtl/sga_test_and.sv",
        "old": "    .A (test_mode),\n",
        "new": "    .A (1'b0),\n",
    },
}


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode


def blackbox(path, module):
    """The port list of a module as a black box."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module {module}\b", text, re.M)
    if not start:
        sys.exit(f"prove: {path} has no module {module}")
    end = text.index(");", start.start()) + 2
    return "(* blackbox *)\n" + text[start.start():end] + "\nendmodule\n"


# The engines' pipeline as the unit gate sees it: one bit for each of the
# broadcast, L0, L1, L2 and result stages, moved on at every edge of the gate
BUSY_MONITOR = """
  logic [4:0] busy;
  logic       need;

  assign need = iss_valid | (|busy);

  always_ff @(posedge clk) begin
    if (unit_en | need) begin
      if (!rst_logic_n) begin
        busy <= '0;
      end else begin
        busy <= {busy[3:0], iss_valid};
      end
    end
  end
"""

# Rules that a wrapper of the same ports puts on the module's inputs
RULES = {
    "lane1": ("", ".iss_active (iss_active | (LANES'(iss_valid) << 1))"),
    "busy":  (BUSY_MONITOR, ".unit_en (unit_en | need)"),
}


def rule_wrapper(path, module, rule):
    """A module of the same ports that applies a rule to the inputs of the module."""
    header = blackbox(path, module).split("\n", 1)[1].rsplit("endmodule", 1)[0]
    header = re.sub(rf"^module {module}\b", f"module {module}_rule", header)
    parameters = re.findall(r"^\s*parameter\s+int\s+(\w+)", header, re.M)
    passed = ", ".join(f".{name}({name})" for name in parameters)
    body, connection = RULES[rule]
    return (header + "\n" + body + f"\n  {module} #({passed}) u_rule (\n"
            f"    {connection},\n    .*\n  );\n\nendmodule\n")


# Rules that a wrapper of the same ports puts on the module's outputs. The
# left engine's result valid rises only after res_next or holds.
OUTPUT_RULES = {
    "next": ("res_valid", "rule_valid", """
  logic rule_valid;
  logic valid_seen;

  always_ff @(posedge clk) begin
    valid_seen <= res_next | res_valid;
  end

  assign res_valid = rule_valid & valid_seen;
"""),
}


def output_wrapper(path, module, name, inner, rule):
    """A module of the same ports that applies a rule to the outputs of the module."""
    header = blackbox(path, module).split("\n", 1)[1].rsplit("endmodule", 1)[0]
    header = re.sub(rf"^module {module}\b", f"module {name}", header)
    parameters = re.findall(r"^\s*parameter\s+int\s+(\w+)", header, re.M)
    passed = ", ".join(f".{parameter}({parameter})" for parameter in parameters)
    port, net, body = OUTPUT_RULES[rule]
    return (header + "\n" + body + f"\n  {inner} #({passed}) u_rule (\n"
            f"    .{port} ({net}),\n    .*\n  );\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl", help="folder read in place of rtl/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--budget", type=int, default=1800, help="seconds for the proof engine")
    arguments = parser.parse_args()

    change = CHANGES[arguments.change]
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.design) as handle:
        files = json.load(handle)["files"]

    # Every path under rtl/, in the design and in the change, is read from
    # the chosen RTL folder
    def relocate(path):
        return os.path.join(arguments.rtl, path[len("rtl/"):]) if path.startswith("rtl/") else path

    files = [relocate(path) for path in files]
    change = dict(change, file=relocate(change["file"]),
                  cut_instances=[(relocate(path), *rest) for path, *rest in change.get("cut_instances", [])])

    # Cut modules become black boxes, and the kit cell of the reset bypass
    # an AND
    cut = CUT_TOP if change["top"] == "orpharion_sga" else CUT_ENGINE
    boxes = os.path.join(arguments.out, "boxes.sv")
    with open(boxes, "w") as handle:
        for module in cut:
            source = next(path for path in files if os.path.basename(path) == module + ".sv")
            handle.write(blackbox(source, module))
        handle.write("module AND2x2_ASAP7_75t_L (input logic A, input logic B, output logic Y);\n"
                     "  assign Y = A & B;\nendmodule\n")
        if "wrap" in change:
            source = next(path for path in files if os.path.basename(path) == change["wrap"] + ".sv")
            handle.write(rule_wrapper(source, change["wrap"], change["rule"]))
    cut = cut + change.get("cut", [])
    for module in change.get("cut", []):
        source = next(path for path in files if os.path.basename(path) == module + ".sv")
        with open(boxes, "a") as handle:
            handle.write(blackbox(source, module))
    kept = [path for path in files if os.path.basename(path)[:-3] not in cut]

    # Single instances cut by giving them a black box of another name in both
    # designs, some under a wrapper that puts a rule on their outputs
    contexts = {}
    for path, module, rule, text in change.get("cut_instances", []):
        source = next(name for name in files if os.path.basename(name) == module + ".sv")
        if module + "_cut" not in cut:
            with open(boxes, "a") as handle:
                handle.write(blackbox(source, module).replace(f"module {module}", f"module {module}_cut", 1))
            cut.append(module + "_cut")
        replacement = module + "_cut"
        if rule is not None:
            replacement = f"{module}_{rule}"
            with open(boxes, "a") as handle:
                handle.write(output_wrapper(source, module, replacement, module + "_cut", rule))
        if path not in contexts:
            with open(path) as handle:
                contexts[path] = handle.read()
        if contexts[path].count(text) != 1:
            sys.exit(f"prove: the instance to cut is not found once in {path}")
        contexts[path] = contexts[path].replace(text, text.replace(module, replacement, 1))
    for path, text in contexts.items():
        copy = os.path.join(arguments.out, "context_" + os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        kept = [copy if name == path else name for name in kept]

    # Changed copy of the one file
    with open(change["file"]) as handle:
        text = handle.read()
    edits = change.get("edits", [(change.get("old"), change.get("new"))])
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"prove: the text to change is not found once in {change['file']}: {old.strip()}")
        text = text.replace(old, new)
    if "outer" in change:
        name, inner, rule = change["outer"]
        text += "\n" + output_wrapper(change["file"], name, name, inner, rule)
    changed = os.path.join(arguments.out, os.path.basename(change["file"]))
    with open(changed, "w") as handle:
        handle.write(text)

    # Flat netlists of both, assertions removed as in the mutation check
    for name, sources in (("gold", kept), ("gate", [changed if path == change["file"] else path for path in kept])):
        overrides = " ".join(f"-G {parameter}={value}" for parameter, value in change.get("parameters", {}).items())
        script = (f"read_slang --top {change['top']} {overrides} {boxes} {' '.join(sources)}; proc; chformal -remove; "
                  f"flatten; opt_clean; write_json {arguments.out}/{name}.json")
        if run(["yosys", "-q", "-p", script], f"{arguments.out}/{name}.log") != 0:
            sys.exit(f"prove: {name} netlist failed, see {arguments.out}/{name}.log")

    command = [sys.executable, os.path.join(HERE, "miter.py"), "--gold", f"{arguments.out}/gold.json",
               "--gate", f"{arguments.out}/gate.json", "--top", change["top"], "--clock", "clk",
               "--hold", "scan_en=0", "-o", f"{arguments.out}/miter.json"]
    for module in cut:
        if module != "sga_icg":
            command += ["--cut", module]
    for entry in change.get("qualify", []):
        command += ["--qualify", entry]
    if run(command, f"{arguments.out}/miter.log") != 0:
        sys.exit(f"prove: miter failed, see {arguments.out}/miter.log")

    # Every flop starts at 0, and an x constant reads as 0 in both copies
    script = (f"read_json {arguments.out}/miter.json; hierarchy -top miter; setundef -undriven -zero; "
              f"setundef -zero; setundef -init -zero; opt -fast; techmap; setundef -zero; opt -fast; dffunmap; "
              f"aigmap; opt_clean; stat; write_aiger -zinit {arguments.out}/miter.aig")
    if run(["yosys", "-q", "-l", f"{arguments.out}/aiger.log", "-p", script], f"{arguments.out}/aiger.out") != 0:
        sys.exit(f"prove: AIGER export failed, see {arguments.out}/aiger.log")

    start = time.time()
    log = f"{arguments.out}/abc.log"
    try:
        run(["yosys-abc", "-c", f"read_aiger {arguments.out}/miter.aig; print_stats; dprove -v"], log,
            timeout=arguments.budget)
    except subprocess.TimeoutExpired:
        print(f"PROOF UNDECIDED {arguments.change}: no verdict after {arguments.budget} s")
        return 2
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    size = f"{stats.group(3)} flops, {stats.group(4)} AND nodes" if stats else "size unknown"
    if "Networks are equivalent" in text:
        print(f"PROOF EQUIVALENT {arguments.change}: {change['what']} ({size}, {seconds:.0f} s)")
        return 0
    if re.search(r"NOT EQUIVALENT|Output \d+ of miter .* was asserted", text):
        frame = re.search(r"in frame (\d+)", text)
        print(f"PROOF DIFFERENT {arguments.change}: {change['what']} "
              f"(an output differs{' in frame ' + frame.group(1) if frame else ''}, {seconds:.0f} s)")
        return 1
    print(f"PROOF UNDECIDED {arguments.change}: {change['what']} ({size}, {seconds:.0f} s)")
    return 2


if __name__ == "__main__":
    sys.exit(main())
