..
   ===========================================================================
   07_placed_cells.rst
   Placed cells by origin and the hold buffers
   ===========================================================================

========================
Run 07: Placed Cells
========================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:


--------------
Placed cells
--------------

The specification asks for about 50,000 placed cells. Synthesis gives
49,950, and the routed block holds 64,793 standard cells besides its tap
cells, fill and macros. ``make placed-cells`` (``scripts/placed_cells.py``)
sorts the cells of the final DEF by the stage that added them, from the
names that the layout tools give inserted cells and from the synthesized
netlist's DEF. The figures below are from the routed block of the clean
clone of commit f4bb185 (release 1.0), whose flow inputs equal those of
commit bbafbb9. The routed block of the clean clone of commit 1c7695c
(release 1.1) gave the same counts in every row.

The placed count is made up as the following table shows.

=========================================================  ========  ==================
origin                                                     cells     added at
=========================================================  ========  ==================
synthesized cells (329 clock gates among them)             49,653    synthesis
tie cells                                                  164       floorplan
cells remapped by repair, scan port and RAM clock buffers  227       placement, tree
port buffers                                               248       placement
setup and slew repair buffers                              2,432     placement, tree
clock-tree buffers                                         1,201     tree
hold buffers                                               10,868    tree, global route
placed standard cells                                      64,793
tap cells (not counted)                                    5,656     floorplan
fill and decap cells (not counted)                         104,046   routing
RAM macros (not counted)                                   10        floorplan
=========================================================  ========  ==================

Of the 49,950 synthesized cells, 297 were removed or replaced by repair.
The cell target is met at synthesis. The placed count stays open for
recovery, because one placed cell in six is a hold buffer.


--------------
Hold buffers
--------------

Run 01 counted 2,037 hold buffers after the tree, in the flow of commit
3723c55. The final database holds 10,868. They were added by the flow's
``repair_timing`` in two steps, each with the slow and fast corners loaded
and a hold margin of 20 ps (``HOLD_SLACK_MARGIN``), so the fast corner
decides them. The flow logs give the two steps' counts.

=========================  =====================  ===============  ========
step                       endpoints that missed  worst hold       inserted
=========================  =====================  ===============  ========
after the tree             8,851                  -57.6 ps         9,702
after global route         763                    +9.7 ps (<20)    1,166
=========================  =====================  ===============  ========

The first step's worst endpoint was ``u_seq.pin_data[42]`` (an input port's
path), and its last was a scan input (``SI``). In the second step the
estimate of the routed wires pushed a further 763 endpoints below the margin.

The database gives each hold buffer's chain and the pins at its end, as the
following table shows. A chain that ends on both kinds of pin is counted
once.

============  ===================================  ========
step          path class                           buffers
============  ===================================  ========
tree          scan links (``QN`` to ``SI``)        8,605
tree          functional inputs                    957
tree          functional inputs and scan links     102
tree          RAM inputs                           38
route         scan links (``QN`` to ``SI``)        786
route         functional inputs                    258
route         RAM inputs                           108
route         output ports                         14
total                                              10,868
============  ===================================  ========

Scan links take 9,391 buffers (86%). A chain is stitched by location after
the first global placement, so neighbouring flops on different clock-gate
branches follow each other, and a ``QN`` to ``SI`` link has no logic to
absorb the skew between the branches. The functional inputs take 1,215 and
the RAM inputs 146.

The logs kept do not show when the count rose from run 01's figure. The
earliest kept log after run 01, from a build of 22 December (flow inputs
of commit b7bb564, before the near-field attempts of run 05), already shows
9,334 buffers after the tree. Between run 01 and that build the reset
bypass cells and the M8/M9 mesh went in, with one RTL fix (commit c048b2b).
Which of them raised the count was not measured.

Not run: a chain order that follows the clock-tree leaves, which would
remove most of the scan-link buffers, and a count of the buffers per chain.
