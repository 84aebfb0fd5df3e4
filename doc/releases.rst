..
   ===========================================================================
   releases.rst
   Release notes of the hardened block
   ===========================================================================

============================
Orpharion-SGA Release Notes
============================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:


A release of Orpharion-SGA is the repository at the commit that released
it. Its figures come from ``make signoff`` on a clean clone of a named
commit whose flow inputs (RTL, constraints, layout scripts and settings)
equal the released commit's. Each release is named below by both commits.
No tag is relied on, because a tag does not travel with every copy of the
repository.

The hand-off set (GDS, routed database, abstract, netlists, SPEF, SDC,
Liberty and power reports) is rebuilt by ``make handoff`` and is not
committed. The Orpharion-SGA Integration Specification describes it.

A release is rebuilt from the commit that released it, in a clone of its
own whose ``build`` is a link to an empty folder::

    git clone REPOSITORY orpharion-sga
    cd orpharion-sga
    git checkout COMMIT
    ln -s /path/to/empty/folder build
    make signoff

What ``make signoff`` builds and judges at each release commit is given in
the following table. Every release commit lists the same tool versions in
the tools README.

=======  ===========  =====================================================
release  released by  ``make signoff`` at the release commit
=======  ===========  =====================================================
1.0      ecc995c      full flow from ``rtl/``, judged with
                      ``signoff/orpharion_sga.toml``
1.1      e1fbfe0      as release 1.0, whose RTL and flow inputs it keeps,
                      with the tests and proofs added in 1.1
1.2      dc8ba64      full flow from ``rtl/`` with the layout changes of
                      run 09, judged with ``signoff/orpharion_sga.toml``
1.3      cfe2402      release 1.2's routed block as the start, then the ECO
                      of ``eco/rtl.patch`` on it, judged with
                      ``signoff/orpharion_sga_eco.toml`` (SIGNOFF_LEVEL is
                      eco there by default)
1.4      9c3ef32      full flow from ``rtl/`` for each grade (``make
                      signoff``, ``make signoff GRADE=1000``), judged with
                      ``signoff/orpharion_sga.toml`` and
                      ``signoff/orpharion_sga_1000.toml``
1.5      9163ac5      as release 1.4, with the spare groups and the
                      revision; ``make metal-eco metal-signoff`` on the
                      850 MHz build gives the qualification
1.6      896d51b      as release 1.5, and the north-west derivative
                      (``make signoff OUTLINE=nw``), judged with
                      ``signoff/orpharion_sga_nw.toml``
1.7      5484eed      revision 0x02 of each release 1.6 block, rebuilt
                      from its base (``make signoff SIGNOFF_LEVEL=metal``,
                      with ``GRADE=1000`` or ``OUTLINE=nw``), judged with
                      ``signoff/orpharion_sga_metal*.toml``; ``make
                      signoff`` builds revision 0x11 of the 850 MHz grade
1.8      a1ab29d      full flow from ``rtl/`` for each block, revision
                      0x21 (``make signoff``, with ``GRADE=1000`` or
                      ``OUTLINE=nw``), judged with
                      ``signoff/orpharion_sga.toml``, ``_1000.toml`` and
                      ``_nw.toml``; the metal path is outside the build
1.9      cf8d4e3      as release 1.8, revision 0x31
1.10     43a1aa2      as release 1.8, revision 0x41
=======  ===========  =====================================================


-----------
Release 1.0
-----------

The following table names the commits of release 1.0.

=========================  ==========================================
item                       commit
=========================  ==========================================
figures                    bbafbb9 (22 December 2026, 22:05 to 23:31)
figures repeated           f4bb185 (23:41 to 01:25)
released                   ecc995c
=========================  ==========================================

Verdicts. ``make signoff`` on a clean clone of bbafbb9 gave SIGNOFF PASS
with 29 checks, the record check among them, and all seven of the
project's own checks passed. The clean clone of f4bb185 repeated every
figure. ``signoff run signoff/orpharion_sga.toml --release`` on the routed
block of the bbafbb9 clone, with ``signoff/pending`` empty, gave SIGNOFF
PASS with the release bars. ``make handoff`` and ``make check-handoff`` on
the f4bb185 clone wrote the 23 hand-off files and passed, each check also
failing as it must on its bad input.

Main figures. Setup slack +52.6 ps at SS, hold slack +12.8 ps at FF, core
skew 20.9 ps, IR drop 1.08% (VDD) and 1.47% (VSS), workload power
72.49 mW (56.27 mW of it in the RAMs, an estimate), idle 9.36% and near
field 59.88% of full load, 77.3 strip pixels per us, coverage 99.76% of
lines and 99.15% of branches, mutants 86.7% and 80% (control).

Open points. The hold buffers on the scan links (10,868 hold buffers in
all), eight surviving mutants with no added test, DRC on the deck's
sampled windows only, typical-only RAM views, and Liberty models without
a shift mode.


-----------
Release 1.1
-----------

Release 1.1 adds tests and proofs to release 1.0. Its RTL, constraints,
layout scripts and settings equal those of release 1.0, so the routed block
is the same. The following table names its commits.

=========================  ==========================================
item                       commit
=========================  ==========================================
figures                    1c7695c (23 December 2026, 05:18 to 07:02)
released                   e1fbfe0
=========================  ==========================================

Contents added. The pairwait bench run, which checks the near-field pair
wait at the ports (latency of lone, paired and queued pixels, the frame's
last pixel, ENABLE written to 0, core and fabric resets alone and a weight
link pause during the wait), and its outcomes in the Orpharion-SGA
Interface Specification, section Latency and pair wait. Proofs of six of
the eight surviving mutants (``make mutant-proofs``, ``make
links-proofs``), each proof script with its bad inputs. The count of the
placed cells and hold buffers (``make placed-cells``, run 07), the record
of the surviving mutants (run 08), and a minimum low time for ``rst_n``.

Verdicts. ``make signoff`` on a clean clone of 1c7695c gave SIGNOFF PASS
with 29 checks, the record check among them, and all seven own checks
passed. ``signoff run signoff/orpharion_sga.toml --release`` on its routed
block, with ``signoff/pending`` empty, gave SIGNOFF PASS with the release bars (06:12 to 07:12). ``make
handoff`` and ``make check-handoff`` on the same clone passed (07:02 to
07:16). The MANIFEST lists 23 files (5.5 GB), the stand-alone SDC matched
the signed-off worst slacks within 0.001 ps at SS and FF, and the abstract
has no obstruction in the notch, the L (48,165.3 um2) as its OVERLAP
outline, 193 signal pins on the south edge (M5) and 109 on the west edge
(M4), and 36 M9 straps for each supply. Each check failed as it must on its
bad input.

Main figures. As release 1.0, apart from the bench: twelve runs, 77.3
strip pixels per us, coverage 99.76% of lines and 99.15% of branches,
mutants 86.7% and 80% (control) with the same draw and verdicts.

Open points. Mutants 21 (weight RAM write enable) and 91 (the up engine's
valid flag) survive with no answer. The state unit's write-order assertion
fires on a legal dropped frame while the output stays exact, and waits for
the next RTL change. The hold buffers on the scan links, DRC on sampled
windows, typical-only RAM views and Liberty models without a shift mode
stay open as in release 1.0.


-----------
Release 1.2
-----------

Release 1.2 recovers area and power in the layout. Its RTL, bench and
signed-off constraints equal those of release 1.1; the layout flow orders
the scan chains by clock gate, settles the SRAM clock taps within 8 ps of
their lead, moves clock gates to the top of the buffer chains in front of
them and repairs hold with 12 ps inside the block and 20 ps at the ports
(the layout's variant of the constraints moves the ports' minimum delays;
sign-off reads them unchanged). Run 09 records the cause, the prediction
and the builds. The following table names its commits.

=========================  ==========================================
item                       commit
=========================  ==========================================
figures                    30e9b84 (23 December 2026, 11:52 to 13:35)
released                   dc8ba64
=========================  ==========================================

Verdicts. ``make signoff`` on a clean clone of 30e9b84 gave SIGNOFF PASS
with 29 checks, the record check among them, and all seven own checks
passed. ``signoff run signoff/orpharion_sga.toml --release`` on its routed
block, with ``signoff/pending`` empty, gave SIGNOFF PASS with the release
bars (12:14 to 12:48). ``make handoff`` and ``make check-handoff`` on the
same clone passed (14:34 to 14:47): the MANIFEST lists 23 files (5.5 GB),
the stand-alone SDC check and the abstract check passed, and each failed as
it must on its bad input.

Main figures. Setup slack +33.9 ps at SS, hold slack +11.6 ps at FF, core
skew 38.7 ps (sign-off) and 40.6 ps (own check, SS), IR drop 1.47%,
workload power 71.97 mW (56.27 mW of it in the RAMs, an estimate),
standard-cell power 15.77 mW, idle 9.59% and near field 59.70% of full
load, 55,362 placed cells with 1,264 hold buffers (from 64,793 and
10,868), cell area 10,091 um2; bench, coverage and mutants as release 1.1.

Open points. Setup slack fell by 18.7 ps and core skew rose by 17.8 ps
against release 1.1, within their limits. The placed count is 11% over the
plan's 50,000. The flow does not repeat exactly between build folders (the
measured build of the same flow inputs in run 09 had 1,198 hold buffers).
Mutants 21 and 91, the state unit's write-order assertion, the one-edge
core reset, DRC on sampled windows, typical-only RAM views and Liberty
models without a shift mode stay open as in release 1.1.


-----------
Release 1.3
-----------

Release 1.3 fixes two functional faults of release 1.2 as an ECO on its
signed-off routed block: a core reset of one ``clk`` edge now reaches every
flop that has a reset, and the state unit's write-order assertion asserts
the rule that the memory needs. The frozen design (``rtl/``, constraints and
flow) is release 1.2's and rebuilds its routed block exactly (``make
start``); the RTL change is ``eco/rtl.patch``, and ``make eco`` applies the
derived patch to the start's database. Its sign-off configuration is
``signoff/orpharion_sga_eco.toml``, with the locked limits and a frozen
table. Run 10 records the faults, the fix, the start's repeat check and the
figures. The following table names its commits.

=========================  ==========================================
item                       commit
=========================  ==========================================
figures                    0482e87 (23 December 2026, 18:44 to 20:33)
released                   cfe2402
=========================  ==========================================

Verdicts. ``make signoff`` on a clean clone of 0482e87 gave SIGNOFF PASS
with 30 checks, the frozen and record checks among them, and all seven own
checks passed. ``signoff run signoff/orpharion_sga_eco.toml --release`` on
its routed block, with ``signoff/pending`` empty, gave SIGNOFF PASS with the release bars
(19:36 to 20:22). ``make handoff`` and ``make check-handoff`` on the
same clone wrote the 23 hand-off files (5.5 GB) and passed (20:36 to 20:47), each check also failing as it must on its bad input; the abstract LEF equals release 1.2's outside its obstructions (same size, pins and pin shapes; 54,359 OBS rectangles against 54,309, where the ECO rerouted nets), with 0 OBS shapes in the notch. CI (``.ci/run`` on a clean clone of 0482e87,
empty HOME) passed in 15 minutes: 7 passed, 0 failed. The commits after
0482e87 change only the documents, the layout picture and the picture's
make rule.

Main figures. Setup slack +32.0 ps at SS, hold slack +11.6 ps at FF,
core skew 38.7 ps (sign-off) and 40.3 ps (own check, SS), IR drop 1.47%,
workload power 71.97 mW, standard-cell power 15.77 mW, idle 9.59% and
near field 59.70% of full load, 55,366 placed cells, 49,851 synthesized
cells (the sign-off's size check), frozen figures 12 cells added, 8
removed, none resized or moved, 47 nets rerouted; coverage 99.76% of lines
and 99.17% of branches, mutants 90% and 75% (control).

The start's repeat check of run 10 found that the flow repeats exactly: the
build of run 09 whose figures differed from release 1.2's had kept an old
copy of the constraints in its placed stages, which the stamps now hash.

Rebuild. Release 1.3's routed block was rebuilt with ``make eco`` on a
clean clone of cfe2402 at eight threads, without the sign-off. The files of
the release run itself lay in a build folder of a machine that has since
been replaced and were not kept, and no checksum of them was committed, so
the rebuild is compared with a second, independent rebuild and with the
figures that the release recorded, not with the released DEF. The ECO path
of commit 45da0b9 at four threads, started from that clone's release 1.2
block with ``ECO_START`` and ``ECO_START_DEF``, derived the same layout
patch (12 cells, 11 reconnections, 14 removals) and wrote a final DEF
identical byte for byte to the clone's. Its routed databases, netlist, SPEF
and SDC were identical as well, and its GDS differed only in the time
stamps of its records. ``make eco-paths`` on it gave the figures of run 10:
worst enable setup +278.4 ps at SS and worst hold of a changed endpoint
+31.6 ps at FF. The whole sign-off of that block (``SIGNOFF_LEVEL=eco``
with the same variables, eight jobs) gave SIGNOFF PASS with 30 checks, the
frozen and record checks among them, with setup slack +32.0 ps at SS, hold
slack +11.6 ps at FF and 12 cells added, 8 removed and none moved against
the start. The own checks were not run on it.

Open points. Mutants 21 and 91 have no answer, and the new survivor 107 of
release 1.3's draw (the weight rows' new reset term stuck at 1) is answered
by reading only. The proofs of run 08 were not run again on the new RTL.
The full flow from the new RTL was built once and not signed off. The
placed count is 11% over the plan's 50,000. DRC on sampled windows,
typical-only RAM views and Liberty models without a shift mode stay open as
in release 1.2.


-----------
Release 1.4
-----------

Release 1.4 adds a 1 GHz speed grade for an 80 frames/s mode and builds
both grades from one RTL and one flow. ``rtl/`` is release 1.3's RTL
(``eco/rtl.patch`` applied and retired), and ``make GRADE=1000`` builds the
1 GHz grade in ``build/g1000`` with the core period of 1.000 ns in the same
constraints, signed off by ``signoff/orpharion_sga_1000.toml`` with the
goals ``period_ns`` at most 1.000 and ``bench_strip_pixels_per_us`` at least
88.5. The 850 MHz grade is the full flow from ``rtl/`` and replaces
release 1.3's ECO'd block; the ECO path stays in the flow with its start and
RTL patch as make variables. The shift mode no longer times the reset pins
into the first synchronizer stages for hold, which frees the ``rst_n``
bound at 1.000 ns (run 11). The following table names its commits.

=========================  ==========================================
item                       commit
=========================  ==========================================
figures                    6fef317 (23 and 24 December 2026, 23:33 to 00:52)
released                   9c3ef32
=========================  ==========================================

Verdicts. ``make signoff RELEASE=1`` on a clean clone of 6fef317 gave
SIGNOFF PASS with the release bars for the 850 MHz grade (29 checks, the
record check among them, 23:33 to 00:35), and ``make signoff RELEASE=1
GRADE=1000`` on a second clean clone gave SIGNOFF PASS with the release bars
for the 1 GHz grade (29 checks, the goals and record checks among them,
23:33 to 00:45), with ``signoff/pending`` empty. All seven own checks passed
for each grade, and the 1 GHz grade's supply-drop check with the RAMs'
power at 1 GHz passed. ``make handoff`` and ``make check-handoff`` wrote and
passed each grade's 23 hand-off files (5.4 GB each; 00:39 to 00:44 and
00:47 to 00:52), each check also failing as it must on its bad input, and
``make compare-handoff-lef`` found the two abstracts equal in size, pins and
pin shapes (304 pins, 374 shapes; 59,115 and 59,011 OBS shapes, not
compared), failing as it must on a moved pin shape. Both clean clones'
final DEFs equal those of the recorded builds byte for byte. CI
(``.ci/run`` on a clean clone of 6fef317, empty HOME) passed in 10 minutes:
10 passed, 0 failed. The commits after 6fef317 change only the documents
and the reset proof's harness, which now reads the project's model of the
AND cell instead of a copy of it.

Main figures of the 850 MHz grade. Setup slack +44.6 ps at SS, hold slack
+12.1 ps at FF, core skew 34.5 ps (sign-off) and 41.0 ps (own check, SS),
IR drop 1.47%, workload power 72.07 mW, standard-cell power 15.88 mW, idle
9.17% and near field 59.68% of full load, SLVT 4.17%, 55,270 placed cells,
49,851 synthesized cells, 77.3 strip pixels per us.

Main figures of the 1 GHz grade. Setup slack +18.5 ps at SS, hold slack
+9.1 ps at FF, core skew 41.1 ps (sign-off) and 46.1 ps (own check, SS),
IR drop 1.56% (sign-off, RAMs at 850 MHz power) and 1.54% (own check, RAMs
at 1 GHz power), workload power 78.71 mW, standard-cell power 18.48 mW,
idle 9.53% and near field 59.72% of full load (near field paced at
70.6 frames/s), SLVT 2.26%, 56,061 placed cells, 49,698 synthesized cells,
90.91 strip pixels per us. Coverage (99.76% of lines, 99.17% of branches)
and mutants (90% and 75%) are those of the shared RTL and bench.

Open points. The 1 GHz near-field ratio is measured at 70.6 frames/s, since
the locked bench paces in cycles. The sign-off's IR check takes the RAMs'
power at 850 MHz for both grades; the 1 GHz figure at its own RAM power is
the project's check, whose method reads lower than the sign-off's on the
same block. Mutants 21, 91 and 107 have no answer, and mutant 107's proof
scripts no longer apply to the release 1.3 RTL. DRC on sampled windows,
typical-only RAM views and Liberty models without a shift mode stay open.


-----------
Release 1.5
-----------

Release 1.5 puts 120 spare groups (2,040 LVT cells, 229.2 um2) and a
metal-programmable revision into both grades, and qualifies the metal-only
ECO path (``make metal-eco``) on the 850 MHz grade with the revision change
from 0x01 to 0x02. The ID register still reads 0x53474101. The 850 MHz
grade's setup repair keeps every cell's threshold, which takes its SLVT share
from 4.17% to 0.59%, and the 1 GHz grade's repair aims 15 ps above zero. The
hand-off's SPEF is extracted as the sign-off extracts, and the 1 GHz
near-field run is paced at 60 frames/s in time (run 12). The following
table names its commits.

=========================  ==========================================
item                       commit
=========================  ==========================================
figures                    a9e0f78 (24 December 2026, 03:57 to 05:18)
released                   9163ac5
=========================  ==========================================

Verdicts. ``make signoff RELEASE=1`` on a clean clone of a9e0f78 gave
SIGNOFF PASS with the release bars for the 850 MHz grade (29 checks, the
record check among them, 03:57 to 05:04), and ``make signoff RELEASE=1
GRADE=1000`` on a second clean clone gave SIGNOFF PASS with the release bars
for the 1 GHz grade (29 checks, the goals and record checks among them,
03:57 to 05:13), with ``signoff/pending`` empty. All seven own checks passed
for each grade, and the 1 GHz grade's supply-drop check with the RAMs' power
at 1 GHz passed (VSS 1.54%, VDD 1.25%). ``make handoff`` and ``make
check-handoff`` wrote and passed each grade's 23 hand-off files (5.5 GB
each), each check also failing as it must on its bad input, and ``make compare-handoff-lef``
found each grade's abstract equal to release 1.4's and the two grades'
abstracts equal to each other in size, pins and pin shapes (304 pins, 374
shapes; obstructions not compared). Both clean clones' final DEFs, and the
qualification's, equal those of the recorded builds byte for byte. CI
(``.ci/run`` with an empty HOME on a clean clone of commit 1c35b3a, which
differs from the release commit in these notes only) passed in 8 minutes: 11
passed, 0 failed.

Main figures of the 850 MHz grade. Setup slack +92.7 ps at SS, hold slack
+10.9 ps at FF, core skew 28.1 ps (sign-off) and 31.9 ps (own check, SS),
IR drop 1.47%, workload power 71.95 mW, standard-cell power 15.76 mW, idle
9.34% and near field 59.81% of full load, SLVT 0.59%, 57,692 placed cells
(2,040 spares), 49,931 synthesized cells, 77.3 strip pixels per us.

Main figures of the 1 GHz grade. Setup slack +24.1 ps at SS, hold slack
+12.3 ps at FF, core skew 34.6 ps (sign-off) and 40.6 ps (own check, SS), IR
drop 1.56% (sign-off, RAMs at 850 MHz power) and 1.54% on VSS and 1.25% on
VDD (own check, RAMs at 1 GHz power), workload power 79.04 mW, standard-cell
power 18.82 mW, idle 9.08% (1.71 of 18.82 mW) and near field 52.46% (9.87 of
18.82 mW) of full load (paced at 60 frames/s in time), SLVT 4.67%, 57,678
placed cells (2,040 spares), 49,685 synthesized cells, 90.91 strip pixels
per us. Coverage (99.76% of lines, 99.17% of branches) and mutants (90% and
75%) are those of the shared RTL and bench.

Metal-only qualification. On the 850 MHz grade's routed block, the revision
change moved three pins to the other tie cell of bits 0 and 1, used two
revision tie cells and no spare gate or flop, rerouted four nets, and added,
removed, moved or resized no cell. Its whole sign-off
(``signoff/orpharion_sga_metal.toml``, frozen base layers, placement, ports,
pins, pin order and outline against the base's DEF, equiv and rtl against
the patched RTL, every bench run at ``+revision=02``), run by ``make
metal-eco`` and ``make metal-signoff`` with the release bars, gave SIGNOFF
PASS with 30 checks on the 850 MHz clean clone (04:03 to 04:47).
The qualification's block is a test of the path and is not released.

Open points. The 850 MHz grade's near-field ratio (59.81%) leaves 0.19
points to its limit. The path's mapping onto spare gates and flops ran only
on its bad input. The sign-off's IR check takes the RAMs' power at 850 MHz
for both grades. Mutant 21 is undecided, and mutants 91 and 107 have no
answer. DRC on sampled windows, typical-only RAM views and Liberty models
without a shift mode stay open.


-----------
Release 1.6
-----------

Release 1.6 adds a derivative of the 850 MHz grade whose notch lies at the
north-west corner (``make ... OUTLINE=nw``), built from the same RTL,
testbench, constraints and scripts, and keeps both speed grades as released
in 1.5. The project's own checks now read the sign-off's extraction, and the
near-field ratio's rise of release 1.5 is traced (run 13). The following
table names its commits.

=========================  ==========================================
item                       commit
=========================  ==========================================
figures                    b563fcf (24 December 2026, 07:11 to 08:59)
released                   896d51b
=========================  ==========================================

Verdicts. ``make signoff RELEASE=1 OUTLINE=nw`` on a clean clone of b563fcf
gave SIGNOFF PASS with the release bars for the derivative (28 checks, the
goals and record checks among them, 07:11 to 08:17), and all seven own
checks passed. That clone stood outside the project's folder, where the
sign-off finds no lock, so a second clean clone of b563fcf beside the
project's folder ran the same target again (08:02 to 08:59): SIGNOFF PASS with the release
bars and 29 checks, the lock, goals and record checks among them, and own
checks 7 of 7 with the same figures. ``make handoff OUTLINE=nw`` and ``make check-handoff OUTLINE=nw``
wrote and passed the derivative's hand-off (5.5 GB), each check also failing
as it must on its bad input, the abstract's on a copy mirrored onto the
north-west notch. ``make compare-handoff-lef COMPARE_LEF_ARGS=--supplies-by-name``
found the derivative's abstract equal to release 1.5's 850 MHz abstract in
macro, size, pins and the shapes of all 302 signal pins; the two supply pins
have 36 shapes each, which differ with the notch, and without the option the
comparison fails on them alone. ``make signoff RELEASE=1`` and ``make
signoff RELEASE=1 GRADE=1000`` on two more clean clones of b563fcf gave SIGNOFF
PASS with the release bars (28 checks each, 07:11 to 08:22 and 07:11 to
08:30), own checks 7 of 7 each and the 1 GHz supply-drop check; their
final DEFs equal release 1.5's byte for byte, and the derivative's DEF in
both of its clones equals its recorded build's. The figures commit's CI
target for the derivative (``ci-outline-nw``) lacked the global placement
on a clean checkout and failed there; commit 1827b3b adds it. The lock, compared separately at b563fcf, passed
for the three configurations. CI (``.ci/run`` with an empty HOME on a clean
clone of commit 1827b3b, which differs from the release commit 896d51b in
the documents only) passed in 11 minutes: 12 passed, 0 failed.

Main figures of the derivative. Setup slack +58.5 ps at SS, hold slack
+12.2 ps at FF, core skew 31.5 ps (sign-off) and 34.8 ps (own check, SS),
IR drop 1.08% on VSS and 1.01% on VDD, workload power 72.23 mW,
standard-cell power 15.86 mW, idle 9.08% and near field 59.48% of full load,
SLVT 0.47%, 58,064 placed cells (2,040 spares), 49,931 synthesized cells,
utilization over the L 53.23%, 77.3 strip pixels per us. Its ID reads
0x53474101.

Both grades, own checks on the sign-off's extraction. The 850 MHz grade's
core skew reads 29.4 ps and its idle and near-field ratios 9.41% and 59.84%
(31.9 ps, 9.34% and 59.81% on the finish stage's SPEF in release 1.5). The
1 GHz grade's read 39.9 ps, 9.15% and 52.50% (40.6 ps, 9.08% and 52.46%),
and its own supply drop VSS 1.54%, VDD 1.25%. The sign-off's figures of both grades are
those of release 1.5.

Open points. The 850 MHz grade's near-field margin is 0.16 points. The
derivative's metal-only path was not qualified, and its drop was analysed
at the block's own bump map only. The spare groups' coverage at 20 um is
92.8%, 93.4% and 91.1% in the three builds, below the 94% on which their
count was chosen. Mutant 21 is undecided, and mutants 91 and 107 have no
answer. DRC on sampled windows, typical-only RAM views and Liberty models
without a shift mode stay open.


-----------
Release 1.7
-----------

Release 1.7 adds CONFIG_DONE (IRQ_STATUS and IRQ_ENABLE bit 4) to the three
blocks of release 1.6 in their metal and via layers alone, as revision
0x02, and signs off the same RTL built with new base layers for the 850 MHz
grade as revision 0x11 (run 14). The following table names its commits.

=========================  ==============================================
item                       commit
=========================  ==============================================
figures                    f68687d, 11950ba and 7b0323c (24 December 2026,
                           16:42 to 20:19), whose flow inputs give the same
                           blocks byte for byte
released                   5484eed
=========================  ==============================================

Each block ran in a clean clone beside the project's folder. In every clone
``make check-base`` found the rebuilt base's final DEF equal to release
1.6's. The revised DEFs of the clones equal the development builds' and
each other's across the three commits (MD5 ``a7c4fb0e``, ``fe786063`` and
``c2603b35``).

Verdicts. The 850 MHz grade's revision (``make signoff SIGNOFF_LEVEL=metal
RELEASE=1``, clone of f68687d) gave SIGNOFF PASS with the release bars and
30 checks, frozen and record among them (16:42 to about 17:40). Its own checks
failed the scan check alone, on the four spare flops in use, which the
check then learned to count apart (7b0323c); ``make own-checks`` at
7b0323c in the same clone passed 7 of 7. The derivative's revision failed
the record check alone at f68687d (its row lacked ``timed_endpoints``); the
whole target ran again at 7b0323c, after the rows were recorded, and gave
SIGNOFF PASS with the release bars and 30 checks and own checks 7 of 7. The 1 GHz grade's first
release run, at f68687d, failed the clock slew limit and was stopped; at
11950ba the whole sign-off gave SIGNOFF PASS with the release bars and 30
checks, and the 1 GHz supply-drop check passed (VSS 1.54%, VDD 1.25%); its
own checks, run again at 7b0323c in the same clone for the scan check,
passed 7 of 7. The 850 MHz revision 0x11 (``make signoff
RELEASE=1``, clone of 7b0323c) gave SIGNOFF PASS with the release bars and
29 checks and own checks 7 of 7; its first run, at f68687d, had been killed
when the machine ran out of memory. ``make handoff``, ``make check-handoff``
and ``make compare-metal-lef`` with ``SIGNOFF_LEVEL=metal`` wrote and
passed each revision's hand-off, every check also failing on its bad input,
and found each abstract equal to its base's in size, 304 pins and all 374
pin shapes. ``make metal-equivalence`` proved each revised netlist equal to
the patched RTL (EQUIVALENT, mode replace). CI (``.ci/run`` with an empty
HOME on a clean clone of commit de561cf, which differs from the release
commit in the documents only) passed in about 15 minutes: 13 passed, 0
failed. Its first run, on commit 4d6788e, failed nine checks when the build
disk filled, and passed after the old release clones were removed.

Main figures. Revision 0x02 keeps release 1.6's setup slack at SS (+92.7,
+22.5 and +58.5 ps for the 850 MHz grade, the 1 GHz grade and the
derivative; the 1 GHz grade's was +24.1 ps), hold at FF (+10.9, +12.3 and
+12.2 ps), power (71.95, 79.04 and 72.23 mW) and drop. The new paths keep
at least 999 ps of setup and 16.2 ps of hold. Idle and near-field ratios
read 9.43% and 59.85%, 9.17% and 52.51%, and 9.10% and 59.49%. Revision
0x11 of the 850 MHz grade reads setup +87.7 ps, hold +11.7 ps, core skew
47.7 ps, power 72.07 mW, idle 9.15% and near field 59.60%.

Open points. The near-field margin of the 850 MHz grade is 0.15 points.
One spare flop of the 850 MHz revision hangs on the fabric tree's root net,
which sets the sign-off's skew figure to 82.1 ps. The spare flops are
outside the scan chains, whose test loss is not measured. The base-layer
builds of the 1 GHz grade and the derivative were taken through global
placement only. Mutant 21 is undecided, and mutants 91 and 107 have no
answer. DRC on sampled windows, typical-only RAM views and Liberty models
without a shift mode stay open.


-----------
Release 1.8
-----------

Release 1.8 mends three faults of release 1.7 and lays out each delivered
block afresh from the RTL of record as revision 0x21: the 850 MHz grade,
the 1 GHz grade and the north-west derivative (run 15). An off-count first
score beat also abandons the weight frame paired with the abandoned score
frame, the record of a pixel behind another is ready at S' + G at seven
lanes and such a pixel never takes the pair wait, and the layout lowers the
outputs' minimum delays by its port hold margin. The following table names
its commits.

=========================  ==============================================
item                       commit
=========================  ==============================================
figures                    84ac73d (25 December 2026, 05:48 to 07:16)
released                   a1ab29d
=========================  ==============================================

Verdicts. The layouts were built at commit 12a3c2d on three clean clones
beside the project's folder, whose flow inputs equal 84ac73d's. In each
clone ``make signoff RELEASE=1`` (with ``GRADE=1000`` or ``OUTLINE=nw``)
at 84ac73d gave SIGNOFF PASS with the release bars and 29 checks, the lock,
goals and record checks among them, and own checks 7 of 7; the 1 GHz
grade's supply-drop check passed (VSS 1.54%, VDD 1.36%). A first release
run of each at 656bbd9, before the framing run's weight cuts were added to
the bench, gave the same verdicts and figures, the mutants apart. ``make
handoff`` and ``make check-handoff`` (with the same variables) wrote and
passed each block's hand-off (5.5 GB each), every check also failing as it
must on its bad input. ``make compare-handoff-lef`` found the 1 GHz
grade's abstract equal to the 850 MHz grade's in size, 304 pins and all
374 pin shapes, and, with ``--supplies-by-name``, the derivative's equal in
its 302 signal pins. The abstracts were not compared with release 1.7's,
whose blocks were not rebuilt.

After 84ac73d, commit e641f24 adds the bench's flush_miss run, outside the
sign-off's twelve runs, and the later commits change the documents only.
The sign-off's design and bench checks passed on the bench of e641f24
(``signoff run --only design,bench``); its other checks ran at 84ac73d. CI
(``.ci/run`` with an empty HOME on a clean clone of a21125d, which differs
from the release commit in the release notes and the README only) passed
in 12 minutes: 14 passed, 0 failed.

Main figures. Setup slack at SS +49.2, +30.0 and +49.7 ps for the 850 MHz
grade, the 1 GHz grade and the derivative, hold at FF +10.9, +11.7 and
+11.5 ps, workload power 71.98, 79.67 and 72.24 mW, idle 9.39%, 9.53% and
9.10% and near field 59.73%, 52.76% and 59.60% of full load, SLVT 0.64%,
20.67% and 0.35%. The outputs' worst hold slack at FF reads +41.3 ps in
the flow's own view of the 850 MHz block and +50.2 ps at sign-off. ID reads
0x53474121.

Open points. A first score beat off count also flushes the waiting last
pixel of the frame before (found while answering a mutant, not mended).
The 1 GHz grade's setup repair swapped 11,591 cells to a lower threshold.
The inputs' hold at ``scan_in[15]`` ends short of the layout's aim. The
metal path is outside the build. Mutant 103 is reached only through the
flush, and mutant 106 has no answer. DRC on sampled windows, typical-only
RAM views and Liberty models without a shift mode stay open.


-----------
Release 1.9
-----------

Release 1.9 mends the framing of the score link in the sequencer and lays
out each delivered block afresh from the RTL of record as revision 0x31:
the 850 MHz grade, the 1 GHz grade and the north-west derivative (run 16).
A score frame cut by an off-count first beat before it has paired also
abandons its weight frame, a cut removes only the cut frame's pixels, so a
waiting last pixel of the frame before is output, and that pixel's
near-field pair wait runs on through the cut. The following table names
its commits.

=========================  ==============================================
item                       commit
=========================  ==============================================
figures                    7339546 (25 December 2026, 11:02 to 12:50)
released                   cf8d4e3
=========================  ==============================================

Verdicts. The layouts were built at commit 67a1010 on three clean clones
beside the project's folder, whose flow inputs equal 7339546's. In each
clone ``make signoff RELEASE=1`` (with ``GRADE=1000`` or ``OUTLINE=nw``)
at 7339546 gave SIGNOFF PASS with the release bars and 29 checks, the lock,
goals and record checks among them, and own checks 7 of 7; the 1 GHz
grade's supply-drop check passed (VSS 1.54%, VDD 1.25%). ``make
handoff`` and ``make check-handoff`` (with the same variables) wrote and
passed each block's hand-off, every check also failing as it must on its
bad input. ``make compare-handoff-lef`` found the 1 GHz grade's abstract
equal to the 850 MHz grade's in size, 304 pins and all 374 pin shapes, and,
with ``--supplies-by-name``, the derivative's equal in its 302 signal
pins. The abstracts
were not compared with release 1.8's, whose hand-offs were not kept on this
machine.

After 7339546 the commits change the documents only. CI (``.ci/run`` with
an empty HOME on a clean clone of 668126e, which differs from the release
commit in the release notes and the README only) passed in 17 minutes: 14
passed, 0 failed.

Main figures. Setup slack at SS +92.6, +18.8 and +80.9 ps for the 850 MHz
grade, the 1 GHz grade and the derivative, hold at FF +10.2, +11.9 and
+11.2 ps, workload power 72.10, 79.22 and 72.29 mW, idle 9.48%, 9.64% and
9.42% and near field 59.83%, 52.73% and 59.62% of full load, SLVT 0.60%,
5.69% and 0.36%. ID reads 0x53474131.

Open points. A weight-link cut can start a pixel up to two cycles late,
and a waiting near-field pixel then up to 40 cycles after its last score
beat, against the bound of 38; the bench does not place a cut there. The
850 MHz grade's near-field ratio is 0.17 points under its limit. The
inputs' hold ends short of the layout's aim at a scan input in the 1 GHz
grade and the derivative. Mutant 104 is answered by an argument, not a
proof, mutants 21, 92 and 107 have no answer, and the probe of mutant 109
no longer covers every read of ``run_near``. The metal path is outside the
build. DRC on sampled windows, typical-only RAM views and Liberty models
without a shift mode stay open.


------------
Release 1.10
------------

Release 1.10 mends three faults of the framing, two in the sequencer and
one in the weight rows, and lays out each delivered block afresh from the
RTL of record as revision 0x41: the 850 MHz grade, the 1 GHz grade and the
north-west derivative (run 17). Score frames cut before a pairing decision
take their weight frames in turn, oldest first, a near-field pixel that
completes in the cycle after a weight-link cut waits for the next strip
pixel as any other, and a new weight frame never takes an epoch that a
frame in use holds, so restarts of a later weight frame leave the running
frame alone. The following table names its commits.

=========================  ==============================================
item                       commit
=========================  ==============================================
figures                    d73ff2b (25 December 2026, 16:11 to 17:41)
released                   43a1aa2
=========================  ==============================================

Verdicts. The layouts were built at commit 1d3c309 on three clean clones
beside the project's folder, whose flow inputs equal d73ff2b's. In each
clone ``make signoff RELEASE=1`` (with ``GRADE=1000`` or ``OUTLINE=nw``)
at d73ff2b gave SIGNOFF PASS with the release bars and 29 checks, the lock,
goals and record checks among them, and own checks 7 of 7; the 1 GHz
grade's supply-drop check passed (VSS 1.82%, VDD 1.23%). ``make handoff``
and ``make check-handoff`` (with the same variables) wrote and passed each
block's hand-off, every check also failing as it must on its bad input.
The comparison script of ``make compare-handoff-lef``
(``scripts/compare_lef.py``) found the 1 GHz grade's abstract equal to the
850 MHz grade's in size, 304 pins and all 374 pin shapes, and, with
``--supplies-by-name``, the derivative's equal in its 302 signal pins. Each
block's abstract was also compared with release 1.9's, whose abstracts were
kept on this machine, and found equal in size, 304 pins and all 374 pin
shapes.

After d73ff2b the commits change the documents only. CI (``.ci/run`` with
an empty HOME on a clean clone of ede32bb, which differs from the release
commit in the release notes and the README only) passed in 12 minutes: 14
passed, 0 failed. A second run on such a clone in an emptied environment
(only PATH and HOME set) failed 8 of the 14 checks at synthesis, which reads
FLOW_HOME from the environment (README, open points).

Main figures. Setup slack at SS +85.5, +34.2 and +51.0 ps for the 850 MHz
grade, the 1 GHz grade and the derivative, hold at FF +9.7, +3.4 and
+11.5 ps, workload power 72.04, 78.99 and 72.31 mW, idle 9.51%, 9.97% and
9.55% and near field 59.80%, 53.00% and 59.73% of full load, SLVT 0.46%,
5.35% and 0.51%. ID reads 0x53474141.

Open points. A weight-link cut can start a pixel up to two cycles late,
and a waiting near-field pixel then up to 40 cycles after its last score
beat, against the bound of 38; the bench places no cut where a wait ends.
The bench does not reach the third choice of a new weight frame's epoch.
The 850 MHz grade's near-field ratio is 0.20 points under its limit. The
inputs' hold ends short of the layout's aim at a scan input in each block.
The 1 GHz grade's worst hold at FF, +3.4 ps, rests on a typical-only RAM
view. Mutant 104 is answered by an argument, not a proof, mutants 21, 92
and 107 have no answer, and the probe of mutant 109 does not cover every
read of ``run_near``. The metal path is outside the build. DRC on sampled
windows, typical-only RAM views and Liberty models without a shift mode
stay open.
