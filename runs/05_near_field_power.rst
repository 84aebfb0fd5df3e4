..
   ===========================================================================
   05_near_field_power.rst
   Three RTL attempts at the near-field power ratio
   ===========================================================================

===========================
Run 05: Near-Field Power
===========================

.. sectnum::
   :suffix: .

Runs
====

Each attempt changed the RTL, was built from synthesis to GDS at eight
threads (``make gds``) and measured with the power check of ``make
own-checks`` (the workload, idle and nearfield bench runs on the final
netlist, power at the typical corner with the extracted parasitics). The
split by unit and by clock-tree level comes from ``make power-split`` on the
same activity files. All runs are of 22 December 2026. The starting point
is the routed block of the flow inputs of ``3e567e1``, rebuilt at
``b7bb564`` (19:00 to 19:40) with the same figures as run 04. Attempts 1
and 2 were built in the project's build folder (20:24 to 21:01 and 21:13 to
21:40), and attempt 3 in a second checkout of the same RTL as ``bbafbb9``
(21:32 to 22:03). The sign-off of attempt 3 is the clean-clone run named in
``runs/README.rst``.

Figures
=======

The figures of each attempt are given in the following table. Powers are
standard-cell power in mW, the ratios are those of the check, and the setup
slack is the flow's own report at the slow corner.

===================  =======  ===========  ========  =========  =====  ==========  ===========  ====
build                commit   workload     nearfield  idle      near   idle ratio  flow setup   kept
===================  =======  ===========  ========  =========  =====  ==========  ===========  ====
start (run 04)       3e567e1  16.225       10.352    1.468      63.80  9.04        +48.1 ps     --
attempt 1            527f30d  16.381       10.298    1.491      62.86  9.10        +44.6 ps     yes
attempt 2            c43ca59  16.342       10.157    1.546      62.16  9.46        +32.2 ps     yes
attempt 3            bbafbb9  16.287       9.752     1.525      59.88  9.36        +42.2 ps     yes
===================  =======  ===========  ========  =========  =====  ==========  ===========  ====

The near-field ratio passes its limit of 60% after attempt 3, by 0.12
points. Part of each step is noise of the build: logic power, which no
attempt aimed at, read 4.75, 4.93 and 5.01 mW in the workload runs of the
start and the first two attempts.

Attempts
========

Attempt 1: root gates of their own for the stores
-------------------------------------------------

Cause. Run 04 showed the unit root gates of the engines, the merge unit and
the state unit open in every cycle of the nearfield run, because the
pipeline enable adds a 14-cycle drain to the six groups of a pixel that
arrives every 12.8 cycles.

Fix. The left engine's pixel store and maxima, the upward engines'
previous-line words and the state unit's write buffers were moved to root
gates of their own on the free-running clock, enabled by the results or
word loads in flight. The merge unit was enabled by the engines' last stage
(``res_next``) instead of the pipeline enable.

Result. The near-field figure fell by 0.05 mW only. The store roots serve few
fine gates (one buffer each in the upward engines, five in the left engine),
and the engines' root trees, which feed the lanes, stayed open. The state
unit's root tree fell from 0.34 to 0.24 mW. The ratio went from 63.80% to
62.86%, partly because the workload rose by 0.16 mW.

Attempt 2: control flops behind gates
-------------------------------------

Cause. The clock tree under the engines' and the merge unit's root gates
(read from the database) had a chain of one or two delay buffers in front
of each cluster of flops clocked straight from the root, which the tree
builder added to meet the fine gates' insertion delay: 10 of the 26 buffers
under ``u_dir_up``'s root and 7 of the 30 under ``u_merge``'s.

Fix. The valid, load and block flops of each engine and the control,
pointer and output flops of the merge unit were put behind a gate enabled
while a group or beat is in flight, and the left engine's maximum loads
behind its store gate.

Result. The root trees fell from 1.53 to 1.21 mW in both runs, but the
trees under fine gates rose from 1.77 to 2.00 mW in the workload run, so
the delay stages largely moved below the new gates. The near-field figure
fell by 0.14 mW and the ratio to 62.16%.

Attempt 3: near-field pixel pairing
-----------------------------------

Cause. The engines' busy window of a near-field pixel (6 groups and a
7-cycle pipeline) is about as long as the 12.8-cycle pixel spacing, so no
root enable of the engines can close between single pixels, whatever its
drain.

Fix. A lone near-field pixel waits for the next one, for at most 24 cycles,
and the two pass the engines back to back. The engines' unit gates follow
an enable of their own whose drain ends one edge after their last flop
changes (6 cycles against the 14 of the state unit). Full-load issue is
unchanged, since there the next pixel is always waiting.

Result. The near-field figure fell by 0.40 mW to 9.75 mW, and the ratio to
59.88%.

Split by unit and tree level
============================

The standard-cell power of the start and of attempt 3 (the clean-clone
run of ``bbafbb9``) is split by unit in the following table, in mW.

========================  ========  ========  ========  ========  ========  ========
                          workload      near     ratio  workload      near     ratio
                             start     start     start     final     final     final
========================  ========  ========  ========  ========  ========  ========
u_dir_left                   3.300     1.712     51.9%     3.291     1.596     48.5%
u_dir_up                     2.315     1.408     60.8%     2.296     1.326     57.7%
u_dir_upleft                 2.266     1.411     62.3%     2.345     1.366     58.2%
u_dir_upright                2.315     1.446     62.5%     2.306     1.347     58.4%
u_state                      2.203     1.622     73.6%     2.176     1.496     68.8%
u_seq                        1.474     0.983     66.7%     1.502     1.006     67.0%
u_merge                      1.406     0.875     62.2%     1.435     0.729     50.8%
u_wrow                       0.721     0.693     96.2%     0.731     0.704     96.2%
u_regs                       0.170     0.168     98.8%     0.142     0.142    100.0%
other                        0.056     0.033     59.2%     0.062     0.040     64.0%
all                         16.225    10.352     63.8%    16.287     9.752     59.9%
========================  ========  ========  ========  ========  ========  ========

The same power is split by cell class in the following table, with the
clock buffers grouped by the nearest clock gate above them.

========================  ========  ========  ========  ========  ========  ========
                          workload      near     ratio  workload      near     ratio
                             start     start     start     final     final     final
========================  ========  ========  ========  ========  ========  ========
trunk, no gate               0.214     0.214    100.0%     0.247     0.247    100.0%
SRAM taps, no gate           0.233     0.233    100.0%     0.239     0.239    100.0%
below a root gate only       1.592     1.592    100.0%     1.293     1.021     79.0%
below a fine gate            1.773     0.887     50.0%     2.079     1.060     51.0%
clock gates                  0.290     0.225     77.8%     0.296     0.195     65.9%
flops                        7.373     4.425     60.0%     7.385     4.243     57.5%
logic                        4.751     2.775     58.4%     4.749     2.748     57.9%
========================  ========  ========  ========  ========  ========  ========

The engines' unit root trees run at 69% of their full-load power in near
field, against 100% at the start, and the state unit's write-buffer root
at 47%. The weight-row writer (96%), the sequencer and the state unit's
own root follow the pixel rate and stay the largest near-field share. The
10,868 hold buffers of the final database draw 0.44 mW of the workload's
16.29 mW (2.7%).

Unchecked
=========

The split of the idle run was not made for attempts 2 and 3, and attempt
2's idle ratio rose to 9.46% (limit 15%). The gate-placement direction
(clock gates moved or cloned to the points where the tree branches split)
was not tried. In attempt 1's database the tree under ``u_dir_up``'s root
reaches its fine gates through two buffer levels (one BUFx12f and five leaf
buffers), so little of the distribution lies between a root gate and its
fine gates. The pairing
adds up to 24 cycles of latency to a near-field pixel that waits, which no
port timing limits. The 0.12-point margin rests on the build being repeated
exactly, which the clean-clone run confirms.
