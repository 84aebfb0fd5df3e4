# Orpharion-SGA

Orpharion-SGA is the semi-global cost aggregation block of a stereo depth SoC. It takes 64
matching scores per pixel (32 in the near-field setting) and five guidance weights per pixel
and direction, aggregates the scores along the left, upper-left, up and upper-right
directions with truncated 8x8 products, and sends the maximum over directions to the
disparity-regression block. Frames are processed in strips of 96 columns stepped by 80, two
strips interleaved by pixel. The block is hardened flat in ASAP7 with about 50,000 placed
cells and ten SRAM macros inside an L-shaped outline, in two speed grades built from one RTL
and one flow: 850 MHz (the default, 60 frames/s of 1280 x 720) and 1 GHz (`GRADE=1000`,
80 frames/s). A derivative of the 850 MHz grade leaves its notch at the north-west corner
instead of the north-east (`OUTLINE=nw`, built in build/nw).

![layout of the 850 MHz grade](doc/layout.png)

## Targets and results

Figures from `make signoff RELEASE=1` on clean clones of commit b563fcf on 24 December 2026
(release 1.6): the whole sign-off gave SIGNOFF PASS with the release bars for the 850 MHz grade,
the 1 GHz grade and the north-west derivative (`OUTLINE=nw`), and the project's own checks all
passed (7 of 7 each, and for the 1 GHz grade the supply-drop check at its RAM power as well).
The own checks now read the sign-off's extraction. The two grades' final DEFs equal release
1.5's byte for byte. Run 13 records the derivative and run 12 the spares, runs/README.rst holds
the report lines, and doc/layout_1000.png and doc/layout_nw.png are the other builds' layouts.
Figures that rest on the SRAM timing or power are estimates, because the macros have
typical-corner views only.

| target | specification | 850 MHz grade | 1 GHz grade | north-west derivative | status |
|---|---|---|---|---|---|
| core clock | 850 MHz (1.176 ns) or 1 GHz (1.000 ns), slow corner, 5% OCV | setup slack +92.7 ps (SS), +280.3 ps (TT) | +24.1 ps (SS), +135.2 ps (TT) | +58.5 ps (SS), +272.6 ps (TT) | met |
| fabric and shift clocks | 400 MHz, 100 MHz | shift setup +949 ps (SS) | shift setup +795 ps (SS) | shift setup +974 ps (SS) | met |
| hold, both modes, every corner | not negative | +10.9 ps (FF), +37.8 ps (SS) | +12.3 ps (FF), +32.1 ps (SS) | +12.2 ps (FF), +27.9 ps (SS) | met |
| core skew | 80 ps | 28.1 ps (sign-off), 29.4 ps over the registers (own, SS) | 34.6 ps, 39.9 ps | 31.5 ps, 34.8 ps | met |
| clock slew at registers | 60 ps (typical) | 28.3 ps | 26.5 ps | 26.8 ps | met |
| throughput | 66.4 M strip pixels/s (850 MHz), 88.5 M (1 GHz) | 77.3 (bench workload run) | 90.91 (workload run at +period_ns=1.0) | 77.3 | met |
| cells | about 50,000 placed, at most 100,000 | 49,931 synthesized, 57,692 placed, 2,040 of them spares | 49,685, 57,678, 2,040 spares | 49,931, 58,064, 2,040 spares | met (15% over the plan, 11% without the spares) |
| spare cells | 1 to 3% of the standard-cell area, no SLVT | 120 groups of 17 LVT cells, 229.2 um2 (2.28% at global placement, 2.21% of the routed cell area) | the same | the same (2.20% of the routed cell area) | met |
| revision | ID bits 7:0 changeable in metal alone | 0x01 from 16 kept tie cells; 0x02 built in metal alone and signed off (run 12) | the same cells | the same cells, ID 0x53474101 | met (metal path not qualified on the derivative) |
| outline | L, 1.6:1, notch W/3 x H/2, die at most 57,800 um2 | 304.074 x 190.080 um, north-east notch 101.358 x 95.040 um, 57,798 um2 | same | same size, notch at the north-west corner | met |
| starting utilization over the L | 52% | 53.22% (own check, spares included) | 53.28% | 53.23% | met |
| SLVT share | at most 28% | 0.59% (own check) | 4.67% | 0.47% | met |
| gated flops | at least 90% | 99.63% of 15,538 clocked flops (120 spare flops apart) | 99.63% of 15,538 clocked flops | 99.63% | met |
| static IR drop | 2.5% per rail | 1.47% VSS, 1.04% VDD (sign-off) | 1.56% VSS, 1.27% VDD (sign-off, RAMs at 850 MHz power); VSS 1.54%, VDD 1.25% (own check, RAMs at 3.53 and 5.88 mW) | 1.08% VSS, 1.01% VDD | met |
| DRC | no class beyond a stock block | none (sampled windows) | none | none | met |
| LVS, routing | clean | clean, 0 router violations | clean, 0 | clean, 0 | met |
| power, workload | (recorded) | 71.95 mW, 56.25 mW in the RAMs (estimate) | 79.04 mW, 60.30 mW in the RAMs (estimate, at 850 MHz RAM power) | 72.23 mW, 56.26 mW in the RAMs | recorded |
| idle power | at most 15% of full load | 9.41% (1.47 of 15.59 mW standard-cell power) | 9.15% | 9.08% (1.44 of 15.86 mW) | met |
| near-field power at 60 frames/s | at most 60% of full load | 59.84% (9.33 of 15.59 mW) | 52.50%, paced at 60 frames/s in time | 59.48% (9.44 of 15.86 mW) | met |
| scan | 16 chains, shift through every chain | 16 of 16 shifted (own check), spares in no chain | 16 of 16 | 16 of 16 | met |
| control outputs after reset | never unknown | 0 unknown (own check) | 0 | 0 | met |
| coverage | 90% of lines and branches | 99.76% lines, 99.17% branches | same RTL and bench | same | met |
| mutants | 85% of 30, 70% of 20 control | 90%, 75%; survivors 12, 21, 25 and 91, 101, 107, 108, 109 | same | same | met |


## Status

Release 1.6 adds the north-west derivative of the 850 MHz grade, signed off at commit b563fcf
with its hand-off written and checked. Its abstract has the north-east outline's size, pins and
pin shapes, and its own straps and notch. Both speed grades stay as released in 1.5: their
final DEFs are unchanged, and their whole sign-off and own checks were run again at b563fcf,
because the sign-off configurations now take the bump map per outline and the own checks read
the sign-off's extraction. The metal-only ECO path (`make metal-eco`) was qualified on the
850 MHz grade's block in release 1.5.

Open and weak points:

- The near-field ratio of the 850 MHz grade reads 59.84% on the sign-off's extraction, a
  margin of 0.16 points. Its rise from release 1.4 comes from the placement's longer ungated
  clock trunk (+0.15 points), not from the spares (+0.005 points), run 13; no build isolated
  the global placement as its cause.
- The derivative's metal-only path was not qualified, and its drop was analysed at the block's
  own bump map only, not at a parent's map of another phase.
- The sign-off's IR check takes the RAMs' power at 850 MHz from the limits for both grades;
  the 1 GHz grade's drop with the RAMs' power at 1 GHz is the project's own check
  (`make check-ir-drop GRADE=1000`), whose method reads about 0.16 points lower than the
  sign-off's on the same block, for a cause not found.
- The metal-only path's mapping of new gates and flops onto spare cells has run only on its
  bad input (an AO33, rejected); no change that uses a spare gate or flop was built.
- On release 1.5's blocks (builds of commit 52664f1, `make spare-coverage`) 92.8% of the
  850 MHz grade's unit cells and 93.4% of the 1 GHz grade's find two spare groups within
  20 um (91.1% in the derivative), below the 94% on which the count of 120 was chosen. At
  1 GHz a fix near the worst path needs a spare within about 9 um, where 20.3% of the cells
  find two groups.
- The 1 GHz grade keeps its threshold swaps, because its lanes need the faster cells, so its
  SLVT share (4.67%) comes from the same repair pass that the 850 MHz grade no longer runs.
- The two grades' release clones stood outside the project's folder, where the sign-off finds
  no lock; the lock was compared at b563fcf from a clone beside it (PASS for the three
  configurations), and the derivative's second release clone, beside it, passed it in its
  whole sign-off (29 checks).
- Mutant 21 is undecided and 91 and 107 have no answer; mutant 107 of the current draw (the
  weight rows' gate term) has no proof (Test Plan).
- The write-order assertion does not see a write that lands after its line has ended, nor a
  read that overtakes its write. After a one- or two-edge reset pulse the links can still take
  a beat up to E2, which is then lost (Interface Specification, section 10).
- Placed cells lie 15% over the plan's 50,000, 11% without the spares.
- DRC is judged on the deck's sampled windows only.
- RAM timing and power are typical-only estimates (run 01).
- The Liberty models omit the cross-clock exceptions, which the hand-off SDC carries, and
  there is no shift-mode model.


## Releases

Each release is named by the commit of its figures and the commit that released it. The
release notes (doc/releases.rst) give each release's runs, verdicts, figures and open points,
and how to rebuild it. No release rests on a git tag.

| release | figures | released by | verdict |
|---|---|---|---|
| 1.0 | bbafbb9 (repeated on f4bb185) | ecc995c | SIGNOFF PASS, own checks 7 of 7, release bars passed, hand-off checked |
| 1.1 | 1c7695c | e1fbfe0 | SIGNOFF PASS, own checks 7 of 7, release bars passed, hand-off checked |
| 1.2 | 30e9b84 | dc8ba64 | SIGNOFF PASS, own checks 7 of 7, release bars passed, hand-off checked |
| 1.3 | 0482e87 | cfe2402 | SIGNOFF PASS (ECO, frozen start), own checks 7 of 7, release bars passed, hand-off checked |
| 1.4 | 6fef317 | 9c3ef32 | both grades: SIGNOFF PASS with the release bars, own checks 7 of 7 (and the 1 GHz supply-drop check), hand-off checked, abstracts equal |
| 1.5 | a9e0f78 | 9163ac5 | both grades with spares: SIGNOFF PASS with the release bars, own checks 7 of 7 (and the 1 GHz supply-drop check), hand-off checked, abstracts equal to release 1.4's; metal-only qualification SIGNOFF PASS with the release bars |
| 1.6 | b563fcf | 896d51b | north-west derivative: SIGNOFF PASS with the release bars, own checks 7 of 7, hand-off checked, signal pins equal to release 1.5's abstract; both grades' DEFs equal release 1.5's, signed off again with the release bars |


## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It installs what it uses and runs `make ci`: the sign-off lock, design, bench, coverage and
mutant checks, the reference model's tests, the flow through global placement with its guard and the spare groups, the guard's failure on a register whose clock is tied (`make check-guard-bad`),
the equivalence proof of that placement's netlist against the RTL, the early sign-off on the
placed design, the floorplan checker with its deliberately damaged input, the 1 GHz grade's
and the north-west derivative's sign-off configurations read against their design descriptions
(`make ci-grade-config`), the derivative through global placement with its floorplan check and
that check's damaged input (`make ci-outline-nw`), and the proof behind the shift mode's reset exception with the
synchronizer on which it must fail (`make reset-bypass-proof`, `make reset-bypass-proof-bad`).

`make signoff` runs the full flow from `rtl/`, the constraints and the flow settings, then
the whole sign-off of the routed block (`signoff/orpharion_sga.toml`) and the project's own
checks on it (outside CI). With `GRADE=1000` it builds and judges the 1 GHz grade in
build/g1000 with `signoff/orpharion_sga_1000.toml`, and adds `check-ir-drop`, the supply drop
with the RAMs' power at 1 GHz, to the own checks. With `OUTLINE=nw` it builds and judges the
north-west derivative of the 850 MHz grade in build/nw with `signoff/orpharion_sga_nw.toml`;
`make handoff OUTLINE=nw` and `make check-handoff OUTLINE=nw` write and check its views in
build/nw/handoff, and `make compare-handoff-lef COMPARE_LEF_ARGS=--supplies-by-name` compares
its abstract with the north-east outline's, whose straps differ. `make floorplan-distances`,
`make route-paths` and `make spare-coverage` report the data-flow distances, the worst path
of each data-flow route and the spare groups' reach of a build (Block Specification, section
North-west derivative). `make signoff RELEASE=1` adds the sign-off
command's release bars. `make own-checks` runs the project's checks alone and writes
build/checks/summary.txt; they take about 50 minutes, most of it in the gate-level bench runs
for power. `make order-check` and `make order-check-bad` run the state unit's write-order
assertion on the dropped-frame case and on writes that overtake their readers (Test Plan,
section State write order).

`SIGNOFF_LEVEL=eco` points the sign-off, the own checks and the hand-off at the block of the
ECO path instead, with `signoff/orpharion_sga_eco.toml`. The ECO path implements the RTL on a
routed start without moving its cells. The start is given by `ECO_START`, the folder of its
routed results (6_final.odb, 6_final.sdc, 5_route.sdc, 6_final.v and 6_final.spef), and by
`ECO_START_DEF`, its final DEF. Both default to this build's own routed block (`make
start`). `ECO_RTL_PATCH` names an optional patch, which make applies to a copy of `rtl/`
(`make eco-rtl`); by default the ECO implements `rtl/` itself. The path builds the RTL's
synthesis (`make eco-synth`), the layout patch (`make eco-patch`) and the ECO on the start's
database with the flow's finish steps (`make eco`), and the sign-off's frozen check compares
the ECO's block with the start's DEF. Its table of excepted cells holds the cells that
release 1.3's patch removes from release 1.2's block, so another start needs a table of its
own. `make eco-paths` times the patch's endpoints in the start and in the ECO's block, `make
eco-patch-bad` shows the patch check rejecting damaged patches, and `make eco-bench` runs the
testbench on the ECO's RTL.

`make metal-eco` carries an RTL change into a routed block in metal and vias alone, with
every cell, fill included, left where it is. `METAL_START` and `METAL_START_DEF` name the
base (by default this build's own routed block, of either grade), and `METAL_RTL_PATCH` the
change (by default `tests/cases/revision_02.patch`, the revision change from 0x01 to 0x02 that
qualifies the path). Constants move to the revision's other tie cell or to a spare tie, new
gates and flops take the nearest open spare of their function, and a change that needs any
other cell stops with a message. `make metal-signoff` judges the result with
`signoff/orpharion_sga_metal.toml`, and `make metal-patch-bad` shows the patch check and the
rewiring failing on bad inputs. The Orpharion-SGA Integration Specification, section
Metal-only changes, gives the variables, the rules and the qualification.

`make -j4 mutant-proofs` and `make links-proofs` prove surviving mutants of the mutation
check equal to the RTL, and `make mutant-proofs-bad` and `make links-proofs-bad` show each
proof script failing on changed designs that differ (test plan, section Proofs). On the
current RTL (commit 3c56cac, run 12) the engine proofs took 2 minutes and their bad inputs 4
at -j2, and the link proofs 10 minutes; `make links-proofs-open` (mutant 21) ended undecided
after 25 minutes, as it must, and every other target ended as it must. `make placed-cells` counts the routed block's cells by origin and its hold
buffers by path (runs 07 and 09). None of these runs in CI or in `make signoff`. `make check-ir-drop`
measures the static drop of both rails in OpenROAD with the workload run's power and each macro at
`IR_MACRO_MW` (by default the specification's 850 MHz figures, 3.0 and 5.0 mW), so that a faster
speed grade can set its own macro power, which the sign-off command's drop cannot take. `make
check-ir-drop-bad` shows it failing with one feed point a rail.

`make handoff` writes the views of the routed block for chip integration into build/handoff:
the GDS, the routed database and its DEF, an abstract LEF with the L footprint and the notch
left free, the netlist without and with supply pins, a SPEF extracted as the sign-off does, a
stand-alone SDC for each mode and corner, a Liberty timing model for each of the SS, TT and FF
corners (each written in a session of its own), and the power reports of the three bench runs
with their activity files and a summary table. `make check-handoff` reads each stand-alone
SDC in a fresh timing session against the signed-off SDC, and checks the abstract's notch,
footprint, pin edges and supply pins, each check also on a bad input. With `GRADE=1000`
both targets work on the 1 GHz grade in build/g1000/handoff, and `make
compare-handoff-lef` requires the two grades' abstracts to have the same footprint, pins and
pin shapes (`make compare-handoff-lef-bad` shows it failing on a moved pin shape). The Orpharion-SGA
Integration Specification (doc/integration.rst) describes every view. The SRAM macros have
typical views only, which every corner reads, so paths through them carry typical delays
with the constraints' 10% derate in all three models.

The project needs the machine's `signoff` command (the sign-off of the project), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, and the synthesis,
layout, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).


## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench and its test plan |
| model/ | bit-exact reference model, case generator and model tests |
| tests/ | generated cases (tests/cases), bad inputs of the project's checks, proofs of surviving mutants (tests/mutants) |
| sim/models/ | behavioural models of the kit's clock gate, AND cell, tie cells and RAMs for the project's own simulations |
| constraints/ | functional and shift-mode SDC |
| flow/ | flow settings and layout scripts (floorplan, macros, pins, grid, scan, clock tree, repair) |
| tools/ | everything that names the build tools |
| eco/ | the functional and metal-only ECO paths: layout patch, rewiring or layout stage on a routed start, endpoint timing and their make targets |
| signoff/ | sign-off configurations (both grades, the ECO path and the metal-only qualification), the locked limits, the pending list and the project's own checks |
| doc/ | specification, interface and integration specifications, review table, release notes |
| runs/ | table of the runs and records of the runs that decided something |
