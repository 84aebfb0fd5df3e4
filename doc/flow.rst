..
   ===========================================================================
   flow.rst
   Make targets of the build, sign-off and hand-off
   ===========================================================================

========================
Orpharion-SGA Flow Guide
========================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:


Orpharion-SGA is built, judged and handed off by make from the repository's
root. One RTL, one set of constraints and one flow give every build, and
make variables choose the speed grade, the outline and the block that the
sign-off judges. The targets write into ``build``, which is not committed,
except ``layout-picture`` and ``outline-picture``, which write the pictures
of the documents into ``doc`` and ``runs``.


----------------
Building a block
----------------

Builds
~~~~~~

A build is chosen by two variables. ``GRADE`` sets the core clock in MHz
(850 by default, or 1000), and ``OUTLINE`` sets the corner whose notch the L
leaves to the parent (``ne`` by default, or ``nw``). The north-west outline
is a derivative of the 850 MHz grade only, and make stops on any other
value or pairing. Each build has its own folder, design description and
sign-off configuration, as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 26 24

   * - build
     - variables
     - folder
     - design description
     - sign-off configuration
   * - 850 MHz grade
     - none
     - ``build``
     - ``design.json``
     - ``signoff/orpharion_sga.toml``
   * - 1 GHz grade
     - ``GRADE=1000``
     - ``build/g1000``
     - ``build/g1000/design.json``, written from ``design.json`` with the
       core period of 1.000 ns when make starts
     - ``signoff/orpharion_sga_1000.toml``
   * - north-west derivative
     - ``OUTLINE=nw``
     - ``build/nw``
     - ``design.json``
     - ``signoff/orpharion_sga_nw.toml``

The grades differ in the core period (1,176 or 1,000 ps), in the setup
repair's aim and threshold swaps (``flow/cts.mk``) and in the RAMs' power
that the supply-drop check assumes (section Supply drop). The outlines
differ in the floorplan's notch corner and in the bump map of the drop
analysis. Paths in
the rest of this guide are given for the 850 MHz grade, and the other builds
have the same tree under their own folder.

Stages
~~~~~~

The flow runs in stages, each a make target that ends with a database in
``build/flow/orfs/results/asap7/orpharion_sga/base`` and leaves a DEF of it
in ``build/flow/def`` for OpenROAD and the sign-off. A stage reruns when the
content of one of its inputs has changed, not its date, because each keeps
the hashes of its inputs in ``build/flow/stamps``. Each stamp holds the SDC
that its stage reads, so a stage skipped on an unchanged database cannot
hand on an older copy of the constraints. The stages are given in the
following table in their order, with the files that hold their settings.

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 24

   * - target
     - result
     - work
     - settings
   * - ``synth``
     - ``build/synth/orpharion_sga.v``
     - synthesis of the design description's RTL with the functional SDC
     - ``tools/``
   * - ``import``
     - ``1_synth``
     - the netlist read into the flow, with the port hold margin written
       into its SDC
     - ``flow/config.mk``, ``flow/cts.mk``
   * - ``floorplan``
     - ``2_floorplan``
     - revision tie cells, outline and notch, pins, scan flop swap, macros, tap
       cells and the power grid
     - ``flow/config.mk``
   * - ``global_place``
     - ``3_3_place_gp``
     - global placement, pin placement, scan stitching and the spare
       groups, then the guard
     - ``flow/place.mk``
   * - ``place``
     - ``3_place``
     - resizing and detailed placement
     - ``flow/place.mk``
   * - ``cts``
     - ``4_cts``
     - clock trees, SRAM clock taps and timing repair
     - ``flow/cts.mk``
   * - ``global_route``
     - ``5_1_grt``
     - global route
     - ``flow/route.mk``
   * - ``route``
     - ``5_route``
     - detailed route and filler cells
     - ``flow/route.mk``
   * - ``finish``
     - ``6_final``
     - the flow's finish steps and final report
     - ``flow/route.mk``
   * - ``gds``
     - ``6_final.gds``
     - GDS of the final database
     -

The guard stops the flow on an unconstrained endpoint, a register without a
clock, a constraint that matches nothing, an illegal macro or an unconnected
supply, and removes the database of the stage that fails it.


---------------------------
Sign-off and the own checks
---------------------------

Sign-off
~~~~~~~~

``make signoff`` runs the full flow from ``rtl/``, the constraints and the
flow settings, then the whole sign-off of the routed block with the build's
configuration, then the project's own checks on it. The command and the
checks both run to the end, and any failure fails the target. ``RELEASE=1``
adds the sign-off command's release bars, and ``SIGNOFF_JOBS`` sets its jobs
(8 by default; the release runs used 4).
The 1 GHz grade adds ``check-ir-drop`` to the own checks
(``SIGNOFF_CHECKS``), because its RAMs draw more than the macro power that
the command's IR analysis assumes. The whole sign-off and the own checks
stay outside CI.

Own checks
~~~~~~~~~~

``make own-checks`` runs the project's checks alone. They read the final
netlist, the placed or final DEF and one SPEF, which is extracted from the
final DEF as the sign-off extracts it. Each check writes its log into
``build/checks`` and passes only on a zero exit and its own ``CHECK PASS``
line. Every check runs whatever the others gave, a check without a verdict
line counts as failed, and the verdicts go to ``build/checks/summary.txt``.
The checks take about 50 minutes, most of it in the gate-level bench runs
for power. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - target
     - what it judges
     - limit
   * - ``check-scan-shift``
     - shift through the 15 core and the one fabric chain of the final
       netlist in the simulator
     - every chain
   * - ``check-xprop-reset``
     - control outputs of the final netlist after reset
     - none unknown
   * - ``check-l-utilization``
     - utilization over the L at global placement, before the clock tree
       and hold repair add their buffers
     - 52% (target)
   * - ``check-core-skew``
     - core skew over the registers at SS, TT and FF
     - 80 ps
   * - ``check-slvt-share``
     - SLVT share of the final DEF
     - at most 28%
   * - ``check-gated-flops``
     - share of the clocked flops behind a clock gate
     - at least 90%
   * - ``check-power-ratio``
     - idle and near-field power against the workload run's, from the
       gate-level bench runs at TT
     - at most 15% and 60%

Supply drop
~~~~~~~~~~~

``make check-ir-drop`` measures the static drop of both rails in OpenROAD
with the workload run's power, fed at the bump map of the build's outline
(``signoff/orpharion_sga.bumps_ne.toml`` or ``_nw.toml``), against 2.5% of
the 0.7 V supply. Each macro draws ``IR_MACRO_MW``, which defaults to the
grade's figures. These are 3.0 and 5.0 mW at 850 MHz, the specification's
figures, and 3.53 and 5.88 mW at 1 GHz, so that a faster speed grade can set
its own macro power, which the sign-off command's drop cannot take.
``make check-ir-drop-bad`` shows the check failing with one feed point a
rail.


--------
Hand-off
--------

``make handoff`` writes the views of the routed block for chip integration
into ``build/handoff``, with a SHA-256 manifest. The views are given in the
following table. The Orpharion-SGA Integration Specification, section
Hand-off views, describes every file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - layout
     - the GDS, the routed database and its DEF
   * - abstract
     - LEF with the L footprint and the notch left free
   * - netlists
     - without and with supply pins
   * - parasitics
     - SPEF extracted as the sign-off extracts it
   * - constraints
     - a stand-alone SDC for each mode and corner
   * - timing models
     - Liberty for each of the SS, TT and FF corners, each written in a
       session of its own
   * - power
     - reports of the three bench runs with their activity files and a
       summary table

The SRAM macros have typical views only, which every corner reads, so paths
through them carry typical delays with the constraints' 10% derate in all
three timing models.

``make check-handoff`` runs the hand-off's two checks and their bad inputs,
each whatever the others gave. The checks and the abstract comparison are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - what it shows
   * - ``check-handoff-sdc``
     - each stand-alone SDC, read in a fresh timing session, matches the
       signed-off SDC
   * - ``check-handoff-sdc-bad``
     - that check failing on an SDC that names a port the block lacks
   * - ``check-handoff-lef``
     - the abstract's notch, footprint, pin edges and supply pins against
       the routed DEF
   * - ``check-handoff-lef-bad``
     - that check failing on an abstract with the notch closed, no
       footprint and a pin on the notch's edge
   * - ``compare-handoff-lef``
     - two abstracts with the same footprint, pins and pin shapes
   * - ``compare-handoff-lef-bad``
     - that comparison failing on a moved pin shape

With ``GRADE=1000`` the targets work on the 1 GHz grade in
``build/g1000/handoff``, and with ``OUTLINE=nw`` on the derivative in
``build/nw/handoff``, whose bad abstract is mirrored onto the north-west
notch. ``compare-handoff-lef`` compares ``COMPARE_LEF_FIRST`` with
``COMPARE_LEF_SECOND``, by default the two grades' abstracts in
``build/handoff`` and ``build/g1000/handoff``. The two outlines' straps
differ, so the derivative's abstract is compared with the north-east
outline's with ``COMPARE_LEF_ARGS=--supplies-by-name``, which counts the
supply pins' shapes instead of comparing them, and with
``COMPARE_LEF_SECOND`` set to the derivative's abstract.


---------------------------
Earlier ECO and metal paths
---------------------------

The functional ECO path of release 1.3 and the metal-only path of release
1.7 stay in the tree outside the build and CI: their make includes and
patches in ``eco/``, their scripts in ``scripts/``, the patch-gate synthesis
in ``tools/`` and their sign-off configurations
(``signoff/orpharion_sga_eco.toml`` and ``signoff/orpharion_sga_metal*.toml``).
The Makefile no longer includes them, and their patches apply to the RTL of
release 1.7 only. They run at commit 5ecfbbb, whose flow guide describes
their targets and variables.


------------------
Proofs and reports
------------------

Proofs
~~~~~~

The proofs and the write-order check are given in the following table with
their bad inputs, on which each must be seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - target
     - what it shows
     - bad input
   * - ``mutant-proofs``
     - mutants of the engine units proved equal to the RTL, some in steps
       (101, 4 and 108, and the left step of 91), best run with ``-j4``
     - ``mutant-proofs-bad``, mutants 16 and 19
   * - ``links-proofs``
     - surviving mutants 12, 25 and 109 proved equal to the RTL
     - ``links-proofs-bad``, five changed designs
   * - ``links-proofs-open``
     - mutant 21, which has not ended proved
     -
   * - ``order-check``
     - the state unit's write-order assertion on the dropped-frame case
     - ``order-check-bad``, writes that overtake their readers
   * - ``reset-bypass-proof``
     - the proof behind the shift mode's reset exception
     - ``reset-bypass-proof-bad``, a synchronizer on which it must fail

The Orpharion-SGA Top-Level Testbench gives the proofs in its sections
"Proofs, link units" and "Proofs, engine units", and the write-order check
in section State write order. On the current RTL (commit 3c56cac, run 12), at
``-j2``, the engine proofs took 2 minutes and their bad inputs 4, and the
link proofs 10 minutes. ``make links-proofs-open`` ended undecided after
25 minutes, as it must, and every other target ended as it must. CI runs
the reset proof and its bad input, and no other target of this section
runs in CI or in ``make signoff``.

Reports
~~~~~~~

``make placed-cells`` counts the routed block's cells by origin and its
hold buffers by path (runs 07 and 09). ``make floorplan-distances``,
``make route-paths`` and ``make spare-coverage`` report the data-flow
distances, the worst path of each data-flow route and the spare groups'
reach of a build (Orpharion-SGA Block Specification, section North-west
derivative). These reports judge nothing, and further ones are listed in
section Other targets.


----------
CI targets
----------

The test command, which CI runs on a clean checkout, is ``bash .ci/run``.
It installs the Python packages that the model tests import and runs
``make ci``, which runs the checks of the following table in their order,
each whatever the others gave, and ends with the count of passed and failed
checks.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - what it runs
   * - ``ci-signoff``
     - the sign-off's lock, design, bench, coverage and mutant checks
   * - ``bench-lanes``
     - the testbench's seven-lane runs on the RTL built with LANES = 7
       (lanes, pairwait and framing), outside the sign-off's twelve runs
   * - ``ci-grade-config``
     - ``signoff-validate`` for the 1 GHz grade and the north-west
       derivative, which reads their sign-off configurations against their
       design descriptions and runs nothing
   * - ``model``
     - the reference model's tests
   * - ``global_place``
     - the flow through global placement with its guard and the spare
       groups
   * - ``equivalence``
     - the equivalence proof of that placement's netlist against the RTL
   * - ``early``
     - the early sign-off on the placed design
   * - ``check-floorplan``
     - the floorplan checker on the placed design
   * - ``check-floorplan-bad``
     - that checker failing on a deliberately damaged copy
   * - ``check-guard-bad``
     - the guard failing on a register whose clock is tied
   * - ``ci-outline-nw``
     - the derivative through global placement with its floorplan check and
       that check's damaged input
   * - ``ci-grade-1000``
     - the 1 GHz grade's base-layer build of the RTL of record through
       global placement with the guard
   * - ``reset-bypass-proof``
     - the proof behind the shift mode's reset exception
   * - ``reset-bypass-proof-bad``
     - that proof failing on its bad synchronizer


-------------
Other targets
-------------

The remaining targets are given in the following table. None of them is a
check.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - work
   * - ``def-STAGE``
     - DEF copy of a stage's database in ``build/flow/def``, such as
       ``def-3_place``
   * - ``place-report``
     - timing, utilization and congestion of a stage (``REPORT_STAGE``,
       ``3_3_place_gp`` by default)
   * - ``picture``
     - picture of that stage's DEF in ``build/flow/reports``
   * - ``spare-report``
     - spare groups counted in a stage's database (``SPARE_STAGE``,
       ``6_final`` by default) against those that global placement listed
   * - ``spare-picture``
     - spare groups drawn by unit over the placed block
   * - ``grade-paths``
     - setup endpoints at SS of a block timed at the core period given as
       ``CORE_PERIOD_PS``, such as ``make grade-paths CORE_PERIOD_PS=1000``
   * - ``port-hold``
     - worst hold slack at FF of the outputs and the inputs of the final
       block, in the sign-off's constraints and in the layout's variant
   * - ``power-split``
     - power of the three bench runs split by unit and clock-tree level,
       for the run records
   * - ``layout-picture``
     - picture of the signed-off block for the documents at 0.45 um a pixel
       (``doc/layout.png``, ``doc/layout_1000.png`` or
       ``doc/layout_nw.png``)
   * - ``outline-picture``
     - both outlines side by side for run 13, from the committed pictures
   * - ``mutant-proof-NAME``
     - one step of the mutant proofs, such as ``mutant-proof-91-up``, the
       step still without a verdict
   * - ``mutant-bad-NAME``
     - one bad input of the mutant proofs
   * - ``clean``
     - removes the build's synthesis, flow and equivalence folders
