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

Figures from `make signoff` on a clean clone of commit bbafbb9 on 22 December 2026 (22:05 to
23:31): the whole sign-off gave SIGNOFF PASS with 29 checks, the record check among them,
and the project's own checks all passed. The layout picture is of the same block, and
runs/README.rst holds the report lines. Figures that rest on the SRAM timing or power are
estimates, because the macros have typical-corner views only.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns), slow corner, 5% OCV | setup slack +52.6 ps (SS), +233 ps (TT) | met |
| fabric and shift clocks | 400 MHz, 100 MHz | met at every corner (shift setup +953 ps at SS) | met |
| hold, both modes, every corner | not negative | +12.8 ps (FF), +42.0 ps (SS) | met |
| core skew | 80 ps | 20.9 ps (sign-off), 28.0 ps over the registers (own check, SS) | met |
| clock slew at registers | 60 ps (typical) | 26.7 ps | met |
| throughput | 66.4 M strip pixels/s | 77.3 (bench workload run) | met |
| cells | about 50,000 placed, at most 100,000 | 49,950 synthesized, 64,793 placed with taps, tree and repair buffers | met |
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
| mutants | 85% of 30, 70% of 20 control | 86.7%, 80% (survivors listed below) | met |


## Status

The block is signed off at commit bbafbb9: `make signoff` from a clean clone gave SIGNOFF
PASS and every own check passed, the near-field power ratio at 59.88% against 60%. Three
RTL changes after the RTL freeze (commit 14e9d32) closed that ratio, each with the
power_ratio report as its reason (run 05): root gates of their own for the stores and write
buffers, gates for the engines' and merge unit's control flops, and near-field pixel pairing
with the engines' own drain. The margin is 0.12 points, so any change of the layout or the
RTL must measure the ratio again.

Open and weak points:

- The 10,868 hold buffers (17% of the placed cells, 0.44 mW or 2.7% of the workload's
  standard-cell power, run 05) sit mostly on the scan links, because the chains
  are stitched by location rather than by clock-tree leaf. A chain order that follows the
  leaves was not tried; it is open area and power recovery.
- Eight mutants survived the mutation check of the clean run (4 of 30, 4 of 20 control):
  `l1_active[1]` of the left engine, the configuration receiver's acknowledge term, the
  weight RAM's write enable, `pin_first` in the score link's pixel size, `b_valid` of an
  upward engine, the reset term of the left engine's store gate, the `go` term of the
  engines' enable and `pair_ok` of the frame pairing. The two gate-enable terms change
  power but no output. No bench check was added for them; they stand as open test work.
- DRC is judged on the deck's sampled windows (124 of 620) only.
- RAM timing and power are typical-only estimates; the worst setup slack into a RAM at SS is
  +670 ps (write data of `u_state.u_ram_ur0`), so the 72 to 104 ps clock lead of the RAMs
  at the slow corner costs the RAM inputs no margin that binds (run 01).
- The Liberty models omit the cross-clock exceptions, which the hand-off SDC carries, and
  there is no shift-mode model.


## Release 1.0

Release 1.0 is the annotated tag `v1.0`. It holds the RTL, the testbench and model, the
constraints, the layout flow and its settings, the sign-off configuration and the project's
own checks, from which `make signoff` and `make handoff` rebuild the routed block and its
hand-off views (build/handoff, not committed; the Orpharion-SGA Integration Specification
lists them). Its figures are those of the table above, from `make signoff` on a clean clone
of commit bbafbb9, whose flow inputs equal the tag's. `make signoff` on a clean clone of
commit f4bb185 (23:41 to 01:25) repeated every figure: SIGNOFF PASS with 29 checks and all
seven own checks passed, near field at 59.88%. `signoff run signoff/orpharion_sga.toml
--release` on the routed block of the bbafbb9 clone, with signoff/pending empty, gave SIGNOFF PASS with the
release bars. `make handoff` and `make check-handoff` ran on the same clone: 23 hand-off files (5.9 GB, 5.5 GB of it
the three activity files), the stand-alone SDC matching the signed-off worst slacks within
0.001 ps at SS and FF, the abstract with no obstruction in the notch, the L as its OVERLAP
outline, signal pins on the south (M5) and west (M4) edges and the supply pins on the M9
straps, each check failing as it must on its bad input.

Every target of the table is met. The release leaves open the points listed under Status:
the hold buffers on the scan links, eight surviving mutants, DRC on sampled windows, the
RAMs' typical-only views and the Liberty models without a shift mode.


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
| tests/ | generated cases (tests/cases), bad inputs of the project's checks |
| sim/models/ | behavioural models of the kit's clock gate, AND cell and RAMs for the project's own simulations |
| constraints/ | functional and shift-mode SDC |
| flow/ | flow settings and layout scripts (floorplan, macros, pins, grid, scan, clock tree, repair) |
| tools/ | everything that names the build tools |
| signoff/ | sign-off configuration, the locked limits, the pending list and the project's own checks |
| doc/ | specification, interface specification, review table |
| runs/ | table of the runs and records of the runs that decided something |
