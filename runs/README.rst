..
   ===========================================================================
   README.rst
   Table of the layout and sign-off runs
   ===========================================================================

====
Runs
====

Each run that reached a layout stage is listed in the following table, with
the records of the runs that decided something. Slacks are the sign-off's
worst at any corner where a whole sign-off ran (setup at SS, hold at FF),
and otherwise the flow's own report at the slow corner. Overflow is that of
the final global route. DRC counts the markers in rules that stock blocks do
not break, in the windows that the deck sampled. Cell area is standard-cell
area without the macros.

=====  ===================  ===================  ===============  ===  ========  ========  =======  ==========  =================
date   commit               stage                setup WNS        TNS  hold      overflow  DRC      cell area   record
=====  ===================  ===================  ===============  ===  ========  ========  =======  ==========  =================
12-22  96fa2c8 + RTL edits  clock tree           +44.6 ps (flow)  0    --        --        --       --          run 01
12-22  3723c55              GDS, whole sign-off  +25.4 ps         0    -40.5 ps  --        108,372  not kept    README of 421ade5
12-22  058f604              GDS, whole sign-off  +30.7 ps         0    +15.3 ps  not kept  107,739  10,785 um2  runs 02, 03
12-22  058f604 + M8 mesh    GDS, grid checks     +36.9 ps (flow)  0    --        not kept  11,752   --          run 02
12-22  058f604 + joined M8  GDS, grid checks     +32.5 ps (flow)  0    --        not kept  12,120   --          run 02
12-22  14e9d32 + V8 edit    GDS, whole sign-off  +54.0 ps         0    +15.1 ps  0         192      10,779 um2  runs 02, 03
12-22  3e567e1              GDS, whole sign-off  +51.8 ps         0    +14.5 ps  0         0        10,782 um2  runs 02, 03
12-22  527f30d              GDS, power check     +44.6 ps (flow)  0    --        not kept  --       --          run 05
12-22  c43ca59              GDS, power check     +32.2 ps (flow)  0    --        not kept  --       --          run 05
12-22  bbafbb9              GDS, power check     +42.2 ps (flow)  0    --        not kept  --       --          run 05
12-22  bbafbb9, clean       GDS, whole sign-off  +52.6 ps         0    +12.8 ps  0         0        10,845 um2  run 05
       clone
12-23  f4bb185, clean       GDS, whole sign-off  +52.6 ps         0    +12.8 ps  0         0        10,845 um2  release 1.0
       clone                and hand-off
12-23  1c7695c, clean       GDS, whole sign-off  +52.6 ps         0    +12.8 ps  0         0        10,845 um2  release 1.1,
       clone                and hand-off                                                                        runs 07, 08
12-23  9e290ac              GDS                  not kept         --   --        not kept  --       --          run 09
12-23  43c8c76              GDS, power check     +49.9 ps (flow)  0    --        not kept  --       --          run 09
12-23  1d052f8              GDS, power check,    +41.1 ps         0    +15.4 ps  not kept  --       10,119 um2  run 09
                            timing checks
12-23  0c6b090              GDS, power check,    +34.9 ps         0    +11.8 ps  not kept  --       10,089 um2  run 09
                            timing checks
12-23  30e9b84, clean       GDS, whole sign-off  +33.9 ps         0    +11.6 ps  0         0        10,091 um2  release 1.2,
       clone                                                                                                    run 09
12-23  df5b80a, patched     GDS, full flow       +21.1 ps (flow)  0    --        not kept  --       --          run 10
       RTL, clean clone
12-23  8b4f9d0              GDS, ECO, partial    +32.0 ps         0    +11.6 ps  --        --       10,091 um2  run 10
                            sign-off
12-23  0482e87, clean       GDS, ECO, whole      +32.0 ps         0    +11.6 ps  --        0        10,091 um2  release 1.3,
       clone                sign-off                                                                            run 10
12-23  45da0b9, ECO path    GDS, ECO, whole      +32.0 ps         0    +11.6 ps  --        0        10,091 um2  release notes
       on the release 1.2   sign-off
       block of a clean
       clone of cfe2402
12-23  e9421a3 with the     GDS, slack and       +19.6 ps         0    -55.0 ps  --        --       --          run 11
       release 1.3 RTL,     electrical                                 (shift)
       1 GHz
12-23  as above, first      GDS                  -14.3 ps (flow)  --   --        not kept  --       --          run 11
       stage gated in
       test mode, 1 GHz
12-23  293adc7, 1 GHz       GDS, whole sign-off  +18.5 ps         0    +9.1 ps   1         0        10,168 um2  run 11
12-23  293adc7, 850 MHz     GDS, whole sign-off  +44.6 ps         0    +12.1 ps  0         0        10,108 um2  run 11
12-24  3c56cac, revision,   GDS, logic checks    +36.5 ps (flow)  0    --        not kept  --       --          run 12
       850 MHz
12-24  28786f7, 120 spare   GDS, sign-off        +39.0 ps (flow)  0    --        not kept  --       --          run 12
       groups, 850 MHz      stopped (disk)
12-24  28786f7, 1 GHz       GDS                  +11.6 ps (flow)  0    --        not kept  --       --          run 12
12-24  3e24286, no Vt       GDS, slack           +4.8 ps          0    +10.9 ps  not kept  --       --          run 12
       swaps, 1 GHz
12-24  a9e0f78 inputs,      GDS, whole sign-off  +92.7 ps         0    +10.9 ps  not kept  0        10,376 um2  run 12
       850 MHz
12-24  05ecdea, aim 0,      GDS, whole sign-off  +15.3 ps         0    +12.0 ps  not kept  0        10,381 um2  run 12
       1 GHz
12-24  a9e0f78 inputs,      GDS, whole sign-off  +24.1 ps         0    +12.3 ps  not kept  0        10,384 um2  run 12
       1 GHz
12-24  a9e0f78 inputs,      GDS, whole sign-off  +92.7 ps         0    +10.9 ps  --        0        10,376 um2  run 12
       metal-only ECO
12-24  81b7dce, notch       GDS                  +80.8 ps (flow)  0    --        1         --       --          run 13
       parameter, 850 MHz
12-24  52664f1, north-west  GDS, whole sign-off  +58.5 ps         0    +12.2 ps  3         0        10,419 um2  run 13
       outline
12-24  b563fcf, clean       GDS, whole sign-off  +58.5 ps         0    +12.2 ps  3         0        10,419 um2  release 1.6,
       clone, north-west    and hand-off                                                                        run 13
12-24  b563fcf, clean       GDS, whole sign-off  +92.7 ps         0    +10.9 ps  1         0        10,376 um2  release 1.6
       clone, 850 MHz
12-24  b563fcf, clean       GDS, whole sign-off  +24.1 ps         0    +12.3 ps  0         0        10,384 um2  release 1.6
       clone, 1 GHz
12-24  1a5a3e3, metal       GDS, slack and       +92.7 ps         0    -26.7 ps  --        --       10,376 um2  run 14
       revision, 850 MHz    electrical                                 (SS)
12-24  f68687d, clean       GDS, whole sign-off  +92.7 ps         0    +10.9 ps  --        0        10,376 um2  release 1.7,
       clone, metal 850                                                                                         run 14
12-24  f68687d, clean       GDS, whole sign-off  +24.1 ps         0    --        --        --       10,384 um2  run 14
       clone, metal 1 GHz   stopped (slew)
12-24  11950ba, clean       GDS, whole sign-off  +22.5 ps         0    +12.3 ps  --        0        10,384 um2  release 1.7,
       clone, metal 1 GHz                                                                                       run 14
12-24  7b0323c, clean       GDS, whole sign-off  +58.5 ps         0    +12.2 ps  --        0        10,419 um2  release 1.7,
       clone, metal NW                                                                                          run 14
12-24  7b0323c, clean       GDS, whole sign-off  +87.7 ps         0    +11.7 ps  3         0        10,408 um2  release 1.7,
       clone, 0x11 850 MHz                                                                                      run 14
12-25  2700d16, clean       GDS, whole sign-off  not kept         --   --        not kept  --       --          run 15
       clones, 0x12, three  stopped (revision)
       blocks
12-25  12a3c2d, clean       GDS, recording run   +49.2 ps         0    +11.0 ps  1         --       10,386 um2  run 15
       clone, 850 MHz
12-25  12a3c2d, clean       GDS, recording run   +30.0 ps         0    +11.7 ps  1         --       10,438 um2  run 15
       clone, 1 GHz
12-25  12a3c2d, clean       GDS, recording run   +49.7 ps         0    +11.5 ps  2         --       10,439 um2  run 15
       clone, north-west
12-25  656bbd9, clean       GDS, whole sign-off  +49.2 ps         0    +10.9 ps  1         0        10,386 um2  run 15
       clone, 850 MHz
12-25  656bbd9, clean       GDS, whole sign-off  +30.0 ps         0    +11.7 ps  1         0        10,438 um2  run 15
       clone, 1 GHz
12-25  656bbd9, clean       GDS, whole sign-off  +49.7 ps         0    +11.5 ps  2         0        10,439 um2  run 15
       clone, north-west
12-25  84ac73d, clean       GDS, whole sign-off  +49.2 ps         0    +10.9 ps  1         0        10,386 um2  release 1.8,
       clone, 850 MHz                                                                                           run 15
12-25  84ac73d, clean       GDS, whole sign-off  +30.0 ps         0    +11.7 ps  1         0        10,438 um2  release 1.8,
       clone, 1 GHz                                                                                             run 15
12-25  84ac73d, clean       GDS, whole sign-off  +49.7 ps         0    +11.5 ps  2         0        10,439 um2  release 1.8,
       clone, north-west                                                                                        run 15
12-25  486e393, clean       GDS, recording run   +76.0 ps (flow)  0    --        not kept  --       --          run 16
       clones, three        stopped (RTL)
       blocks
12-25  bef3093, clean       GDS, recording run   +76.1 ps (flow)  0    --        not kept  --       --          run 16
       clones, three        stopped (RTL)
       blocks
12-25  4cfe02c, clean       GDS, stopped (RTL)   +74.2 ps (flow)  0    --        not kept  --       --          run 16
       clones, three
       blocks
12-25  67a1010, clean       GDS, recording run   +92.6 ps         0    +10.2 ps  2         --       10,413 um2  run 16
       clone, 850 MHz
12-25  67a1010, clean       GDS, recording run   +18.8 ps         0    +11.9 ps  2         --       10,406 um2  run 16
       clone, 1 GHz
12-25  67a1010, clean       GDS, recording run   +80.9 ps         0    +11.2 ps  4         --       10,363 um2  run 16
       clone, north-west
12-25  7339546, clean       GDS, whole sign-off  +92.6 ps         0    +10.2 ps  2         0        10,413 um2  release 1.9,
       clone, 850 MHz                                                                                           run 16
12-25  7339546, clean       GDS, whole sign-off  +18.8 ps         0    +11.9 ps  2         0        10,406 um2  release 1.9,
       clone, 1 GHz                                                                                             run 16
12-25  7339546, clean       GDS, whole sign-off  +80.9 ps         0    +11.2 ps  4         0        10,363 um2  release 1.9,
       clone, north-west                                                                                        run 16
12-25  1d3c309, clean       GDS, whole sign-off  +85.5 ps         0    +9.7 ps   3         0        10,346 um2  run 17
       clone, 850 MHz       (bench of 1.9)
12-25  1d3c309, clean       GDS, whole sign-off  +34.2 ps         0    +3.4 ps   2         0        10,445 um2  run 17
       clone, 1 GHz         (bench of 1.9)
12-25  1d3c309, clean       GDS, whole sign-off  +51.0 ps         0    +11.5 ps  2         0        10,468 um2  run 17
       clone, north-west    (bench of 1.9),
                            record failed
12-25  d73ff2b, clean       GDS, whole sign-off  +85.5 ps         0    +9.7 ps   3         0        10,346 um2  release 1.10,
       clone, 850 MHz                                                                                           run 17
12-25  d73ff2b, clean       GDS, whole sign-off  +34.2 ps         0    +3.4 ps   2         0        10,445 um2  release 1.10,
       clone, 1 GHz                                                                                             run 17
12-25  d73ff2b, clean       GDS, whole sign-off  +51.0 ps         0    +11.5 ps  2         0        10,468 um2  release 1.10,
       clone, north-west                                                                                        run 17
=====  ===================  ===================  ===============  ===  ========  ========  =======  ==========  =================

The global route reports of the third to fifth runs were overwritten by the
next run and not kept. Their detailed routes ended with no violation.

The whole sign-off's figures are recorded in ``signoff.csv`` by
``signoff run signoff/orpharion_sga.toml --record`` (run of ``16a65b7``). The
``make signoff`` of commit ``bbafbb9`` on a clean clone compared its figures
with that file and passed the record check. The power ratios of the
project's own checks are diagnosed in run 04 and closed in run 05, and the
worst timing paths are given in run 06. Run 07 sorts the placed cells and
the hold buffers of the routed block, and run 08 answers the surviving
mutants of release 1.0. Run 09 traces the hold buffers to the scan order,
predicts the power ratios without them and records the four layout changes
of release 1.2; its builds renewed ``signoff.csv`` with ``--record`` on the
placement, routing, power, slack, constrained and exceptions checks.
Run 10 records the functional ECO of release 1.3, the start's repeat check
and the full flow from the new RTL; ``signoff run
signoff/orpharion_sga_eco.toml --record`` on the ECO's block of commit
``8b4f9d0`` (placement, routing, power, slack, constrained and exceptions,
then design, bench and size) wrote the rows of ``orpharion_sga-eco``. The
rows of ``orpharion_sga`` stay those of run 09's build, which had kept old
constraints in its placed stages (run 10).
The last row is the ECO path after ``rtl/`` became release 1.3's RTL, with
the start and the RTL patch given as make variables: from the release 1.2
block of a clean clone of ``cfe2402`` it wrote a final DEF identical byte
for byte to that clone's release 1.3 block (Orpharion-SGA Release Notes,
section Release 1.3). Its whole sign-off gave SIGNOFF PASS with 30 checks, the
frozen and record checks among them; the own checks were not run on it.
Run 11 records the 1 GHz speed grade and the 850 MHz grade's full flow from
the release 1.3 RTL. The whole sign-off with ``--record`` on the builds of
``293adc7``'s flow inputs renewed the rows of ``orpharion_sga`` (the
850 MHz grade, replacing those of run 09's build) and wrote those of
``orpharion_sga-1000``; the release's clean clones passed the record check
against them.
Run 12 records release 1.5: the spare groups and the revision in both
grades, the metal-only qualification, the cause of the 850 MHz grade's SLVT
share, and the 12 ps by which the finish stage's extraction read setup at SS
below the sign-off's, with the hand-off's own extraction that now agrees with
the sign-off. The whole sign-off with ``--record`` on the builds of
``a9e0f78``'s flow inputs renewed the rows of ``orpharion_sga`` and
``orpharion_sga-1000`` and wrote those of ``orpharion_sga-metal``. The
second row of run 12 stopped when the build disk filled; its 25 checks had
passed.
Run 13 records release 1.6: the north-west derivative, built from the same
scripts with the notch corner as a parameter, its review and its figures
beside release 1.5's, and the findings of release 1.5. The whole sign-off
with ``--record`` on the build of ``213b6c1``'s flow inputs wrote the rows of
``orpharion_sga-nw``; the rows of both grades stay those of run 12, whose
final DEFs the release builds equal.

Run 14 records release 1.7: CONFIG_DONE built in metal alone into the
three blocks of release 1.6 (revision 0x02) from their rebuilt bases, the
fifth review, the mapping onto the spares, the new paths' slacks, and the
850 MHz base-layer build of the same RTL (revision 0x11). Recording runs
of the placement, routing, power, slack, size, bench, exception,
constrained and clock checks on the development builds, whose DEFs equal
the release clones', renewed the rows of ``orpharion_sga`` (now revision
0x11) and ``orpharion_sga-metal`` and wrote those of
``orpharion_sga-metal-nw`` and ``orpharion_sga-metal-1000``.

Run 15 records release 1.8: the three faults mended (pairing after a cut
score frame, the record behind a start at G = 5 with the pair wait of a
pixel behind another, and the outputs' hold margin in the layout), their
tests, and the layouts of revision 0x21 of the three blocks from the RTL of
record. The sign-off's recording runs on the clean clones of ``12a3c2d``
renewed the rows of ``orpharion_sga``, ``orpharion_sga-1000`` and
``orpharion_sga-nw``. The rows of the metal configurations stay those of
release 1.7. The 850 MHz clone's layout was built again at ``656bbd9`` from
its import stage, and gave the same figures.

Run 16 records release 1.9: the two faults of the score link's framing
(a cut before pairing and a cut behind a waiting pixel), the two pair-wait
faults that their tests brought out, the tests, and the layouts of revision
0x31 of the three blocks from the RTL of record. The sign-off's recording
runs on the clean clones of ``67a1010`` renewed the rows of
``orpharion_sga``, ``orpharion_sga-1000`` and ``orpharion_sga-nw``.

Run 17 records release 1.10: the three faults of the framing mended (score
frames cut before pairing one after the other, the pair wait after a
weight-link cut, and weight-frame epochs reused while in use), their tests,
and the layouts of revision 0x41 of the three blocks from the RTL of record.
The sign-off's recording runs on the clean clones, at ``5befe63`` on the
layouts of ``1d3c309``, renewed the rows of ``orpharion_sga``,
``orpharion_sga-1000`` and ``orpharion_sga-nw``.

Last whole sign-off
===================

The check lines of ``make signoff RELEASE=1`` on a clean clone of commit
``d73ff2b`` beside the project's folder (25 December 2026, four jobs, 16:11
to 17:18, release 1.10) are given below, followed by the summary of the
project's own checks in the same run. Notes are left out. The run judged
the 850 MHz grade's revision 0x41 against ``signoff/orpharion_sga.toml``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  lvs          7 of 7 items passed, 256 s
    PASS  crossings    6 of 6 items passed, 397 s
    PASS  equiv        6 of 6 items passed, 561 s
    PASS  parasitics   3 of 3 items passed, 795 s
    PASS  electrical   13 of 13 items passed, 795 s
    PASS  corners      11 of 11 items passed, 796 s
    PASS  slack        36 of 36 items passed, 797 s
    PASS  rtl          6 of 6 items passed, 1018 s
    PASS  macros       11 of 11 items passed, 1195 s
    PASS  routing      6 of 6 items passed, 1305 s
    PASS  exceptions   3 of 3 items passed, 1324 s
    PASS  constrained  19 of 19 items passed, 1325 s
    PASS  clocks       16 of 16 items passed, 1325 s
    PASS  sdc          23 of 23 items passed, 1325 s
    PASS  bench        16 of 16 items passed, 1403 s
    PASS  coverage     3 of 3 items passed, 1526 s
    PASS  power        4 of 4 items passed, 1626 s
    PASS  ir           2 of 2 items passed, 1885 s
    PASS  gatesim      24 of 24 items passed, 2984 s
    PASS  drc          3 of 3 items passed, 3493 s
    PASS  mutants      2 of 2 items passed, 3699 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

The own checks::

    PASS  scan_shift      scan_chains_shifted 16                            16 s
    PASS  xprop_reset     xprop_unknown_outputs 0                            7 s
    PASS  l_utilization   l_utilization_pct 53.24                            6 s
    PASS  core_skew       core_skew_ps 39.2                                236 s
    PASS  slvt_share      slvt_share_pct 0.46                                9 s
    PASS  gated_flops     gated_flops_pct 99.62                             13 s
    PASS  power_ratio     power_ratio_idle_pct 9.51 power_ratio_nearfield_pct 59.80       5 s
    7 passed, 0 failed

The power check took 5 s because its bench runs, activity and reports had
been made in the same clone from the same inputs by ``make
check-power-ratio`` before the run, to read the near-field ratio early.
The 1 GHz grade and the derivative gave the verdicts of the Orpharion-SGA
Release Notes, section Release 1.10.
