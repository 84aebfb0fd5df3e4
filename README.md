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

Release 1.7 revises the three blocks of release 1.6 in metal alone as revision 0x02, which adds
IRQ_STATUS and IRQ_ENABLE bit 4, CONFIG_DONE (Interface Specification, section Registers).
Each block's base was rebuilt from release 1.6's RTL, its final DEF equal to 1.6's byte for
byte, and changed from 32 to 35 spare cells and 71 to 82 rerouted nets, with no cell added,
removed, moved or resized. The figures below come from `make signoff SIGNOFF_LEVEL=metal
RELEASE=1` on clean clones beside the project's folder of commits f68687d, 11950ba and
7b0323c, whose flow inputs give the same blocks, on 24 December 2026 (details in the
[release notes](doc/releases.rst), section Release 1.7): SIGNOFF PASS with the release bars
(30 checks, frozen base layers among them) and the own checks 7 of 7 for each block. Run 14
records the change, and the [runs table](runs/README.rst) the report lines. Figures that rest
on the SRAM timing or power are estimates, because the macros have typical views only.

| target | specification | 850 MHz, rev 0x02 | 1 GHz, rev 0x02 | north-west, rev 0x02 | status |
|---|---|---|---|---|---|
| core clock | 850 MHz (1.176 ns) or 1 GHz (1.000 ns), SS, 5% OCV | setup +92.7 ps (SS), +280.5 ps (TT) | +22.5 ps, +136.2 ps | +58.5 ps, +269.9 ps | met |
| fabric and shift clocks | 400 MHz, 100 MHz | shift setup +948 ps (SS) | +794 ps | +974 ps | met |
| hold, both modes, every corner | not negative | +10.9 ps (FF), +37.8 ps (SS) | +12.3 ps, +32.1 ps | +12.2 ps, +27.9 ps | met |
| core skew | 80 ps | 29.4 ps over the core registers (own, SS); sign-off's figure 82.1 ps, set by the fabric clock | 39.5 ps; 34.2 ps | 34.8 ps; 31.5 ps | met |
| clock slew at registers | 60 ps (typical) | 28.3 ps | 28.5 ps | 26.8 ps | met |
| throughput | 66.4 M strip pixels/s (850 MHz), 88.5 M (1 GHz) | 77.3 | 90.91 | 77.3 | met |
| cells | about 50,000 placed, at most 100,000 | 57,692 placed (as 1.6), 49,874 synthesized from the RTL of record | 57,678, 49,873 | 58,064, 49,874 | met (15% over the plan) |
| spare cells | 1 to 3% of the cell area, no SLVT | 120 groups of 17 LVT cells, 229.2 um2; 32 in use | same; 35 in use | same; 32 in use | met |
| revision | ID bits 7:0 changeable in metal alone | 0x02, in metal alone from release 1.6 | 0x02 | 0x02 | met |
| outline | L, 1.6:1, notch W/3 x H/2, die at most 57,800 um2 | 304.074 x 190.080 um, north-east notch, 57,798 um2 | same | north-west notch | met |
| starting utilization over the L | 52% | 53.22% | 53.28% | 53.23% | met |
| SLVT share | at most 28% | 0.59% | 4.67% | 0.47% | met |
| gated flops | at least 90% | 99.62% of 15,542 clocked flops (116 unused spare flops apart) | 99.62% | 99.62% | met |
| static IR drop | 2.5% per rail | VSS 1.47%, VDD 1.04% | VSS 1.56%, VDD 1.27% (RAMs at 850 MHz power) | VSS 1.08%, VDD 1.01% | met |
| DRC, LVS, routing | no class beyond a stock block; clean | none (sampled windows), clean, 0 router violations | same | same | met |
| power, workload | (recorded) | 71.95 mW, 56.25 mW in the RAMs | 79.04 mW, 60.30 mW | 72.23 mW, 56.26 mW | recorded |
| idle power | at most 15% of full load | 9.43% | 9.17% | 9.10% | met |
| near-field power at 60 frames/s | at most 60% of full load | 59.85% | 52.51% | 59.49% | met |
| scan | 16 chains, shift through every chain | 16 of 16 shifted; the 4 spare flops in use outside the chains | same | same | met |
| control outputs after reset | never unknown | 0 unknown | 0 | 0 | met |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 99.76%, 99.18%; 90%, 75% | same RTL and bench | same | met |

The same RTL built with new base layers for the 850 MHz grade (revision 0x11, `make signoff
RELEASE=1`) gave SIGNOFF PASS with the release bars (29 checks) and own checks 7 of 7: setup
+87.7 ps, hold +11.7 ps, core skew 47.7 ps, power 72.07 mW, idle 9.15%, near field 59.60%,
SLVT 0.66%. The 1 GHz grade's and the derivative's base-layer builds of this RTL go through
global placement in CI and were not signed off.


## Status

Release 1.7 is signed off for the three revised blocks and the 850 MHz base-layer build, with
the revised blocks' hand-off written and checked and their abstracts equal to release 1.6's.
`make signoff SIGNOFF_LEVEL=metal` builds the 850 MHz grade's revision, `... GRADE=1000` the
1 GHz grade's and `... OUTLINE=nw` the derivative's, each from its release 1.6 base; `make
signoff` alone builds revision 0x11 of the 850 MHz grade.

Open and weak points:

- The 850 MHz grade's near-field ratio reads 59.85%, a margin of 0.15 points (59.60% in
  revision 0x11). Its rise since release 1.4 comes from the ungated clock trunk (run 13).
- The 850 MHz revision hangs one spare flop on the fabric clock tree's root net, 72 ps ahead
  of the fabric registers, so the sign-off's skew figure reads 82.1 ps; no limit bounds the
  fabric clock's skew and every path meets timing.
- The four spare flops are outside the scan chains, so after a scan load the bit-4 pair is
  unknown and faults of the base's `irq` and `hrdata[4]` cones can go undetected. The
  project generates no test patterns, so the loss is not measured.
- The mapping uses each spare for its own function; spare gates with tied inputs could stand
  in for a NOR2 and save a group (design review M8). The register bank reads `config_busy`
  ahead of its declaration, which synthesis accepts with a warning.
- The sign-off's IR check takes the RAMs' power at 850 MHz for both grades. The 1 GHz
  grade's own check reads about 0.16 points below the sign-off's, for a cause not found.
- Spare coverage at 20 um is below the 94% that set the count (run 13). The 1 GHz grade keeps
  its threshold swaps (SLVT 4.67%).
- Mutant 21 is undecided and 91 and 107 have no answer (Top-Level Testbench, section Proofs,
  engine units).
- The write-order assertion misses a write after its line's end and a read that overtakes
  its write. After a one- or two-edge reset pulse a beat taken up to E2 is lost (Interface
  Specification, section Resets at the ports).
- Placed cells lie 15% over the plan's 50,000. DRC is judged on sampled windows. RAM views
  are typical-only (run 01). The Liberty models omit the cross-clock exceptions, and there is
  no shift-mode model. A parent bump map at another phase was not analysed for the derivative.


## Releases

Each release is named by the commit of its figures and the commit that released it. The
[release notes](doc/releases.rst) give each release's runs, verdicts, figures and open points,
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
| 1.7 | f68687d, 11950ba, 7b0323c | 5484eed | revision 0x02 of the three blocks in metal alone: SIGNOFF PASS with the release bars, own checks 7 of 7, hand-off checked, abstracts equal to release 1.6's; 850 MHz revision 0x11 SIGNOFF PASS with the release bars |


## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`, which checks the sign-off's lock, design, bench, coverage and mutants and
the other builds' sign-off configurations, runs the model's tests, takes both outlines through
global placement with the guard and the floorplan check, proves the placed netlist equal to the
RTL, runs the early sign-off and the reset proof, and sees each check with a bad input fail
on it. The make targets of the build, sign-off, hand-off, ECO paths and proofs are described
in the [Orpharion-SGA Flow Guide](doc/flow.rst).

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
| tests/ | generated cases, bad inputs of the project's checks, proofs of surviving mutants |
| sim/models/ | behavioural models of the kit's clock gate, AND cell, tie cells and RAMs for the project's own simulations |
| constraints/ | functional and shift-mode SDC |
| flow/ | flow settings, layout scripts and the hand-off's scripts |
| scripts/ | scripts of the checks, reports and hand-off that the make targets run |
| tools/ | everything that names the build tools |
| eco/ | the functional and metal-only ECO paths and their make targets |
| signoff/ | sign-off configurations of every build and path, the locked limits, the pending list and the project's own checks |
| doc/ | specification, interface and integration specifications, flow guide, review table, release notes |
| runs/ | table of the runs and records of the runs that decided something |
