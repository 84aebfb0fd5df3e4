..
   ===========================================================================
   17_framing_epochs.rst
   Cuts in turn, pair wait and epochs; layouts of revision 0x41
   ===========================================================================

====================================================
Run 17: Cuts in Turn, Pair Wait and Epochs, Rev 0x41
====================================================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:

Release 1.10 mends three faults of the framing, two in the sequencer
(``rtl/sga_seq.sv``) and one in the weight rows (``rtl/sga_wrow.sv``), and
lays out each delivered block afresh as revision 0x41: the 850 MHz grade,
the 1 GHz grade and the north-west derivative. The builds of this record
are of 25 December 2026 at four threads, on clean clones beside the
project's folder.

Cuts in turn
============

A restart of a score frame that had not paired kept that frame's number
only while no number was kept, and the next pairing decision cleared it.
Two such cuts before one pairing decision therefore left a trace of the
first alone, and the second cut frame's weight frame stayed the next weight
frame. With frames N and N + 1 cut and N + 2 lost, score frame N + 3 met
weight frame N + 1 and was dropped, N + 4 too, and every later frame was
aggregated with the weights of the frame four before, with no flag. Without
the loss, weight frame N + 1 went by delta 3 with FRAME_DROPPED.

The sequencer now keeps the numbers of up to three unpaired cut frames in
order. At each pairing decision the oldest is taken. A next weight frame
with that number and its first line unused is abandoned as before, without
FRAME_DROPPED, and the number is dropped either way. While more numbers are
kept, a weight frame with another number only drops the oldest, and the
score frame pairs once no number is left. A fourth unpaired cut before one
pairing decision lies beyond the pairing range of the Interface
Specification, section 6, and is not kept.

Pair wait after a weight cut
============================

Release 1.9 kept a waiting near-field pixel's count running through a cycle
that holds the starts and the cycle after it, and marked a pixel that would
have started then as past its wait. In the cycle after a hold the count's
branch for that case also ran with the buffer empty, so a pixel whose last
score beat came one cycle after a weight-link cut found the wait over and
started at R. Its first output beat came 14 cycles after its last score
beat instead of 38. The branch now needs a pixel in the buffer. The other
branches were read for the same fault: the counting branch needs exactly one
pixel ready, and outside the cycle after a hold the branch's condition needs
a pixel that may start.

Epochs
======

The weight-row writer gave each new weight frame the next two-bit epoch
without looking at which frames still held one. While a frame ran with its
weights complete, four restarts of the next weight frame brought the epoch
round to the running frame's. The fourth start overwrote that frame's
entries in the frame and geometry tables, and its cut dropped the running
frame's half and window words and raised the weight drop with the running
frame's epoch, which dropped the running score frame with FRAME_DROPPED.

A new frame now takes the first of the three epochs after the writer's that
no frame holds: the writer's last frame, a half that is not empty, a window
word or a word read in flight, the record and the sequencer's running
frame. When a frame starts at most three frames hold epochs (the window's
two words, the half not being written and the writer's frame), so one of
the three is free, and an assertion checks the choice. The sequencer
abandons only the epoch of its record or of its running frame, and a drop
selects by epoch, so neither reaches another frame once no two frames share
one.

Tests
=====

Each case was written from the Interface Specification by an author other
than the RTL's and added to the end of the framing run (Top-Level
Testbench, sections Restart at a held pixel, Restarts during a frame and
Cuts in turn). The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - case
     - RTL of release 1.9 (cf8d4e3)
     - RTL now (1d3c309)
   * - D = 32 pixel alone in its wait, a restart of the next weight frame
       at E - 3 to E + 2 of its last score beat E (six frames)
     - fails at E - 1: first output beat 14 cycles after E; the other
       offsets give 38
     - passes: 38 cycles at every offset
   * - five restarts of the next weight frame while a frame runs, held in
       front of pixel 40, at D = 32 and 64
     - fails: the running frame dropped at the fourth restart with
       FRAME_DROPPED, 32 of 640 beats out at D = 32 and 64 of 1,280 at
       D = 64; three restarts pass
     - passes
   * - score frames N and N + 1 cut before pairing, N + 2 lost, at D = 32
       behind the first pixel and at D = 64 inside it
     - fails: FRAME_DROPPED after 2,918 to 2,929 weight beats, frame N + 5's
       number where N + 3's output was expected
     - passes: FRAME_DROPPED alone after 4,836 to 4,842 weight beats, every
       later frame exact
   * - the same at D = 32 without the loss
     - fails: FRAME_DROPPED set, the frames exact
     - passes: FRAME_DROPPED never set

Each phase failed at five, six and seven lanes on release 1.9, in the whole
framing run and alone in a copy of the bench outside the repository. On the
RTL now the framing run passes at five, six and seven lanes, with seeds 1 to
3 at six lanes and 1 to 5 at seven, and the twelve runs pass in both
simulators. The new phases add 109 us of simulated time to the framing
run's 428 us.

Layouts
=======

Each delivered block was laid out again from the RTL of record, because the
mends add flops and logic that a metal change with the spares could not
carry with the new revision number. Bits 7:4 of REVISION count the
base-layer builds, so the blocks read 0x41. The layouts were built at
1d3c309 on clean clones at four threads, each in about 4 minutes (``make
gds``). A first whole sign-off of each, at 1d3c309 with the bench of
release 1.9, passed every check but the record check of the derivative,
whose setup slack lay outside the recorded one's tolerance; it served to
read the power and hold figures early, and its report was not kept. The
recording runs at 5befe63, whose flow inputs equal 1d3c309's, wrote the rows
of ``signoff.csv`` (commit d73ff2b), and ``make signoff RELEASE=1`` ran at
d73ff2b.

Figures
=======

The whole sign-off's and the own checks' figures of the three blocks are
given in the following table beside release 1.9's.

======================  ==============  ==============  ===========  ===========  ===========  ===========
figure                  850 MHz, 1.10   850 MHz, 1.9    1 GHz, 1.10  1 GHz, 1.9   NW, 1.10     NW, 1.9
======================  ==============  ==============  ===========  ===========  ===========  ===========
setup, SS / TT (ps)     +85.5 / +293.1  +92.6 / +284.9  +34.2 /      +18.8 /      +51.0 /      +80.9 /
                                                        +136.7       +131.2       +281.2       +295.4
hold, FF / SS (ps)      +9.7 / +33.2    +10.2 / +33.6   +3.4 /       +11.9 /      +11.5 /      +11.2 /
                                                        +27.1        +30.2        +29.8        +19.0
core skew, own /        39.2 / 38.6     38.9 / 33.6     41.3 / 35.3  44.3 / 41.0  41.8 / 35.9  47.3 / 44.5
sign-off (ps)
IR drop, VSS / VDD (%)  1.47 / 1.16     1.47 / 1.24     1.91 / 1.26  1.56 / 1.27  1.12 / 1.28  1.12 / 1.36
power, workload (mW)    72.04           72.10           78.99        79.22        72.31        72.29
idle, near field (%)    9.51, 59.80     9.48, 59.83     9.97, 53.00  9.64, 52.73  9.55, 59.73  9.42, 59.62
SLVT share (%)          0.46            0.60            5.35         5.69         0.51         0.36
placed cells            57,239          57,953          58,392       58,026       58,303       57,263
synthesized cells       50,060          49,970          50,185       49,956       50,060       49,970
======================  ==============  ==============  ===========  ===========  ===========  ===========

The 1 GHz grade's own supply-drop check read VSS 1.82% and VDD 1.23%
(1.54% and 1.25% in release 1.9).

The RTL grew by 90 synthesized cells and 5 flops (the kept numbers and
their count). Setup at SS fell in the 850 MHz grade and the derivative and
rose in the 1 GHz grade with the new placements; every path meets. The
1 GHz grade's worst hold at FF is a write-data path into a state RAM
(``u_state.ram_wdata[75]`` to ``u_ram_ul1``), +3.4 ps, whose RAM view is
typical only. Its VSS drop rose from 1.56% to 1.91%, within the 2.5%
limit. The 850 MHz grade's near-field ratio is 59.80%, 0.20 points under
the limit.

Port hold
=========

``make port-hold`` reads the worst hold slack at FF of the outputs and the
inputs three ways: in the flow's own final database, parasitics and
constraints, and on the checks' extraction in the sign-off's constraints
and in the layout's variant. The results are given in the following table.

===========  ======================================  ====================  ====================
block        view                                    outputs               inputs
===========  ======================================  ====================  ====================
850 MHz      flow's final database and constraints   +42.8 (hrdata[12])    +8.7 (scan_in[0])
             sign-off's constraints                  +51.8 (hrdata[12])    +9.7 (scan_in[0])
             layout's variant, checks' extraction    +43.8                 +1.7
1 GHz        flow's final database and constraints   +44.3 (hrdata[12])    +10.4 (htrans[1])
             sign-off's constraints                  +52.7 (hrdata[12])    +17.8 (haddr[4])
             layout's variant, checks' extraction    +44.7                 +9.8
north-west   flow's final database and constraints   +45.7 (hrdata[19])    +7.4 (scan_in[14])
             sign-off's constraints                  +53.6 (hrdata[19])    +11.5 (scan_in[14])
             layout's variant, checks' extraction    +45.6                 +3.5
===========  ======================================  ====================  ====================

All slacks are in ps at FF. The outputs keep the layout's aim of 12 ps in
its own view. The inputs of every block end short of it, the 850 MHz grade's
too, which kept it in release 1.9 (+12.2 ps); hold is met. The layout's
variant lowers the ports' minimum delays by the further 8 ps, hence its
lower figures.

Hand-off
========

``make handoff`` and ``make check-handoff`` wrote and passed each block's
hand-off, every check also failing on its bad input. The comparison script
of ``make compare-handoff-lef`` found the 1 GHz grade's abstract equal to the
850 MHz grade's (size, 304 pins, 374 pin shapes) and, with
``--supplies-by-name``, the derivative's equal in its 302 signal pins. Each
abstract was also compared with release 1.9's, kept on this machine, and
found equal in size, pins and all 374 pin shapes. The obstructions follow
each block's routing (56,669, 63,558 and 56,469 shapes against 57,904,
64,340 and 55,084).

Mutants
=======

The sign-off's draw keeps the numbers of release 1.9. It left 27 of 30
caught over all modules (bar 26), with mutant 26 proved equivalent and
mutant 4 set aside by the check's rule and redrawn, and 14 of 20 in control
logic (bar 14), with mutant 105 proved equivalent. The survivors are 12, 21
and 25 over all modules and 92, 102, 104, 107, 108 and 109 in control
logic, as in release 1.9. ``make links-proofs`` proved mutants 12, 25 and
109 again on this RTL (the sequencer's pairing logic, which 109 changes,
was rewritten), and the project's proofs ``4-issue`` and ``108-seq`` were
run again (equivalent, 2 s each). ``make links-proofs-bad`` found the
difference in each of its changed designs. Mutant 104 (the weight record's
first-line flag stuck at 1) survives the new phases too. The argument of
run 16 holds for the mended sequencer, whose new paths abandon whole weight
frames as before; it was not probed again.

Coverage fell from 100% of lines to 99.85% and from 99.60% of branches to
99.43%. The lines not reached are the third choice of a new epoch (both
epochs after the writer's held), and the branches the same and two of
release 1.9.

What failed or was not run
==========================

* The first whole sign-off of the layouts failed its record check in the
  derivative before the rows were renewed, as above.
* The bench does not reach the third choice of a new weight frame's epoch.
* The bench places no weight-link cut where a waiting pixel's wait ends,
  where the start can come up to two cycles late (Interface Specification,
  section 3.1).
* Mutant 104 is answered by an argument, not a proof, and the probe of
  run 16 was not repeated on this RTL. Mutants 21, 92 and 107 have no
  answer.
* LANES = 5 was run by hand only.
