..
   ===========================================================================
   01_sram_clock_taps.rst
   Clock tree runs that set the SRAM taps
   ===========================================================================

=======================
Run 01: SRAM Clock Taps
=======================

.. sectnum::
   :suffix: .

Runs
====

The runs of 22 December 2026, 06:43 to 07:25, built the clock tree of the
placed design again and again from ``3_place.odb`` (``make cts``). The RTL was
commit ``96fa2c8`` with uncommitted RTL changes that were not saved with the
runs, so the exact RTL of these runs cannot be recovered. The next RTL commit
(``292c489``, 09:50) holds changes of the kind that were in progress, among
them the RAM wrappers on the free-running clock that these runs depend on,
but which of its changes were already in the runs is not known. The netlist
grew from 49,352 to 49,631 cells over the runs. The tree builder
ran with LVT buffers (BUFx4 to BUFx12f), ``-max_skew 40`` and
``-max_sink_slew 55``, and clock wires were estimated on M5.

Problem
=======

With the RAM clock pins left on ``clk``, the builder balanced them with the
registers: each RAM had a branch of its own that ended 28 to 35 ps after the
register mean at the slow corner, and hold repair then put buffers in front
of the RAM inputs. The RAM inputs need 50 ps of hold, so the RAMs must be
clocked about 40 ps ahead of the registers.

Tries
=====

Each try and what it gave are listed in the following table. Leads are those
of the RAM pins over the register mean at the corner named.

====================================  ==========================================  =========
try                                   result                                      kept
====================================  ==========================================  =========
latency of -40 ps on each RAM pin,    tree latency 431 to 487 ps, skew 56 ps,     no
``-latency_as_skew``                  RAMs 3 to 19 ps ahead
five delay stages ahead of a tap per  the RAM branches set the tree's latency:    no
RAM before the tree, taken out after  351 ps grew to 430 ps
one tap per RAM, moved up its branch  leads of -57 to +51 ps, changing from run   no
after the tree                        to run; eight taps on one trunk net slowed
                                      the registers behind it (skew 56 ps slow)
one tap per RAM group (north row,     leads 38 to 42 ps at the fast corner in     yes
foot), moved up its branch, with      two passes, 27 to 43 ps in run 05
BUFx2 delay stages
====================================  ==========================================  =========

Fix
===

``flow/pre_cts.tcl`` puts one BUFx12f tap in front of each group's clock pins
before the tree, so that the builder balances the group with the registers.
``flow/post_cts.tcl`` takes out the buffers that only pad the group's subtree,
then tries each tap on the nets of its own branch with zero to eight BUFx2
stages, and keeps the trial whose average lead at the fast corner (where the
inputs' hold binds) is nearest 40 ps (``SRAM_CLOCK_LEAD``). The lead is set at
the fast corner; at the slow corner the same taps lead by 72 to 104 ps. That
lead adds margin to the paths out of the RAMs and is taken from the setup of
every path into them (address, write data, enables). In the whole sign-off of
commit ``bbafbb9`` (run 05) the worst setup slack into a RAM at SS was
+670 ps (``wd_in[107]`` of ``u_state.u_ram_ur0``, from ``ram_wdata[363]``),
and out of a RAM +873 ps, against +52.6 ps for the block, so neither binds.
The tree's own buffers are set dont_touch before repair, so that the
registers keep their arrivals.

Figures
=======

The figures before and after the fix, from the placement estimate after the
tree, are given in the following table.

============================  ==================  ==================
figure                        RAMs on ``clk``     group taps (run 04)
============================  ==================  ==================
RAM lead, fast corner         -7 to -20 ps        38 to 42 ps
register skew, slow corner    24 ps (builder)     31 ps
register skew, fast corner    --                  27 ps
hold buffers after the tree   3,252               2,037
setup slack after repair      +6.0 ps             +44.6 ps
============================  ==================  ==================

The hold buffers that remain are on the scan paths (``QN`` to ``SI``), which
the layout now times because the scan enable is left free.
