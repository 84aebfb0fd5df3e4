..
   ===========================================================================
   12_spares_revision.rst
   Spare cells, revision, metal-only ECO and the findings of 1.4
   ===========================================================================

========================================
Run 12: Spare Cells and Metal-Only ECO
========================================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:

Release 1.5 puts 120 groups of spare cells and a metal-programmable revision
into both speed grades, qualifies the metal-only ECO path on the 850 MHz
grade, and closes three findings of release 1.4: the 850 MHz grade's SLVT
share, the correlation of the flow's extraction with the sign-off's, and the
1 GHz near-field run, now paced at 60 frames/s in time. The builds of this
record are of 24 December 2026, in the project's build folder at eight
threads. The whole sign-offs ran with ``--record`` on the builds of the flow
inputs of commit a9e0f78 (the 1 GHz grade in a second clone of the same
inputs), and their rows in ``signoff.csv`` replace those of run 11.

Spare plan and review
=====================

The Block Specification (section Spare cells and revision) derives the plan.
A group holds 17 LVT cells (two INVx2, a BUFx2, two NAND2x1, two NOR2x1, an
AOI21, OAI21, AOI22 and OAI22, an XOR2 and an XNOR2, an SDFHx1, a spare
TIEHI and TIELO and the group's input tie), 1.910 um2. The count follows
from release 1.3's patch, whose largest share rebuilds into 18 gates and so
needs two groups within reach, and from a reach of 20 um (2.0 ps/um of
detour at SS). At 120 groups at least 94% of the cells find two groups
within reach in every clustering of both grades' routed blocks of release
1.4. That gives 2,040 cells and 229.2 um2, 2.28% of the standard-cell area
at global placement.

A third design review worked four cases through the specification before
the release builds: an enable fix in a lane of ``u_dir_left``, a fix in the
register bank, a timing fix at 1 GHz and the revision changes 0x01 to 0x02
to 0x03. It found eleven faults (T1 to T11 of the Orpharion-SGA Design
Review), among them a reach that counted wire alone, a spare flop clocked
from a leaf whose gate belongs to other registers, no definition of the base
layers, and a 1 GHz reach that few sites can meet. Each fix is now in the
specification. The review ran while the first spare builds of this record
were made, and no setting that it read was changed by them.

Spares by cluster
=================

``flow/spares.tcl`` runs at the end of global placement, after the scan
stitch. It gives every unnamed cell the unit of the nearest named cell in
its fanout (or fan-in), shares the groups by the units' cell counts and puts
each unit's groups at the centres of its cells by k-means. The groups of
the 850 MHz grade are given in the following table, from the log of its
global placement. The 1 GHz grade's shares are the same.

==============  ==========  ======  =====  ==========
unit            unit cells  groups  cells  area (um2)
==============  ==========  ======  =====  ==========
u_dir_left      8,698       20      340    38.20
u_dir_up        8,389       19      323    36.29
u_dir_upleft    8,220       19      323    36.29
u_dir_upright   8,510       19      323    36.29
u_state         6,798       15      255    28.65
u_merge         4,493       10      170    19.10
u_seq           3,229       7       119    13.37
u_wrow          4,107       9       153    17.19
u_regs          746         2       34     3.82
all             53,190      120     2,040  229.20
==============  ==========  ======  =====  ==========

The specification's table, taken from release 1.4's routed block, differs
by one group in five units, as it allows. Three centres of the 850 MHz grade
and two of the 1 GHz grade fell on a keep-out and were moved to the nearest
free row of the unit. The eight unused revision tie cells stand beside
their used twins. ``make spare-report`` found all 120 groups of 17 cells in
the final database, no cell more than 4.3 um from its group's centre. The
first version of the script weighted the units by their named cells alone
(registers and clock gates), which gave ``u_merge`` 13 groups of 96 and the
engines too few; the count and the weighting were set to the specification
before any whole sign-off.

.. figure:: 12_spares.png

   Spare cells of the 850 MHz grade's placed block, a colour a unit and a
   cross a group centre (``make spare-picture``, 0.25 um a pixel).

Both grades beside release 1.4
==============================

The whole sign-off gave SIGNOFF PASS for both grades (28 checks, with
frozen, antenna, rebuilt, levels, faults and record not applicable in a
recording run). The figures are given in the following table beside
release 1.4's (README of release 1.4).

========================  ==========  ==========  ==========  ==========
figure                    850, 1.4    850, 1.5    1 GHz, 1.4  1 GHz, 1.5
========================  ==========  ==========  ==========  ==========
setup, SS (ps)            +44.6       +92.7       +18.5       +24.1
hold, FF (ps)             +12.1       +10.9       +9.1        +12.3
skew, sign-off (ps)       34.5        28.1        41.1        34.6
clock slew (ps)           27.0        28.3        27.2        26.5
placed cells              55,270      57,692      56,061      57,678
synthesized cells         49,851      49,931      49,698      49,685
cell area (um2)           10,108.5    10,375.9    10,168.3    10,383.8
SLVT share (own check)    4.17%       0.59%       2.26%       4.67%
power, workload (mW)      72.07       71.95       78.71       79.04
standard cells (mW)       15.88       15.76       18.48       18.82
idle (own check)          9.17%       9.34%       9.53%       9.08%
near field (own check)    59.68%      59.81%      59.72% (a)  52.46%
gated flops (own check)   99.63%      99.63%      99.63%      99.63%
IR drop, worst rail       1.47%       1.47%       1.56%       1.56%
throughput (strip px/us)  77.3        77.3        90.91       90.91
========================  ==========  ==========  ==========  ==========

(a) At 70.6 frames/s, an upper bound. Release 1.5 paces the run at
60 frames/s in time.

The spares add 2,040 placed cells and 229.2 um2 in each grade, and about
0.5 points of utilization over the L. The 850 MHz grade gained setup slack
because its repair no longer swaps thresholds (next section).

The 1 GHz grade first lost margin. With the repair aiming at zero, as in
release 1.4, its lanes, crowded by the spare groups, ended at +15.3 ps at
sign-off (+11.6 ps in the flow's own report), and with threshold swaps
turned off as in the 850 MHz grade they ended at +4.8 ps. The repair of
that grade now aims 15 ps above zero (``SETUP_SLACK_MARGIN_1000`` in
``flow/cts.mk``), which gave +24.1 ps at sign-off with 2,693 SLVT cells (4.67%).

SLVT share of the 850 MHz grade
===============================

Release 1.4's 850 MHz block had 2,302 SLVT cells (4.17%) where release 1.2's
block, which release 1.3 patched, had 378 (0.68%). Counted stage by stage,
both blocks leave synthesis with about 235 SLVT cells and placement with
about 420. The jump comes from the setup repair after the clock tree:

.. code-block:: text

   Iter 0  | WNS -0.680 | 1 viol | u_rst_core.stage1_n$_DFF_P_/D
   [INFO RSZ-0051] Resized 15385 instances: 1071 up, 0 up match, 233 down, 14081 VT

Before detailed routing the layout's repair sizes all cells together
whenever the worst slack lies under its aim, for slack and area, on paths
that met as well. In release 1.4 one endpoint set it off: ``rst_n`` into the
first reset synchronizer stage, 0.68 ps short, because placement put that
flop 89 um from its pin's buffer (26 um in release 1.2). The swap pass then
changed the threshold of 14,081 cells. The cause lies in the flow, so the
850 MHz grade's setup repair now keeps every cell's threshold
(``SKIP_VT_SWAP``, per grade in ``flow/cts.mk``). Its SLVT share is
0.59%, and its setup slack at sign-off rose from +44.6 to +92.7 ps. A
first fix that put the reset pins' cells at the pins after global placement
gave 0.60% on release 1.4's netlist but 11.44% on the new one, where another
endpoint set the pass off, and was dropped. The 1 GHz grade keeps the swaps,
since its lanes need the faster cells (run 11): before the repair its worst
endpoint was -86.9 ps with 66 failing.

Metal-only qualification
========================

``make metal-eco`` took the 850 MHz grade's routed block as its base and
``tests/cases/revision_02.patch`` (revision 0x01 to 0x02, a test input, not
a product change) as its RTL patch. The patched RTL was synthesized, its
netlist compared with the base's at every endpoint, and the two changed
endpoints (``u_regs.hrdata_q[0]`` and ``[1]``) made equal by moving three pins
to the other constant. The patched base then equalled the new netlist at all
33,358 endpoints. The rewiring moved ``_088543_/A2`` and ``_088549_/B3`` to
bit 0's tie-low cell and ``_088569_/B1`` to bit 1's tie-high cell. Its
figures are given in the following table.

====================================  =========================================================
figure                                value
====================================  =========================================================
pins moved                            3, two to bit 0's ``u_low`` and one to bit 1's ``u_high``
cells used                            2 revision tie cells
spare gates and flops used            none (2,040 placed, none connected)
nets rerouted (rewiring)              4
cells added, removed, moved           0 (rewiring's own count)
cells added, removed, resized, moved  0, 0, 0, 0 (sign-off, frozen)
nets rerouted (sign-off, frozen)      4
setup SS, hold FF (sign-off)          +92.7 ps, +10.9 ps, as the base
====================================  =========================================================

The whole sign-off of ``signoff/orpharion_sga_metal.toml`` (locked limits,
``[frozen]`` keeping base_layers, placement, ports, pins, pin_order and
outline against the base's DEF, equiv and rtl against the patched RTL, and
every bench run with ``+revision=02``) gave SIGNOFF PASS with the release
bars and 30 checks on the release's clean clone of ``a9e0f78`` (04:03 to
04:47), the frozen and record checks among them. Its first whole run, on
the recorded build, failed the power and drop checks only, because the
configuration named the workload run without the revision's plusarg; with
the run's name corrected both passed (``--only power,ir --record``). The derivation
first failed on the spare flops, which it took for registers found only in
the base. A flop whose every input, its clock included, is tied is now an
unused spare in ``scripts/eco_patch.py``. The path's mapping of new gates
and flops onto spares ran only on its bad input (an AO33, rejected with the
message that the change needs base layers); no change that uses a spare
gate or flop was built.

Mutant and link proofs
======================

The proofs of the Test Plan ran on the current RTL (release 1.3's with the
revision wrapper). Mutant 107 of release 1.4's draw is the weight rows'
new gate term, so the old 107 is now 108 and the old 108 is 109. The
engine gate proofs were mended to edit the enable as release 1.3 writes it.
Every proof that passed before passed again, every ``-bad`` target failed
as it must, mutant 21 stayed undecided at the 1,500 s limit, and mutant 107
has no proof. The results are in the Test Plan.

Extraction of the hand-off
==========================

The 1 GHz block of release 1.4 (routed DEF of the clean clone of
``6fef317``) was extracted and timed again. Up to release 1.4 the hand-off's
SPEF was a copy of the finish stage's, and setup on ``core_clk`` at SS read
+6.3 ps with it, against +18.5 ps in the whole sign-off. Both SPEF files
were compared net by net, and the DEF was timed with each of them in one
OpenROAD session with two corners of the same SS Liberty, the functional
SDC at ``CORE_PERIOD_PS=1000`` and its derates.

Cause
-----

Both extractions read the platform's rules file (``rcx_patterns.rules``,
one model) and the same via resistance (17.2, 11.8, 8.2 and 6.3 ohm per
cut). The finish stage runs the layout tool's own extractor, and the
sign-off runs OpenROAD's. Resistance agrees within 2%, but the layout tool
reads 10.4% more capacitance, as the following table shows.

===========================  ==================  ==================
figure                       finish stage        sign-off
===========================  ==================  ==================
nets                         63,134              63,115
total capacitance            63.75 pF            57.73 pF
grounded / coupling          50.34 / 13.41 pF    33.38 / 24.35 pF
total resistance             18.25 Mohm          18.59 Mohm
===========================  ==================  ==================

The excess falls on the lower layers and on short nets. A least-squares
fit of each net's capacitance to its routed length per layer in the DEF
gives the values in the following table, in fF/um.

=====  ============  ========  ======
layer  finish stage  sign-off  excess
=====  ============  ========  ======
M2     0.169         0.142     +19%
M3     0.134         0.121     +11%
M4     0.145         0.134     +8%
M5     0.134         0.123     +9%
M6     0.121         0.118     +3%
M7     0.133         0.141     -6%
=====  ============  ========  ======

Nets of about 0.03 fF read 39% more, nets near 1 fF 15% more and nets over
10 fF 3% more. The worst path is a carry chain of full adders with loads of
about 2 fF, so each stage is about 0.6 ps slower with the finish stage's
SPEF. The extractor's options (``-cc_model 10``, ``-context_depth 5``,
``-coupling_threshold 0.1``, ``-max_res 50``) changed nothing, and its
older engine versions still read 61.28 pF (+6%). The rules are the same,
so the difference lies in how each extractor applies them. The sign-off's
extraction is the reference.

Timing
------

The worst ``core_clk`` path is the same in both corners of the session,
from ``op_weight[0]`` to ``l1_sum[2]`` of lane 0 of the left engine. Its
data arrive 10.8 ps later with the finish stage's SPEF, and the capturing
clock 1.5 ps earlier. Over the 2,000 worst setup endpoints of ``core_clk`` the
sign-off's SPEF gives a median of 8.4 ps more slack (from -5.3 to
+21.7 ps).

=============================  ============  ========
setup, func, SS (ps)           finish stage  sign-off
=============================  ============  ========
core_clk                       +6.28         +18.51
fab_clk                        +716.05       +718.19
=============================  ============  ========

Fix
---

``make handoff`` now extracts the hand-off's SPEF from the routed DEF with
OpenROAD's extractor, the platform's rules and the via values listed above
(``flow/handoff_spef.tcl``). The stand-alone SDC and the Liberty models are
made from that SPEF. The file equals the sign-off's ``parasitics/SS.spef``
line for line below its header. The sign-off writes the same file at TT and
FF, because the rules hold one model. The finish stage and its SPEF are
unchanged. The hand-off's figures before and after the change (hand-off
SDC evaluation, ``check-handoff-sdc``) are compared with the sign-off's in
the following table.

================================  ==========  ==========  ===========
figure (ps)                       before      after       sign-off
================================  ==========  ==========  ===========
func setup core_clk, SS           +6.3        +18.5       +18.5
func setup core_clk, TT           +127.6      +127.8      +127.8
func setup core_clk, FF           +181.2      +181.0      +181.0
func hold core_clk, SS            +32.7       +32.4       +32.4
func hold core_clk, FF            +9.6        +9.1        +9.1
shift setup path_delay, SS        +741.7      +745.0      +745.0
Liberty minimum period, SS        993.7       981.5       --
================================  ==========  ==========  ===========

``make check-handoff`` passed on the new views (largest difference 0.001 ps
at SS and FF), and both ``-bad`` targets failed as they must. The
netlists, DEF and abstract that it rebuilt are identical to release 1.4's.

Release hand-offs
-----------------

The release's hand-offs of both grades (clean clones of ``a9e0f78``) were
written with the new SPEF. Their stand-alone SDCs equal the sign-off within
0.001 ps at SS and FF in the functional mode, and the Integration
Specification, sections 9 and 10, gives their figures. The project's own
skew and power checks and the path report of ``flow/grade_paths.mk`` still
read the finish stage's SPEF.

What was not run
================

* No metal-only change that uses a spare gate or flop was built; the
  mapping onto spares ran only on its bad input.
* The spare plan's coverage (two groups within 20 um) was computed on
  release 1.4's routed blocks, not on release 1.5's.
* The 0.13-point rise of the 850 MHz near-field ratio (59.68% to 59.81%)
  was not traced.
* The 1 GHz grade's threshold swaps were not narrowed to the failing paths;
  its 2,693 SLVT cells come from the repair pass that sizes every cell.
* The Liberty models' minimum period was not read for release 1.5.
* The sign-off's shift-mode slacks read up to 23 ps (setup) and 21 ps (hold)
  below the hand-off evaluation's; the cause was not traced.
* In the release's 850 MHz clone, ``make metal-eco`` and ``make signoff``
  ran at the same time in one folder; their content stamps raced
  (``mv: cannot stat ...sha.new``), and no stage ran again, as the logs and
  the byte-equal DEFs show.
* The mutant draw of release 1.5's RTL equals release 1.4's by its numbers
  and survivors; the proofs ran on commit ``3c56cac``, whose RTL equals the
  release's.
