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

Figures from `make signoff` on a clean clone of commit 30e9b84 on 23 December 2026 (11:52
to 13:35, release 1.2): the whole sign-off gave SIGNOFF PASS with 29 checks, the record
check among them, and the project's own checks all passed. The RTL and the bench are those
of release 1.1; the layout flow orders the scan chains by clock gate, settles the SRAM
clock taps, moves clock gates to the top of their buffer chains and repairs hold with
12 ps inside the block and 20 ps at the ports (run 09). The layout picture is of the same
block, and runs/README.rst holds the report lines. Figures that rest on the SRAM timing or
power are estimates, because the macros have typical-corner views only.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns), slow corner, 5% OCV | setup slack +33.9 ps (SS), +207 ps (TT) | met |
| fabric and shift clocks | 400 MHz, 100 MHz | met at every corner (shift setup +958 ps at SS) | met |
| hold, both modes, every corner | not negative | +11.6 ps (FF), +27.4 ps (SS) | met |
| core skew | 80 ps | 38.7 ps (sign-off), 40.6 ps over the registers (own check, SS) | met |
| clock slew at registers | 60 ps (typical) | 26.6 ps | met |
| throughput | 66.4 M strip pixels/s | 77.3 (bench workload run) | met |
| cells | about 50,000 placed, at most 100,000 | 49,950 synthesized; 55,362 placed, of them 1,264 hold, 2,676 repair and port and 1,387 clock-tree buffers | met (11% over the plan, run 09) |
| outline | L, 1.6:1, notch W/3 x H/2, die at most 57,800 um2 | 304.074 x 190.080 um, notch 101.358 x 95.040 um, 57,798 um2 | met |
| starting utilization over the L | 52% | 52.73% after global placement (own check) | met |
| SLVT share | at most 28% | 0.68% (own check, final DEF) | met |
| gated flops | at least 90% | 99.63% of 15,538 (own check, final netlist) | met |
| static IR drop | 2.5% per rail | 1.47% (worst rail) | met |
| DRC | no class beyond a stock block | none (124 of 620 windows) | met |
| LVS, routing | clean | clean, 0 router violations | met |
| power, workload | (recorded) | 71.97 mW, 56.27 mW of it in the RAMs (estimate) | recorded |
| idle power | at most 15% of full load | 9.59% (1.51 of 15.77 mW standard-cell power) | met |
| near-field power | at most 60% of full load | 59.70% (9.41 of 15.77 mW) | met |
| scan | 16 chains, shift through every chain | 16 of 16 shifted (own check) | met |
| control outputs after reset | never unknown | 0 unknown (own check) | met |
| coverage | 90% of lines and branches | 99.76% lines, 99.15% branches | met |
| mutants | 85% of 30, 70% of 20 control | 86.7%, 80%; of the 8 survivors 6 answered by proofs, 2 open (run 08) | met |


## Status

The block is signed off at commit 30e9b84 (release 1.2): `make signoff` from a clean clone
gave SIGNOFF PASS with 29 checks and every own check passed, and the release bars passed on
its routed block. Release 1.2 keeps the RTL, the bench and the constraints of release 1.1
for sign-off, and recovers area and power in the layout (run 09): the scan chains are
ordered by clock gate, the SRAM clock taps are settled within 8 ps of their lead, clock
gates move to the top of the buffer chains that the tree builder puts in front of them, and
hold is repaired with 12 ps inside the block and 20 ps at the ports. Hold buffers fell from
10,868 to 1,264, placed cells from 64,793 to 55,362 and standard-cell power at full load
from 16.29 to 15.77 mW. The near-field ratio is 59.70%, 0.30 points under its limit; three
RTL changes after the RTL freeze (commit 14e9d32) had closed it, each with the power_ratio
report as its reason (run 05). Any change of the layout or the RTL must measure the ratio
again.

Open and weak points:

- The placed count, 55,362 cells, is 11% over the plan's 50,000: 2,428 setup and slew
  repair, 1,387 clock-tree, 1,264 hold and 248 port buffers besides 49,672 synthesized cells
  (run 09). The tree builder made 186 more clock buffers than for release 1.1, for a cause
  not found; a leaf-aware chain order after the tree and cloned clock gates were not tried.
- Setup slack fell from +52.6 to +33.9 ps at SS and core skew rose from 20.9 to 38.7 ps
  (sign-off); the worst setup path is the `rst_n` bound to the first core reset synchronizer
  stage through its hold buffers. The internal hold margin of 12 ps left +11.6 ps at FF.
- The clean clone's block differs a little from the build of the same flow inputs measured
  in run 09 (1,264 against 1,198 hold buffers, setup +33.9 against +34.9 ps): the flow does
  not repeat exactly between build folders.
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
| 1.2 | 30e9b84 | dc8ba64 | SIGNOFF PASS, own checks 7 of 7, release bars passed, hand-off checked |

Release 1.2 recovers area and power in the layout (run 09); its RTL, bench and signed-off
constraints equal release 1.1's. It was run on a clean clone of commit 30e9b84: `make
signoff` (11:52 to 13:35) gave the figures above, and `signoff run
signoff/orpharion_sga.toml --release` on its routed block, with signoff/pending empty, gave
SIGNOFF PASS with the release bars (12:14 to 12:48); and `make handoff` with `make
check-handoff` wrote the 23 hand-off files (5.5 GB) and passed (14:34 to 14:47). The commits after 30e9b84 change
only the documents and the layout picture. CI (.ci/run on a clean clone of commit 30e9b84,
empty HOME) passed in 14 minutes: 7 passed, 0 failed. Release 1.1 added the pairwait run,
the proofs of six surviving mutants and runs 07 and 08.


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
buffers by path (runs 07 and 09). None of these runs in CI or in `make signoff`.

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
