..
   ===========================================================================
   08_mutant_answers.rst
   Answers to the surviving mutants of release 1.0
   ===========================================================================

==========================
Run 08: Surviving Mutants
==========================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:


-------
Summary
-------

The mutation check of release 1.0 (``make signoff`` on the clean clone of
commit f4bb185) drew 30 mutants over all modules and 20 in control logic.
It caught 26 and 16 of them, proved two equivalent by its own proof, and
left eight survivors. The RTL and the draw are unchanged since, so the same
eight mutants are drawn again. Each was run again with its last command,
its change traced in the RTL, and answered by a test where an input
sequence shows it, or else by a proof of the changed design against the
RTL from a state of zeros.

No input sequence was found that shows any of the eight at the ports, so no
test was added for them. Six are answered by proofs (``make
mutant-proofs`` and ``make links-proofs``, described with their commands and
results in the test plan, section Proofs), one of them resting partly on a
reading of the code. Two stay survivors. The new pairwait run (section 4)
catches none of the eight.

The mutation check's own figures do not change with a proof, because the
check counts only its own verdicts. They are given in the following table.

===========================  =====================  =====================
figure                       release 1.0            release 1.1
===========================  =====================  =====================
all modules                  26 of 30 (86.7%)       26 of 30 (86.7%)
control logic                16 of 20 (80%)         16 of 20 (80%)
proved by the check          2                      2
survivors                    8                      8
survivors proved by the      --                     6
project's proofs
survivors left               8                      2 (21, 91)
===========================  =====================  =====================

The release 1.1 column is from ``make signoff`` on the clean clone of
commit 1c7695c.


--------
Verdicts
--------

The verdict of each survivor is given in the following table. The proof
names are those of the make targets.

.. list-table::
   :header-rows: 1
   :widths: 7 33 20 40

   * - mutant
     - change
     - verdict
     - reason
   * - 4
     - ``l1_active[1]`` of the left engine stuck at 1
     - proved equivalent (``4-issue``, ``4-core``)
     - Every issued group has lane 1 active, and ``l1_active`` loads only
       with a valid group.
   * - 12
     - the configuration receiver loads on every cycle of the request
     - proved equivalent at the specified clock periods (``mutant_12``)
     - The sent words are held for the whole request. With both clocks
       free the proof finds a difference, so the change could show only
       at clock periods that the interface specification does not allow.
   * - 21
     - the weight RAM written on every access
     - survivor
     - A read would also overwrite the word read, which is harmless only
       if no word is read twice between writes. The probe of that
       property gave no verdict in 1,800 s, and a search by simulation
       (8.6 million cycles of the bench's runs and 25 million of random
       protocol errors) found no such read.
   * - 25
     - ``pin_first`` stuck at 1 in the score link's pixel size
     - proved equivalent (``mutant_25``)
     - The beat counter is 0 whenever no frame is open, so the room for
       both pixel sizes is the same.
   * - 91
     - ``b_valid`` of the up engine stuck at 1
     - survivor
     - The whole top gave no verdict in 40 minutes. With the left engine's
       rule proved (``91-left``), the cut-down top (``91-up``) still shows
       differences, each starting at a one-edge core reset that an idle
       merge unit's gate misses in the original. One differs only in
       ``disp_first`` while ``disp_valid`` is 0, the other needs group
       sizes that the real left engine never gives.
   * - 101
     - reset term of the left engine's store gate stuck at 0
     - proved equivalent (``101``)
     - With ``res_valid`` and ``gm_load`` at 0 the store clock's extra
       edges in reset load nothing.
   * - 107
     - ``go`` stuck at 1 in ``engine_en``, which keeps the engines' unit
       gates open
     - proved equivalent (``107-seq``, ``107-left``, ``107-upper1`` to
       ``107-upper3``)
     - Every flop of an engine sits behind a gate of its own, and the
       drain of ``engine_en`` covers the pipeline's five stages.
   * - 108
     - ``pair_ok`` stuck at 1 as the load condition of ``run_near``
     - probe proved (``mutant_108``), equal outputs by reading
     - ``run_near`` loaded on every cycle equals the original whenever
       ``go_ready`` is 1, and every reader of ``run_near`` is gated by
       ``go_ready``. A miter of the whole sequencer gave no verdict.


--------------------
Checks of the proofs
--------------------

Each proof script was seen to fail on changed designs that the bench
catches or that differ by construction: mutants 16 and 19 (``make
mutant-proofs-bad``) and five changed designs of the links (``make
links-proofs-bad``), among them mutant 23 and mutant 12 with free clocks.

The build's equivalence checker gave no verdict on mutant 101 (it found no
relation between the registers of the two designs), and with both designs
as RTL it refused the changed one. On mutant 25 it could not start from a
state of zeros. The proofs therefore use Yosys and ABC.


--------
Findings
--------

- A core reset of a single ``clk`` edge reaches an idle merge unit's flops
  only from its second edge, because the unit's gate opens one edge after
  the reset. The Orpharion-SGA Interface Specification now gives ``rst_n``
  the same minimum of two edges as ``hresetn``. The bench's core reset
  pulses are longer than that.
- The random protocol-error run of the search for mutant 21 tripped the
  write-order assertion of ``g_order`` in ``sga_state`` at 79 us of its
  first seed. The stimulus is legal. The smallest case found is two D = 32
  frames at PAIRS 1 and LINES 2: the first frame's weights stop after beat
  1,000 of 1,920, and the second, complete frame follows 3,000 cycles
  later, so the first frame is dropped after the last pixel of its line 0
  and the second pairs. The state write of that last pixel is then made in
  the second frame's first window, with the same line parity, which the
  assertion takes as a write that overtakes the reader. That line never
  reads the state memory, and the stale words are written again before any
  read, so the output is exact: the first frame's 640-beat prefix and the
  second frame's 1,280 beats matched the reference with assertions off, as
  did all 18 output frames (24,764 beats) of the random run's first seed.
  The assertion is therefore too strict. Any run with this case fails in
  RTL simulation, though not at gate level. The RTL is frozen in this
  release, so the assertion is unchanged and no run holds the case. It is
  open for the next RTL change, together with a run that holds it. Only the
  first seed and the RTL were checked.

---------
Not done
---------

- No test was added for the eight survivors, since none shows at the ports
  in any sequence found.
- Mutants 21 and 91 stay survivors. A stronger invariant for the probe of
  mutant 21, and a rule for the cut left engine's group sizes for mutant
  91, were not written.
- The proofs of the engines cut the register bank and the memories, and the
  proof of mutant 12 steps the two clocks in a fixed pattern of two or
  three ``clk`` edges per ``hclk`` period.
