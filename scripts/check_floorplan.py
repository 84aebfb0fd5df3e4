# ------------------------------------------------------------------------------
# check_floorplan.py    Placed design held to the floorplan and scan targets
# ------------------------------------------------------------------------------
# openroad -python -exit -no_init scripts/check_floorplan.py --def PLACED.def
#   --config flow/config.mk [--chains 15,1] [--notch ne|nw]

import argparse
import glob
import os
import re
import sys

import odb
import openroad

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef",
        "lef/asap7sc7p5t_28_L_1x_220121a.lef",
        "lef/asap7sc7p5t_28_R_1x_220121a.lef",
        "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
        "lef/fakeram_256x128.lef",
        "lef/fakeram7_256x256.lef"]

NORTH_ROW = ["u_wrow.u_ram.u_macro",
             "u_state.u_ram_ul0.u_macro", "u_state.u_ram_ul1.u_macro", "u_state.u_ram_ul2.u_macro",
             "u_state.u_ram_up0.u_macro", "u_state.u_ram_up1.u_macro", "u_state.u_ram_up2.u_macro"]
FOOT_ROW = ["u_state.u_ram_ur0.u_macro", "u_state.u_ram_ur1.u_macro", "u_state.u_ram_ur2.u_macro"]
WEIGHT_CHANNEL = 16.0
STATE_CHANNEL = 12.0
WEST_PORTS = re.compile(r"^(clk|rst_n|cost_.*|weight_.*)$")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
RAIL_LAYERS = ["M1", "M2"]
UNSCANNED = re.compile(r"^u_rst_(core|fab)\.stage[12]_n")

results = []


def report(ok, name, detail):
    results.append(ok)
    print("%s  %-22s %s" % ("PASS" if ok else "FAIL", name, detail))


def read_config(path):
    # The stage settings files beside config.mk hold the later stages' values
    values = {}
    folder = os.path.dirname(os.path.abspath(path))
    paths = [path] + sorted(glob.glob(os.path.join(folder, "*.mk")))
    for name in paths:
        with open(name) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    values.setdefault(match.group(1), match.group(2))
    return values


def overlaps(box, x0, y0, x1, y1):
    return box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1


# ==============================================================================
# Design
# ==============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--chains", default="15,1", help="core and fabric chain counts")
parser.add_argument("--utilization", type=float, default=52.0)
parser.add_argument("--tolerance", type=float, default=3.0)
parser.add_argument("--notch", choices=("ne", "nw"), default="ne", help="corner of the notch")
args = parser.parse_args()

tech = openroad.Tech()
for lef in LEFS:
    tech.readLef(os.path.join(PLATFORM, lef))
design = openroad.Design(tech)
design.readDef(args.def_file)
block = design.getBlock()
config = read_config(args.config)

dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
width = die.dx() / dbu
height = die.dy() / dbu


def um(value):
    return value / dbu


# ==============================================================================
# Outline
# ==============================================================================

aspect = width / height
report(abs(aspect - 1.6) < 0.01 and abs(width - float(config["DIE_WIDTH"])) < 0.001
       and abs(height - float(config["DIE_HEIGHT"])) < 0.001,
       "outline", "die %.3f x %.3f um, %.4f:1, config %s x %s"
       % (width, height, aspect, config["DIE_WIDTH"], config["DIE_HEIGHT"]))

# The notch's inner corner is snapped onto the site and row grid, so the
# notch may be up to one site or row larger than the nominal third and half
site = block.getRows()[0].getSite()
notch_y = die.yMin() + die.dy() // 2
notch_y = core.yMin() + ((notch_y - core.yMin()) // site.getHeight()) * site.getHeight()
if args.notch == "ne":
    notch_x = die.xMin() + 2 * die.dx() // 3
    notch_x = core.xMin() + ((notch_x - core.xMin()) // site.getWidth()) * site.getWidth()
    notch = (notch_x, notch_y, die.xMax(), die.yMax())
else:
    notch_x = die.xMin() + (die.dx() + 2) // 3
    notch_x = core.xMin() + -(-(notch_x - core.xMin()) // site.getWidth()) * site.getWidth()
    notch = (die.xMin(), notch_y, notch_x, die.yMax())
l_area = (die.dx() * die.dy() - (notch[2] - notch[0]) * (notch[3] - notch[1])) / dbu / dbu

# ==============================================================================
# Utilization over the L
# ==============================================================================

cell_area = 0.0
macro_area = 0.0
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
        macros.append(inst)
    else:
        cell_area += area
        cells.append(inst)
utilization = 100.0 * (cell_area + macro_area) / l_area
report(abs(utilization - args.utilization) <= args.tolerance, "utilization",
       "%.1f%% of the L (%.0f um2): cells and taps %.0f um2, macros %.0f um2, target %.0f%% +- %.0f"
       % (utilization, l_area, cell_area, macro_area, args.utilization, args.tolerance))

# ==============================================================================
# Notch
# ==============================================================================

rows_in = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *notch)]
report(not rows_in, "notch rows", "%d rows reach into the notch %s" % (len(rows_in), rows_in[:3]))

cells_in = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), *notch)]
report(not cells_in, "notch cells", "%d cells or macros in the notch %s" % (len(cells_in), cells_in[:3]))

pins_in = []
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if overlaps(box, *notch):
                pins_in.append(bterm.getName())
report(not pins_in, "notch pins", "%d pins in the notch %s" % (len(pins_in), sorted(set(pins_in))[:3]))

shapes_in = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if overlaps(box, *notch):
                shapes_in.append(net.getName())
    wire = net.getWire()
    if wire is not None and overlaps(wire.getBBox(), *notch):
        shapes_in.append(net.getName())
report(not shapes_in, "notch wires", "%d wires, straps or vias in the notch %s"
       % (len(shapes_in), sorted(set(shapes_in))[:3]))

covered = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.xMin() <= notch[0] and box.yMin() <= notch[1] and box.xMax() >= notch[2] and box.yMax() >= notch[3]:
        covered.add(box.getTechLayer().getName())
routing_layers = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
missing = [name for name in routing_layers if name not in covered]
hard = [b for b in block.getBlockages() if not b.isSoft()]
blocked = any(b.getBBox().xMin() <= notch[0] and b.getBBox().yMin() <= notch[1] and
              b.getBBox().xMax() >= notch[2] and b.getBBox().yMax() >= notch[3] for b in hard)
report(not missing and blocked, "notch keep-outs",
       "%s notch (%.3f, %.3f) to (%.3f, %.3f): placement blockage %s, routing obstructions missing on %s"
       % (args.notch, um(notch[0]), um(notch[1]), um(notch[2]), um(notch[3]),
          "present" if blocked else "missing", missing))

# ==============================================================================
# Keep-outs
# ==============================================================================

# No standard cell on a macro or in a hard blockage. Cells of a global
# placement are not yet legal, so overlaps among them are left to the placer.
intruders = []
for inst in cells:
    box = inst.getBBox()
    for macro in macros:
        if overlaps(box, macro.getBBox().xMin(), macro.getBBox().yMin(), macro.getBBox().xMax(), macro.getBBox().yMax()):
            intruders.append(inst.getName())
    for blockage in hard:
        b = blockage.getBBox()
        if overlaps(box, b.xMin(), b.yMin(), b.xMax(), b.yMax()):
            intruders.append(inst.getName())
report(not intruders, "keep-outs", "%d cells on macros or in blockages %s" % (len(intruders), intruders[:3]))

halo = float(config.get("MACRO_ROWS_HALO_X", "1")) * dbu - 1
halo_y = float(config.get("MACRO_ROWS_HALO_Y", "1")) * dbu - 1
rows_near = []
for row in block.getRows():
    box = row.getBBox()
    for macro in macros:
        m = macro.getBBox()
        if overlaps(box, m.xMin() - halo, m.yMin() - halo_y, m.xMax() + halo, m.yMax() + halo_y):
            rows_near.append(row.getName())
report(not rows_near, "macro halos", "%d rows within %s um of a macro" % (len(rows_near), config.get("MACRO_ROWS_HALO_X")))

# ==============================================================================
# Pins
# ==============================================================================

# A pin's edge is the die edge or notch edge that its centre lies on, within
# a micron. The notch's two inner edges are the vertical one at its inner x
# and the horizontal one at its lower y; no pin may stand on either.
notch_inner_x = notch[0] if args.notch == "ne" else notch[2]
wrong_side = []
sides = {"west": 0, "south": 0}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is not None and net.getSigType() in ("POWER", "GROUND"):
        continue
    expected = "west" if WEST_PORTS.match(bterm.getName()) else "south"
    for pin in bterm.getBPins():
        box = pin.getBBox()
        # The edge that the pin's centre lies on, within a micron
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        edges = {"west": abs(x - die.xMin()), "south": abs(y - die.yMin()),
                 "north": abs(y - die.yMax()), "east": abs(x - die.xMax())}
        if notch[1] - dbu <= y <= notch[3]:
            edges["notch"] = abs(x - notch_inner_x)
        if notch[0] <= x <= notch[2]:
            edges["notch "] = abs(y - notch[1])
        side = min(edges, key=edges.get).strip()
        if edges[side] > dbu:
            side = "inside"
        if side != expected:
            wrong_side.append("%s on %s" % (bterm.getName(), side))
        else:
            sides[side] += 1
    if not bterm.getBPins():
        wrong_side.append("%s unplaced" % bterm.getName())
report(not wrong_side, "pin sides", "%d west, %d south, wrong %s" % (sides["west"], sides["south"], wrong_side[:4]))

# ==============================================================================
# Macros
# ==============================================================================

by_name = {inst.getName(): inst for inst in macros}
problems = []
if sorted(by_name) != sorted(NORTH_ROW + FOOT_ROW):
    problems.append("macros %s" % sorted(by_name))
for inst in macros:
    box = inst.getBBox()
    if inst.getOrient() not in ("R0", "MY"):
        problems.append("%s %s" % (inst.getName(), inst.getOrient()))
    if inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED", "COVER"):
        problems.append("%s %s" % (inst.getName(), inst.getPlacementStatus()))
    # Pins on M4, whose tracks repeat every 0.048 um from 0.012
    if round(um(box.yMin()) / 0.048, 6) % 1:
        problems.append("%s off the M4 tracks" % inst.getName())
    if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
        problems.append("%s outside the core" % inst.getName())
    for other in macros:
        if other is not inst and overlaps(box, other.getBBox().xMin(), other.getBBox().yMin(),
                                          other.getBBox().xMax(), other.getBBox().yMax()):
            problems.append("%s overlaps %s" % (inst.getName(), other.getName()))
report(not problems, "macro placement", "%d macros, R0 or MY, on track, inside the core %s" % (len(macros), problems[:4]))


def gaps(names):
    boxes = [by_name[name].getBBox() for name in names if name in by_name]
    return [round(um(boxes[i + 1].xMin() - boxes[i].xMax()), 3) for i in range(len(boxes) - 1)]


row_problems = []
north_gaps = gaps(NORTH_ROW)
foot_gaps = gaps(FOOT_ROW)
if north_gaps != [WEIGHT_CHANNEL, 0.0, STATE_CHANNEL, 0.0, STATE_CHANNEL, 0.0]:
    row_problems.append("north row gaps %s" % north_gaps)
if foot_gaps != [0.0, STATE_CHANNEL]:
    row_problems.append("foot gaps %s" % foot_gaps)
for name in NORTH_ROW:
    box = by_name[name].getBBox() if name in by_name else None
    if box is not None and (overlaps(box, notch[0], box.yMin(), notch[2], box.yMax()) or box.yMax() <= notch[1]):
        row_problems.append("%s outside the north arm" % name)
orients = [str(by_name[name].getOrient()) for name in NORTH_ROW + FOOT_ROW if name in by_name]
if orients != ["MY", "R0", "MY", "R0", "MY", "R0", "MY", "R0", "MY", "R0"]:
    row_problems.append("orientations %s" % orients)
report(not row_problems, "macro rows", "north gaps %s, foot gaps %s %s" % (north_gaps, foot_gaps, row_problems))

# ==============================================================================
# Routing layers
# ==============================================================================

layer_problems = []
for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
    if config.get(key) not in SIGNAL_LAYERS:
        layer_problems.append("%s = %s" % (key, config.get(key)))
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                # Landing pads of the via stacks are short; straps are not
                if box.isVia() or max(box.getDX(), box.getDY()) < 2 * dbu:
                    continue
                if box.getTechLayer().getName() not in SUPPLY_LAYERS + RAIL_LAYERS:
                    layer_problems.append("%s strap on %s" % (net.getName(), box.getTechLayer().getName()))
                    break
    else:
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                layer_problems.append("%s routed on %s" % (net.getName(), layer.getName()))
                break
straps = sorted({box.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                 for swire in net.getSWires() for box in swire.getWires()
                 if not box.isVia() and max(box.getDX(), box.getDY()) >= 2 * dbu})
report(not layer_problems and set(SUPPLY_LAYERS) <= set(straps), "routing layers",
       "signals %s-%s, straps and rails on %s %s" % (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"),
                                                  straps, sorted(set(layer_problems))[:4]))

# ==============================================================================
# Scan chains
# ==============================================================================


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net):
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|HB|CKINV)", name):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def loads(net, pin):
    return [iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == pin]


def tie_driven(net):
    source = driver(net) if net is not None else None
    return source is not None and source.getInst().getMaster().getType() in ("CORE_TIEHIGH", "CORE_TIELOW")


# A spare flop is a spare_gNNN_ cell whose clock lies on its group's own tie
# net. It belongs to no chain and is counted apart. A scan flop with a tied
# clock under any other name stays among the flops and must be on a chain.
def is_spare_flop(inst):
    match = re.match(r"^(spare_g\d+)_", inst.getName())
    clock = inst.findITerm("CLK")
    net = clock.getNet() if clock is not None else None
    return match is not None and net is not None and net.getName() == match.group(1) + "_low" and tie_driven(net)


scan_cells = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
spare_flops = [inst for inst in scan_cells if is_spare_flop(inst)]
flops = [inst for inst in scan_cells if not is_spare_flop(inst)]
plain = [inst.getName() for inst in cells if re.match(r"^(DFF|ASYNC|SDFL)", inst.getMaster().getName())]
core_count, fabric_count = [int(value) for value in args.chains.split(",")]
expected = {port: count for port, count in (("clk", core_count), ("hclk", fabric_count))}

chains = []
chain_problems = []
seen = set()
for index in range(core_count + fabric_count):
    net = block.findNet("scan_in[%d]" % index)
    if net is None:
        chain_problems.append("no scan_in[%d]" % index)
        continue
    # Through the input buffer to the first scan input
    members = []
    for _ in range(4):
        firsts = loads(net, "SI")
        if firsts:
            break
        buffers = [iterm.getInst() for iterm in net.getITerms() if iterm.getMTerm().getName() == "A"]
        if len(buffers) != 1:
            break
        net = buffers[0].findITerm("Y").getNet()
    current = loads(net, "SI") if net is not None else []
    while len(current) == 1 and current[0].getName() not in seen:
        flop = current[0]
        seen.add(flop.getName())
        members.append(flop)
        out = flop.findITerm("QN").getNet()
        current = loads(out, "SI") if out is not None else []
    domains = sorted({clock_port(flop.findITerm("CLK").getNet()) for flop in members})
    chains.append((index, len(members), domains))

stitched = any(length for _, length, _ in chains)
if stitched:
    for port, count in expected.items():
        lengths = [length for _, length, domains in chains if domains == [port]]
        if len(lengths) != count:
            chain_problems.append("%d chains on %s, expected %d" % (len(lengths), port, count))
        elif max(lengths) - min(lengths) > 2:
            chain_problems.append("%s chains unbalanced %d to %d" % (port, min(lengths), max(lengths)))
    mixed = [index for index, length, domains in chains if len(domains) > 1]
    if mixed:
        chain_problems.append("chains %s cross a domain" % mixed)
    missed = [inst.getName() for inst in flops if inst.getName() not in seen]
    if missed:
        chain_problems.append("%d scan flops on no chain %s" % (len(missed), missed[:3]))
unscanned = [name for name in plain if not UNSCANNED.match(name)]
if unscanned or len(plain) != 4:
    chain_problems.append("%d plain flops %s" % (len(plain), plain[:6]))
summary = " ".join("%d:%s:%d" % (index, "/".join(domains), length) for index, length, domains in chains)
report(stitched and not chain_problems, "scan chains",
       "%d scan flops, %d plain, %d spare aside; %s %s"
       % (len(flops), len(plain), len(spare_flops), summary if stitched else "not stitched", chain_problems))

# ==============================================================================
# Spare cells
# ==============================================================================

groups = {}
for inst in cells:
    match = re.match(r"^(spare_g\d+)_", inst.getName())
    if match:
        groups.setdefault(match.group(1), []).append(inst)
spare_problems = []
wanted = int(config.get("SPARE_GROUPS", "0"))
if len(groups) != wanted:
    spare_problems.append("%d groups, SPARE_GROUPS is %d" % (len(groups), wanted))
sizes = sorted({len(members) for members in groups.values()})
if len(sizes) > 1:
    spare_problems.append("groups of %s cells" % sizes)
if len(spare_flops) != len(groups):
    spare_problems.append("%d spare flops" % len(spare_flops))
spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for members in groups.values()
                 for inst in members) / dbu / dbu
report(not spare_problems, "spare cells", "%d groups, %d cells, %.1f um2 %s"
       % (len(groups), sum(len(members) for members in groups.values()), spare_area, spare_problems))

# ==============================================================================
# Result
# ==============================================================================

failed = results.count(False)
print("%d passed, %d failed" % (len(results) - failed, failed))
sys.exit(1 if failed else 0)
