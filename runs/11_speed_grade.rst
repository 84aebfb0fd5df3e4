..
   ===========================================================================
   11_speed_grade.rst
   The 1 GHz speed grade and the 850 MHz grade from one RTL
   ===========================================================================

======================
Run 11: Speed Grades
======================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:

Release 1.4 builds two speed grades of the block from one RTL and one flow:
the 850 MHz grade (``make``, 1.176 ns) and a 1 GHz grade (``make
GRADE=1000``, 1.000 ns) for an 80 frames/s mode. ``rtl/`` is release 1.3's
RTL. The grade sets the core period in the functional and shift constraints
(``CORE_PERIOD_PS``), its own build folder (``build/g1000``), its design
description with every bench run at ``+period_ns=1.0`` and its sign-off
configuration (``signoff/orpharion_sga_1000.toml``), which includes the
limits unchanged and adds the goals ``period_ns`` at most 1.000 and
``bench_strip_pixels_per_us`` at least 88.5. No flow setting other than the
period differs between the grades. All builds are of 23 December 2026, in
the project's build folder, the 1 GHz grade's at eight threads and the
850 MHz grade's at four. The release's clean clones built both grades again
at eight threads, and their final DEFs and the 850 MHz grade's netlist equal
these builds' byte for byte.


----------
Prediction
----------

Release 1.3's routed block (rebuilt on a clean clone of commit ``cfe2402``;
the ECO path of this release rebuilds the same DEF byte for byte) was timed at 1.000 ns with ``make grade-paths``
(``scripts/grade_paths.tcl``): the SS corner, the constraints' 5% OCV and
35 ps setup uncertainty, and the SS parasitics of the sign-off's own
extraction (``signoff run signoff/orpharion_sga_eco.toml --only slack``,
which gave +32.0 ps at 1.176 ns, as the script did). At 1.000 ns the worst
slack is -144.0 ps and 553 of the 32,559 ``core_clk`` endpoints fail
(TNS -27.2 ns). The histogram of their slacks is given below, in 25 ps bins.

==================  =========
setup slack (ps)    endpoints
==================  =========
-150 to -125        1
-125 to -100        22
-100 to -75         99
-75 to -50          147
-50 to -25          137
-25 to 0            147
0 to 25             153
25 to 50            126
50 to 100           253
100 and more        31,474
==================  =========

The failing endpoints fall into the classes of the following table, with the
worst path of each class.

==========================  ========  ========  =========  =========================================
class                       failing   WNS (ps)  TNS (ps)   worst path
==========================  ========  ========  =========  =========================================
lane products and sums      451       -119.0    -23,422    ``op_weight[6]`` to ``l1_sum[4]`` of
                                                           ``u_dir_upright`` lane 3: clock 390,
                                                           clock to QN 150 (SDFHx1, RVT), 12 cells
                                                           in 876 ps, 7 of them full adders (698)
ports                       93        -102.1    -3,638     ``disp_ready`` to ``u_merge.skid_beat``:
                                                           arrival 920 (530 + 390 mean clock), 10
                                                           cells in 429 ps, mostly buffers of its
                                                           fan-out of 92 enables
reset                       1         -144.0    -144       ``rst_n`` to ``u_rst_core.stage1_n``: an
                                                           input buffer and five hold buffers,
                                                           213 ps, against a bound that leaves 79 ps
other                       8         -4.6      -31        ``u_state.part_max`` into the state
                                                           unit's maxima, 25 AO/OA cells
horizontal recurrence       0         +24.8     0          lane results into the left engine's
                                                           store, 19 cells in 796 ps
weight fan-out              0         +25.8     0          ``b_weight`` through 3 full adders
state RAM paths             0         +493.0    0          write data into ``u_ram_ur2``
clock-gate enables          0         +106.8    0          ``u_rst_core.logic_n`` into a unit gate
==========================  ========  ========  =========  =========================================

The clock arrives at the registers 367 to 406 ps after the root at SS
(mean 389 ps) and at the RAMs 280 to 322 ps. The failing paths hold 3,128
cells: 39 SLVT, 855 LVT and 2,234 RVT. ``runs/11_grade_excerpt.txt`` holds
the script's report.

Plan
====

Each class got the fix of the following table. The lanes and the ports miss
by logic depth and drive at the old synthesis target, so both take a
synthesis at the grade's period, which maps the critical full-adder chains
and the ``disp_ready`` fan-out for 1.000 ns, and the layout's repair at that
period. No blanket Vt setting was made: SLVT goes only where synthesis and
repair need it. Even if every cell on the failing paths became SLVT, the
share would be 3,128 of about 56,000 cells (5.6%) against the limit of 28%.
The reset path misses because of its constraints, not its logic (see
Reset bound). The clock tree and the floorplan were left as they are, because
no class misses by clock arrival or distance, and no RTL change was planned:
the lanes keep 11 cycles per strip pixel at 6 lanes and the nine-cycle
horizontal recurrence.

=====================  ==============================================  ================
class                  fix                                             SLVT spent
=====================  ==============================================  ================
lanes                  synthesis at 1.000 ns, repair at 1.000 ns       at most 2,700
ports                  synthesis at 1.000 ns (buffer tree), repair     at most 300
reset                  shift-mode hold exception (proof), no delay     none
                       cells on the pin
other                  repair at 1.000 ns                              at most 100
=====================  ==============================================  ================

Power prediction
================

Release 1.3's split at the typical corner (run 10) gives 15.77 mW of
standard-cell power at full load, 1.51 mW idle and 9.41 mW in near field,
with 0.023 mW of leakage. The bench paces every run in cycles, so at
1.000 ns the dynamic part scales by 1.176 and leakage does not. An SLVT cell
leaks about 5 nW at TT (an SLVT inverter 5.1 nW, an RVT one 0.05 nW), so the
planned upper bound of 3,128 SLVT cells adds about 0.03 mW to every run.

=========  ==============  ==============  =========
run        1.3 (mW)        1 GHz (mW)      ratio
=========  ==============  ==============  =========
workload   15.77           18.57           --
idle       1.51            1.80            9.71%
near       9.41            11.09           59.73%
=========  ==============  ==============  =========

The predicted near-field ratio leaves 0.27 points to the limit of 60%, more
than the 0.05 points wanted, so no compensation was planned.


--------
Attempts
--------

Attempt 1: synthesis and repair at 1.000 ns
===========================================

Synthesis at 1.000 ns reported the clock met with no time to spare by its
own estimate (49,708 cells, 770 SLVT, 4,793 LVT and 44,135 RVT), against
2 ps at 1.176 ns with 235 SLVT and 2,077 LVT. The flow's own final report
read setup +3.4 ps and hold -47.9 ps on a single endpoint. The sign-off's
slack and electrical checks (``--only slack,electrical``) then gave:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 210 s
           fail hold/shift/SS: -0.055008 ns (at least 0), rst_n to u_rst_core.stage1_n$_DFF_P_/D
           fail hold/shift/TT: -0.045034 ns (at least 0), rst_n to u_rst_core.stage1_n$_DFF_P_/D
           fail hold/shift/FF: -0.039109 ns (at least 0), rst_n to u_rst_core.stage1_n$_DFF_P_/D
   figures: period_ns=1 setup_slack_ns=0.019635 hold_slack_ns=-0.055008

Setup was met with +19.6 ps (a lane sum), and the functional mode's hold
with +2.4 ps. The one miss was the reset class.

Reset bound
===========

``rst_n`` is bounded to its first synchronizer stage by one core period with
clock latency ignored. Its input delay of 530 ps counts from the mean clock
arrival at the registers (about 407 ps at SS), so the bound leaves
1,000 - 530 - 407 = 63 ps for the pin's wire and buffer, while the capture
clock's latency, which would give that time back on a normal port path, is
ignored. In release 1.3 the layout kept the reset pins' hold checks, because
the shift mode timed ``rst_n`` into ``stage1_n`` as a test input, and put five
hold buffers (213 ps) on that path; at 1.176 ns the bound still left +32 ps,
which made it release 1.3's worst setup path. At 1.000 ns setup and hold
cannot both be met on it: the repair left the hold miss above, with the
setup bound at +30 ps.

Attempt 2: the first stage gated in test mode (rejected)
========================================================

The first fix removed the path in test mode in the RTL: ``stage1_n`` took
``rst_in_n & ~test_mode``. The locked bench rejected it. Leaving test mode
then reset the core again, because the stages held the asserted value
through test mode:

.. code-block:: text

   38510.300 ns  ERROR FRAME_COUNT after the test_mode reset: register 018 reads 00000000, expected 00000001 (mask 0000ffff)

``fab_reset`` failed the same way on the fabric synchronizer. The variant
with ``| test_mode`` passes that case but releases the logic for up to three
cycles when ``test_mode`` falls with ``rst_n`` low, so it was not tried. The
flow build of the gated stage, made alongside the bench runs, read -14.3 ps
in the flow's own report, on ``rst_n`` into the stage, which synthesis had
mapped as a flop with a synchronous clear. The RTL change was
reverted.

Attempt 3: the shift mode's hold exception with its proof
=========================================================

The first stage samples its pin as an asynchronous input in every mode, and
in test mode both synchronizer outputs follow the pin through the kept
bypass gate whatever the stages hold, so a capture one edge early or late
changes no output. The shift constraints now drop the hold check from
``rst_n`` and ``hresetn`` into ``u_rst_core.stage1_n`` and
``u_rst_fab.stage1_n`` only; the pins' paths through the bypass keep theirs.
The functional constraints drop the reset pins' hold checks in the layout's
variant too, so the layout puts no delay cell on the pins.
``make reset-bypass-proof`` proves with SymbiYosys that in test mode both
outputs of ``sga_reset_sync`` equal the pin, and
``make reset-bypass-proof-bad`` shows the same proof failing (``DONE (FAIL,
rc=2)``) on a synchronizer whose port output keeps its second stage in test
mode. The build of commit ``293adc7`` met every slack of the sign-off:
setup +18.5 ps at SS, hold +9.1 ps at FF, and ``rst_n`` to ``stage1_n`` at
+47.7 ps.


-------
Outcome
-------

The figures below are those of the whole sign-off (``signoff run ...
--record``) and the own checks on the builds of both grades from the flow
inputs of commit ``293adc7``, with ``rtl/`` equal to release 1.3's RTL. The
release's ``make signoff RELEASE=1`` on clean clones of ``6fef317`` rebuilt
the same final DEFs and repeated every figure.

Paths by class
==============

``make grade-paths`` on the grade's routed block with the sign-off's SS
extraction gives the following table at 1.000 ns, beside release 1.3's block
at the same period.

=====================  ===================  ===================
class                  release 1.3 (ps)     1 GHz grade (ps)
=====================  ===================  ===================
lanes                  -119.0 (451 fail)    +18.5
ports                  -102.1 (93 fail)     +23.0
reset                  -144.0 (1 fail)      +47.7
other                  -4.6 (8 fail)        +52.6
horizontal recurrence  +24.8                +80.9
weight fan-out         +25.8                +132.1
state RAM paths        +493.0               +464.2
clock-gate enables     +106.8               +244.2
=====================  ===================  ===================

No endpoint fails, and 232 endpoints lie below +50 ps.

Timing and area
===============

Both grades signed off with the figures of the following table, beside
release 1.3's.

===============================  ==============  ==============  ==============
figure                           release 1.3     850 MHz grade   1 GHz grade
===============================  ==============  ==============  ==============
core period                      1.176 ns        1.176 ns        1.000 ns
setup, func, SS                  +32.0 ps        +44.6 ps        +18.5 ps
setup, func, TT                  +207 ps         +291.2 ps       +127.8 ps
setup, shift, SS                 +958 ps         +967.5 ps       +745.0 ps
hold, FF                         +11.6 ps        +12.1 ps        +9.1 ps
hold, SS                         +27.4 ps        +32.8 ps        +32.4 ps
worst setup path                 reset bound     lane sum        lane sum
cells after synthesis            49,851          49,851          49,698
placed cells                     55,366          55,270          56,061
cell area                        10,091 um2      10,108 um2      10,168 um2
wire length                      --              420,036 um      418,431 um
DRC (sampled windows), LVS       0, clean        0, clean        0, clean
===============================  ==============  ==============  ==============

The 850 MHz grade is the full flow from ``rtl/``, not the ECO's block, so its
figures differ from release 1.3's in detail. Its worst setup path is now a
lane sum; the ``rst_n`` bound has +188.7 ps without the hold buffers. The
1 GHz grade's worst setup path is ``op_weight`` of a lane of the upper-left
engine into ``l1_sum[5]`` (+18.5 ps at SS).

Vt use
======

The split by threshold voltage of the routed cells (``check-slvt-share``,
taps and fill left out) is given in the following table.

=============  ===============  ===============  ===============
grade          SLVT             LVT              RVT
=============  ===============  ===============  ===============
release 1.3    0.68%            --               --
850 MHz        2,302 (4.17%)    7,974 (14.43%)   44,994 (81.41%)
1 GHz          1,267 (2.26%)    13,470 (24.03%)  41,324 (73.71%)
=============  ===============  ===============  ===============

The 1 GHz grade spends 1,267 SLVT cells, under the 3,128 that the plan
allowed. Its synthesis chose LVT for most of the critical full adders (4,793
LVT and 770 SLVT cells against 2,077 and 235 at 1.176 ns). The 850 MHz
grade's repair left more SLVT cells than the 1 GHz grade's, from a synthesis
with fewer LVT cells; the cause was not traced.

Clock tree
==========

The tree settings are the same in both grades. The figures are at SS, from
``make grade-paths`` (insertion) and the sign-off (skew and slew).

===================================  ====================  ====================
figure                               850 MHz grade         1 GHz grade
===================================  ====================  ====================
clock-tree buffers                   1,104                 1,333
insertion at the registers           360 to 399 ps (377)   363 to 407 ps (383)
insertion at the RAMs                269 to 280 ps (275)   265 to 354 ps (317)
skew (sign-off)                      34.5 ps               41.1 ps
skew over the registers (own, SS)    41.0 ps               46.1 ps
clock slew at the registers (TT)     27.0 ps               27.2 ps
===================================  ====================  ====================

The RAM taps of the 1 GHz grade spread over 89 ps, against 11 ps at
850 MHz. Its worst hold slack (+9.1 ps at FF) is a RAM input, so the RAM
taps are the first place to look if hold tightens.

Power
=====

The standard-cell power of the three bench runs at the typical corner
(``check-power-ratio``, the bench's activity at each grade's period) is
given in the following table, in mW. The 1 GHz runs pace near field at
12.8 cycles a pixel like the 850 MHz runs, which is 70.6 frames/s at
1.000 ns and not 60 frames/s in time (the bench is locked), so the 1 GHz
near-field ratio bounds the ratio at 60 frames/s from above.

=======================  ==============  ==============  ==============  ==============
run                      release 1.3     850 MHz grade   1 GHz grade     1 GHz predicted
=======================  ==============  ==============  ==============  ==============
workload                 15.77           15.88           18.48           18.57
idle                     1.51            1.46            1.76            1.80
near field               9.41            9.48            11.03           11.09
idle ratio               9.59%           9.17%           9.53%           9.71%
near-field ratio         59.70%          59.68%          59.72%          59.73%
=======================  ==============  ==============  ==============  ==============

The prediction held within 0.01 points on the near-field ratio and
0.18 points on the idle ratio. The sign-off's workload power is 72.07 mW for
the 850 MHz grade (56.25 mW of it in the RAMs) and 78.71 mW for the 1 GHz
grade (60.31 mW in the RAMs), both at the specification's 850 MHz macro
power of the limits; RAM figures are estimates (typical-only views).

IR drop
=======

The sign-off's IR check adds the limits' macro power (3.0 and 5.0 mW, the
850 MHz figures) in both grades. The project's own check
(``make check-ir-drop``) adds 3.53 and 5.88 mW for the 1 GHz grade and reads
the grade's own workload activity.

===========================================  ==================  ==================
figure                                       850 MHz grade       1 GHz grade
===========================================  ==================  ==================
sign-off, worst rail (macros at 850 MHz)     1.47% (10.32 mV)    1.56% (10.93 mV)
own check, VDD (macros at 1 GHz)             not run             1.36%
own check, VSS (macros at 1 GHz)             not run             1.54% (10.75 mV)
===========================================  ==================  ==================

The two methods differ: on release 1.3's block with the same macro power the
own check read 1.31% on VSS where the sign-off read 1.47%, and the cause was
not found. Both figures of the 1 GHz grade lie under the limit of 2.5%. The
own check fails as it must on its bad input (one feed point per rail:
36.44% and 32.75%).

Placed cells by origin
======================

``make placed-cells`` gives the following counts.

==============================================  ==============  ==============
origin                                          850 MHz grade   1 GHz grade
==============================================  ==============  ==============
synthesized cells                               49,750          49,581
setup and slew repair buffers                   2,719           3,036
hold buffers                                    1,246           1,658
clock-tree buffers                              1,104           1,333
port buffers                                    248             248
tie cells                                       164             164
remapped by repair, scan port and RAM clock     39              41
placed standard cells                           55,270          56,061
==============================================  ==============  ==============

Both grades lie 11% and 12% over the plan's 50,000 placed cells and well
under the ceiling of 100,000.


-------------
Not done here
-------------

- The classes were built for setup only; hold was read from the sign-off's
  reports, not sorted by class.
- Near field at 60 frames/s in time was not simulated at 1 GHz, because the
  locked bench paces in cycles; the figure above is the bound at 70.6
  frames/s.
- The own IR check was not run on the 850 MHz grade, whose macro power is
  the limits' own.
- ``make mutant-proofs`` was not run again: the edits of mutant 107's proofs
  no longer match the release 1.3 RTL, so those proofs stop with "text to
  change is not found" (mutant 107 is outside this release).
