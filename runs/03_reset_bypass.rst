..
   ===========================================================================
   03_reset_bypass.rst
   Whole sign-off runs that closed the reset crossing
   ===========================================================================

======================
Run 03: Reset Bypass
======================

.. sectnum::
   :suffix: .

Runs
====

The whole sign-off ran on the routed block of the RTL of commit ``058f604``
on 22 December 2026 at 15:46, and again at 16:37 and 17:00 after the change
below. Each run took 12 to 15 minutes at eight jobs.

Problem
=======

The crossing check of the functional mode failed on the reset pins::

    fail reset/rst_n: hresetn reaches u_regs.u_control_gate.u_cell.ENA, which is
    no flip-flop, hresetn reaches u_regs.u_frame_size_gate.u_cell.ENA, which is
    no flip-flop, hresetn reaches u_regs.u_irq_enable_gate.u_cell.ENA, which is
    no flip-flop and 575 more

Each reset synchronizer has a ``test_mode`` bypass. Synthesis merged the
bypass mux into the reset logic behind it, so the pin reached the clock-gate
enables and registers through gates in which the constant ``test_mode = 0``
no longer blocks it. The constraints had cut those paths with a false path
for timing, which the crossing check does not read.

Fix
===

The pin now enters the bypass through a kept AND2 cell with ``test_mode``
(``rtl/sga_test_and.sv``), whose output the constant holds at 0. The false
path was then left without a path, and the exceptions check failed on it::

    fail paths: 1 of 15 exceptions match no path in any mode: set_false_path at
    constraints/orpharion_sga_func.sdc:138

so it was removed (commit ``2c2b185``).

Figures
=======

The figures before and after are given in the following table.

===========================  ==================  ==================
item                         before (058f604)    after (3e567e1)
===========================  ==================  ==================
crossings, func              1 item failing      pass
exceptions matching nothing  0 of 15             0 of 14
setup slack, SS              +30.7 ps            +51.8 ps
hold slack, FF               +15.3 ps            +14.5 ps
===========================  ==================  ==================

The slack figures of the later run also carry the grid of run 02, so they
are not the bypass gate's alone. The shift mode is not searched by the crossing check. Its reset paths are
listed as ``other`` with their reason, and are not verified by it.
