..
   ===========================================================================
   06_timing_paths.rst
   Worst paths of the whole sign-off of bbafbb9
   ===========================================================================

========================
Run 06: Timing Paths
========================

.. sectnum::
   :suffix: .

Source
======

The paths below are from the whole sign-off in ``make signoff`` on a clean
clone of commit ``bbafbb9`` (22 December 2026), functional mode, read from
its timing reports (``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``
and the endpoint slacks of ``sta.tsv``). The stages of the RAM path were
reported again from the sign-off's database and SS parasitics with the SDC
as the sign-off wrote it; its slack is the sign-off's own. Times are in ps.

Worst setup path, core_clk, SS
==============================

The worst register-to-register path of core_clk (slack +52.6 ps) runs from
an operand register of lane 3 of the upper-right engine into the carry-save
sum of the L1 stage:

=====================================================  ========  ========
stage                                                  delay     arrival
=====================================================  ========  ========
clock to ``g_lane[3].u_lane.op_score[5]`` (3 gates)    388.1     388.1
``op_score[5]`` clock to QN (SDFHx1, RVT)              134.2     522.3
OR2x2 (partial product)                                60.6      582.9
7 full adders (FAx1, 12 arcs) and an inverter of the   724.3     1307.2
product and sum tree
INV, AND2, INV, OA21 into ``l1_sum[2]``                109.9     1417.1
required (1176 + 321.0 latency - 35 uncertainty        --        1469.6
+ 41.4 CRPR - 33.8 setup)
=====================================================  ========  ========

The full adders take about 700 ps of the 1,029 ps of data delay. For more
margin at 850 MHz the next change would map the tree's full adders on this
chain to SLVT cells (the block uses 0.5% SLVT against a limit of 28%), and
after that move one row of partial products into the L0 stage.

Worst path into or out of a RAM, SS
===================================

The worst path into a RAM (slack +670 ps) is the write data of
``u_state.u_ram_ur0``:

=====================================================  ========  ========
stage                                                  delay     arrival
=====================================================  ========  ========
clock to ``u_state.ram_wdata[363]``                    384.7     384.7
clock to QN (SDFHx1, RVT)                              104.6     489.3
two hold buffers (BUFx4, BUFx2)                        89.5      578.8
INVx3                                                  41.5      620.3
hold buffer (BUFx2) into ``wd_in[107]``                69.8      690.1
required (1176 + 261.8 RAM clock - 35 + 7.2 CRPR       --        1360.0
- 50 setup)
=====================================================  ========  ========

The RAM's clock leads the register's by 123 ps here, which this path pays
for. The worst path out of a RAM is +873 ps (``u_wrow.u_ram`` read data into
``g_slot[1].word_q[234]``). Neither binds, and the RAM timing is an estimate
from typical views. With less margin the first change would be a smaller
RAM clock lead at SS, which the tap delay stages set.

Worst hold path, FF
===================

The worst hold slack at FF (+12.8 ps) is a scan input port into the first
flop of chain 14:

=====================================================  ========  ========
stage                                                  delay     arrival
=====================================================  ========  ========
``scan_in[14]`` with its input delay                   208.7     208.7
slew buffer (BUFx2)                                    25.3      234.1
hold buffer (BUFx2) into ``u_state.g_read[2]``         26.7      260.8
``.data_q[7]`` SI
required (231.6 clock + 8.0 uncertainty + 8.4 hold)    --        248.0
=====================================================  ========  ========

The worst hold slack between registers (+14.1 ps) is a scan link, from
``u_seq.iss_score[17]`` QN to ``u_seq.g_beat[9].beat_q[37]`` SI.

Both are scan paths, timed in functional mode because the flow leaves the
scan enable free. The first functional hold path is +15.6 ps
(``u_seq.count_index[4]`` to ``u_dir_up.u_core.b_select[16]``). More hold
margin would come from the hold margin of the flow's repair (20 ps now) and,
for the scan links, from a chain order that follows the clock tree's leaves,
which would also remove most of the 10,868 hold buffers.
