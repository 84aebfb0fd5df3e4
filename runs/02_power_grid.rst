..
   ===========================================================================
   02_power_grid.rst
   Power grid runs that closed IR drop and the grid's DRC
   ===========================================================================

===================
Run 02: Power Grid
===================

.. sectnum::
   :suffix: .

Runs
====

The runs of 22 December 2026, 15:40 to 17:00, rebuilt the block from the RTL
of commit ``058f604`` with the flow at eight threads, each time from the
floorplan on, and judged the grid with the sign-off's ``grid``, ``ir``,
``drc``, ``routing`` and ``lvs`` checks. Between sign-off runs the static
drop was estimated by running the sign-off's own solver script by hand on the
placed DEF, with the instance powers of the last sign-off run. Those
estimates are marked as such below; every other figure is the sign-off's.

Problem
=======

The first grid had M1 and M2 rails, M9 straps of 1.6 um at a pitch of
8.64 um joined to the rails by via stacks, and M8 straps over the RAMs only.
The whole sign-off of the baseline run gave::

    fail drop/VDD: 26.35 % (at most 2.5), 184 mV at u_state.u_ram_ur0.u_macro (249.194, 48.624)
    fail drop/VSS: 16.232 % (at most 2.5), 114 mV at u_state.u_ram_ur1.u_macro (265.914, 48.624)
    fail rule/M7.W.2: 4816 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 102923 of 'Min. spacing between V6 : 45nm'

The bump map feeds each rail on two of every six M9 straps (16 um pads at a
50 um pitch). With no M8 across the standard cells, a strap without a bump
could reach one only through the M1 and M2 rails, and each RAM's straps were
joined sideways only inside the RAM. The rail stacks drew V6 arrays at the
kit's 34 nm spacing against the deck's 45 nm, and M7 pads as wide as the M9
strap.

Tries
=====

Each try and what it gave are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 46 22 24 8

   * - try
     - drop VDD / VSS
     - new DRC rules
     - kept
   * - rail stacks at a 0.114 um cut pitch, four cuts a level
     - --
     - none of M7.W.2, V6.S.1-2-3
     - yes
   * - M8 straps 0.3 um wide on every third rail of each net, in a grid of their own, RAM straps on the RAM supply pins
     - 8.14% / 4.99% at ur2 and u_wrow
     - V8.S.1-2 (11,752 in 124 of 620 windows)
     - yes
   * - RAM grids reach the rows on their open side, and stop at the abutted side
     - 7.87% / 4.96% (estimate)
     - --
     - yes
   * - RAM straps at the core's positions, gaps in the halos closed with M8 and V8 arrays
     - 0.98% / 1.46% (estimate), sign-off 1.09% / 1.48%
     - V8.S.1-2 (12,120)
     - yes
   * - V8 cuts of stacks inside a strap's own V8 array removed, channel straps included
     - 1.16% / 1.48%
     - none (the default draw and seeds 2 and 3)
     - yes

Fix
===

``flow/pdn.tcl`` builds the rails and M9 straps as before, with the rail and
RAM pin stacks at a 0.114 um cut pitch and four cuts a level, and an M8 mesh
as a grid of its own. Each M8 strap is 0.3 um wide and centred on a rail of
its own net, VDD and VSS 0.81 um apart, so the stacks of the rails on either
side pass it. The RAM grids carry the same straps at the same positions, and
``flow/pdn_finish.tcl`` closes the gaps that the grid builder leaves in the
RAM halos, so that the M8 straps run unbroken from the west edge to the east
edge and join every M9 strap of their net. It then removes the V8 cuts of
stacks that lie inside a strap's own V8 array.

Figures
=======

The sign-off's figures before and after, on the baseline and the final run
(commit ``3e567e1``), are given in the following table.

==========================  ==================  ==================
figure                      before (058f604)    after (3e567e1)
==========================  ==================  ==================
static drop, VDD            26.35%              1.16%
static drop, VSS            16.23%              1.48%
markers beyond stock rules  107,739             0
router violations           0                   0
setup slack, SS             +30.7 ps            +51.8 ps
==========================  ==================  ==================

Unchecked
=========

The deck runs on a sample of 124 of the die's 620 windows in each sign-off
run. The final run was checked on three draws (the default and seeds 2 and
3), which need not cover every window. The drop is static, at the typical corner and the workload run's
power, with the RAMs at the specification's 3 and 5 mW.
