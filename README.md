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

Figures from `make signoff` on a clean clone of commit 1c7695c on 23 December 2026 (05:18
to 07:02, release 1.1): the whole sign-off gave SIGNOFF PASS with 29 checks, the record
check among them, and the project's own checks all passed. Every figure other than the
bench's equals that of release 1.0 (commit bbafbb9), whose RTL, constraints and layout flow
are the same. The layout picture is of the same block, and runs/README.rst holds the report
lines. Figures that rest on the SRAM timing or power are estimates, because the macros have
typical-corner views only.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns), slow corner, 5% OCV | setup slack +52.6 ps (SS), +233 ps (TT) | met |
| fabric and shift clocks | 400 MHz, 100 MHz | met at every corner (shift setup +953 ps at SS) | met |
| hold, both modes, every corner | not negative | +12.8 ps (FF), +42.0 ps (SS) | met |
| core skew | 80 ps | 20.9 ps (sign-off), 28.0 ps over the registers (own check, SS) | met |
| clock slew at registers | 60 ps (typical) | 26.7 ps | met |
| throughput | 66.4 M strip pixels/s | 77.3 (bench workload run) | met |
| cells | about 50,000 placed, at most 100,000 | 49,950 synthesized; 64,793 placed, of them 10,868 hold, 2,680 repair and port and 1,201 clock-tree buffers (run 07) | met at synthesis; placed count open for recovery |
| outline | L, 1.6:1, notch W/3 x H/2, die at most 57,800 um2 | 304.074 x 190.080 um, notch 101.358 x 95.040 um, 57,798 um2 | met |
| starting utilization over the L | 52% | 52.73% after global placement (own check) | met |
| SLVT share | at most 28% | 0.65% (own check, final DEF) | met |
| gated flops | at least 90% | 99.63% of 15,538 (own check, final netlist) | met |
| static IR drop | 2.5% per rail | 1.08% VDD, 1.47% VSS | met |
| DRC | no class beyond a stock block | none (124 of 620 windows) | met |
| LVS, routing | clean | clean, 0 router violations | met |
| power, workload | (recorded) | 72.49 mW, 56.27 mW of it in the RAMs (estimate) | recorded |
| idle power | at most 15% of full load | 9.36% (1.53 of 16.29 mW standard-cell power) | met |
| near-field power | at most 60% of full load | 59.88% (9.75 of 16.29 mW) | met |
| scan | 16 chains, shift through every chain | 16 of 16 shifted (own check) | met |
| control outputs after reset | never unknown | 0 unknown (own check) | met |
| coverage | 90% of lines and branches | 99.76% lines, 99.15% branches | met |
| mutants | 85% of 30, 70% of 20 control | 86.7%, 80%; of the 8 survivors 6 answered by proofs, 2 open (run 08) | met |


## Status

The block is signed off at commit 1c7695c (release 1.1): `make signoff` from a clean clone
gave SIGNOFF PASS with 29 checks and every own check passed. The RTL, constraints and layout
scripts are those of release 1.0 (commit bbafbb9), so every layout figure repeats; release
1.1 adds the pairwait run and the proofs of the surviving mutants. Three RTL changes after
the RTL freeze (commit 14e9d32) closed the near-field power ratio, each with the power_ratio
report as its reason (run 05): root gates of their own for the stores and write buffers,
gates for the engines' and merge unit's control flops, and near-field pixel pairing with the
engines' own drain. The margin is 0.12 points, so any change of the layout or the RTL must
measure the ratio again.

Open and weak points:

- The placed count, 64,793 cells against about 50,000, holds 10,868 hold buffers, 2,680
  repair and port buffers and 1,201 clock-tree buffers besides 49,653 synthesized cells
  (run 07). 9,391 of the hold buffers sit on scan links, because the chains are stitched by
  location rather than by clock-tree leaf. All hold buffers together draw 0.44 mW, 2.7% of
  the workload's standard-cell power (run 05). A chain order that follows the leaves was not tried; it is
  open area and power recovery.
- Two mutants survive with no answer (run 08): the weight RAM's write enable stuck at 1
  (a probe that no word is read twice gave no verdict in 1,800 s, and a search by
  simulation found no such read) and `b_valid` of the up engine stuck at 1 (a cut-down proof
  still shows differences that start at one-edge core resets). The six others are answered
  by proofs (`make mutant-proofs`, `make links-proofs`); the proof of the
  configuration receiver's acknowledge term holds at the specified clock periods only, and
  that of `pair_ok` rests on a proved probe and a reading of the code.
- The write-order assertion of the state unit (`g_order` in `sga_state`) fires on a legal
  sequence, a frame dropped after the last pixel of a line that writes state and followed by
  a frame that pairs, while the output stays exact (run 08). Any run with that case fails in
  RTL simulation. The assertion and a run that holds the case wait for the next RTL change.
- A core reset of one `clk` edge leaves an idle merge unit unreset; the Orpharion-SGA
  Interface Specification now asks for two edges, as for `hresetn`.
- DRC is judged on the deck's sampled windows (124 of 620) only.
- RAM timing and power are typical-only estimates; the worst setup slack into a RAM at SS is
  +670 ps (write data of `u_state.u_ram_ur0`), so the 72 to 104 ps clock lead of the RAMs
  at the slow corner costs the RAM inputs no margin that binds (run 01).
- The Liberty models omit the cross-clock exceptions, which the hand-off SDC carries, and
  there is no shift-mode model.


## Releases

Each release is named by the commit of its figures and the commit that released it; the
release notes are doc/releases.rst. No release rests on a git tag.

| release | figures | released by | verdict |
|---|---|---|---|
| 1.0 | bbafbb9 (repeated on f4bb185) | ecc995c | SIGNOFF PASS, own checks 7 of 7, release bars passed, hand-off checked |
| 1.1 | 1c7695c | e1fbfe0 | SIGNOFF PASS, own checks 7 of 7, release bars passed, hand-off checked |

Release 1.1 adds the pairwait run (the near-field pair wait, specified in the Orpharion-SGA
Interface Specification, section Latency and pair wait), the proofs of six surviving
mutants, the count of the placed cells and hold buffers (run 07) and the record of the
mutants (run 08). Its RTL, constraints and layout flow equal release 1.0's. Release 1.1 was
run on a clean clone of commit 1c7695c: `make signoff` (05:18 to 07:02) gave the figures
above; `signoff run signoff/orpharion_sga.toml --release` on its routed block, with
signoff/pending empty, gave SIGNOFF PASS with the release bars; and `make handoff` with
`make check-handoff` wrote the 23 hand-off files (5.5 GB) and passed, the stand-alone SDC
within 0.001 ps of the signed-off worst slacks. The commits after 1c7695c change only the
documents, the test plan and the mutant proofs, none of them an input of `make signoff`.
CI (.ci/run on a clean clone of commit ccda81b, empty HOME) passed in 15 minutes: 7 passed,
0 failed.


## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It installs what it uses and runs `make ci`: the sign-off lock, design, bench, coverage and
mutant checks, the reference model's tests, the flow through global placement with its guard,
the equivalence proof of that placement's netlist against the RTL, the early sign-off on the
placed design, and the floorplan checker with its deliberately damaged input.

`make signoff` rebuilds the block from the RTL to GDS and runs the whole sign-off and the
project's own checks (outside CI). `make own-checks` runs the project's checks alone on the
routed block and writes build/checks/summary.txt; they take about 16 minutes, most of it in
the gate-level bench runs for power.

`make -j4 mutant-proofs` and `make links-proofs` prove surviving mutants of the mutation
check equal to the RTL, and `make mutant-proofs-bad` and `make links-proofs-bad` show each
proof script failing on changed designs that differ (test plan, section Proofs). On the
clean clone of commit 2cba2b4 the engine proofs with their bad inputs took 6 minutes at
-j3, and the link proofs 11 minutes and their bad inputs 2, every target ending as it must. `make placed-cells` counts the routed block's cells by origin and its hold
buffers by path (run 07). None of these runs in CI or in `make signoff`.

`make handoff` writes the views of the routed block for chip integration into build/handoff:
the GDS, the routed database and its DEF, an abstract LEF with the L footprint and the notch
left free, the netlist without and with supply pins, the SPEF of the final extraction, a
stand-alone SDC for each mode and corner, a Liberty timing model for each of the SS, TT and FF
corners (each written in a session of its own), and the power reports of the three bench runs
with their activity files and a summary table. `make check-handoff` reads each stand-alone
SDC in a fresh timing session against the signed-off SDC, and checks the abstract's notch,
footprint, pin edges and supply pins, each check also on a bad input. The Orpharion-SGA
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
| sim/models/ | behavioural models of the kit's clock gate, AND cell and RAMs for the project's own simulations |
| constraints/ | functional and shift-mode SDC |
| flow/ | flow settings and layout scripts (floorplan, macros, pins, grid, scan, clock tree, repair) |
| tools/ | everything that names the build tools |
| signoff/ | sign-off configuration, the locked limits, the pending list and the project's own checks |
| doc/ | specification, interface and integration specifications, review table, release notes |
| runs/ | table of the runs and records of the runs that decided something |
