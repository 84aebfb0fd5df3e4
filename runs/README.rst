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
=====  ===================  ===================  ===============  ===  ========  ========  =======  ==========  =================

The global route reports of the third to fifth runs were overwritten by the
next run and not kept. Their detailed routes ended with no violation.

The whole sign-off's figures are recorded in ``signoff.csv`` by
``signoff run signoff/orpharion_sga.toml --record``. ``make signoff`` on a
clean clone of commit ``321bec0`` rebuilt the block in 32 minutes with the
same figures, and its record check passed against that file. The power
ratios of the project's own checks are diagnosed in run 04.

Last whole sign-off
===================

The check lines of the whole sign-off run with ``--record`` on commit ``16a65b7``
(22 December 2026, 17:26 to 17:39, eight jobs), on the routed block built at
``3e567e1``, whose flow inputs are the same, are given below, followed by the
summary of ``make own-checks`` on the same block. Notes are left out.::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 25 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 114 s
    PASS  corners      11 of 11 items passed, 115 s
    PASS  electrical   13 of 13 items passed, 115 s
    PASS  slack        36 of 36 items passed, 119 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  crossings    6 of 6 items passed, 126 s
    PASS  lvs          7 of 7 items passed, 146 s
    PASS  macros       11 of 11 items passed, 220 s
    PASS  bench        15 of 15 items passed, 372 s
    PASS  routing      6 of 6 items passed, 375 s
    PASS  clocks       16 of 16 items passed, 398 s
    PASS  constrained  19 of 19 items passed, 398 s
    PASS  exceptions   3 of 3 items passed, 398 s
    PASS  sdc          23 of 23 items passed, 398 s
    PASS  coverage     3 of 3 items passed, 402 s
    PASS  rtl          6 of 6 items passed, 410 s
    PASS  gatesim      22 of 22 items passed, 446 s
    PASS  power        4 of 4 items passed, 534 s
    PASS  ir           2 of 2 items passed, 642 s
    PASS  drc          3 of 3 items passed, 739 s
    PASS  mutants      2 of 2 items passed, 798 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS orpharion_sga: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  scan_shift      scan_chains_shifted 16                             9 s
    PASS  xprop_reset     xprop_unknown_outputs 0                            3 s
    PASS  l_utilization   l_utilization_pct 52.70                            2 s
    PASS  core_skew       core_skew_ps 36.6                                144 s
    PASS  slvt_share      slvt_share_pct 0.51                                2 s
    PASS  gated_flops     gated_flops_pct 99.64                              6 s
    FAIL  power_ratio     power_ratio_idle_pct 9.04 power_ratio_nearfield_pct 63.80     959 s  power_ratio: near run nearfield draws 63.80% of the standard-cell power of workload, at most 60%
    6 passed, 1 failed
