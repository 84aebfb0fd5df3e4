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

Last whole sign-off
===================

The check lines of ``make signoff`` on a clean clone of commit ``30e9b84``
(23 December 2026, 11:52 to 13:35, eight jobs, release 1.2) are given
below, followed by the summary of the project's own checks of the same run.
Notes are left out.::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  crossings    6 of 6 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 352 s
    PASS  lvs          7 of 7 items passed, 490 s
    PASS  parasitics   3 of 3 items passed, 591 s
    PASS  electrical   13 of 13 items passed, 591 s
    PASS  corners      11 of 11 items passed, 592 s
    PASS  slack        36 of 36 items passed, 595 s
    PASS  bench        16 of 16 items passed, 616 s
    PASS  macros       11 of 11 items passed, 876 s
    PASS  coverage     3 of 3 items passed, 913 s
    PASS  rtl          6 of 6 items passed, 1018 s
    PASS  routing      6 of 6 items passed, 1432 s
    PASS  exceptions   3 of 3 items passed, 1448 s
    PASS  constrained  19 of 19 items passed, 1450 s
    PASS  clocks       16 of 16 items passed, 1450 s
    PASS  sdc          23 of 23 items passed, 1451 s
    PASS  gatesim      24 of 24 items passed, 1732 s
    PASS  power        4 of 4 items passed, 1916 s
    PASS  ir           2 of 2 items passed, 2340 s
    PASS  drc          3 of 3 items passed, 2905 s
    PASS  mutants      2 of 2 items passed, 2974 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS orpharion_sga: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The summary of the own checks follows.::

    PASS  scan_shift      scan_chains_shifted 16                            37 s
    PASS  xprop_reset     xprop_unknown_outputs 0                           14 s
    PASS  l_utilization   l_utilization_pct 52.73                            9 s
    PASS  core_skew       core_skew_ps 40.6                                418 s
    PASS  slvt_share      slvt_share_pct 0.68                               12 s
    PASS  gated_flops     gated_flops_pct 99.63                             21 s
    PASS  power_ratio     power_ratio_idle_pct 9.59 power_ratio_nearfield_pct 59.70    2373 s
    7 passed, 0 failed
