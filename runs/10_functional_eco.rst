..
   ===========================================================================
   10_functional_eco.rst
   Reset and write-order fixes carried into the routed block
   ===========================================================================

======================
Run 10: Functional ECO
======================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:

Release 1.3 fixes two functional faults of release 1.2 in the RTL and
carries the logic fix into the signed-off routed block as an ECO. The frozen
design is release 1.2: ``rtl/``, the constraints and the flow as committed
rebuild its routed block, which is the ECO's start. The RTL change is the
patch ``eco/rtl.patch``, which make applies to a copy (``build/eco/rtl``).
All builds are of 23 December 2026, at eight threads.

------
Faults
------

A core reset of one ``clk`` edge leaves the port stage of the reset low for
one cycle (E2 to E3) and the logic stage for the next (E3 to E4). Six unit
gates had registered enables that saw the reset one edge too late for the
flops behind them:

============================  ========================  ===============================
gate                          flops that missed         enable at the reset edge
============================  ========================  ===============================
``u_merge.u_gate_unit``       ``out_valid``,            registered: opens at E4, the
                              ``port_valid``,           port-stage flops needed E3
                              ``out_beat[FIRST]``
engines' ``u_gate_unit`` (4)  control and valid flops   ``u_seq.engine_en`` samples the
                                                        logic stage at E4: opens at E5
``u_state.u_gate_unit``       window, token and RAM     ``u_seq.pipe_en``, as above
                              control flops
============================  ========================  ===============================

In ``test_mode`` both stages follow the port at once, so the registered
enables of the sequencer and the weight rows lag there too. Every other gate
of both domains either has the reset stage of its flops in its enable or
has no reset flop behind it. The fabric domain's flops are all
reached by a one-edge ``hresetn``, but the bus handshake is not: after a pulse
of one edge, E2 is the first edge after ``hresetn`` rises, so a transfer
taken there is performed at once and cut by the port stage at E3 (in
simulation a read of ID returned 0 and a write was lost under OKAY), so
``hresetn`` keeps its minimum of two edges.

The bench's new held-beat phase found a second fault of a one-edge core
reset: with a beat held in the output register by ``disp_ready`` low, the
port stage cleared ``disp_valid`` at E3 and rose again before the merge
unit's buffers were reset at E4, and the held beat was presented again at E4
(``53836.104 ns ERROR output beat without disp_first outside a frame``).

The write-order assertion ``g_order`` in ``sga_state`` matched a write to the
read marks by line parity alone, so the write of the last pixel of a frame
dropped after its line 0, made in the next frame's first window, was taken as
overtaking that frame's reader (run 08).

-------
The fix
-------

``eco/rtl.patch`` changes six files. Without comments it adds 58 lines and
removes 26, of which 51 and 19 are the assertion's bookkeeping in
``sga_state``:

- The unit gates of the sequencer, the weight rows, the engines and the
  state unit take ``~rst_logic_n`` in their enables, and the merge unit's
  gate ``~rst_port_n`` (one line each).
- The merge unit's ``out_valid``, ``port_valid`` and ``out_beat[FIRST]`` are
  cleared by both reset stages (three lines).
- ``g_order`` numbers each line and checks a write only in a window of its
  own line, against the reader of the written slot in that line (Test Plan,
  section State write order). Synthesis removes its bookkeeping.

Synthesis of the patched RTL gives 49,861 cells against 49,960 for release
1.2 (the synthesis tool's counts, 49,851 and 49,950 in the sign-off's size
check). The whole netlist is optimized again, so cell and net names differ
everywhere. ``make eco-patch`` (``scripts/eco_patch.py``) compares the two
functions at every endpoint of the start's routed netlist: 33,347 of 33,358
are equal and 11 changed, none undecided. The changed endpoints are the ENA
pins of the eight unit gates of the merge unit, the sequencer, the weight
rows, the four engines and the state unit, and the D pins of the merge
unit's ``out_beat[64]``, ``out_valid`` and ``port_valid``. Their cones in the
new netlist, walked back to the first start nets of the same function, give
12 cells: six NAND2 of an enable flop and a reset net, and one AO33, one
AO32, one OA21 and four inverters for the output flops. The patched start
equals the new netlist at all 33,358 endpoints. ``make eco-patch-bad`` saw
the check reject a patch with an endpoint left out and one with an input
stuck at either constant.

-------------------------
Runs that hold the faults
-------------------------

The sign-off allows at most twelve bench runs, so the new cases are phases
of existing runs. core_reset gains an idle reset and four one-edge pulses,
two with the merge unit idle and two with a beat held by ``disp_ready`` low,
each followed by a frame offered from the cycle after E3. framing gains the
dropped-frame case of run 08 (two D = 32 frames, PAIRS 1, LINES 2, the first
frame's weights stopping after beat 1,000 of 1,920, the complete second frame
3,000 cycles later), checked against the reference. With the merge unit idle
``disp_first`` is always 0 (only beat 0 of a pixel carries it), so the
one-edge fault of the merge unit does not show at the ports there; on
release 1.2 those pulses fail on the state unit's write-order assertion,
which the unreset state unit trips.

On ``rtl/`` (release 1.2), ``make bench`` fails core_reset and framing and
passes the ten other runs, with these lines:

::

   ERROR: rtl/sga_state.sv:622: [ProcAssertFail] immediate assertion failed   (core_reset, first idle-merge pulse, 6 times)
   53836.104 ns ERROR output beat without disp_first outside a frame (number 0, data 263b172730030420)
   ERROR core reset: cost_ready 0 weight_ready 0 disp_valid 1, 3 edges after rst_n rose
   ERROR: rtl/sga_state.sv:622: [ProcAssertFail] immediate assertion failed   (framing, dropped-frame phase, 4 times)

On the patched RTL, with ``make eco-bench``, all twelve runs end with BENCH
PASS and exit 0; core_reset checked 18,752 output beats in 9 complete frames
and framing 25,696 beats in 10. The sign-off's bench, coverage and mutants
on the patched RTL (``--only lock,design,bench,coverage,mutants``, 7
minutes): 12 runs, lines 99.76%, branches 99.17%, mutants 90% of 30 and 75%
of 20 control (survivors 12, 21, 25 and 91, 101, 107, 108, 109), against
85% and 70%. ``make order-check`` and ``make order-check-bad`` are described
in the Test Plan.

Mutant 91's cut-down proof (``make mutant-proof-91-up
MUTANT_RTL=build/eco/rtl``) was run again on the patched RTL, with the left
engine's step proved first (``PROOF EQUIVALENT 91-left``, 3 s). It ended
``PROOF UNDECIDED 91-up: no verdict after 2400 s``, so mutant 91 stays open.

------------------------
The start and its repeat
------------------------

``make start`` rebuilds release 1.2's routed block. It was built from scratch
in two build folders at eight threads (289 and 320 s) and compared with the
clean-clone build of release 1.2: every stage's DEF, the synthesized netlist,
the final database, the SPEF and the final SDC are identical, and the GDS
differs only in its date fields. Both give 1,264 hold buffers and 55,362
placed cells, as release 1.2.

The build of run 09 with 1,198 hold buffers had reused an old copy of the
constraints: only synthesis, import and the stages from the clock tree on
reran there, and the placed stages' stamps hashed only their databases, so
``3_place.sdc`` kept the port minimum delays of before commit ``0c6b090``.
A rerun of the clock tree to the finish from the current ``3_place.odb`` and
that old SDC reproduced its log line for line (652 + 546 hold buffers). The
stamps now also hash each stage's SDC (commit ``2cb6660``), and two more
builds from scratch with that fix were identical to the first. The flow
repeats; the weak point of release 1.2 that said otherwise is withdrawn. The
start is therefore release 1.2's RTL, constraints and flow with that stamp
fix, whose results equal release 1.2's.

----------------
The layout stage
----------------

``make eco`` runs ``eco/apply_patch.tcl`` as variant ``eco`` of the flow, on
the start's final database: fillers removed, an incremental global route
opened, the patch's cells added and the endpoints moved, each start net that
a new cell reads taken at the branch of its buffer tree (same polarity)
nearest to the cell, the cells left without a load removed, the new cells
placed in free sites at the middle of their loads with every start cell
locked, the wires of the 47 touched nets destroyed and routed again, fillers
placed, and then the flow's own finish steps (extraction, reports, GDS). The
stage takes about a minute; the detailed route ended with no violation. No
timing repair was needed, so none ran.

The sign-off's frozen check compares the block with the start's DEF and
keeps ports, pins, pin order, outline, clock tree and placement, with the
eight removed cells excepted: cells_added 12, cells_removed 8,
cells_resized 0, cells_moved 0, nets_rerouted 47. Six of the 14 cells that
the patch script found dead stay, because the layout takes the nearer branch
that they drive.

------
Timing
------

``make eco-paths`` times the patch's endpoints in the start and in the ECO's
block with the final extraction, one corner a session, with the sign-off's
derates and uncertainty. The enables' worst setup slack at SS is 278.4 ps
(``u_dir_upright``, against 567.0 ps before, the reset tree being longer than
the enable flop's path), and the worst hold slack of a changed endpoint at FF
is 31.6 ps (``u_merge.out_valid``, 34.2 before).

=======================================  ================  ================
figure                                   start             ECO
=======================================  ================  ================
setup WNS, SS (own session)              +33.3 ps          +33.7 ps
hold WNS, FF (own session)               +11.8 ps          +11.8 ps
worst enable setup, SS                   +487.2 ps         +278.4 ps
worst changed endpoint hold, FF          +34.2 ps          +31.6 ps
flow's final report, setup and hold      +31.1, +9.8 ps    +30.8, +9.8 ps
sign-off, setup (SS) and hold (FF)       +33.9, +11.6 ps   +32.0, +11.6 ps
=======================================  ================  ================

Release 1.2 against release 1.3, both from ``make signoff`` on a clean
clone (commits ``30e9b84`` and ``0482e87``), and the full flow from the
new RTL (flow figures only), are given in the following table.

=================================  ==============  ==============  ==============
figure                             release 1.2     release 1.3     full flow
=================================  ==============  ==============  ==============
setup slack, SS                    +33.9 ps        +32.0 ps        +21.1 ps (flow)
hold slack, FF                     +11.6 ps        +11.6 ps        +11.1 ps (flow)
core skew, sign-off                38.7 ps         38.7 ps         --
core skew, own check (SS)          40.6 ps         40.3 ps         --
clock slew                         26.6 ps         26.6 ps         --
IR drop, worst rail                1.47%           1.47%           --
DRC (124 of 620 windows), LVS      clean           clean           not run
placed cells                       55,362          55,366          55,278
synthesized cells (size check)     49,950          49,851          --
cell area                          10,091 um2      10,091 um2      --
power, workload                    71.97 mW        71.97 mW        --
standard-cell power, workload      15.77 mW        15.77 mW        --
idle, share of full load           9.59%           9.59%           --
near field, share of full load     59.70%          59.70%          --
SLVT share                         0.68%           0.68%           --
gated flops                        99.63%          99.63%          --
=================================  ==============  ==============  ==============

The three bench runs' standard-cell power at the typical corner, from the
own checks of the same run, is 15.77 mW (workload), 1.51 mW (idle) and
9.41 mW (near field).

------------------------------
The full flow from the new RTL
------------------------------

The patched RTL was also built once through the whole flow to GDS, without
the ECO (``make gds DESIGN_JSON=build/eco/design.json`` in a clean clone of
commit ``df5b80a``, 8 minutes), as the start of the next full release. It was
not signed off. Its flow figures: setup +21.1 ps and hold +11.1 ps in the
flow's final report, 55,278 placed cells (49,750 synthesized after the
floorplan, 2,720 repair, 1,253 hold, 1,104 clock-tree and 248 port buffers),
standard-cell area 10,274.6 um2 with tap cells.

--------
Not done
--------

- The proofs of the surviving mutants other than 91 were not run again on the
  release 1.3 RTL. The mutation check of release 1.3 draws other mutants than
  release 1.2 in the changed files; its survivors are 12, 21 and 25 (all) and
  91, 101, 107, 108 and 109 (control). Survivor 107, the new reset term of the
  weight rows' unit gate stuck at 1, keeps that gate open in every cycle; it
  has no proof and no test, and is answered by reading only.
- ``make mutant-proofs-bad``, ``make links-proofs`` and the other proofs of
  run 08 were not run.
- The ECO stage ran no timing repair, since every changed endpoint met its
  margins; its script has no repair step for a patch that would need one.
- The start was compared with release 1.2 by its files; the start itself was
  not signed off again.
- The hand-off of release 1.3 was written once, on the clean clone; its
  abstract was compared with release 1.2's.
- DRC ran on the deck's 124 sampled windows of 620.
