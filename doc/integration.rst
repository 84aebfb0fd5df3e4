=======================================
Orpharion-SGA Integration Specification
=======================================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:


--------
Overview
--------

``orpharion_sga`` is delivered as a hardened, flat ASAP7 block of the
L-shaped outline, clocked at 850 MHz (core) and 400 MHz (fabric), with ten
SRAM macros inside it. A second speed grade runs the core at 1 GHz in the
same footprint (section 10). The parent places it, joins its supply on the
M9 straps, routes to its pins on the west and south edges and uses the
north-east notch for its own cells. The ports, link protocols and
registers are given in the Orpharion-SGA Interface Specification, and the
design in the Orpharion-SGA Block Specification.

The figures in sections 8 and 9 come from one run of the 850 MHz block, and
those of section 10 from one run of the 1 GHz block, each named there.
Figures taken from the other documents are named with their source.


--------------
Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` (``build/g1000/handoff``
for the 1 GHz grade, section 10) from the routed block (the finish stage's
database, DEF and GDS) and from the power check's runs. Nothing in
that folder is committed, and every file is rebuilt from committed files.
The views are given in the following table, where ``orpharion_sga`` is
shortened to ``sga``.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - file
     - contents
     - how it is made
   * - ``sga.gds``
     - layout of the routed block
     - copy of the finish stage's GDS
   * - ``sga.odb``
     - routed database of the layout tool
     - copy of ``6_final.odb``. Only the layout tool reads it; OpenROAD and
       other tools read the DEF
   * - ``sga.def``
     - routed DEF: cells, wires, special nets, the notch keep-outs
     - copy of the finish stage's DEF (``flow/write_def.tcl``)
   * - ``sga.lef``
     - abstract: pins, obstructions, the L footprint
     - ``flow/handoff_views.tcl`` (``write_abstract_lef`` after the notch
       keep-outs are taken out of the session's copy of the database), then
       ``scripts/handoff_lef.py`` adds the OVERLAP polygon of the L
   * - ``sga.v``
     - netlist without supply pins; taps, fill and decap left out; scan
       ports kept
     - ``flow/handoff_views.tcl`` (``write_verilog -remove_cells``)
   * - ``sga_pg.v``
     - netlist with the supply ports ``VDD`` and ``VSS`` and every cell,
       taps, fill and decap included, for the parent's LVS
     - ``flow/handoff_views.tcl`` (``write_verilog -include_pwr_gnd``)
   * - ``sga.spef``
     - parasitics of the routed DEF, one set for every corner
     - ``flow/handoff_spef.tcl``, OpenROAD's extractor with the
       platform's rules and via resistance, as the sign-off extracts; the
       same file that the project's own checks read
   * - ``sga_ss.lib``, ``sga_tt.lib``, ``sga_ff.lib``
     - Liberty timing model at each corner
     - ``flow/handoff_timing.tcl`` (``write_timing_model``), one session a
       corner, from the functional SDC without its driving cells
   * - ``sga_func_ss.sdc`` to ``sga_shift_ff.sdc``
     - stand-alone constraints of each mode (func, shift) at each corner
       (ss, tt, ff), section 6
     - ``flow/handoff_sdc.tcl`` reads the signed-off SDC on the routed DEF
       and writes it out, ``scripts/handoff_sdc.py`` turns it into plain
       numbers
   * - ``power/workload.rpt``, ``idle.rpt``, ``nearfield.rpt``
     - power report of each bench run's window at the typical corner
     - copies of the power check's reports (``make check-power-ratio``,
       ``signoff/checks/power_report.tcl``)
   * - ``power/workload.vcd``, ``idle.vcd``, ``nearfield.vcd``
     - activity of each window that the report read
     - copies of the power check's VCD files
       (``signoff/checks/activity.py``)
   * - ``power/summary.rst``
     - one table of the three runs (section 8)
     - ``scripts/handoff_power.py`` from the three reports
   * - ``MANIFEST``
     - SHA-256 of every file
     - ``make handoff``

Two checks judge the views, each with a bad input in ``tests/handoff`` on
which it must be seen to fail. They are given in the following table, with
the power check whose reports the hand-off copies. ``make check-handoff``
runs the two checks and their two ``-bad`` targets.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - target
     - what it shows
     - bad input (target)
   * - ``check-handoff-lef``
     - no obstruction of any layer in the notch, an OVERLAP outline that
       is exactly the L, every signal pin on the west or south edge, and
       the supply pins equal to the M9 straps of the routed DEF
     - ``bad_notch.lef`` (``check-handoff-lef-bad``)
   * - ``check-handoff-sdc``
     - each hand-off SDC, read with the hand-off netlist, Liberty and SPEF
       in a fresh OpenSTA session, matches every object, and its worst
       setup and hold slacks per clock at SS and FF equal those of the
       signed-off SDC on the routed DEF within 2 ps
     - ``bad_port.sdc`` (``check-handoff-sdc-bad``)
   * - ``check-power-ratio``
     - the power check whose reports the hand-off copies
       (``signoff/checks.mk``); it fails on the near-field ratio, section 12
     - the project's own
       (``tests/checks/power_ratio``)


---------------------------
Outline, pins and the notch
---------------------------

The block is an L inside a bounding box of 304.074 x 190.080 um, with the
north-east corner notched from (202.716, 95.040) to (304.074, 190.080) um
(101.358 x 95.040 um) for the line buffers of the rectification block. The
notch belongs to the parent. The abstract has no obstruction of any layer
in it, and its OBS ends with an OVERLAP polygon of the L:

.. code-block:: text

   LAYER OVERLAP ;
    POLYGON  0.000 0.000 304.074 0.000 304.074 95.040 202.716 95.040
             202.716 190.080 0.000 190.080 ;

The kit's technology LEF has its OVERLAP layer commented out. The parent's
technology LEF must define ``LAYER OVERLAP TYPE OVERLAP ; END OVERLAP`` for
the footprint to be read. Without it OpenROAD warns (ODB-0176, undefined
layer) and drops the polygon, and because the polygon stands last it keeps
every other obstruction. Inside the block, the floorplan keeps a band of
2.70 um along both notch edges free of cells and obstructs every routing and
cut layer over the notch (``flow/floorplan.tcl``), so no wire, strap or via
of the block lies in it. The DEF keeps those keep-outs; the abstract does
not.

All 302 signal pins lie on the west and south edges, none on the north or
east edge or on the two edges of the notch. They are given in the following
table (Block Specification, section 15).

=====  ====  =====  ==========  ==========================================
edge   pins  layer  pitch (um)  order
=====  ====  =====  ==========  ==========================================
west   109   M4     0.576       from y = 12 um northwards: ``clk``,
                                ``rst_n``, score link, weight link (to
                                y = 79.5 um, below the weight RAM)
south  193   M5     0.48        from x = 12 um eastwards: ``hclk``,
                                ``hresetn``, AHB-Lite address phase,
                                ``hwdata``, response and ``irq``, test
                                ports, then the output link centred on
                                W/2
=====  ====  =====  ==========  ==========================================

Groups are separated by 2.304 um. Each pin is 0.240 um long into the block
and 0.024 um wide, on a track of its layer. Signals inside the block use M1
to M7. The macros block M1 to M4 only, and traffic over them runs on M5 to
M7.


-----------------
Supply connection
-----------------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. The straps
are 1.6 um wide at a pitch of 8.64 um for each net and run north and south
over the whole L, those east of x = 202.716 um ending below the notch at
y = 94.04 um. They reach the M1 and M2 rails and the RAMs' M4 supply pins
through via stacks, and M8 straps of 0.3 um join every M9 strap of their
net from the west edge to the east edge (Block Specification, section 15).
The LEF check compares each pin shape with the DEF's M9 wires of its net;
the shapes per net are given in section 9.

The sign-off's static IR analysis (``signoff/orpharion_sga.common.toml``,
``[power] sources``) fed each rail at points on the M9 straps under a bump
map. The feed points are given in the following table;
``scripts/bump_sources.py`` prints them from a routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - value
   * - pads
     - 16 um, at a pitch of 50 um in x and y, VSS offset 25 um in x from
       VDD
   * - VDD pad centres
     - (25 + 50i, 25 + 50j) um: 20 pads over the L (rows y = 25 and 75 to
       x = 275, rows y = 125 and 175 to x = 175)
   * - VSS pad centres
     - (50 + 50i, 25 + 50j) um: 20 pads over the L (rows y = 25 and 75 to
       x = 300, rows y = 125 and 175 to x = 200)
   * - feed points
     - on every M9 strap of the net within 8 um of a pad centre in x, at
       the pad's middle and 4 um to either side in y: 108 points on VDD
       and 114 on VSS
   * - drop limit
     - 2.5% of the supply on each rail; the block is flat, so the whole
       limit applies to its own grid (Block Specification, section 15)
   * - drop of the block
     - 1.16% on VDD and 1.47% on VSS in the whole sign-off of the 850 MHz
       grade (release 1.10), or 46% and 59% of the limit
   * - power in the analysis
     - the workload run's window at the typical corner, the RAMs at the
       specification's 3 mW for each fakeram_256x128 and 5 mW for the
       fakeram7_256x256 (32 mW for the ten macros,
       ``orpharion_sga.limits.toml``)

The analysis is static and starts at the feed points as ideal sources, so
the drop of the bumps, the package and the parent's grid down to M9 is not
in these figures and adds to them. A parent that feeds the straps at fewer
points, or at other places, than the table gives has not been analysed.

The RAM power is an estimate. The macros have typical-corner views only, and
three figures for them exist: the 32 mW that the IR analysis assumed, the
Macro group of the power check's reports (section 8), from the macros'
typical Liberty views with the run's activity, and the whole sign-off's
recorded workload power of 72.04 mW, 56.26 mW of it in the RAMs (850 MHz
grade, release 1.10, ``runs/signoff.csv``).


-----------------------
Clocks, resets and test
-----------------------

The block has two clocks, asynchronous to each other, given in the
following table (Block Specification, section 11).

======  ====  ========  ==================  ========  ===============================
clock   port  SDC name  func                shift     contents
======  ====  ========  ==================  ========  ===============================
core    clk   core_clk  1.176 ns (850 MHz)  10 ns     datapath, links, SRAMs
fabric  hclk  fab_clk   2.5 ns (400 MHz)    10 ns     AHB-Lite slave, register bank
======  ====  ========  ==================  ========  ===============================

The 1 GHz grade runs ``core_clk`` at 1.000 ns, as section 10 describes.

Each clock has a tree of its own inside the block, from its port. The core
tree holds its skew to at most 80 ps over the registers and feeds the SRAMs
from a tap of their own, ahead of the registers (Block Specification,
section 11). The latency from each clock port to
the registers, which the parent's tree must account for, is given in
section 9.

Resets
~~~~~~

``rst_n`` resets the core and ``hresetn`` the fabric, both active low and
asynchronous. Each is synchronized for assertion and release by two flops
(the port stage) and one more (the logic stage), so the clock of the domain
must run while its reset is asserted. Counting E1 as the first rising edge
of the domain's clock after the reset port changes, the steps are given in
the following table (Interface Specification, section 10).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - core (``rst_n``)
     - fabric (``hresetn``)
   * - port falls, first stage low
     - E1
     - E1
   * - handshake outputs cleared (ready, valid low, ``hreadyout`` 1,
       ``hresp`` and ``hrdata`` 0)
     - E3
     - E3
   * - logic takes its reset values
     - E4
     - E4
   * - port rises, port stage high
     - after E2
     - after E2
   * - logic stage high
     - after E3
     - after E3
   * - first AHB-Lite transfer performed
     -
     - E4

The order that the parent must keep is as follows.

1. At power-up, assert both resets together for at least four ``hclk``
   edges, with both clocks running, so that both synchronizers are reset
   before either releases.
2. Hold ``hresetn`` low for at least two rising ``hclk`` edges whenever it
   is asserted.
3. After the releases the register bank sends its configuration to the
   core (the reset values PAIRS 8, LINES 720 and ENABLE 1, 8 ``hclk``
   cycles after the fabric logic stage rises), and the input links take
   beats once the core holds it.

A reset of one domain alone is allowed. A core reset alone clears the
pipelines, link buffers, frame state and the core's copy of the
configuration; pixels in flight are lost, ``cost_ready``, ``weight_ready``
and ``disp_valid`` fall at E3, and the register bank resends the
configuration when the core reports through a synchronized level that it
holds none, with the register values of the moment. STATUS.CONFIG_BUSY
reads 1 until the resend has completed, the input links stay not ready
until the configuration has arrived, and each link then discards beats
until its next first beat. A fabric reset alone returns every register to its
reset value and sends the reset configuration once; the core's frame in
progress keeps its own copy, and the new configuration applies from the
next frame. The behaviour of every port under each reset alone is given in
the Interface Specification, section 10.

Test mode and scan
~~~~~~~~~~~~~~~~~~

The modes are set by two ports, given in the following table.

======  ===========  =============  ==================================================
mode    ``scan_en``  ``test_mode``  effect
======  ===========  =============  ==================================================
func    0            0              functional operation
shift   1            1              every scan flop takes its scan input, every clock
                                    gate is open, every SRAM enable is held low, and
                                    the reset ports drive the resets directly
======  ===========  =============  ==================================================

There are 16 chains of mux-D flops, up to 100 MHz in shift. Chains 0 to 14
run on ``clk`` from ``scan_in[14:0]`` to ``scan_out[14:0]`` and hold 1,023
or 1,024 flops each; chain 15 runs on ``hclk`` from ``scan_in[15]`` to
``scan_out[15]`` and holds 141 flops. No chain crosses a domain. Each chain
connects QN to SI, so every stage inverts. The four reset synchronizer flops
are not scanned. ``scan_en`` has its own buffer tree. In shift mode every
port has 3.0 ns each way against the 10 ns shift clock.


--------------------------------------
Constraints that the parent must carry
--------------------------------------

The Liberty models leave out the exceptions that name ``-to``, among them
the bounds and hold false paths between the two clocks
(``flow/handoff_timing.tcl``), so the parent's constraints must carry those.
The block's exceptions are given in the following table, with the reason of
each; the hand-off SDC holds the same lines with the same reasons.

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - exception
     - modes
     - reason
   * - ``set_max_delay 1176 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]``
     - func, shift
     - fabric to core ends in a two-flop synchronizer or in data the
       configuration handshake holds; one core period keeps it settled
   * - ``set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]``
     - func, shift
     - core to fabric (status snapshot, CONFIGURED level) ends in a
       synchronizer or held data, bounded alike
   * - ``set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]``
       and the same from ``core_clk`` to ``fab_clk``
     - func, shift
     - the clocks are asynchronous, so no hold relation exists across them
   * - ``set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n hresetn}]``
     - func
     - asynchronous resets enter through their synchronizers; the bound
       keeps the wire to the first stage short
   * - ``set_false_path -hold -from [get_ports {rst_n hresetn}]``
     - func
     - hold has no meaning on the asynchronous reset inputs in the
       functional mode
   * - ``set_false_path -hold -from [get_ports {rst_n hresetn}] -to [get_cells {u_rst_core.stage1_n* u_rst_fab.stage1_n*}]``
     - shift
     - the first synchronizer stages sample the reset pins asynchronously,
       and test_mode bypasses both stages

The bounds rest on the interface's handshake guards, which hold for the
periods of 1.176 and 2.5 ns (Interface Specification, section 9). Section 10
recomputes them for the 1 GHz grade, and other clock periods need them
recomputed as well. The parent must also hold ``scan_en`` and ``test_mode``
at 0 in the functional mode (both are set as case analysis in the SDC). The
budgets assume a BUFx2_ASAP7_75t_R driver on every input and a 5 fF load on
every output. ``rst_n`` and ``hresetn`` are asynchronous inputs that reach
only their synchronizers.

The stand-alone SDC
~~~~~~~~~~~~~~~~~~~

The signed-off SDC (``constraints/orpharion_sga_func.sdc`` and
``_shift.sdc``) sources a file of the sign-off installation and counts each
port budget from the clock arrival at the register nearest the mean arrival
of the built tree, which it finds in the layout. The hand-off SDC needs
neither: it holds the clocks, uncertainties, case settings, drivers, loads,
derates and exceptions of the signed-off SDC as write_sdc gave them, and the
port delays as plain numbers against the clock edge at the clock port, with
the clocks propagated through the block's tree. Each number is the budget
plus that reference register's clock arrival at the corner (the late
arrival for ``-max``, the early one for ``-min``) for an input, and the
budget less it for an output. Because the arrival differs by corner, there
is one file per mode and corner; each file's header names the register and
the latency it assumes, and section 9 gives them. Another corner, or a
parent that moves the block's clock arrival, needs the numbers recomputed.
The reference register is found from the database: the signed-off SDC read
on the netlist alone, without the layout, chooses its register among other
candidates and can give other figures.


-------------------
Timing at the ports
-------------------

Budgets count from the mean clock arrival at the registers. Every input goes
straight to a flop next to its pin and every output comes from one, except
``disp_ready`` and the AHB-Lite address phase. The budgets are given in the
following table (Interface Specification, section 1; Block Specification,
section 17), as the external delay the parent may use in the functional
mode and the time left inside the block after it and the setup
uncertainty.

=================================  ========  ================  ===========  ===========
ports                              clock     external budget   uncertainty  left inside
=================================  ========  ================  ===========  ===========
scores in, ``disp_ready`` in,      core_clk  0.530 ns          0.035 ns     0.611 ns
``rst_n``, ``scan_in[14:0]``
weights in                         core_clk  0.640 ns          0.035 ns     0.501 ns
link outputs, ``scan_out[14:0]``   core_clk  0.470 ns          0.035 ns     0.671 ns
AHB-Lite in and out, ``irq``       fab_clk   1.25 ns           0.075 ns     1.175 ns
``hresetn``, ``scan_in[15]``       fab_clk   0.530 ns in       0.075 ns
``scan_out[15]``                   fab_clk   0.470 ns out      0.075 ns
every port (shift)                 both      3.0 ns            0.035/0.075  6.965/6.925 ns
=================================  ========  ================  ===========  ===========

The minimum external delay is 0 on every port. The tightest paths are
``disp_ready`` into the enables of the output and skid registers and the
AHB-Lite address decode into ``hreadyout`` and ``hresp``.

The timing carries 5% on-chip variation each way on every cell and net, and
10% each way on the SRAM arcs. The SRAMs have one typical-corner view, which
every corner reads, so every figure that rests on a path into or out of a
RAM is an estimate: the SS and FF slacks of section 9, the Liberty models
(whose paths through the RAMs carry typical delays with the 10% derate at
all three corners) and the RAM power of section 8.


-----
Power
-----

The power of the routed block of the 850 MHz grade in the windows of three
bench runs, from the power check's reports at the typical corner with the
hand-off's SPEF, is given in the following table (``power/summary.rst`` of
the hand-off of release 1.10, commit ``d73ff2b``). Standard cells are the
reports' Sequential, Combinational and Clock groups and the RAMs their Macro
group; the ratio is the standard-cell power of the run over the workload
run's, which is what the specification's limits name. The RAM figures are
estimates (section 4). The activity of each window was read from the run's
VCD file in ``power/``.

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 12 14 12 12

   * - run
     - window (ns)
     - total (mW)
     - standard cells (mW)
     - RAMs (mW, estimate)
     - ratio to workload
     - limit
   * - workload
     - 3687.348 to 18589.620
     - 39.84
     - 15.66
     - 24.18
     - 100%
     - basis
   * - idle
     - 4066.608 to 6418.608
     - 25.65
     - 1.49
     - 24.16
     - 9.51%
     - at most 15%
   * - nearfield
     - 5997.012 to 11765.292
     - 33.55
     - 9.37
     - 24.18
     - 59.80%
     - at most 60%

The workload run aggregates two frames at full rate, the idle run keeps the
clock running with no input for 2,000 cycles, and the nearfield run paces
D = 32 pixels at 60 frames/s (one strip pixel per 12.8 cycles).


---------------------------
Figures of the routed block
---------------------------

The timing and layout figures of the routed block of the 850 MHz grade,
from ``make handoff`` and ``make check-handoff`` on a clean clone of commit
``d73ff2b`` (release 1.10), are given in the following table. The latencies
are those the hand-off SDC assumes; the slacks are the signed-off SDC's on
the routed DEF with the hand-off's SPEF (``flow/handoff_sdc.tcl``), one
corner a session, in OpenROAD; path_delay is the group of the bounds of
section 6. The hand-off's SPEF is the sign-off's extraction (section 10).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - SS
     - TT
     - FF
   * - core_clk latency to the reference register, late / early (ps),
       func
     - 372.0 / 316.5
     - 277.6 / 237.5
     - 225.2 / 192.9
   * - fab_clk latency, late / early (ps), func
     - 134.0 / 111.1
     - 95.9 / 80.3
     - 74.3 / 62.6
   * - core_clk latency, late / early (ps), shift
     - 386.8 / 338.1
     - 288.7 / 253.2
     - 231.8 / 204.1
   * - fab_clk latency, late / early (ps), shift
     - 133.9 / 113.6
     - 96.6 / 82.4
     - 75.1 / 64.4
   * - func setup slack, core_clk / fab_clk / path_delay (ps)
     - 85.5 / 774.0 / 204.8
     - 293.1 / 911.3 / 323.5
     - 370.5 / 981.9 / 387.5
   * - func hold slack, core_clk / fab_clk (ps)
     - 33.2 / 42.5
     - 18.8 / 26.4
     - 9.7 / 14.3
   * - shift setup slack, core_clk / fab_clk / path_delay (ps)
     - 6245.4 / 6416.5 / 958.3
     - 6467.0 / 6575.4 / 1032.4
     - 6591.3 / 6664.2 / 1074.2
   * - shift hold slack, core_clk / fab_clk (ps)
     - 51.3 / 58.0
     - 30.0 / 33.5
     - 15.9 / 17.7
   * - largest difference, hand-off SDC on the netlist against the
       signed-off SDC (``check-handoff-sdc``, SS and FF), ps
     - 0.001
     - not checked
     - 0.001
   * - M9 supply pin shapes per net (``check-handoff-lef``)
     - 36 for VDD and 36 for VSS, each an M9 wire of its net in the DEF
     -
     -
   * - abstract obstructions in the notch (``check-handoff-lef``)
     - 0 of 56,670 OBS shapes
     -
     -
   * - abstract against the 1 GHz grade's (``compare-handoff-lef``)
     - SIZE 304.074 by 190.080 um, 304 pins and 374 pin shapes equal;
       56,669 OBS shapes against 63,558
     -
     -
   * - abstract against release 1.9's (``scripts/compare_lef.py``)
     - SIZE 304.074 by 190.080 um, 304 pins and 374 pin shapes equal;
       56,669 OBS shapes against 57,904
     -
     -

The whole sign-off's own figures of the block are in the README and
``runs/README.rst``. It reports its slacks with its own timer. Its functional
setup and hold slacks equal the table's within 0.1 ps. Its shift setup
slacks (+951.1, +1,028.3 and +1,071.4 ps at SS, TT and FF) lie 3 to 7 ps
below the table's path_delay group, and its shift hold slacks (+33.2, +18.8
and +9.7 ps) equal its functional ones and lie below the table's two clock
groups, for causes not traced.


------------
Speed grades
------------

The block is built in two speed grades from the same RTL, floorplan, pin
placement and constraint files. Make's ``GRADE`` variable selects the grade
and gives the constraints its core period (``CORE_PERIOD_PS``). The fabric
clock stays at 2.5 ns and the shift clocks at 10 ns in both. Each grade has
its own build folder, hand-off folder and sign-off configuration, as given
in the following table. Both grades are the full flow from ``rtl/``
(``SIGNOFF_LEVEL=base``, the default).

=========  ==================  =========================  ====================================
``GRADE``  core clock          hand-off folder            sign-off configuration
=========  ==================  =========================  ====================================
850        1.176 ns (850 MHz)  ``build/handoff``          ``signoff/orpharion_sga.toml``
1000       1.000 ns (1 GHz)    ``build/g1000/handoff``    ``signoff/orpharion_sga_1000.toml``
=========  ==================  =========================  ====================================

850 is the default. Every view of a grade is written from that grade's own
routed block, so the GDS, the database, the DEF, the netlists and the SPEF
differ between the grades in their cells and wires. The views that carry
timing follow the grade's period, as follows.

* The stand-alone SDC gives ``core_clk`` the grade's period and sets the
  bounds of section 6 (both crossings and the reset pins) to one core
  period, which is 1000 ps in the 1 GHz grade. The reference registers and
  latencies in each file's header are those of the grade's own clock tree.
* The Liberty models are timed against the grade's functional SDC, and the
  minimum period of ``clk`` in them follows the grade's layout.
* The power reports come from bench runs at the grade's period, and the
  summary table states that period in its first line.

The abstract is the same in both grades. ``make compare-handoff-lef``
compares ``build/handoff/orpharion_sga.lef`` with
``build/g1000/handoff/orpharion_sga.lef`` and requires the same macro,
class and SIZE, the same pins with the same direction and use, and the same
layer and rectangle for every pin shape. The obstructions follow each
grade's routing and are only counted. A moved pin shape must make it fail
(``make compare-handoff-lef-bad``). A parent can therefore place either
grade in the same footprint and route to the same pins.

The handshake guards of the Interface Specification, section 9, recomputed
with d = T_c = 1.000 ns and T_h = 2.5 ns, still hold:
8 T_h > 2d + 4 T_c + 3 T_h (20 > 13.5 ns) and
16 T_c > 2d + 4 T_h + 3 T_c (16 > 15.0 ns). The margin of the second falls
from 2.9 ns at 850 MHz to 1.0 ns.

The figures of the 1 GHz grade are given in the following table. They come
from ``make handoff`` and ``make check-handoff`` with ``GRADE=1000`` on a
clean clone of commit ``d73ff2b`` (release 1.10). The abstract was compared
with the 850 MHz grade's from the other clean clone of the same commit. The
slacks are taken as in section 9. The hand-off's
SPEF is the sign-off's extraction, so they agree with the whole sign-off's.
The minimum period of ``clk`` in the Liberty models was not read in this
release.

The finish stage's own SPEF is not part of the hand-off. It comes from the
layout tool's extractor, which reads 10.4% more capacitance than the
sign-off's from the same rules (63.75 pF against 57.73 pF, most of it on
M2 to M5 and on short nets), while resistance agrees within 2%. With it,
setup on ``core_clk`` at SS read +6.3 ps against the sign-off's +18.5 ps
in release 1.4's 1 GHz block (+33.6 ps against +44.6 ps in its 850 MHz
grade, run 12). Timing of the parent
must use the hand-off's SPEF. After release 1.5 the project's own skew,
power and supply-drop checks, the power split and ``make grade-paths`` read
the hand-off's SPEF as well, and so does the power table of section 8.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - SS
     - TT
     - FF
   * - core_clk latency to the reference register, late / early (ps),
       func
     - 388.0 / 330.0
     - 289.5 / 248.2
     - 234.9 / 202.6
   * - fab_clk latency, late / early (ps), func
     - 116.4 / 95.8
     - 83.2 / 67.6
     - 64.3 / 52.8
   * - func setup slack, core_clk / fab_clk / path_delay (ps)
     - 34.2 / 727.8 / 37.8
     - 136.7 / 884.0 / 147.5
     - 185.9 / 966.7 / 209.9
   * - func hold slack, core_clk / fab_clk (ps)
     - 27.1 / 47.8
     - 18.0 / 26.2
     - 3.4 / 17.8
   * - shift setup slack, core_clk / fab_clk / path_delay (ps)
     - 6097.5 / 6406.8 / 795.8
     - 6344.8 / 6567.7 / 865.5
     - 6486.1 / 6658.7 / 903.5
   * - shift hold slack, core_clk / fab_clk (ps)
     - 44.2 / 52.7
     - 25.7 / 30.3
     - 12.2 / 18.1
   * - largest difference, hand-off SDC on the netlist against the
       signed-off SDC (``check-handoff-sdc``, SS and FF), ps
     - 0.001
     - not checked
     - 0.001
   * - workload power, total / standard cells / RAMs (mW, RAMs an
       estimate)
     -
     - 46.77 / 18.56 / 28.21
     -
   * - standard-cell power against the workload run, idle / nearfield
       (nearfield paced at 60 frames/s)
     -
     - 9.97% / 53.00%
     -
   * - abstract against the 850 MHz grade's (``compare-handoff-lef``)
     - SIZE 304.074 by 190.080 um, 304 pins and 374 pin shapes equal;
       63,558 OBS shapes against 56,669
     -
     -
   * - abstract against release 1.9's (``scripts/compare_lef.py``)
     - SIZE 304.074 by 190.080 um, 304 pins and 374 pin shapes equal;
       63,558 OBS shapes against 64,340
     -
     -

The whole sign-off reports its slacks with its own timer. Its functional
setup and hold slacks equal the table's within 0.1 ps. Its shift setup
slacks (+795.8, +865.5 and +903.5 ps at SS, TT and FF) equal the table's
path_delay group, and its shift hold slacks (+27.1, +18.0 and +3.4 ps)
equal its functional ones and lie below the table's two clock groups, for
causes not traced.


------------------
Metal-only changes
------------------

A change of logic can be carried into the signed-off block in its metal and
via layers alone, so that a respin keeps every base layer. Every cell, fill
included, keeps its master and place, and only wires, vias and the pins'
connections differ. The block holds two kinds of cells for such changes.

The revision field of the ID register (bits 7 to 0) is made of 16 tie
cells, one tie-high (``u_regs.u_revision.g_bit[N].u_high``) and one tie-low
(``u_regs.u_revision.g_bit[N].u_low``) for each bit. A bit reads one of
them, and the other has an open output. A new revision moves the loads of
each changed bit to its other tie cell. Both cells of every bit are kept
through synthesis and layout, so revision 0x01 can become any value.

Spare cells are placed in groups, each in the region of one unit, all LVT
and named with the prefix ``spare_``. Every input of a group, the flop's
clock, scan enable and scan input included, is tied to the group's own
tie-low net (``spare_gNNN_low``). Spare gates and ties are dont_touch, and
spare flops are in no scan chain. A group contains the cells given in the
following table.

=============  ======  ==============================================
cell           count   use
=============  ======  ==============================================
INVx2          2       inverter
BUFx2          1       buffer
NAND2x1        2       two-input NAND
NOR2x1         2       two-input NOR
AOI21x1        1       AND-OR-invert
OAI21x1        1       OR-AND-invert
AOI22x1        1       AND-OR-invert
OAI22x1        1       OR-AND-invert
XOR2x1         1       exclusive OR
XNOR2x1        1       exclusive NOR
SDFHx1         1       flop, clocked from the register's clock net
TIEHIx1        1       constant 1, output open
TIELOx1        1       constant 0, output open
TIELOx1        1       ties the group's inputs
=============  ======  ==============================================

Changes in scope
~~~~~~~~~~~~~~~~

A metal-only change can:

- change a constant that reaches the logic through a tie cell, such as the
  revision field;
- add gates of the functions in the table above, one open spare for each
  new gate;
- add registers, one spare flop for each, clocked from the clock net of
  the register that they join (a clock gate's output or the port's tree).

Any other function (an AO33 or a multiplexer, for example), more new cells
of a function than open spares remain, new ports, clock gates, RAM changes
and timing repair need new base layers. No cell is resized or buffered, so
the changed paths must meet timing with the spares where they stand.

Flow
~~~~

The path that carries such a change maps an RTL patch onto the revision
ties and the spares of a routed block, rewires it in the metal and via
layers and signs it off against the block's frozen base layers. It revised
the blocks of release 1.6 to revision 0x02 (release 1.7) and was last part
of the build at commit 5ecfbbb, whose copy of this section gives its
steps, make variables and targets. Its make includes, patches, scripts and
sign-off configurations stay in the tree outside the build and CI, and its
patches apply to the RTL of release 1.7. A metal change of a revision 0x41
block therefore needs the path brought up to the RTL of record first.

Qualification
~~~~~~~~~~~~~

The path was qualified with the revision change from 0x01 to 0x02
(``tests/cases/revision_02.patch``) on the 850 MHz block with spares of
release 1.5 (clean clone of commit ``a9e0f78``, run 12). The
change moves the loads of bit 0 from its tie-high to its tie-low cell and
those of bit 1 the other way. The results are given in the following table.

==================================  =======================================================
figure                              result
==================================  =======================================================
pins moved                          3 (two to bit 0's ``u_low``, one to bit 1's ``u_high``)
cells used                          2 revision tie cells, no spare gate or flop
nets rerouted (rewiring)            4
cells added, removed, moved         0, 0, 0 (none resized)
nets rerouted (sign-off)            4
frozen, equiv, rtl                  pass, pass, pass
routing, drc, lvs                   pass, pass (sampled windows), pass
whole sign-off                      SIGNOFF PASS with the release bars, 30 checks
time of ``metal-eco``               2 minutes at four threads
==================================  =======================================================


---------------------
North-west derivative
---------------------

The 850 MHz grade is also delivered in an L whose notch lies at the
north-west corner, for a parent that keeps the line buffers west of the
block (Orpharion-SGA Block Specification, section North-west derivative).
It has the same RTL, function, ID (0x53474141, section Revision 0x41),
ports, constraints and limits. Make's ``OUTLINE=nw`` selects it, and it has its own build folder,
hand-off folder and sign-off configuration, as given in the following table.

=============  ==================  =========================  =====================================
``OUTLINE``    notch               hand-off folder            sign-off configuration
=============  ==================  =========================  =====================================
ne (default)   north-east corner   ``build/handoff``          ``signoff/orpharion_sga.toml``
nw             north-west corner   ``build/nw/handoff``       ``signoff/orpharion_sga_nw.toml``
=============  ==================  =========================  =====================================

``make handoff OUTLINE=nw`` writes the views of section 2 for the
derivative, and ``make check-handoff OUTLINE=nw`` runs their checks, with a
bad abstract mirrored onto the north-west notch (``tests/handoff/mirror_lef.py``).

The notch runs from (0, 95.040) to (101.358, 190.080) um. The abstract has
no obstruction of any layer in it, and its OVERLAP polygon is

.. code-block:: text

   LAYER OVERLAP ;
    POLYGON  0.000 0.000 304.074 0.000 304.074 190.080 101.358 190.080
             101.358 95.040 0.000 95.040 ;

The 302 signal pins stand at the same places, on the same layers and with
the same shapes as in the north-east outline (section 3), all below the
notch on the west edge and along the south edge. ``make compare-handoff-lef``
with the two abstracts finds the same macro, size, pins and pin shapes, so
a parent routes to the same pin map. The obstructions differ with the
routing and the notch.

The M9 straps west of x = 101.358 um end below the notch at y = 94.04 um,
and the others run the full height. The sign-off's IR analysis fed the
derivative at the same 50 um bump map over its L, which gives 120 points on
VDD and 114 on VSS (``signoff/orpharion_sga.bumps_nw.toml``). The timing
views differ from the north-east outline's, because the clock tree and the
routing differ: the parent must use the derivative's own Liberty models,
stand-alone SDC and SPEF. The derivative's figures are given in the README
and in Run 15.


-------------
Revision 0x41
-------------

Release 1.10 delivers the three blocks as new base-layer builds of the RTL
of record, revision 0x41: the 850 MHz grade, the 1 GHz grade and the
north-west derivative. Their outline, ports, pin places and supply straps
are those of the earlier releases, and each has its own placement, routing
and timing views. Against revision 0x31 of release 1.9 the registers are
unchanged apart from the ID, which reads 0x41 (0x53474141). The function
differs in three points of the framing (Orpharion-SGA Interface
Specification, sections 3.1, 6 and 11). Several score frames cut by
off-count first beats before a pairing decision take their weight frames
in turn, oldest first. A near-field pixel that completes in the cycle after
a weight-link cut waits for the next strip pixel as any other. Restarts of
a later weight frame, however many, leave the running frame and its
weights alone.

A parent that integrated release 1.9 can keep its floorplan and pin
routing, and must take the new timing models, SPEF, netlists and GDS of
each block. The hand-off folders and sign-off configurations are given in
the following table.

=====================  ========  ==========================  ================================
block                  revision  hand-off folder             sign-off configuration
=====================  ========  ==========================  ================================
850 MHz grade          0x41      ``build/handoff``           ``signoff/orpharion_sga.toml``
1 GHz grade            0x41      ``build/g1000/handoff``     ``signoff/orpharion_sga_1000.toml``
north-west derivative  0x41      ``build/nw/handoff``        ``signoff/orpharion_sga_nw.toml``
=====================  ========  ==========================  ================================


----------
Open items
----------

The open items of the block that bear on integration are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - near-field power ratio
     - met at 59.80% against 60% in the 850 MHz grade, a margin of 0.20
       points, at 53.00% in the 1 GHz grade and at 59.73% in the north-west
       derivative (release 1.10, own checks on the hand-off's SPEF). A
       near-field pixel may wait up to
       24 cycles for the next one (Orpharion-SGA Block Specification,
       section Throughput), which adds latency but no throughput loss. Any
       change of the block must measure the ratio again.
   * - RAM views
     - typical-corner timing and power only; every figure that rests on
       them is an estimate (sections 4, 7 and 8)
   * - supply drop of the 1 GHz grade
     - the sign-off command's IR analysis assumes the 850 MHz RAM power in
       both grades. The 1 GHz grade's sign-off adds the project's own
       analysis (``check-ir-drop``), which read 1.82% on VSS and 1.23% on
       VDD in release 1.10
   * - OVERLAP layer
     - the kit's technology LEF has none; the parent adds it (section 3)
   * - IR drop above M9
     - not analysed; the block's drop (release 1.10: 1.16% on VDD and 1.47%
       on VSS at 850 MHz, 1.28% and 1.12% in the north-west derivative)
       starts at the feed points (section 4)
   * - bump map of the derivative
     - analysed at the block's own 50 um map only; a parent's map at
       another phase has not been analysed (section North-west derivative)
   * - DRC
     - the sign-off's deck ran on 124 of the 620 windows in each run, and
       the final block on three draws, which need not cover every window
       (``runs/02_power_grid.rst``)
