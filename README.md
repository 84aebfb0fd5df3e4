# Orpharion-SGA

Orpharion-SGA is the semi-global cost aggregation block of a stereo depth SoC. It takes 64
matching scores per pixel (32 in the near-field setting) and five guidance weights per pixel
and direction, aggregates the scores along the left, upper-left, up and upper-right
directions with truncated 8x8 products, and sends the maximum over directions to the
disparity-regression block. Frames are processed in strips of 96 columns stepped by 80, two
strips interleaved by pixel. The block is hardened flat in ASAP7 at 850 MHz with about 50,000
placed cells and ten SRAM macros inside an L-shaped outline.

![layout](doc/layout.png)

## Targets and results

Figures from `make signoff` on a clean clone of commit 0482e87 on 23 December 2026 (18:44
to 20:33, release 1.3): the whole sign-off of the ECO's block gave SIGNOFF PASS with 30
checks, the frozen and record checks among them, and the project's own checks all passed.
Release 1.3 is release 1.2's routed block with a functional ECO that fixes a one-edge core
reset and the state unit's write-order assertion (run 10). The layout picture is of the same
block, and runs/README.rst holds the report lines. Figures that rest on the SRAM timing or
power are estimates, because the macros have typical-corner views only.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns), slow corner, 5% OCV | setup slack +32.0 ps (SS), +207 ps (TT) | met |
| fabric and shift clocks | 400 MHz, 100 MHz | met at every corner (shift setup +958 ps at SS) | met |
| hold, both modes, every corner | not negative | +11.6 ps (FF), +27.4 ps (SS) | met |
| clock gating checks of the ECO's enables | not negative, SS with OCV and uncertainty | worst +278.4 ps setup (SS), +31.6 ps hold of a changed endpoint (FF), `make eco-paths` (run 10) | met |
| core skew | 80 ps | 38.7 ps (sign-off), 40.3 ps over the registers (own check, SS) | met |
| clock slew at registers | 60 ps (typical) | 26.6 ps | met |
| throughput | 66.4 M strip pixels/s | 77.3 (bench workload run) | met |
| cells | about 50,000 placed, at most 100,000 | 49,851 synthesized (the sign-off's size check); 55,366 placed | met (11% over the plan, run 09) |
| outline | L, 1.6:1, notch W/3 x H/2, die at most 57,800 um2 | 304.074 x 190.080 um, notch 101.358 x 95.040 um, 57,798 um2 | met |
| starting utilization over the L | 52% | 52.73% after global placement of the start (own check) | met |
| SLVT share | at most 28% | 0.68% (own check, final DEF) | met |
| gated flops | at least 90% | 99.63% of 15,538 (own check, final netlist) | met |
| static IR drop | 2.5% per rail | 1.47% (worst rail) | met |
| DRC | no class beyond a stock block | none (124 of 620 windows) | met |
| LVS, routing | clean | clean, 0 router violations | met |
| frozen start | ports, pins, pin order, outline, clock tree, placement of release 1.2 | unchanged; 12 cells added, 8 removed (excepted), 0 resized or moved, 47 nets rerouted | met |
| power, workload | (recorded) | 71.97 mW, 56.27 mW of it in the RAMs (estimate) | recorded |
| idle power | at most 15% of full load | 9.59% (1.51 of 15.77 mW standard-cell power) | met |
| near-field power | at most 60% of full load | 59.70% (9.41 of 15.77 mW) | met |
| scan | 16 chains, shift through every chain | 16 of 16 shifted (own check) | met |
| control outputs after reset | never unknown | 0 unknown (own check) | met |
| coverage | 90% of lines and branches | 99.76% lines, 99.17% branches | met |
| mutants | 85% of 30, 70% of 20 control | 90%, 75%; survivors 12, 21, 25 and 91, 101, 107, 108, 109 (run 10) | met |


## Status

The block is signed off at commit 0482e87 (release 1.3): `make signoff` from a clean clone
gave SIGNOFF PASS for the ECO's block and every own check passed, and the release bars
passed on its routed block. Release 1.3 fixes two faults of release 1.2 as a functional ECO
on its signed-off routed block (run 10). A core reset of one `clk` edge now reaches every
flop that has a reset: the unit gates of the sequencer, the weight rows, the engines and the
state unit take the logic stage of the reset in their enables, the merge unit's gate the
port stage, and both stages clear the merge unit's output flops, so that a beat held before
the reset is not presented again. `rst_n` therefore needs one edge, in `test_mode` too, and
`hresetn` keeps two because of the bus handshake. The state unit's write-order assertion
`g_order` now asserts the rule that the memory needs and holds on the dropped-frame case of
run 08; `make order-check-bad` shows it firing on writes that overtake their readers.

`rtl/` holds release 1.3's RTL. Its change against release 1.2 touches six files (58 lines
added and 26 removed without comments, most of them the assertion's bookkeeping). Release 1.3
was built as an ECO on release 1.2's routed block: `make eco-patch` derives the layout patch
from the synthesis of the new RTL against the start's routed netlist (11 changed endpoints,
12 cells), and `make eco` applies it to the start's routed database with every start cell
locked. The frozen check of the sign-off kept ports, pins, pin order, outline, clock tree and
placement, with the eight removed cells excepted. Setup slack at SS went from +33.9 to +32.0 ps, because the port
budget of `rst_n` follows the latest clock arrival at the port registers, which rose by 1.9 ps;
hold, power and area are unchanged within 0.1%.

Open and weak points:

- Mutant 91 (`b_valid` of the up engine stuck at 1) has no answer: the cut-down proof on the
  release 1.3 RTL ended with no verdict after 2,400 s. Mutant 21 (the weight RAM's write
  enable stuck at 1) is open as before (run 08). The six other survivors of release 1.2 are
  answered by proofs (`make mutant-proofs`, `make links-proofs`), which were not run again on
  the release 1.3 RTL.
- The mutation check of release 1.3 draws other mutants in the changed files. Its survivor
  107, the weight rows' new reset term stuck at 1, keeps that unit gate open in every cycle;
  it has no proof and no test and is answered by reading only.
- The one-edge core reset is held by phases of the core_reset run. With the merge unit idle
  the unreset flops do not show at the ports (an idle merge unit always shows `disp_first` 0),
  so on release 1.2 those phases fail on the state unit's write-order assertion, not at the
  ports; the held-beat phase fails at the ports. After a pulse of one or two edges the links
  can still take a beat up to E2, which is then lost (Interface Specification, section 10).
- The write-order assertion does not see a write that lands after its line has ended, nor a
  read that overtakes its write.
- The full flow from the release 1.3 RTL (not signed off) has setup +21.1 ps and hold
  +11.1 ps in the flow's report and 55,278 placed cells; the next full release starts there.
- The placed count, 55,366 cells, is 11% over the plan's 50,000 (run 09). The tree builder
  made 186 more clock buffers for release 1.2 than for release 1.1, for a cause not found; a
  leaf-aware chain order after the tree and cloned clock gates were not tried.
- The worst setup path is the `rst_n` bound to the first core reset synchronizer stage
  through its hold buffers, and core skew is 38.7 ps (sign-off).
- The sign-off record's rows of the start's configuration (`orpharion_sga` in
  runs/signoff.csv) come from the run 09 build that kept old constraints, not from the clean
  clone of release 1.2; they were not renewed, since the start is not signed off again.
- DRC is judged on the deck's sampled windows (124 of 620) only.
- RAM timing and power are typical-only estimates (run 01).
- The Liberty models omit the cross-clock exceptions, which the hand-off SDC carries, and
  there is no shift-mode model.


## Releases

Each release is named by the commit of its figures and the commit that released it; the
release notes are doc/releases.rst. No release rests on a git tag.

| release | figures | released by | verdict |
|---|---|---|---|
| 1.0 | bbafbb9 (repeated on f4bb185) | ecc995c | SIGNOFF PASS, own checks 7 of 7, release bars passed, hand-off checked |
| 1.1 | 1c7695c | e1fbfe0 | SIGNOFF PASS, own checks 7 of 7, release bars passed, hand-off checked |
| 1.2 | 30e9b84 | dc8ba64 | SIGNOFF PASS, own checks 7 of 7, release bars passed, hand-off checked |
| 1.3 | 0482e87 | cfe2402 | SIGNOFF PASS (ECO, frozen start), own checks 7 of 7, release bars passed, hand-off checked |

Release 1.3 is release 1.2's routed block with the functional ECO of run 10. It was run on a
clean clone of commit 0482e87: `make signoff` (18:44 to 20:33) gave the figures above,
`signoff run signoff/orpharion_sga_eco.toml --release` on its routed block, with
signoff/pending empty, gave SIGNOFF PASS with the release bars (19:36 to 20:22), and `make handoff` with
`make check-handoff` wrote the 23 hand-off files (5.5 GB) and passed (20:36 to 20:47), each check also failing as it must on its bad input; the abstract LEF equals release 1.2's outside its obstructions (same size, pins and pin shapes; 54,359 OBS rectangles against 54,309, where the ECO rerouted nets), with 0 OBS shapes in the notch. The commits after 0482e87 change only the documents, the
layout picture and the picture's make rule. CI (.ci/run on a clean clone of commit 0482e87, empty HOME) passed in
15 minutes: 7 passed, 0 failed. Release 1.2 recovers area and power in the layout (run 09);
release 1.1 added the pairwait run, the proofs of six surviving mutants and runs 07 and 08.

Each release is rebuilt from the commit that released it, as the section Building earlier
releases describes.


## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It installs what it uses and runs `make ci`: the sign-off lock, design, bench, coverage and
mutant checks on the release 1.3 RTL, the reference model's tests, the flow through global placement with its guard,
the equivalence proof of that placement's netlist against the RTL, the early sign-off on the
placed design, the floorplan checker with its deliberately damaged input, the 1 GHz grade's
sign-off configuration read against the design description that the grade writes
(`make ci-grade-config`), and the proof behind the shift mode's reset exception with the
synchronizer on which it must fail (`make reset-bypass-proof`, `make reset-bypass-proof-bad`).

`make signoff` runs the full flow from `rtl/`, the constraints and the flow settings, then
the whole sign-off of the routed block (`signoff/orpharion_sga.toml`) and the project's own
checks on it (outside CI). With `GRADE=1000` it builds and judges the 1 GHz grade in
build/g1000 with `signoff/orpharion_sga_1000.toml`, and adds `check-ir-drop`, the supply drop
with the RAMs' power at 1 GHz, to the own checks. `make signoff RELEASE=1` adds the sign-off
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

`make -j4 mutant-proofs` and `make links-proofs` prove surviving mutants of the mutation
check equal to the RTL, and `make mutant-proofs-bad` and `make links-proofs-bad` show each
proof script failing on changed designs that differ (test plan, section Proofs). On the
clean clone of commit 2cba2b4 the engine proofs with their bad inputs took 6 minutes at
-j3, and the link proofs 11 minutes and their bad inputs 2, every target ending as it must. `make placed-cells` counts the routed block's cells by origin and its hold
buffers by path (runs 07 and 09). None of these runs in CI or in `make signoff`. `make check-ir-drop`
measures the static drop of both rails in OpenROAD with the workload run's power and each macro at
`IR_MACRO_MW` (by default the specification's 850 MHz figures, 3.0 and 5.0 mW), so that a faster
speed grade can set its own macro power, which the sign-off command's drop cannot take. `make
check-ir-drop-bad` shows it failing with one feed point a rail.

`make handoff` writes the views of the routed block for chip integration into build/handoff:
the GDS, the routed database and its DEF, an abstract LEF with the L footprint and the notch
left free, the netlist without and with supply pins, the SPEF of the final extraction, a
stand-alone SDC for each mode and corner, a Liberty timing model for each of the SS, TT and FF
corners (each written in a session of its own), and the power reports of the three bench runs
with their activity files and a summary table. `make check-handoff` reads each stand-alone
SDC in a fresh timing session against the signed-off SDC, and checks the abstract's notch,
footprint, pin edges and supply pins, each check also on a bad input. With `GRADE=1000
SIGNOFF_LEVEL=base` both targets work on the 1 GHz grade in build/g1000/handoff, and `make
compare-handoff-lef` requires the two grades' abstracts to have the same footprint, pins and
pin shapes (`make compare-handoff-lef-bad` shows it failing on a moved pin shape). The Orpharion-SGA
Integration Specification (doc/integration.rst) describes every view. The SRAM macros have
typical views only, which every corner reads, so paths through them carry typical delays
with the constraints' 10% derate in all three models.

The project needs the machine's `signoff` command (the sign-off of the project), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, and the synthesis,
layout, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).


## Building earlier releases

Each release is rebuilt from the commit that released it, in a clone of its own whose
`build` is a link to an empty folder:

    git clone REPOSITORY orpharion-sga
    cd orpharion-sga
    git checkout COMMIT
    ln -s /path/to/empty/folder build
    make signoff

The release commits and the commits of their figures are those of doc/releases.rst, and the
following table gives what `make signoff` builds and judges at each. Every release commit
lists the same tool versions in tools/README.rst.

| release | released by | figures | `make signoff` at the release commit |
|---|---|---|---|
| 1.0 | ecc995c | bbafbb9 | full flow from `rtl/`, judged with `signoff/orpharion_sga.toml` |
| 1.1 | e1fbfe0 | 1c7695c | as release 1.0, whose RTL and flow inputs it keeps, with the tests and proofs added in 1.1 |
| 1.2 | dc8ba64 | 30e9b84 | full flow from `rtl/` with the layout changes of run 09, judged with `signoff/orpharion_sga.toml` |
| 1.3 | cfe2402 | 0482e87 | release 1.2's routed block as the start, then the ECO of eco/rtl.patch on it, judged with `signoff/orpharion_sga_eco.toml` (SIGNOFF_LEVEL is eco there by default) |

Release 1.3's routed block was rebuilt this way with `make eco` on a clean clone of cfe2402
at eight threads, without the sign-off. The ECO path of commit 45da0b9 at four threads,
started from that clone's release 1.2 block with `ECO_START` and `ECO_START_DEF`, derived the
same layout patch (12 cells, 11 reconnections, 14 removals) and wrote a final DEF identical
byte for byte to the clone's. Its routed databases, netlist, SPEF and SDC were identical as
well, and its GDS differed only in the time stamps of its records. `make eco-paths` on it
gave the figures of run 10: worst enable setup +278.4 ps at SS and worst hold of a changed
endpoint +31.6 ps at FF. The whole sign-off of that block (`SIGNOFF_LEVEL=eco` with the same
variables, eight jobs) gave SIGNOFF PASS with 30 checks, the frozen and record checks among
them, with setup slack +32.0 ps at SS, hold slack +11.6 ps at FF and 12 cells added, 8
removed and none moved against the start. The own checks were not run on it.


## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench and its test plan |
| model/ | bit-exact reference model, case generator and model tests |
| tests/ | generated cases (tests/cases), bad inputs of the project's checks, proofs of surviving mutants (tests/mutants) |
| sim/models/ | behavioural models of the kit's clock gate, AND cell and RAMs for the project's own simulations |
| constraints/ | functional and shift-mode SDC |
| flow/ | flow settings and layout scripts (floorplan, macros, pins, grid, scan, clock tree, repair) |
| tools/ | everything that names the build tools |
| eco/ | the ECO path: layout patch, layout stage on a routed start, endpoint timing and their make targets |
| signoff/ | sign-off configurations (the full flow and the ECO path), the locked limits, the pending list and the project's own checks |
| doc/ | specification, interface and integration specifications, review table, release notes |
| runs/ | table of the runs and records of the runs that decided something |
