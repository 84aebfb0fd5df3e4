..
   ===========================================================================
   04_power_ratios.rst
   Power ratios of the routed block and the near-field miss
   ===========================================================================

=======================
Run 04: Power Ratios
=======================

.. sectnum::
   :suffix: .

Runs
====

``make own-checks`` ran on the routed block of commit ``3e567e1`` on
22 December 2026, 17:02 to 17:21, at four threads. The workload, idle and
nearfield runs of the bench ran on the netlist written from the final
database, each dumping the design within the bench's power window, and the
power of each window was computed at the typical corner with the block's
extracted parasitics. The split by unit and by clock-tree level below comes
from the same activity files, read again in a session of the timing tool
with each instance's power summed by name, and is not part of the check.

Result
======

The check's lines::

    FIGURE power_standard_workload_mw 16.2249
    FIGURE power_standard_idle_mw 1.4675
    FIGURE power_standard_nearfield_mw 10.3519
    FIGURE power_ratio_idle_pct 9.04
    FIGURE power_ratio_nearfield_pct 63.80
    CHECK FAIL power_ratio: near run nearfield draws 63.80% of the standard-cell power of workload, at most 60%

The idle ratio (limit 15%) passes, and the near-field ratio (limit 60%)
fails.

Diagnosis
=========

The clock-tree buffers are split in the following table by the nearest
clock gate above them: a unit root gate, a fine gate, or none.

==========================  =======  ==========  ==========  ==========
buffers below               count    workload    nearfield   idle
==========================  =======  ==========  ==========  ==========
no gate (to the units)      76       0.24 mW     0.24 mW     0.24 mW
no gate (SRAM taps)         17       0.21 mW     0.21 mW     0.21 mW
a unit root gate only       305      1.59 mW     1.59 mW     0.35 mW
a fine gate                 879      1.78 mW     0.89 mW     0.05 mW
==========================  =======  ==========  ==========  ==========

In the nearfield run a pixel arrives every 12.8 cycles. Its six groups
take six cycles, and the engines' root gates stay open for the 14-cycle
drain after the last group, so they never close. The tree between the root
gates and the fine gates then draws its full-load power (1.59 mW), and the
fine gates halve theirs. The weight-row writer (0.35 mW in both runs) and
the sequencer, state and merge units follow the pixel rate, which is 86% of
the workload's, rather than the number of groups. Only a cut of more than
1.5 mW of power that both runs share, or a root gate that closes between
the groups of successive pixels, brings the ratio under 60%; no change of
the layout alone does that.

Unchecked
=========

No fix was tried. The miss stands in ``signoff/pending`` as
``power_ratio``. The SRAMs' power is left out of every ratio, as the
specification's targets name standard-cell power.
