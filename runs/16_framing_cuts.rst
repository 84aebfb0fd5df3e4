..
   ===========================================================================
   16_framing_cuts.rst
   Framing cuts mended and the base-layer layouts of revision 0x31
   ===========================================================================

===============================================
Run 16: Framing Cuts of the Score Link, Rev 0x31
===============================================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:

Release 1.9 mends two faults of the score link's framing in the sequencer
(``rtl/sga_seq.sv``) and two more that the tests of the first brought out,
and lays out each delivered block afresh as revision 0x31: the 850 MHz
grade, the 1 GHz grade and the north-west derivative. The builds of this
record are of 25 December 2026 at four threads, on clean clones beside the
project's folder.

Cut before pairing
==================

An off-count ``cost_first`` (a restart) raised the abandon request to the
weight-row writer only for a score frame that had paired. A frame cut
before its pairing decision left no trace, so the next score frame was
paired by number against the cut frame's own weight frame. With one frame
number lost, score frames N + 2 and N + 3 were dropped (delta 2 and 1) and
N + 4 and every later frame aggregated with the weights of the frame four
before, with no flag. Whether the cut frame had paired turned on whether
its first line of weights was complete a few cycles before the cut.

A restart of an unpaired frame now keeps that frame's number. At the next
pairing decision a first line of a weight frame with that number is
abandoned without FRAME_DROPPED, as for a paired cut, and pairing is tried
again with the next weight frame. A weight frame with another number is
left to the new frame's own pairing. Of several unpaired cuts before one
pairing, the oldest number is kept, since its weights come first.

Cut behind a waiting pixel
==========================

A restart flushed every pixel not yet issued. When the last pixel of the
frame before still waited, in the near-field pair wait or for output
credits, it went with the cut frame's pixels. That frame ended 4 or 8 beats
short, lost its FRAME_DONE, and left the sequencer expecting its last
pixel: the next three frames were lost and later ones paired four frames
apart. The sequencer now records the entry of the link frame's first pixel
while that pixel has not issued, and a restart flushes back to that entry.

The pixel kept this way then met two further faults, found by the new
tests. Its pair wait counted only in cycles in which a start was allowed,
so the restart's cycle cleared it and the pixel waited 24 cycles more: its
first output beat came 42 cycles after its last score beat, against the
Interface Specification's bound of 38. A weight-link cut of a later weight
frame during the wait did the same one cycle later, because a cycle that
drops a weight frame registers the record invalid for the next cycle (48
cycles). The wait now runs on through a cycle that holds the starts and the
cycle after it, and a pixel that would have started then is marked past its
wait. A restart whose flush point lies behind the next pixel to issue no
longer holds that pixel's start.

Other flushes
=============

The two other flushes of the score buffer were read for the same fault. A
pairing drop (delta 1 or 2) removes the frame whose first pixel is next to
issue, which is the frame on the link, since a frame is longer than the
two-pixel buffer. A weight-link cut of the running frame needs that frame's
weight writer still in the frame, so its last line's records are not
complete and no pixel of its last line has issued: the score link is still
in the running frame. Neither flush can remove a pixel of another frame.
A weight-link cut still holds every start in its own cycle and loses the
record for the next, so a pixel whose start falls in those two cycles starts
up to two cycles late (Interface Specification, section 3.1).

Tests
=====

Each case was written from the Interface Specification by an author other
than the RTL's and added to the framing run (Top-Level Testbench, sections
Cut before pairing and Cut behind a waiting pixel). The results are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 24 22 24

   * - case
     - RTL of release 1.8 (a1ab29d) or as named
     - sequencer of 7311d41
     - RTL now (67a1010)
   * - score frame N cut by N + 2 before pairing, weights held until the
       cut, four places (D = 32 and 64, inside the first pixel and with it
       complete)
     - fails: FRAME_DROPPED after 1,000 weight beats, frame N + 4's output
       in the place of N + 2's
     - passes
     - passes at seeds 1 to 5, at five, six and seven lanes
   * - frame cut after 3 beats while the last pixel of the frame before
       waits in the pair wait, nine frames
     - fails: 636 of 640 beats, frames 3 to 5 lost, later frames with the
       weights of the frame four before
     - passes
     - passes
   * - the same while that pixel waits for output credits (D = 64)
     - fails: 1,272 of 1,280 beats
     - passes
     - passes
   * - the waiting pixel's first output beat at most 38 cycles after its
       last score beat, score link paused after the cut
     - fails (the pixel is lost)
     - fails: 42 cycles
     - passes: 38 cycles
   * - the same with a weight-link cut of a later frame in the wait
     - not run alone on release 1.8; the sequencer of bef3093 fails: 48
       cycles
     - fails: 48 cycles
     - passes: 38 cycles

The twelve runs took 21.5 to 24.0 s in the sign-off's simulator, within its
40 s. ``make bench-lanes`` now also runs the framing run at seven lanes;
five lanes were run by hand. The listed miss of release 1.8 (flush_miss and
``make bench-misses``) is replaced by these phases.

Layouts
=======

Each delivered block was laid out again from the RTL of record, because the
mends add flops and change the sequencer's start condition, which a metal
change with the spares could not carry with the new revision number. Bits
7:4 of REVISION count the base-layer builds, so the blocks read 0x31.

The layouts were built three times before the RTL was final. Those of
486e393 and bef3093 were stopped in their recording runs when the tests
found the pair-wait faults, and those of 4cfe02c early in theirs when the
restart's hold was narrowed. No check had failed on them, and their figures
are not kept. The layouts of record were built at 67a1010 on clean clones
at four threads, each in about 5 minutes (``make gds``). The recording runs
at that commit wrote the rows of ``signoff.csv`` (commit 7339546), and
``make signoff RELEASE=1`` ran at 7339546, whose flow inputs equal
67a1010's.

Figures
=======

The whole sign-off's and the own checks' figures of the three blocks are
given in the following table beside release 1.8's.

======================  ==============  ==============  ===========  ===========  ===========  ===========
figure                  850 MHz, 1.9    850 MHz, 1.8    1 GHz, 1.9   1 GHz, 1.8   NW, 1.9      NW, 1.8
======================  ==============  ==============  ===========  ===========  ===========  ===========
setup, SS / TT (ps)     +92.6 / +284.9  +49.2 / +270.2  +18.8 /      +30.0 /      +80.9 /      +49.7 /
                                                        +131.2       +131.2       +295.4       +283.7
hold, FF / SS (ps)      +10.2 / +33.6   +10.9 / +30.8   +11.9 /      +11.7 /      +11.2 /      +11.5 /
                                                        +30.2        +29.9        +19.0        +32.7
core skew, own /        38.9 / 33.6     39.2 / 36.3     44.3 / 41.0  33.3 / 29.2  47.3 / 44.5  44.8 / 41.6
sign-off (ps)
IR drop, VSS / VDD (%)  1.47 / 1.24     1.47 / 1.16     1.56 / 1.27  1.56 / 1.38  1.12 / 1.36  1.08 / 1.27
power, workload (mW)    72.10           71.98           79.22        79.67        72.29        72.24
idle, near field (%)    9.48, 59.83     9.39, 59.73     9.64, 52.73  9.53, 52.76  9.42, 59.62  9.10, 59.60
SLVT share (%)          0.60            0.64            5.69         20.67        0.36         0.35
placed cells            57,953          57,584          58,026       57,861       57,263       58,352
======================  ==============  ==============  ===========  ===========  ===========  ===========

The 1 GHz grade's own supply-drop check read VSS 1.54% and VDD 1.25%
(1.54% and 1.36% in release 1.8).

Setup at SS rose in the 850 MHz grade and the derivative and fell in the
1 GHz grade, from +30.0 to +18.8 ps, with the layouts' new placement; every
path meets. The 1 GHz grade's setup repair before routing ended without
sizing every cell this time, so its SLVT share fell from 20.67% to 5.69%.
The 850 MHz grade's near-field ratio rose by 0.10 points to 59.83%, 0.17
points under the limit.

Port hold
=========

``make port-hold`` reads the worst hold slack at FF of the outputs and the
inputs three ways: in the flow's own final database, parasitics and
constraints, and on the checks' extraction in the sign-off's constraints
and in the layout's variant. The results are given in the following table.

===========  ======================================  ====================  ====================
block        view                                    outputs               inputs
===========  ======================================  ====================  ====================
850 MHz      flow's final database and constraints   +46.9 (hrdata[15])    +12.2 (weight_first)
             sign-off's constraints                  +55.2 (hrdata[11])    +19.5 (hwdata[0])
             layout's variant, checks' extraction    +47.2                 +11.5
1 GHz        flow's final database and constraints   +44.4 (scan_out[3])   +10.1 (scan_in[15])
             sign-off's constraints                  +51.6 (scan_out[3])   +17.1 (scan_in[15])
             layout's variant, checks' extraction    +43.6                 +9.1
north-west   flow's final database and constraints   +45.1 (hrdata[10])    +5.7 (scan_in[13])
             sign-off's constraints                  +55.1 (hrdata[10])    +16.2 (scan_in[15])
             layout's variant, checks' extraction    +47.1                 +8.2
===========  ======================================  ====================  ====================

All slacks are in ps at FF. The outputs keep the layout's aim of 12 ps in
its own view. The inputs of the 1 GHz grade and the derivative end short of
it at a scan input; hold is met.

Mutants
=======

The sign-off's draw numbers the control sites of release 1.8's 91, 101 and
103 as 92, 102 and 104, and 107 to 109 keep their numbers. It left 26 of 30
caught over all modules (bar 26) and 14 of 20 in control logic (bar 14).
Mutant 4 was set aside by the check in release 1.8 and stayed a survivor in
this draw, because its proof did not end within the check's minute; the
project's proofs ``4-issue`` and ``4-core`` show it equivalent, and
``4-issue`` and ``108-seq`` were run again on this RTL (equivalent, 3 s and
2 s). ``make links-proofs`` proved mutants 12, 25 and 109 again on this RTL.
The probe of mutant 109 holds whenever a start is allowed, but the pair wait
now also counts in the cycles that hold the starts, where ``run_near`` is
read as well, so the reading that carries the probe to equal outputs no
longer covers every read.

Mutant 104 (the weight record's first-line flag stuck at 1) survives. A
probe in a copy of the RTL counted every pairing decision with the flag at
0: none in the twelve runs (152 decisions) nor in a random run of cut
frames, dropped frames, core resets, ENABLE writes and other geometries
within the specification's rules (15,917 decisions), while the same probe
and run found such decisions on the RTL of release 1.8. Every way into the
pairing state leaves the weight head on a frame's first record, since the
weight frame of every abandoned or finished score frame goes whole. This is
an argument, not a proof.

What failed or was not run
==========================

* The layouts of 486e393, bef3093 and 4cfe02c were stopped, as above.
* The bench does not place a weight-link cut in the two cycles around a
  waiting pixel's start, where the start can come up to two cycles late
  (Interface Specification, section 3.1).
* Mutant 104 is answered by an argument and a probe, not a proof. Mutants
  21, 92 and 107 have no answer.
* The abstracts were not compared with release 1.8's, whose hand-offs were
  not kept on this machine.
* LANES = 5 was run by hand only.
