# Orpharion-SGA

Orpharion-SGA is the semi-global cost aggregation block of a stereo depth SoC. It takes 64
matching scores per pixel (32 in the near-field setting) and five guidance weights per pixel
and direction, aggregates the scores along the left, upper-left, up and upper-right
directions with truncated 8x8 products, and sends the maximum over directions to the
disparity-regression block. Frames are processed in strips of 96 columns stepped by 80, two
strips interleaved by pixel. The block is hardened flat in ASAP7 with about 50,000 placed
cells and ten SRAM macros inside an L-shaped outline, in two speed grades built from one RTL
and one flow: 850 MHz (the default, 60 frames/s of 1280 x 720) and 1 GHz (`GRADE=1000`,
80 frames/s).

![layout of the 850 MHz grade](doc/layout.png)

## Targets and results

Figures from `make signoff RELEASE=1` on two clean clones of commit 6fef317 on 23 December 2026,
one for each grade (release 1.4): the whole sign-off gave SIGNOFF PASS with the release bars
for both grades, and the project's own checks all passed (7 of 7, and for the 1 GHz grade the
supply-drop check at its RAM power as well). Run 11 derives the grade and records the
development runs, runs/README.rst holds the report lines, and doc/layout_1000.png is the
1 GHz grade's layout. Figures that rest on the SRAM timing or power are estimates, because
the macros have typical-corner views only.

| target | specification | 850 MHz grade | 1 GHz grade | status |
|---|---|---|---|---|
| core clock | 850 MHz (1.176 ns) or 1 GHz (1.000 ns), slow corner, 5% OCV | setup slack +44.6 ps (SS), +291.2 ps (TT) | +18.5 ps (SS), +127.8 ps (TT) | met |
| fabric and shift clocks | 400 MHz, 100 MHz | shift setup +967 ps (SS) | shift setup +745 ps (SS) | met |
| hold, both modes, every corner | not negative | +12.1 ps (FF), +32.8 ps (SS) | +9.1 ps (FF), +32.4 ps (SS) | met |
| core skew | 80 ps | 34.5 ps (sign-off), 41.0 ps over the registers (own, SS) | 41.1 ps, 46.1 ps | met |
| clock slew at registers | 60 ps (typical) | 27.0 ps | 27.2 ps | met |
| throughput | 66.4 M strip pixels/s (850 MHz), 88.5 M (1 GHz) | 77.3 (bench workload run) | 90.91 (workload run at +period_ns=1.0) | met |
| cells | about 50,000 placed, at most 100,000 | 49,851 synthesized, 55,270 placed | 49,698, 56,061 | met (11% and 12% over the plan) |
| outline | L, 1.6:1, notch W/3 x H/2, die at most 57,800 um2 | 304.074 x 190.080 um, notch 101.358 x 95.040 um, 57,798 um2 | same | met |
| starting utilization over the L | 52% | 52.71% (own check) | 52.73% | met |
| SLVT share | at most 28% | 4.17% (own check) | 2.26% | met |
| gated flops | at least 90% | 99.63% of 15,538 | 99.63% | met |
| static IR drop | 2.5% per rail | 1.47% (sign-off, worst rail) | 1.56% (sign-off, RAMs at 850 MHz power); 1.54% VSS, 1.36% VDD (own check, RAMs at 3.53 and 5.88 mW) | met |
| DRC | no class beyond a stock block | none (sampled windows) | none | met |
| LVS, routing | clean | clean, 0 router violations | clean, 0 | met |
| power, workload | (recorded) | 72.07 mW, 56.25 mW in the RAMs (estimate) | 78.71 mW, 60.31 mW in the RAMs (estimate, at 850 MHz RAM power) | recorded |
| idle power | at most 15% of full load | 9.17% (1.46 of 15.88 mW standard-cell power) | 9.53% (1.76 of 18.48 mW) | met |
| near-field power at 60 frames/s | at most 60% of full load | 59.68% (9.48 of 15.88 mW) | 59.72% (11.03 of 18.48 mW), paced at 70.6 frames/s: an upper bound | met |
| scan | 16 chains, shift through every chain | 16 of 16 shifted (own check) | 16 of 16 | met |
| control outputs after reset | never unknown | 0 unknown (own check) | 0 | met |
| coverage | 90% of lines and branches | 99.76% lines, 99.17% branches | same RTL and bench | met |
| mutants | 85% of 30, 70% of 20 control | 90%, 75%; survivors 12, 21, 25 and 91, 101, 107, 108, 109 | same | met |


## Status

Both grades are signed off at commit 6fef317 (release 1.4): `make signoff RELEASE=1` from a
clean clone gave SIGNOFF PASS with the release bars for each grade, every own check passed,
and the hand-off of each grade was written and checked. Both grades are the full flow from
`rtl/`, which is release 1.3's RTL; no RTL change was needed for 1 GHz. The 850 MHz grade
replaces release 1.3's ECO'd block with a fresh build of the same RTL. The ECO path stays in
the flow (`SIGNOFF_LEVEL=eco`), with its start and RTL patch as make variables, and rebuilds
release 1.3's routed block byte for byte (section Building earlier releases).

The 1 GHz grade was planned from release 1.3's block timed at 1.000 ns (run 11): 553
endpoints failed, most of them lane products and sums (-119 ps) and the `disp_ready` fan-out
(-102 ps), and the `rst_n` bound (-144 ps). Synthesis and repair at the grade's period closed
the lanes and ports with 1,267 SLVT cells (2.26%). The `rst_n` bound was closed at its cause:
the shift mode timed the reset pin into the first synchronizer stage for hold, and the delay
cells for that check stood in the pin's bound of one core period, which leaves only about
60 ps at 1.000 ns because the port budget counts from the mean clock arrival. That stage
samples its pin asynchronously in every mode and is bypassed in test mode, so the shift
constraints now drop that hold check, with `make reset-bypass-proof` proving that in test mode
the synchronizer's outputs follow the pin whatever its stages hold. A first fix in the RTL,
gating the stage in test mode, failed the locked bench and was dropped.

Open and weak points:

- The bench is locked and paces the near-field run at 12.8 cycles a pixel, which is
  60 frames/s at 850 MHz and 70.6 frames/s at 1 GHz. The 1 GHz near-field ratio (59.72%) is
  therefore measured at more activity than 60 frames/s in time and bounds the ratio from
  above; 60 frames/s in time was not simulated.
- The sign-off's IR check takes the RAMs' power at 850 MHz from the limits for both grades;
  the 1 GHz grade's drop with the RAMs' power at 1 GHz is the project's own check
  (`make check-ir-drop GRADE=1000`), whose method reads about 0.16 points lower than the
  sign-off's on the same block, for a cause not found.
- The 1 GHz grade keeps +18.5 ps of setup and +9.1 ps of hold (a RAM input, whose taps spread
  over 89 ps in that grade against 11 ps at 850 MHz). The finish stage's extraction reads 10%
  more capacitance than the sign-off's, and setup on `core_clk` at SS about 12 ps lower (+6.3
  ps at 1 GHz, +33.6 ps at 850 MHz). The hand-off's SPEF is extracted as the sign-off extracts
  (run 12); the 850 MHz grade's hand-off figures were not measured again with it.
- The 850 MHz grade uses more SLVT cells (4.17%) than the 1 GHz grade (2.26%); the cause was
  not traced.
- Mutants 21, 91 and 107 have no answer (run 10). The proofs of the other survivors
  (`make mutant-proofs`, `make links-proofs`) were not run again on the release 1.3 RTL, and
  mutant 107's proof scripts no longer apply to it ("text to change is not found").
- The write-order assertion does not see a write that lands after its line has ended, nor a
  read that overtakes its write. After a one- or two-edge reset pulse the links can still take
  a beat up to E2, which is then lost (Interface Specification, section 10).
- Placed cells lie 11% (850 MHz) and 12% (1 GHz) over the plan's 50,000.
- DRC is judged on the deck's sampled windows only.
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
| 1.4 | 6fef317 | 9c3ef32 | both grades: SIGNOFF PASS with the release bars, own checks 7 of 7 (and the 1 GHz supply-drop check), hand-off checked, abstracts equal |

Release 1.4 adds the 1 GHz grade and builds both grades from one RTL (run 11). It was run on
two clean clones of commit 6fef317, one for each grade: `make signoff RELEASE=1` gave SIGNOFF
PASS with the release bars and 29 checks for the 850 MHz grade (23:33 to 00:35) and, with
`GRADE=1000`, for the 1 GHz grade (23:33 to 00:45, the goals `period_ns` and
`bench_strip_pixels_per_us` among them), with signoff/pending empty; every own check passed,
and the 1 GHz supply-drop check at its RAM power as well. `make handoff` with `make
check-handoff` wrote and passed each grade's 23 hand-off files (5.4 GB each), and `make
compare-handoff-lef` found the two grades' abstracts equal in size, pins and pin shapes (304
pins, 374 shapes), the obstructions aside. Both clones' final DEFs equal those of the builds
whose figures runs/signoff.csv records, byte for byte. CI (.ci/run on a clean clone of
6fef317, empty HOME) passed in 10 minutes: 10 passed, 0 failed. The commits after 6fef317
change only the documents and the reset proof's harness, which now reads the project's model
of the AND cell instead of a copy of it.

Release 1.3 is release 1.2's routed block with the functional ECO of run 10. It was run on a
clean clone of commit 0482e87: `make signoff` (18:44 to 20:33) gave the figures of run 10,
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

`make metal-eco` carries an RTL change into a routed block in metal and vias alone, with
every cell, fill included, left where it is. `METAL_START` and `METAL_START_DEF` name the
base (by default this build's own routed block, of either grade), and `METAL_RTL_PATCH` the
change (by default `tests/cases/revision_02.patch`, the revision change from 0x01 to 0x02 that
qualifies the path). Constants move to the revision's other tie cell or to a spare tie, new
gates and flops take the nearest open spare of their function, and a change that needs any
other cell stops with a message. `make metal-signoff` judges the result with
`signoff/orpharion_sga_metal.toml`, and `make metal-patch-bad` shows the patch check and the
rewiring failing on bad inputs. The Orpharion-SGA Integration Specification, section
Metal-only changes, gives the variables, the rules and the qualification.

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
left free, the netlist without and with supply pins, a SPEF extracted as the sign-off does, a
stand-alone SDC for each mode and corner, a Liberty timing model for each of the SS, TT and FF
corners (each written in a session of its own), and the power reports of the three bench runs
with their activity files and a summary table. `make check-handoff` reads each stand-alone
SDC in a fresh timing session against the signed-off SDC, and checks the abstract's notch,
footprint, pin edges and supply pins, each check also on a bad input. With `GRADE=1000`
both targets work on the 1 GHz grade in build/g1000/handoff, and `make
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
at eight threads, without the sign-off. The files of the release run itself lay in a build
folder of a machine that has since been replaced and were not kept, and no checksum of them
was committed, so the rebuild is compared below with a second, independent rebuild and with
the figures that the release recorded, not with the released DEF. The ECO path of commit 45da0b9 at four threads,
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
