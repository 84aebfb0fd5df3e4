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
``signoff run signoff/orpharion_sga.toml --record``.
