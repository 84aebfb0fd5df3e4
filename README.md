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

Release 1.8 mends two faults of the RTL and one of the layout's constraints (run 15) and lays
out each delivered block afresh from the RTL of record as revision 0x21, with new base layers:
the 850 MHz grade, the 1 GHz grade and the north-west derivative. An off-count first score beat
now also abandons the weight frame paired with the abandoned score frame, a pixel behind another
keeps its start at seven lanes and never takes the near-field pair wait, and the layout lowers
the outputs' minimum delays by its port hold margin as it does the inputs'. The figures below
come from `make signoff RELEASE=1` (with `GRADE=1000` or `OUTLINE=nw`) on clean clones beside
the project's folder of commit 84ac73d, on 25 December 2026 (details in the
[release notes](doc/releases.rst), section Release 1.8): SIGNOFF PASS with the release bars
(29 checks) and the own checks 7 of 7 for each block, and the 1 GHz grade's own supply-drop
check. The [runs table](runs/README.rst) gives the report lines. Figures that rest on the SRAM
timing or power are estimates, because the macros have typical views only.

| target | specification | 850 MHz | 1 GHz | north-west | status |
|---|---|---|---|---|---|
| core clock | 850 MHz (1.176 ns) or 1 GHz (1.000 ns), SS, 5% OCV | setup +49.2 ps (SS), +270.2 ps (TT) | +30.0 ps, +131.2 ps | +49.7 ps, +283.7 ps | met |
| fabric and shift clocks | 400 MHz, 100 MHz | shift setup +972 ps (SS) | +792 ps | +974 ps | met |
| hold, both modes, every corner | not negative | +10.9 ps (FF), +30.8 ps (SS) | +11.7 ps, +29.9 ps | +11.5 ps, +32.7 ps | met |
| core skew | 80 ps | 39.2 ps over the core registers (own, SS); sign-off's figure 36.3 ps | 33.3 ps; 29.2 ps | 44.8 ps; 41.6 ps | met |
| clock slew at registers | 60 ps (typical) | 27.9 ps | 27.1 ps | 27.4 ps | met |
| throughput | 66.4 M strip pixels/s (850 MHz), 88.5 M (1 GHz) | 77.3 | 90.91 | 77.3 | met |
| cells | about 50,000 placed, at most 100,000 | 57,584 placed, 49,884 synthesized | 57,861, 49,854 | 58,352, 49,884 | met (15% over the plan) |
| spare cells | 1 to 3% of the cell area, no SLVT | 120 groups of 17 LVT cells, 229.2 um2, none in use | same | same | met |
| revision | ID bits 7:0 changeable in metal alone | 0x21, new base layers | 0x21 | 0x21 | met |
| outline | L, 1.6:1, notch W/3 x H/2, die at most 57,800 um2 | 304.074 x 190.080 um, north-east notch, 57,798 um2 | same | north-west notch | met |
| starting utilization over the L | 52% | 53.22% | 53.27% | 53.23% | met |
| SLVT share | at most 28% | 0.64% | 20.67% | 0.35% | met |
| gated flops | at least 90% | 99.62% of 15,544 clocked flops (120 unused spare flops apart) | 99.62% | 99.62% | met |
| static IR drop | 2.5% per rail | VSS 1.47%, VDD 1.16% | VSS 1.56%, VDD 1.38% (RAMs at 850 MHz power) | VSS 1.08%, VDD 1.27% | met |
| DRC, LVS, routing | no class beyond a stock block; clean | none (sampled windows), clean, 0 router violations | same | same | met |
| hold at the ports | the layout's aim of 12 ps in its own view with the ports' further 8 ps (20 ps in the sign-off's terms) | outputs +41.3 ps (flow's view), +50.2 ps (sign-off); inputs +8.9 ps, +15.6 ps (FF) | outputs +45.7, +53.4 ps; inputs +12.0, +19.1 ps | outputs +45.4, +55.0 ps; inputs +9.7, +14.7 ps | outputs met; inputs short of the aim at `scan_in[15]` in two blocks, not negative |
| power, workload | (recorded) | 71.98 mW, 56.26 mW in the RAMs | 79.67 mW, 60.30 mW | 72.24 mW, 56.25 mW | recorded |
| idle power | at most 15% of full load | 9.39% | 9.53% | 9.10% | met |
| near-field power at 60 frames/s | at most 60% of full load | 59.73% | 52.76% | 59.60% | met |
| scan | 16 chains, shift through every chain | 16 of 16 shifted | same | same | met |
| control outputs after reset | never unknown | 0 unknown | 0 | 0 | met |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 99.76%, 99.19%; 90%, 70% | same RTL and bench | same | met |

The 850 MHz block is also the base-layer build of the RTL of record, which release 1.7 signed
off as revision 0x11. The three blocks of release 1.7's revision 0x02 are replaced, and the
metal path that made them is outside the build (section Status).


## Status

Release 1.8 is signed off for the three blocks of revision 0x21, with their hand-off written and
checked. `make signoff` builds the 850 MHz grade, `make signoff GRADE=1000` the 1 GHz grade and
`make signoff OUTLINE=nw` the derivative, each from `rtl/`. The functional ECO path of release
1.3 and the metal path of release 1.7 (`eco/`, with their scripts, patches and sign-off
configurations) stay in the tree outside the build and CI; they run at commit 5ecfbbb.

Open and weak points:

- A first score beat off count flushes every pixel not yet issued, so it also drops the last
  pixel of the frame before when that pixel still waits (in the near-field pair wait or for
  output credits): that frame then ends 4 or 8 beats short and its FRAME_DONE is lost. This
  was found while answering a mutant and is not mended in this release. The bench's
  flush_miss run shows it and fails (`make bench-misses`, a listed miss outside CI).
- The 1 GHz grade's setup repair before routing sized all cells together, because the
  reset synchronizer's input path from `rst_n` stayed 20 ps under the repair's 15 ps aim, and
  swapped 11,591 cells to a lower threshold, most on paths that met: SLVT 20.67% against
  4.67% in release 1.7, within the 28% limit, and an idle ratio of 9.53%.
- The near-field ratio of the 850 MHz grade reads 59.73%, a margin of 0.27 points. Its rise
  since release 1.4 comes from the ungated clock trunk (run 13).
- The layout aims the ports' hold at 12 ps in its own view, 20 ps in the sign-off's terms. The
  outputs keep it. At `scan_in[15]` the flow's own view ends at +8.9 ps (850 MHz) and +9.7 ps
  (north-west), short of the aim, and sign-off reads +15.6 ps and +14.7 ps there.
- Mutant 21 is undecided, and mutants 91 and 106 have no answer (the weight rows' unit gate held
  open, 107 in release 1.4's draw). Mutant 103, new in this draw, is reached only through the
  pixel flush above (Top-Level Testbench, sections Proofs).
- The seven-lane test runs on the RTL alone (`make bench-lanes`, in CI), since the sign-off's
  bench builds the delivered six lanes. The credit-wait case cannot tell a start up to about
  8 cycles late from a correct one.
- The register bank reads `config_busy` ahead of its declaration, which synthesis accepts with
  a warning.
- The sign-off's IR check takes the RAMs' power at 850 MHz for both grades. Spare coverage at
  20 um is below the 94% that set the count (run 13).
- The write-order assertion misses a write after its line's end and a read that overtakes its
  write. A beat taken at E1, E2 or E3 of a core reset is lost in it (Interface Specification,
  section Resets at the ports).
- Placed cells lie 15% over the plan's 50,000. DRC is judged on sampled windows. RAM views
  are typical-only (run 01). The Liberty models omit the cross-clock exceptions, and there is
  no shift-mode model. A parent bump map at another phase was not analysed for the derivative.
  The abstracts were not compared with release 1.7's, whose blocks were not rebuilt here.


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
| 1.8 | 84ac73d | a1ab29d | revision 0x21 of the three blocks with new base layers: SIGNOFF PASS with the release bars, own checks 7 of 7 (and the 1 GHz supply-drop check), hand-off checked |


## Building and testing

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`, which checks the sign-off's lock, design, bench, coverage and mutants and
the other builds' sign-off configurations, runs the model's tests, takes both outlines through
global placement with the guard and the floorplan check, proves the placed netlist equal to the
RTL, runs the early sign-off and the reset proof, and sees each check with a bad input fail
on it, and runs the testbench at seven lanes. The make targets of the build, sign-off,
hand-off and proofs are described in the [Orpharion-SGA Flow Guide](doc/flow.rst).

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
| eco/ | the functional ECO path of release 1.3 and the metal path of release 1.7, outside the build (they run at commit 5ecfbbb) |
| signoff/ | sign-off configurations of every build and path, the locked limits, the pending list and the project's own checks |
| doc/ | specification, interface and integration specifications, flow guide, review table, release notes |
| runs/ | table of the runs and records of the runs that decided something |
