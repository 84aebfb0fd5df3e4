..
   ===========================================================================
   15_pairing_and_hold.rst
   Three faults mended and the base-layer layouts of revision 0x21
   ===========================================================================

======================================================
Run 15: Pairing, Record Timing and Port Hold, Rev 0x21
======================================================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:

Release 1.8 mends two faults of the RTL and one of the layout's constraints
and lays out each delivered block afresh from the RTL of record as
revision 0x21: the 850 MHz grade, the 1 GHz grade and the north-west
derivative. The 850 MHz block is also the base-layer build of the RTL,
which release 1.7 signed off as revision 0x11. The builds of this record
are of 25 December 2026 at four threads, on clean clones beside the
project's folder.

Pairing after a cut score frame
===============================

An off-count ``cost_first`` (a restart) returned the sequencer's pairing to
WAIT_FRAME but left the weight frame that the abandoned score frame had
paired with in place, because the writer's abandon request was raised for
pairing delta 3 only. The next score frame's delta was then computed
against the cut frame's weights. With one frame number lost after the cut,
frames n + 2 to n + 4 were dropped and every later frame paired with the
weights of the frame four before it, with no flag after that FRAME_DROPPED.

The sequencer now keeps a flag for a score frame on the link that has
paired, set by the pairing and cleared by the next first beat. A restart
with the flag set raises the abandon request with the paired frame's
epoch, whether or not its first pixel has started, so the weight frame
goes with the score frame and the next one pairs by number. A restart of a
frame that has not paired leaves alone the weights of an earlier frame
whose last pixels are still in issue. FRAME_DROPPED is not set for the
abandon, since SCORE_FRAMING reports it (Interface Specification, sections
6 and 11).

Record behind a start at G = 5
==============================

At seven lanes and D = 32 (G = 5) the path from a pixel's start to the
record of the pixel behind it (the slot freed, the weight RAM read, two
register stages, the record valid) took exactly G cycles, and a read
yields the RAM to the write of an assembled weight word. A write in the
cycle of that read cost the pixel its start at S' + G. The near-field pair
wait then judged "no pixel in issue" at the late start, held the pixel as
a lone one and started it up to 24 cycles later. Latencies of 41 and 42
cycles were seen against the bound of 38 with a pausing score source and
the weights one line ahead; the output data stayed right. At six lanes and
at D = 64 the path has a cycle to spare.

Two changes mend it. The weight-row unit reads into a slot in the cycle
that a pixel start frees it, since the start takes its record from the
window at the end of that cycle and the read's word lands two cycles
later, so the record behind a start is ready a cycle early and one write
in that window no longer delays it. The room look-ahead of the weight link
follows the same read condition. The sequencer marks a pixel that was
complete while another was in issue, and such a pixel never takes the
pair wait, even when something else, such as the output credits, holds
it past the end of that issue.

Output ports' hold margin
=========================

The functional constraints' layout variant lowered the inputs' minimum
delays by LAYOUT_PORT_HOLD_MARGIN (8 ps) and raised the outputs' by the
same amount. For an output, the hold requirement is the capture edge less
the minimum output delay, so the raise made hold 8 ps easier: the layout
repaired the outputs to 12 - 8 = 4 ps of its own margin, not 20. The
outputs' minimum delay is now lowered as the inputs' is.

Tests
=====

Each case was written from the Interface Specification by an author other
than the RTL's, and each failed on the RTL of commit 5ecfbbb and passes on
the RTL now, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 14 30 26

   * - case
     - run
     - RTL of 5ecfbbb
     - RTL now
   * - score frame n cut by the first beat of n + 2 while weight frames n
       to n + 7 arrive complete (D = 64, D = 32, and inside the first
       pixel's pair wait)
     - framing
     - fails: frames n + 2 to n + 4 dropped and n + 5 to n + 7 aggregated
       with the weights of n + 1 to n + 3 (every beat matched that mix);
       in the pair-wait phase FRAME_COUNT counts 4 of 6
     - passes at seeds 1 to 5
   * - seven lanes, D = 32, weights with their scores, score source pausing
       before 5% of its beats
     - lanes (``make bench-lanes``)
     - fails at seeds 1 to 10: 27 errors at seed 1, latencies of 41 and 42
       cycles against the bound of 38, 25 pixels behind another started
       2 to 16 cycles late
     - passes at seeds 1 to 10
   * - pixel complete while another is in issue, then held by the output
       credits past that issue's end, no next pixel within the pair wait
     - pairwait
     - fails: first output beat 40 edges after ``disp_ready`` rises, 24
       allowed (also with the weight-row change alone)
     - passes at seeds 1, 2, 3 and 7: 20 edges

With the weight-row change alone the lanes run passes and the pairwait
case fails; with the sequencer's pair-wait change alone the lanes run
fails (24 starts one cycle late). Each part of the mend is therefore seen
by a test of its own. The lanes run builds the RTL with LANES = 7 and is
outside the sign-off's twelve runs, which build the delivered six lanes;
CI runs it. The credit-wait check cannot tell a design that starts the
held pixel up to about 8 cycles late from a correct one, and that the
credits held it past the rise of ``disp_ready`` is taken from the credit
rule, not seen at the ports.

Layouts
=======

Each delivered block was laid out again from the RTL of record rather than
changed by an ECO. The record timing needs a new read condition in the
weight-row unit and the sequencer a new flop, which spares could build,
but the outputs' hold margin needs hold buffers that a metal change cannot
add, and the revision 0x02 blocks carry their CONFIG_DONE flops outside the
scan chains. A full run of each block gives all three mends, the fabric
chain's four flops back and new timing views in one layout. The 850 MHz
block is at once the grade's block and the base-layer build of the RTL of
record, which release 1.7 built as revision 0x11, so three layouts serve
the four deliveries. Bits 7:4 of REVISION count the base-layer builds, so
the new blocks read 0x21.

The first layouts, at commit 2700d16, carried revision 0x12. Their whole
sign-offs were stopped when the revision number was corrected, before the
gate-level, DRC and mutant checks had run and with no check failed; their
figures are not kept. The layouts of record were built at
commit 12a3c2d on clean clones at four threads, each in about 12 minutes
(``make gds``), and the sign-off's recording runs wrote their rows. The
850 MHz clone's flow was later run again from the import stage after a
report run from another folder had rewritten its stamps; it gave the same
block, whose figures equal the recording run's to the last digit.

Figures
=======

The whole sign-off's and the own checks' figures of the three blocks are
given in the following table beside release 1.7's (revision 0x02 of each
block; the 850 MHz grade's revision 0x11 in parentheses).

======================  ==============  ==============  ===========  ===========  ===========  ===========
figure                  850 MHz, 1.8    850 MHz, 1.7    1 GHz, 1.8   1 GHz, 1.7   NW, 1.8      NW, 1.7
======================  ==============  ==============  ===========  ===========  ===========  ===========
setup, SS / TT (ps)     +49.2 / +270.2  +92.7 / +280.5  +30.0 /      +22.5 /      +49.7 /      +58.5 /
                                        (+87.7)         +131.2       +136.2       +283.7       +269.9
hold, FF / SS (ps)      +10.9 / +30.8   +10.9 / +37.8   +11.7 /      +12.3 /      +11.5 /      +12.2 /
                                        (+11.7)         +29.9        +32.1        +32.7        +27.9
core skew, own /        39.2 / 36.3     29.4 / 82.1     33.3 / 29.2  39.5 / 34.2  44.8 / 41.6  34.8 / 31.5
sign-off (ps)                           (47.7)
IR drop, VSS / VDD (%)  1.47 / 1.16     1.47 / 1.04     1.56 / 1.38  1.56 / 1.27  1.08 / 1.27  1.08 / 1.01
power, workload (mW)    71.98           71.95 (72.07)   79.67        79.04        72.24        72.23
idle, near field (%)    9.39, 59.73     9.43, 59.85     9.53, 52.76  9.17, 52.51  9.10, 59.60  9.10, 59.49
                                        (9.15, 59.60)
SLVT share (%)          0.64            0.59 (0.66)     20.67        4.67         0.35         0.47
placed cells            57,584          57,692          57,861       57,678       58,352       58,064
spares in use           0               32              0            35           0            32
======================  ==============  ==============  ===========  ===========  ===========  ===========

The 1 GHz grade's own supply-drop check read VSS 1.54% and VDD 1.36%
(1.54% and 1.25% in release 1.7).

Setup slack at SS fell at 850 MHz, from +92.7 to +49.2 ps, and in the
derivative, from +58.5 to +49.7 ps, with the layouts' new placement; every
path meets. The 1 GHz grade's setup repair before routing sized all cells
together, because the reset synchronizer's first stage, fed from ``rst_n``,
stayed 20.4 ps under the repair's aim of 15 ps at its end (start -68.4 ps
under the aim, 136 failing endpoints). Of the 13,118 cells that it resized,
11,591 changed threshold, most on paths that met, so the SLVT share rose
from 4.67% to 20.67% (limit 28%) and the idle ratio from 9.17% to 9.53%.
The same behaviour is recorded for the 850 MHz grade in the flow settings,
which keep that grade's cells at their threshold. Setup at sign-off is
+30.0 ps.

Port hold
=========

``make port-hold`` reads the worst hold slack at FF of the outputs and the
inputs three ways: in the flow's own final database, parasitics and
constraints, and on the checks' extraction in the sign-off's constraints
and in the layout's variant. The results are given in the following table.

===========  ======================================  ====================  ====================
block        view                                    outputs               inputs
===========  ======================================  ====================  ====================
850 MHz      flow's final database and constraints   +41.3 (hrdata[26])    +8.9 (scan_in[15])
             sign-off's constraints                  +50.2 (hrdata[26])    +15.6 (scan_in[15])
             layout's variant, checks' extraction    +42.2                 +7.6
1 GHz        flow's final database and constraints   +45.7 (hrdata[11])    +12.0 (hwrite)
             sign-off's constraints                  +53.4 (hrdata[11])    +19.1 (scan_in[15])
             layout's variant, checks' extraction    +45.4                 +11.1
north-west   flow's final database and constraints   +45.4 (hrdata[24])    +9.7 (scan_in[15])
             sign-off's constraints                  +55.0 (hrdata[19])    +14.7 (scan_in[15])
             layout's variant, checks' extraction    +47.0                 +6.7
===========  ======================================  ====================  ====================

All slacks are in ps at FF.

The outputs keep well over the layout's aim of 12 ps in its own view, which
is 20 ps in the sign-off's terms. At the inputs the flow's own view ends
short of the aim at ``scan_in[15]``, the fabric chain's input, and the
sign-off reads less than 20 ps there; hold is met.

Findings
========

A helper answering the survivors of the sign-off's mutation check found a
fault of the RTL that the issue did not name. A first score beat off count
flushes every pixel not yet issued, and when the last pixel of the frame
before still waits (in the near-field pair wait, or for output credits),
that pixel is flushed too. The frame then ends 4 or 8 beats short on the
output link and its FRAME_DONE is lost. It is not mended in release 1.8.
The bench's flush_miss run shows it (a complete D = 32 frame whose last
pixel waits, a frame cut two beats in, then a frame with the number of the
first) and fails on the RTL, where the first frame ends after 1,276 of
1,280 beats. It is a listed miss, run by ``make bench-misses`` outside the
sign-off's twelve runs and CI.

Three survivors of the mutation check were new at this RTL. Mutant 24 (the
read slot inverted in the drop logic) is now caught by the framing run's
weight cuts during a read. Mutant 103 (the record's first-line flag stuck
at 1) is reached only through the flush above, since the cut of a paired
score frame now abandons its weights. Mutant 106 (the weight unit's clock
gate held open) has no test; a module-level proof ended undecided.

What failed or was not run
==========================

* The first layouts carried revision 0x12 against the numbering of the
  revision field, and their whole sign-offs were stopped before the
  gate-level, DRC and mutant checks; their figures are not kept.
* The first release runs, at 656bbd9, passed with a bench that lacked the
  weight cuts during a read; the runs of record at 84ac73d include them.
* The abstracts were not compared with release 1.7's, whose blocks were
  not rebuilt on this machine. Pins, outline and straps come from the
  same scripts.
* The seven-lane test runs on the RTL only. LANES = 5 is not run.
* The flush of a waiting last pixel by an off-count first score beat is
  not mended, and the flush_miss run fails (``make bench-misses``).
* Mutant 106 has no answer, and a module-level proof of it ended
  undecided. Mutant 103 is reached only through the flush.
* The status delays of the Interface Specification were derived from the
  crossing path with an edge-level model and checked against RTL edges of
  one bench run, not at gate level. One figure quoted for them, 8.1 ns
  from a first score beat to a new NEAR, lies below the path's minimum of
  8.5 ns and was not reproduced.
