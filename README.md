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

Figures from the first routed run and its whole sign-off (RTL of commit 3d15e99 with the
fixes later committed as 292c489, flow of commit 3723c55), except where a row says otherwise.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns), slow corner, 5% OCV | setup slack +25.4 ps (SS), +235.8 ps (TT) | met |
| hold, all modes and corners | not negative | -40.5 ps shift SS (rst_n to its synchronizer), -3.4 ps func FF | open |
| core skew | 80 ps | 35 ps | met |
| clock slew at registers | 60 ps (typical) | 28.4 ps | met |
| throughput | 66.4 M strip pixels/s | 77.3 (bench workload run) | met |
| placed cells | about 50,000 | 49,582 synthesized, 58,278 placed | met |
| outline | L, 1.6:1, notch W/3 x H/2 | 304.074 x 190.080 um, notch 101.358 x 95.040 um | met |
| starting utilization over the L | 52% | 52.03% at the floorplan | met |
| SLVT share | at most 28% | 0.8% after placement | met |
| gated flops | at least 90% | 99.65% (synthesized netlist) | met |
| static IR drop | 2.5% per rail | 26.7% VDD, 15.9% VSS | open |
| DRC | no class beyond a stock block | M7.W.2 and V6.S.1-2-3 in the grid | open |
| router violations | none | 0 | met |
| total power, workload | (recorded) | 72.5 mW, 56.3 mW of it in the RAM macros (estimate: typical-only RAM views) | recorded |
| idle and near-field power ratios | 15% and 60% of full load | not measured yet | open |
| mutants | 85% of 30, 70% of 20 control | passed (CI check of commit b5cf988) | met |


## Status

The block is not signed off. The first whole sign-off ran on the first routed database
and gave SIGNOFF FAIL; every miss stands in signoff/pending with its figure and cause.
Closed: the RTL with its bench (all eleven runs pass), the reference model, the L
floorplan, scan insertion and stitching, the clock tree and routing with setup met at the
slow corner. Open: IR drop (the M8 straps cover the RAMs only), the grid's DRC markers,
small hold misses, the reset crossing in test mode, the power ratios of the project's own
scripts, and a routed run of the final RTL. RTL freeze is not declared.


## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It installs what it uses and runs `make ci`: the sign-off lock, design, bench and mutant
checks, the reference model's tests, the flow through global placement with its guard,
the equivalence proof of that placement's netlist against the RTL, the early sign-off on the
placed design, and the floorplan checker with its deliberately damaged input.

`make signoff` rebuilds the block from the RTL to GDS and runs the whole sign-off and the
project's own checks (outside CI).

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
| sim/models/ | behavioural models of the kit's clock gate and RAMs for the project's own simulations |
| constraints/ | functional and shift-mode SDC |
| flow/ | flow settings and layout scripts (floorplan, macros, pins, grid, scan, clock tree, repair) |
| tools/ | everything that names the build tools |
| signoff/ | sign-off configuration, the locked limits, the pending list and the project's own checks |
| doc/ | specification, interface specification, review table |
| runs/ | table of the runs and records of the runs that decided something |
