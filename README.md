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

Figures from the whole sign-off (SIGNOFF PASS, run with `--record` on commit 16a65b7) and
the project's own checks (`make own-checks`) on the routed block built at commit 3e567e1,
whose flow inputs are those of 16a65b7, on 22 December 2026. The layout picture is of the
same block, and runs/README.rst holds the report lines. Figures that rest on the SRAM timing or power are estimates, because the macros have
typical-corner views only.

| target | specification | measured | status |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns), slow corner, 5% OCV | setup slack +51.8 ps (SS), +221 ps (TT) | met |
| fabric and shift clocks | 400 MHz, 100 MHz | met at every corner (shift setup +960 ps at SS) | met |
| hold, both modes, every corner | not negative | +14.5 ps (FF), +30.9 ps (SS) | met |
| core skew | 80 ps | 38.9 ps (sign-off), 36.6 ps over the registers (own check, SS) | met |
| clock slew at registers | 60 ps (typical) | 27.1 ps | met |
| throughput | 66.4 M strip pixels/s | 77.3 (bench workload run) | met |
| cells | about 50,000 placed, at most 100,000 | 49,699 synthesized, 64,339 placed with taps, tree and repair buffers | met |
| outline | L, 1.6:1, notch W/3 x H/2 | 304.074 x 190.080 um, notch 101.358 x 95.040 um | met |
| starting utilization over the L | 52% | 52.70% after global placement (own check); 54.77% routed | met |
| SLVT share | at most 28% | 0.51% (own check, final DEF) | met |
| gated flops | at least 90% | 99.64% of 15,526 (own check, final netlist) | met |
| static IR drop | 2.5% per rail | 1.16% VDD, 1.48% VSS | met |
| DRC | no class beyond a stock block | none (three draws of 124 of 620 windows) | met |
| LVS, routing | clean | clean, 0 router violations | met |
| power, workload | (recorded) | 72.47 mW, 56.25 mW of it in the RAMs (estimate) | recorded |
| idle power | at most 15% of full load | 9.04% (1.47 of 16.22 mW standard-cell power) | met |
| near-field power | at most 60% of full load | 63.80% (10.35 of 16.22 mW) | open |
| scan | 16 chains, shift through every chain | 16 of 16 shifted (own check) | met |
| control outputs after reset | never unknown | 0 unknown (own check) | met |
| coverage | 90% of lines and branches | 99.76% lines, 99.14% branches | met |
| mutants | 85% of 30, 70% of 20 control | 90%, 95% | met |


## Status

The block is not signed off. The sign-off command gives SIGNOFF PASS on the routed block,
and `make signoff` fails on one of the project's own checks: the near-field power ratio
(63.80% against 60%), which stands in signoff/pending with its cause. In near field a
pixel arrives every 12.8 cycles while its groups and the pipeline drain keep each engine
busy for 20, so the unit clock gates never close. RTL freeze is declared at commit
14e9d32 (Orpharion-SGA Block Specification, section RTL freeze); a fix of the near-field power needs an
RTL change with that report as its reason. `make signoff` on a clean clone of commit
321bec0 rebuilt the block and gave the same figures in 32 minutes: SIGNOFF PASS with the
record check comparing against runs/signoff.csv, and the same one failure among the own
checks. runs/ holds the table of runs and the records of the runs that decided the clock
taps, the power grid, the reset bypass and the power ratios.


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
