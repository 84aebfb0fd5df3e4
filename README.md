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
(release 1.6). The whole sign-off gave SIGNOFF PASS with the release bars for the 850 MHz
grade, the 1 GHz grade and the north-west derivative (`OUTLINE=nw`), and the project's own
checks, which now read the sign-off's extraction, all passed (7 of 7 each, and for the 1 GHz
grade the supply-drop check at its RAM power as well). The two grades' final DEFs equal
release 1.5's byte for byte. Run 13 records the derivative and run 12 the spares, and the
[runs table](runs/README.rst) holds the report lines. The other builds' layouts are
[1 GHz](doc/layout_1000.png) and [north-west](doc/layout_nw.png). Figures that rest on the
SRAM timing or power are estimates, because the macros have typical-corner views only.

| target | specification | 850 MHz grade | 1 GHz grade | north-west derivative | status |
|---|---|---|---|---|---|
| core clock | 850 MHz (1.176 ns) or 1 GHz (1.000 ns), slow corner, 5% OCV | setup +92.7 ps (SS), +280.3 ps (TT) | +24.1 ps (SS), +135.2 ps (TT) | +58.5 ps (SS), +272.6 ps (TT) | met |
| fabric and shift clocks | 400 MHz, 100 MHz | shift setup +949 ps (SS) | +795 ps (SS) | +974 ps (SS) | met |
| hold, both modes, every corner | not negative | +10.9 ps (FF), +37.8 ps (SS) | +12.3 ps (FF), +32.1 ps (SS) | +12.2 ps (FF), +27.9 ps (SS) | met |
| core skew | 80 ps | 28.1 ps (sign-off), 29.4 ps over the registers (own, SS) | 34.6 ps, 39.9 ps | 31.5 ps, 34.8 ps | met |
| clock slew at registers | 60 ps (typical) | 28.3 ps | 26.5 ps | 26.8 ps | met |
| throughput | 66.4 M strip pixels/s (850 MHz), 88.5 M (1 GHz) | 77.3 (bench workload run) | 90.91 (workload run at +period_ns=1.0) | 77.3 | met |
| cells | about 50,000 placed, at most 100,000 | 49,931 synthesized, 57,692 placed, 2,040 of them spares | 49,685, 57,678, 2,040 spares | 49,931, 58,064, 2,040 spares | met (15% over the plan, 11% without the spares) |
| spare cells | 1 to 3% of the standard-cell area, no SLVT | 120 groups of 17 LVT cells, 229.2 um2 (2.28% at global placement, 2.21% of the routed cell area) | same | same (2.20% of the routed cell area) | met |
| revision | ID bits 7:0 changeable in metal alone | 0x01 from 16 kept tie cells; 0x02 built in metal alone and signed off (run 12) | same cells | same cells, ID 0x53474101 | met (metal path not qualified on the derivative) |
| outline | L, 1.6:1, notch W/3 x H/2, die at most 57,800 um2 | 304.074 x 190.080 um, north-east notch 101.358 x 95.040 um, 57,798 um2 | same | same size, north-west notch | met |
| starting utilization over the L | 52% | 53.22% (own check, spares included) | 53.28% | 53.23% | met |
| SLVT share | at most 28% | 0.59% (own check) | 4.67% | 0.47% | met |
| gated flops | at least 90% | 99.63% of 15,538 clocked flops (120 spare flops apart) | 99.63% of 15,538 | 99.63% | met |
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
pin shapes, and its own straps and notch. Both speed grades stay as released in 1.5, with
unchanged final DEFs, and their whole sign-off and own checks ran again at b563fcf, because the
sign-off configurations now take the bump map per outline and the own checks read the
sign-off's extraction. The metal-only ECO path (`make metal-eco`) was qualified on the
850 MHz grade's block in release 1.5.

Open and weak points:

- The 850 MHz grade's near-field ratio reads 59.84% on the sign-off's extraction, a margin of
  0.16 points. Its rise since release 1.4 comes from the placement's longer ungated clock trunk
  (+0.15 points), not from the spares (+0.005 points), run 13. No build isolated the global
  placement as its cause.
- The derivative's metal-only path is not qualified, and its drop was analysed at the block's
  own bump map only, not at a parent's map of another phase.
- The sign-off's IR check takes the RAMs' power at 850 MHz from the limits for both grades.
  The 1 GHz grade's drop at its own RAM power is the project's check (`make check-ir-drop
  GRADE=1000`), whose method reads about 0.16 points below the sign-off's on the same block,
  for a cause not found.
- The metal-only path's mapping of new gates and flops onto spares has run only on its bad
  input (an AO33, rejected), and no change that uses a spare gate or flop was built.
- On release 1.5's blocks (builds of commit 52664f1, `make spare-coverage`) 92.8% of the
  850 MHz grade's unit cells and 93.4% of the 1 GHz grade's find two spare groups within
  20 um (91.1% in the derivative), below the 94% on which the count of 120 was chosen. At
  1 GHz a fix near the worst path needs a spare within about 9 um, where 20.3% of the cells
  find two groups.
- The 1 GHz grade keeps its threshold swaps, because its lanes need the faster cells, so its
  SLVT share (4.67%) comes from the repair pass that the 850 MHz grade no longer runs.
- The two grades' release clones stood outside the project's folder, where the sign-off finds
  no lock. The lock was compared at b563fcf from a clone beside it (PASS for the three
  configurations), and the derivative's second release clone, beside it, passed it in its
  whole sign-off (29 checks).
- Mutant 21 is undecided and 91 and 107 have no answer. Mutant 107 of the current draw (the
  weight rows' gate term) has no proof (Top-Level Testbench, section Proofs, engine units).
- The write-order assertion misses a write that lands after its line has ended and a read that
  overtakes its write. After a one- or two-edge reset pulse the links can still take a beat up
  to E2, which is then lost (Interface Specification, section Resets at the ports).
- Placed cells lie 15% over the plan's 50,000, 11% without the spares.
- DRC is judged on the deck's sampled windows only.
- RAM timing and power are typical-only estimates (run 01).
- The Liberty models omit the cross-clock exceptions, which the hand-off SDC carries, and
  there is no shift-mode model.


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
