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

Release 1.10 mends three faults of the framing (run 17) and lays out each delivered block afresh
from the RTL of record as revision 0x41, with new base layers: the 850 MHz grade, the 1 GHz grade
and the north-west derivative. Score frames cut before a pairing decision now take their weight
frames in turn, a near-field pixel that completes right after a weight-link cut waits as any
other, and a new weight frame never takes an epoch that a frame in use holds, so restarts of a
later weight frame leave the running frame alone. The figures below come from `make signoff
RELEASE=1` (with `GRADE=1000` or `OUTLINE=nw`) on clean clones beside the project's folder of
commit d73ff2b, on 25 December 2026 (details in the [release notes](doc/releases.rst), section
Release 1.10): SIGNOFF PASS with the release bars (29 checks) and the own checks 7 of 7 for each
block, and the 1 GHz grade's own supply-drop check. The [runs table](runs/README.rst) gives the
report lines. Figures that rest on the SRAM timing or power are estimates, because the macros have
typical views only.

| target | specification | 850 MHz | 1 GHz | north-west | status |
|---|---|---|---|---|---|
| core clock | 850 MHz (1.176 ns) or 1 GHz (1.000 ns), SS, 5% OCV | setup +85.5 ps (SS), +293.1 ps (TT) | +34.2 ps, +136.7 ps | +51.0 ps, +281.2 ps | met |
| fabric and shift clocks | 400 MHz, 100 MHz | shift setup +951 ps (SS) | +796 ps | +963 ps | met |
| hold, both modes, every corner | not negative | +9.7 ps (FF), +33.2 ps (SS) | +3.4 ps, +27.1 ps | +11.5 ps, +29.8 ps | met |
| core skew | 80 ps | 39.2 ps over the core registers (own, SS); sign-off's figure 38.6 ps | 41.3 ps; 35.3 ps | 41.8 ps; 35.9 ps | met |
| clock slew at registers | 60 ps (typical) | 28.4 ps | 28.3 ps | 27.3 ps | met |
| throughput | 66.4 M strip pixels/s (850 MHz), 88.5 M (1 GHz) | 77.3 | 90.91 | 77.3 | met |
| cells | about 50,000 placed, at most 100,000 | 57,239 placed, 50,060 synthesized | 58,392, 50,185 | 58,303, 50,060 | met (17% over the plan) |
| spare cells | 1 to 3% of the cell area, no SLVT | 120 groups of 17 LVT cells, 229.2 um2, none in use | same | same | met |
| revision | ID bits 7:0 changeable in metal alone | 0x41, new base layers | 0x41 | 0x41 | met |
| outline | L, 1.6:1, notch W/3 x H/2, die at most 57,800 um2 | 304.074 x 190.080 um, north-east notch, 57,798 um2 | same | north-west notch | met |
| starting utilization over the L | 52% | 53.24% | 53.36% | 53.31% | met |
| SLVT share | at most 28% | 0.46% | 5.35% | 0.51% | met |
| gated flops | at least 90% | 99.62% of 15,556 clocked flops (120 unused spare flops apart) | 99.62% | 99.62% | met |
| static IR drop | 2.5% per rail | VSS 1.47%, VDD 1.16% | VSS 1.91%, VDD 1.26% (RAMs at 850 MHz power) | VSS 1.12%, VDD 1.28% | met |
| DRC, LVS, routing | no class beyond a stock block; clean | none (sampled windows), clean, 0 router violations | same | same | met |
| hold at the ports | the layout's aim of 12 ps in its own view with the ports' further 8 ps (20 ps in the sign-off's terms) | outputs +42.8 ps (flow's view), +51.8 ps (sign-off); inputs +8.7 ps, +9.7 ps (FF) | outputs +44.3, +52.7 ps; inputs +10.4, +17.8 ps | outputs +45.7, +53.6 ps; inputs +7.4, +11.5 ps | outputs met; inputs short of the aim at `scan_in[0]` (850 MHz), `htrans[1]` (1 GHz) and `scan_in[14]` (north-west), not negative |
| power, workload | (recorded) | 72.04 mW, 56.26 mW in the RAMs | 78.99 mW, 60.30 mW | 72.31 mW, 56.25 mW | recorded |
| idle power | at most 15% of full load | 9.51% | 9.97% | 9.55% | met |
| near-field power at 60 frames/s | at most 60% of full load | 59.80% | 53.00% | 59.73% | met |
| scan | 16 chains, shift through every chain | 16 of 16 shifted | same | same | met |
| control outputs after reset | never unknown | 0 unknown | 0 | 0 | met |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 99.85%, 99.43%; 90% (27 of 30), 70% (14 of 20) | same RTL and bench | same | met |

The 850 MHz block is also the base-layer build of the RTL of record. The three blocks of release
1.9's revision 0x31 are replaced.


## Status

Release 1.10 is signed off for the three blocks of revision 0x41, with their hand-off written and
checked. `make signoff` builds the 850 MHz grade, `make signoff GRADE=1000` the 1 GHz grade and
`make signoff OUTLINE=nw` the derivative, each from `rtl/`. The functional ECO path of release
1.3 and the metal path of release 1.7 (`eco/`, with their scripts, patches and sign-off
configurations) stay in the tree outside the build and CI; they run at commit 5ecfbbb.

Open and weak points:

- A weight-link cut holds every pixel start in its own cycle and loses the weight record for the
  next, so a pixel whose start falls in those two cycles starts up to two cycles late. A waiting
  near-field pixel can then reach 40 cycles from its last score beat to its first output beat,
  against the bound of 38 (Interface Specification, section 3.1). The bench places weight-link
  cuts from 3 edges before to 2 edges after a waiting pixel's last score beat, none of them where
  the wait ends.
- Pairing realigns the links only within the range that the Interface Specification, section 6,
  states. A score source that loses two frames in a row is read as a weight link two frames ahead.
  The sequencer keeps the numbers of three unpaired cut frames; a fourth cut before one pairing
  decision lies beyond that range and is not kept.
- The bench never reaches the third choice of a new weight frame's epoch, where the two epochs
  after the writer's are both held (two lines of the weight rows uncovered).
- The near-field ratio of the 850 MHz grade reads 59.80%, a margin of 0.20 points. Its rise
  since release 1.4 comes from the ungated clock trunk (run 13).
- The layout aims the ports' hold at 12 ps in its own view, 20 ps in the sign-off's terms. The
  outputs keep it. The inputs end short of it in each block, in the flow's own view at +8.7 ps
  (`scan_in[0]`, 850 MHz), +10.4 ps (`htrans[1]`, 1 GHz) and +7.4 ps (`scan_in[14]`,
  north-west), where release 1.9's 850 MHz grade kept it. Sign-off reads +9.7, +17.8 and
  +11.5 ps at the inputs; hold is met.
- The worst hold at FF of the 1 GHz grade, +3.4 ps, is a write-data path into a state RAM, whose
  timing view is typical only, so the figure is an estimate.
- Mutant 21 is undecided, mutants 92 and 107 have no answer (the up engine's valid held, the
  weight rows' unit gate held open), and mutant 104 (the weight record's first-line flag stuck at
  1) is reached by no input found within the specification's rules; that is argued, not proved.
  The probe that answers mutant 109 does not cover every read of `run_near`, since the pair wait
  also counts in the cycles that hold the starts. Mutant 4 was set aside by the check in this draw
  and is proved equivalent by the project's own proofs (Top-Level Testbench, sections Proofs).
- The seven-lane runs (lanes, pairwait and framing) run on the RTL alone (`make bench-lanes`, in
  CI), since the sign-off's bench builds the delivered six lanes. Five lanes were run only by
  hand. The credit-wait case cannot tell a start up to about 8 cycles late from a correct one.
- The register bank reads `config_busy` ahead of its declaration, which synthesis accepts with
  a warning.
- Synthesis reads `FLOW_HOME` from the environment. The Makefile's default is not exported, so
  a shell without the variable fails at synthesis; a CI run in an emptied environment (only
  `PATH` and `HOME` set) failed there in 8 of its 14 checks.
- The sign-off's IR check takes the RAMs' power at 850 MHz for both grades. Spare coverage at
  20 um is below the 94% that set the count (run 13).
- The write-order assertion misses a write after its line's end and a read that overtakes its
  write. A beat taken at E1, E2 or E3 of a core reset is lost in it (Interface Specification,
  section Resets at the ports).
- Placed cells lie 17% over the plan's 50,000. DRC is judged on sampled windows. RAM views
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
| 1.8 | 84ac73d | a1ab29d | revision 0x21 of the three blocks with new base layers: SIGNOFF PASS with the release bars, own checks 7 of 7 (and the 1 GHz supply-drop check), hand-off checked |
| 1.9 | 7339546 | cf8d4e3 | revision 0x31 of the three blocks with new base layers: SIGNOFF PASS with the release bars, own checks 7 of 7 (and the 1 GHz supply-drop check), hand-off checked |
| 1.10 | d73ff2b | 43a1aa2 | revision 0x41 of the three blocks with new base layers: SIGNOFF PASS with the release bars, own checks 7 of 7 (and the 1 GHz supply-drop check), hand-off checked, abstracts equal to release 1.9's |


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
