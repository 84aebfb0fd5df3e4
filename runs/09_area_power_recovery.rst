..
   ===========================================================================
   09_area_power_recovery.rst
   Hold buffers recovered by the scan order, the SRAM taps and the gates
   ===========================================================================

================================
Run 09: Area and Power Recovery
================================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:

The routed block of release 1.1 holds 64,793 placed cells, 10,868 of them
hold buffers (run 07), against the specification's plan of about 50,000.
This run finds where the hold buffers come from, predicts what removing them
does to the power ratios, changes the layout flow and measures the result.
The RTL, the constraints and the bench are those of release 1.1. All builds
are of 23 December 2026, at eight threads, in the project's build folder or
in a second checkout with a build folder of its own.

-----------------------
The hold buffers' power
-----------------------

``make power-split`` (``scripts/power_split.py``, which now splits the hold
buffers by component and gives the ratios without them) was run on the
routed block and the activity files of the clean-clone sign-off of commit
``1c7695c`` (release 1.1), at the typical corner with the flow's
parasitics, as in run 05. The hold buffers draw the power given in the
following table, in mW.

==============  ========  =========  ======  ===========
component       workload  nearfield  idle    near ratio
==============  ========  =========  ======  ===========
internal        0.333     0.185      0.000   55.6%
switching       0.109     0.060      0.000   54.7%
leakage         0.001     0.001      0.002   110.9%
total           0.444     0.246      0.002   55.5%
==============  ========  =========  ======  ===========

Leakage is negligible at the typical corner (0.023 mW for all standard
cells), so the hold buffers' power follows the flops whose outputs they
carry, and their near-field share (55.5%) lies below the block's (59.88%).
Removing them therefore raises the near-field ratio.

Prediction
==========

With all 10,868 hold buffers taken out and nothing else changed, the
script gives the ratios of the following table.

==========================  =========  ======
standard cells              nearfield  idle
==========================  =========  ======
as built (release 1.1)      59.88%     9.36%
without the hold buffers    60.00%     9.61%
==========================  =========  ======

The change planned below removes the scan-link buffers, 86% of the total
(run 07), which puts the near-field ratio at about 59.98%, 0.02 points under
the limit of 60%. That is less than the 0.05 points of margin wanted, so a
compensating reduction was planned in the same run.

Compensating reduction
======================

Run 05 shows the trunk and the SRAM taps at 100% of their full-load power
in near field, the buffers below the unit root gates at 79% and those below
fine gates at 51%. The tree builder pads a shallow gate's branch with
buffers that drive nothing but the next buffer or the gate. Such a buffer
runs whenever the tree above it runs, though the registers at the end of
its branch only need it while the gate is open. On the release 1.1 block
(read from the final DEF and the split's instance lines) 62 buffers stand in
such chains above clock gates, drawing 0.201 mW at full load and 0.161 mW
in near field (80%). Moving each gate to the top of its chain puts the
chain behind the gate. If the chains then ran at the 51% of the buffers
below fine gates, near-field power would fall by up to 0.06 mW, about 0.35
points of the ratio. This is the direction that run 05 names as not yet
tried (a gate placed where its branch leaves the tree); cloning gates was
not tried.

------------------------------
Cause of the scan-link buffers
------------------------------

Each scan link of the release 1.1 block was traced from its ``SI`` pin back
through the hold buffers to the flop that drives it, and the two flops'
clock nets and nearest clock gates were compared. The result is given in
the following table.

==================================  =======  ============
link                                links    hold buffers
==================================  =======  ============
flops of two different clock gates  11,065   9,319
same gate, different tree leaves    452      126
same tree leaf                      3,997    23
from a scan input port              20       60
==================================  =======  ============

The chains were cut by location alone, so most links joined flops of two
gates, whose subtrees the tree builder balances only coarsely. A link has no
logic to absorb that skew. Within one leaf, links need almost no hold
buffer, so the 20 ps hold margin of the flow is not the cause.

-------
Changes
-------

Four changes of the layout flow were made, each in a commit of its own.

Scan order by clock gate (``9e290ac``, ``flow/scan_stitch.tcl``).
    The flops of each domain are grouped by the nearest clock gate above
    them. The groups are sorted west to east by the centre of their flops
    and cut into chains of equal length, and each chain runs through its
    groups north along its west half and back south along its east half,
    taking each group's flops in nearest-neighbour order. The chains hold
    1,026 or 1,027 flops (141 on the fabric clock).

SRAM taps settled (``43c8c76``, ``flow/post_cts.tcl``).
    The first build with the new order showed the north RAM group 11 ps
    behind the register mean at the fast corner instead of 40 ps ahead,
    and 637 hold buffers on RAM inputs. Each tap's trials had been judged
    against the register mean taken before the tap moved, while a tap on a
    high net of the tree also moves the registers below that net. The mean
    is now taken for every trial, and the taps are set again until both
    groups lie within 8 ps of the lead, three passes at most.

Clock gates at their branch points (``1d052f8``, ``flow/post_cts.tcl``).
    After the tree is built, each clock gate fed by a chain of buffers that
    drive only the next buffer or the gate takes the place of the chain's
    first buffer, and the chain's last buffer drives the gate's old output
    net. The cells and, nearly, the wires of each path are kept. 45 gates
    moved, with 51 buffers behind them.

Hold repair planned by path class (``0c6b090``, ``flow/cts.mk``, constraints).
    The flow's margin was 20 ps on every path, a figure set for the port
    paths. On the routed block of the third build, hold at the fast corner
    was timed in the functional mode with the flow's final parasitics and
    with sign-off's, on every endpoint within 60 ps (26,856 endpoints): no
    sign-off slack lay more than 3.5 ps below the flow's (3.0 ps at
    ports), and the worst came out at +15.4 ps at sign-off, 4.6 ps under
    the margin. Paths inside the block now keep 12 ps; the ports keep
    20 ps, since the layout's variant of the constraints
    (``LAYOUT_PORT_HOLD_MARGIN`` = 8 with ``LAYOUT_SHIFT_PATHS``) moves
    their minimum delays by 8 ps. Sign-off and the hand-off read the
    ports' minimum delays at 0, as before. The shift mode could not be
    compared this way: a plain timing session leaves the registers behind
    clock gates whose test enable is held at 1 untimed.

------
Builds
------

Each change was built to GDS (``make gds``), and the last three were measured
with the power check of ``make own-checks`` and ``make power-split``
(``make -j3 check-power-ratio power-split``). The figures are given in the
following table. Hold buffers are those of the flow log (after the tree and
after global route); setup is the flow's final report at the slow corner.

=========================  ===========  ===========  ===========  ===========  ===========
figure                     release 1.1  scan order   + SRAM taps  + gates      + hold plan
=========================  ===========  ===========  ===========  ===========  ===========
flow inputs of             ``1c7695c``  ``9e290ac``  ``43c8c76``  ``1d052f8``  ``0c6b090``
built (23 December)        clean clone  08:08-08:11  08:18-08:22  08:28-08:32  09:17-09:21
hold buffers, tree         9,702        3,249        1,316        1,293        652
hold buffers, global rte   1,166        448          418          439          546
placed standard cells      64,793       57,817       55,839       55,831       55,297
clock-tree buffers         1,201        1,387        1,387        1,387        1,387
setup (flow, SS)           +42.2 ps     not kept     +49.9 ps     +32.8 ps     +31.6 ps
workload (mW)              16.287       --           15.842       15.775       15.744
nearfield (mW)             9.752        --           9.490        9.416        9.399
idle (mW)                  1.525        --           1.563        1.511        1.509
near-field ratio           59.88%       --           59.90%       59.69%       59.70%
idle ratio                 9.36%        --           9.86%        9.58%        9.58%
=========================  ===========  ===========  ===========  ===========  ===========

The fourth build's cts.mk differed from commit ``0c6b090``'s in a comment
only.

The power of the first build with the new order was not measured, because
its RAM taps were wrong, and its final timing report was overwritten by the
next build. Without the gate change the near-field ratio came out at
59.90%, 0.08 points under the prediction, and with it at 59.69%, 0.31
points under the limit. The gate change took 0.067 mW off full load and
0.074 mW off near field, so the ratio gained 0.21 points against the 0.35
estimated: the moved chains also run less at full load, and the trunk, from
which 0.053 mW went in both runs, is part of the change (root gates moved
up their trunk chains as well).

The tree has 186 more buffers than release 1.1's (1,387 against 1,201;
the tree builder created 1,364 against 1,186 on the core clock). Global
placement is the same as release 1.1's, since the chains are stitched after
it; repair and legalization after the stitch differ. The change came with
the new scan order, before the SRAM taps and the gates moved; which
placement difference caused it was not found. Clock-buffer power still fell, from 3.857 to 3.614 mW at full
load.

Sign-off timing of the last two builds
======================================

``signoff run --only slack,clocks,electrical`` passed all 65 items on both
builds. The third build gave setup +41.1 ps at SS and hold +15.4 ps at FF,
the fourth (planned hold repair) setup +34.9 ps and hold +11.8 ps; on the
fourth, the sdc, exceptions and constrained checks passed as well. The
worst setup path of both is the ``rst_n`` bound to the first core reset
synchronizer stage, through five hold buffers that the layout adds for the
shift mode (+68.5 ps in release 1.1); the worst register paths have +49.0
and +46.0 ps.

------------------------
Hold buffers that remain
------------------------

``make placed-cells`` on the fourth build sorts its 1,198 hold buffers as
the following table shows.

=============  =====================================  ========
step           path class                             buffers
=============  =====================================  ========
tree           functional inputs                      541
tree           scan links (``SI``)                    92
tree           RAM inputs                             19
route          functional inputs                      459
route          scan links (``SI``)                    51
route          RAM inputs                             36
total                                                 1,198
=============  =====================================  ========

The scan links of the third and fourth builds, traced as above, are given
in the following table (hold buffers with the margin of 20 ps, then 12 ps).

==================================  =======  ===========  ===========
link                                links    buffers, 3   buffers, 4
==================================  =======  ===========  ===========
flops of two different clock gates  313      181          86
same gate, different tree leaves    1,900    311          15
same tree leaf                      13,287   43           23
from a scan input port              34       65           72
==================================  =======  ===========  ===========

Within a gate the order follows the placement, not the tree's leaves,
which are only known after the tree is built; with the 12 ps margin the
links between leaves of one gate hold only 15 buffers.

-------------------------------
Power split of the fourth build
-------------------------------

The standard-cell power of release 1.1 and of the fourth build is split by
cell class and tree level in the following table, in mW.

===========================  ========  ========  ======  ========  ========  ======
                             workload  near      ratio   workload  near      ratio
                             1.1       1.1       1.1     fourth    fourth    fourth
===========================  ========  ========  ======  ========  ========  ======
trunk, no gate               0.247     0.247     100.0%  0.199     0.199     100.0%
SRAM taps, no gate           0.239     0.239     100.0%  0.243     0.243     100.0%
below a root gate only       1.293     1.021     79.0%   1.094     0.877     80.1%
below a fine gate            2.079     1.060     51.0%   2.078     1.066     51.3%
clock gates                  0.296     0.195     65.9%   0.305     0.200     65.7%
flops                        7.385     4.243     57.5%   7.371     4.234     57.4%
logic (hold buffers in it)   4.749     2.748     57.9%   4.454     2.579     57.9%
hold buffers                 0.444     0.246     55.5%   0.149     0.079     52.9%
===========================  ========  ========  ======  ========  ========  ======

------------------
Not done, and open
------------------

- The port margin (20 ps) rests on an earlier build's port slacks, not on a
  new measurement; the internal margin of 12 ps leaves +11.8 ps at sign-off.
- A second, leaf-aware ordering of each gate's flops after the tree was not
  tried.
- Clock gates were moved, not cloned.
- The tree builder made 186 more clock buffers than for release 1.1, for a
  cause not found.
- The placed count, 55,297, is 11% over the plan's 50,000: 2,427 setup and
  slew repair buffers, 1,198 hold buffers, 1,387 clock-tree buffers, 248
  port buffers, 195 cells remapped by repair or added for the scan ports and
  RAM clocks, and 164 tie cells besides 49,678 synthesized cells.
