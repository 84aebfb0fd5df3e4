..
   ===========================================================================
   13_derivative.rst
   North-west derivative and the findings of release 1.5
   ===========================================================================

=====================================
Run 13: North-West Derivative
=====================================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:

Release 1.6 adds a derivative of the 850 MHz grade whose notch lies at the
north-west corner, built from the same RTL, testbench, constraints and
scripts with ``OUTLINE=nw``, and closes four findings of release 1.5: the
README's length, the design review's last column, the own checks'
extraction and the near-field ratio's rise. The builds of this record are of
24 December 2026, at eight threads. The derivative's development build and
its recording sign-off ran in the project's build folder on the flow inputs
of commit 213b6c1, and the release builds on three clean clones of commit
b563fcf, whose flow inputs are the same.

Plan and review
===============

The floorplan script cuts the notch at the corner that ``NOTCH_CORNER``
names, and the macro script finds the notch and the north arm in the
database, so the north row starts at the arm's west end: the die's edge in
the north-east outline and the band east of the notch in the derivative.
The pins keep their places, because the west group ends at 78.828 um, below
a north-west notch's band at 92.34 um. The UR group stays at the east end of
the foot, now under the north row's east end. The Block Specification
(section North-west derivative) gives the plan, its distances and the
routes' slacks.

A fourth design review worked five cases through that section, given only
the requirements and the section: the pins below the notch, the longest
score and weight paths, the corner turn at the east end, the drop of the
moved macros and the spares' reach. It found thirteen faults (D1 to D13 of
the Orpharion-SGA Design Review), two of them high: a weights class that
gained 626 ps, which no geometry explains, and a corner turn whose wires and
tracks were not counted. The first was the grade-paths classes, which sort
each endpoint by its own worst path. The section now gives the worst path of
each route from its start to its end registers (``make route-paths``), where
the broadcast reads +220.0 and +260.2 ps. The second is answered by the
router's result below. The review ran alongside the development build and
quoted its first figures; no setting was changed because of it.

The two outlines
================

.. figure:: 13_outlines.png

   The routed blocks of the two outlines (``make outline-picture``, from the
   layout pictures at 0.45 um a pixel).

The global placement of the derivative keeps the logic in the foot between
the west pins and the UR RAMs, as in the north-east outline, with the area
under the notch lightly used. The macros are given in the specification.
The routing of both outlines is given in the following table, from the
final global route and the detailed route of the 850 MHz grade's and the
derivative's release builds.

==============================  ==============  ===================================
figure                          north-east      north-west
==============================  ==============  ===================================
global route overflow           1 (M6)          3 (M6), over UR0 and UR1 at
                                                y = 7 to 10 um
tightest area                   84%, at UR0's   91%, at UR0's south-west corner
                                south-west
                                corner
detailed route violations       0               0
wire length, router (mm)        543.0           567.8
wire length, sign-off (mm)      422.0           444.8
==============================  ==============  ===================================

None of the derivative's overflowing edges lies in the band between the UR
group and the north row, where the previous-line traffic of UP1 and UP2
turns west; they lie over the UR RAMs near their south edge, where the
foot's logic routes over them. The tightest area is the same corner in both
outlines. The wire is 5% longer; the weight writes run 103 um further to the
weight RAM, and how the rest of the increase divides among the nets was not
measured.

The floorplan check of the derivative (``make check-floorplan OUTLINE=nw``)
passed its 15 items on the placed block: outline, utilization, the notch's
rows, cells, pins, wires and keep-outs at the north-west corner, the pin
sides, the macro rows, the layers, the 16 chains and the 120 spare groups.
On the damaged copy it failed, among others, on ``cost_first`` moved onto the
notch's east edge (``pin sides ... cost_first on notch``) and on a cell in the
notch; CI runs both (``make ci-outline-nw``).

The scripts' change left both released grades as they were. The final DEF
of each release build equals release 1.5's byte for byte (MD5
``c67f7543...`` for 850 MHz and ``92de51e8...`` for 1 GHz), as did the
development builds of commits 81b7dce and 52664f1.

The derivative beside release 1.5
=================================

The whole sign-off of the derivative gave SIGNOFF PASS in its recording run
(28 checks, the record check not applicable), in the release clone outside
the project's folder (28 checks, no lock to compare) and in the release clone
beside it (29 checks, the lock and record among them), and all seven own
checks passed in each release run. The figures are given in the following
table beside release 1.5's 850 MHz grade (run 12), whose own checks are given
as read again with the sign-off's extraction in this release's build.

========================================  ===================  =============
figure                                    850 MHz, north-east  north-west
========================================  ===================  =============
setup, SS (ps)                            +92.7                +58.5
setup, TT (ps)                            +280.3               +272.6
shift setup, SS (ps)                      +948.6               +973.9
hold, FF (ps)                             +10.9                +12.2
skew, sign-off (ps)                       28.1                 31.5
skew, own check at SS (ps)                29.4                 34.8
clock latency, SS (ps)                    347.2                377.7
clock slew (ps)                           28.3                 26.8
placed cells                              57,692               58,064
synthesized cells                         49,931               49,931
cell area (um2)                           10,375.9             10,419.3
utilization over the L (own check)        53.22%               53.23%
SLVT share (own check)                    0.59%                0.47%
gated flops (own check)                   99.63%               99.63%
power, workload (mW)                      71.95                72.23
standard cells, workload (mW)             15.59                15.86
idle (own check)                          9.41%                9.08%
near field (own check)                    59.84%               59.48%
IR drop, VDD / VSS                        1.04% / 1.47%        1.01% / 1.08%
wire length, sign-off (mm)                422.0                444.8
throughput (strip px/us)                  77.3                 77.3
scan chains shifted (own check)           16                   16
DRC, LVS, router violations               0, clean, 0          0, clean, 0
========================================  ===================  =============

The derivative meets every target. Its setup slack is 34 ps lower, in the
lanes' CSA trees, whose cells the placement left slower and whose clock
tree is about 30 ps longer at SS. Its supply drop is lower on both rails.
The north-east outline's worst VSS point is the weight RAM at the die's west
edge (1.47%). In the derivative the weight RAM stands beside the notch,
nearer the middle of the bump map, and the worst VSS point reads 1.08% at
the north row's clock buffer beside it. The near-field ratio is 59.48% against the limit of 60%.

Own checks on the sign-off's extraction
=======================================

The project's skew and power checks, the power split and ``make
grade-paths`` read the finish stage's SPEF until this release,
which holds about 10% more capacitance than the sign-off's extraction from
the same rules. They now read one extraction of the final DEF, made as the
sign-off makes it (``signoff/checks.mk``), and the hand-off copies that file.
The 850 MHz grade's figures on the release 1.5 block before and after are
given in the following table, from a build of commit 52664f1 (whose DEF is
release 1.5's).

========================================  ====================  ====================
figure                                    finish SPEF           sign-off extraction
========================================  ====================  ====================
core skew SS / TT / FF (ps)               31.9 / 23.2 / 21.1    29.4 / 22.2 / 22.5
standard cells, workload / idle / near    15.76 / 1.47 / 9.43   15.59 / 1.47 / 9.33
(mW)
idle ratio                                9.34%                 9.41%
near-field ratio                          59.81%                59.84%
grade-paths worst setup (ps)              +80.9                 +92.7
IR drop VDD / VSS (own check)             0.99% / 1.31%         0.99% / 1.31%
========================================  ====================  ====================

The worst setup now equals the sign-off's (+92.7 ps). The near-field ratio
rises by 0.03 points, because the workload run's power falls more than the
near-field run's, and its margin is 0.16 points. In the 1 GHz grade's release
build the own skew reads 39.9 ps (40.6 ps in release 1.5), the idle and
near-field ratios 9.15% and 52.50% (9.08% and 52.46%), and the own supply
drop 1.25% on VDD and 1.54% on VSS, as before. ``make route-paths``, new in
this release, reads the same extraction.

Near-field ratio of release 1.5
===============================

The 850 MHz grade's near-field ratio rose from 59.68% in release 1.4 to
59.81% in release 1.5. Both releases were rebuilt from their figures
commits (6fef317 and a9e0f78), reproduced their ratios exactly, and their
three power runs were split by clock-tree level and cell kind with the
inputs of ``make power-split``; the spare cells' share was taken by name with
a one-off script that is not kept in the repository. The shares of the rise
are given in the following table, as points of the ratio.

================================================  ===========  ===========  ======
group                                             near, 1.4    near, 1.5    points
                                                  (mW)         (mW)
================================================  ===========  ===========  ======
core clock buffers with no gate above (19, 53)    0.1437       0.2023       +0.150
fabric clock buffers with no gate above (10, 14)  0.0240       0.0330       +0.023
SRAM tap buffers                                  0.2508       0.2413       -0.024
other clock buffers and clock gates               2.1134       2.0614       -0.002
flops                                             4.2367       4.2125       +0.020
logic                                             2.7090       2.6714       -0.046
spare cells (leakage only)                        0            0.0020       +0.005
not in a group above                              0.0022       0.0025       0.000
all standard cells                                9.4798       9.4264       +0.126
================================================  ===========  ===========  ======

The spares add 0.005 points, and the revision's tie cells none. The rise
comes from the placement: the ungated clock trunk grew from 19 to 53
buffers, because its sinks (the reset synchronizers, the register bank's
flops and the units' root gates) stand further apart. Their places already
differ after global placement, before the spares are inserted and before
any threshold swap, so the new netlist's global placement set them. The
lower leakage after the threshold change takes back 0.034 points. No build
that isolates the global placement (release 1.5 without the revision
field) was made.

Spare coverage on the release 1.5 blocks
========================================

``make spare-coverage`` counts the unit cells with two groups of their unit
within a reach. On the routed blocks of release 1.5 (builds of commit
52664f1) and of the derivative, the placed 120 groups give the figures of
the following table.

===========================  =========  =========  ==============
reach                        850 MHz    1 GHz      north-west
===========================  =========  =========  ==============
20 um                        92.8%      93.4%      91.1%
9 um                         20.8%      20.3%      21.2%
===========================  =========  =========  ==============

At 120 groups the 850 MHz grade falls below the 94% on which the count was
chosen from release 1.4's blocks; re-clustered from three starts it reads
93.0 to 94.4%, and only 132 groups keep every clustering of both grades
above 94%. The count was not changed.

What failed or was not run
==========================

* The derivative's first whole sign-off failed the record check alone,
  because ``runs/signoff.csv`` had no row for it; its recording run passed.
* The metal-only path was not qualified on the derivative, and a parent's
  bump map at another phase was not analysed.
* No control build isolates the near-field rise to the global placement.
* The release 1.4 coverage table's method was not committed, so its
  figures were not reproduced; ``make spare-coverage`` clusters afresh.
* The review's cases were worked by hand; its delay figures are estimates.
