..
   ===========================================================================
   14_metal_revision.rst
   CONFIG_DONE in metal alone, revision 0x02 of release 1.6's blocks
   ===========================================================================

======================================
Run 14: CONFIG_DONE in Metal, Rev 0x02
======================================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:

Release 1.7 adds IRQ_STATUS and IRQ_ENABLE bit 4, CONFIG_DONE, to the three
blocks of release 1.6 in their metal and via layers alone, as revision 0x02,
and builds the same RTL with new base layers for the 850 MHz grade as
revision 0x11. The builds of this record are of 24 December 2026 at eight
threads: development builds in the project's build folder, and release
builds on clean clones beside the project's folder (section Release runs).

The change and its plan
=======================

The Interface Specification (sections Registers, Configuration and status,
Requests that meet and Scan and test) took the change first: the event's
edge, a clear and a set at one edge, the reset send, core resets during a
send, ``irq`` in shift mode and the revisions 0x01, 0x02 and 0x11. The
testbench, written from it by an author other than the RTL's, checks each
case at the ports in the regs, fab_reset and core_reset runs, because the
sign-off allows twelve runs. ``model/sga_irq_model.py`` models the bits edge
by edge, with 13 tests. All twelve runs pass at RTL and at revision 0x02,
and ``+revision=01`` on revision 0x02 fails on ID. Coverage stays at 99.8%
of lines and 99.2% of branches and the mutants at 27 of 30 and 15 of 20
with the draw unchanged, with the same eight survivors. No drawn mutant
lies in the new logic, so 25 damaged copies of the RTL stand in for
mutants there, and each new check failed on at least one.

The bench found one fault of the specification. A core reset 8 or 9 edges
after a write makes CONFIG_BUSY fall at A+11, rise at A+12 for the resend
and fall again at A+27, so CONFIG_DONE is set twice, where the first text
said once. CONFIG_BUSY is unchanged since release 1.0, so the specification
was corrected to the design, and core_reset now checks both sets, no third
and the written size in the next frame.

The Block Specification (section Spare cells and revision, CONFIG_DONE in
metal) gives the plan: four flops (the capture of ``hwdata[4]`` and
IRQ_ENABLE bit 4 under their own gates, the status bit and the previous
CONFIG_BUSY on the ungated fabric clock), the reset terms, the mapping onto
the spare functions, the groups within reach of each block, the route of
``hwdata[4]`` and the scan cost. A fifth review, given only the
requirements and that section, worked eight cases through it and found M1
to M12 (seven medium, five low, none high), each answered in the
Orpharion-SGA Design Review. The review ran while the development builds
were made, and its rows landed before the release builds.

Bases of release 1.6
====================

``eco/base_1_6.patch`` (written by ``make base-patch`` from the history)
restores release 1.6's RTL on a copy of ``rtl/``, and ``BASE_RELEASE=1.6``
builds it in ``build/base16``. ``make check-base`` compares the final DEF
with ``eco/base_1_6.sha256``. All three bases equalled release 1.6's DEFs
byte for byte, in the development build and in every release clone
(MD5 ``c67f7543``, ``92de51e8`` and ``efec3a3d``).

Mapping
=======

The patch is derived from the full synthesis of the RTL of record at
revision 0x02 against each base's netlist (4 changed endpoints and 4 new
registers, about 50 s). The revision bits move three pins between ties.
The copied gates, 17 cells of the full library at 850 MHz (AO32, OA332,
OA33, AND3, OR2 among them) and 22 at 1 GHz, are written as expressions
and synthesized again with only the spare functions allowed, which gives
24 gates at 850 MHz (10 NOR2, 4 INV, 3 AOI21, 3 OAI22, 2 NAND2, 2 OAI21)
and 27 at 1 GHz (11 NOR2, 5 INV, 4 NAND2, 3 AOI21, 3 OAI22, 1 OAI21).
Barring the NOR2 or the NAND2 gave more cells. A whole-design synthesis
onto the spare functions was tried first: its matching took 22 minutes and
left 4 lane endpoints undecided, so only the patch's gates are mapped.
The patched base equals the full synthesis at all 33,366 endpoints in each
block.

The spares in use are given in the following table, by group, from the
rewiring logs. Each block also uses two revision ties, and the chain of
``hwdata[4]`` takes a buffer of the first group, the two inverters of
another and the buffer of a third.

=====================  ==============================================================  ===========  ========
block                  groups (kinds used)                                             spare cells  nets
                                                                                                    rerouted
=====================  ==============================================================  ===========  ========
850 MHz grade          g118 (11: 2 NOR2, 2 NAND2, 2 INV, AOI21, OAI21, OAI22, BUF,     32           74
                       SDFH), g104 (9), g105 (5), g005 (5), g001 (2 NOR2)
north-west derivative  g118 (11), g059 (8), g104 (8), g103 (3), g105 (2 NOR2)          32           71
1 GHz grade            g118 (11), g105 (10), g003 (7), g006 (2 NOR2), g106 (2 NOR2),   35           82
                       g000 (NOR2), g104 (INV), g102 (SDFH)
=====================  ==============================================================  ===========  ========

The groups that hold every kind lie within 54 um of the change's site in
every block (``make metal-reach``). The 1 GHz grade's fourth flop takes
g102, whose clock stub is shorter than that of the nearer groups' flops. The farthest load of a spare in use lies 69.8 um
from it at 850 MHz. The changed nets and spares of the 850 MHz grade are
shown below (``make metal-picture``).

.. figure:: 14_metal.png

   Changed nets (red) and spares in use (yellow) over the 850 MHz grade's
   revised layout, the register bank at the south-west corner, 0.25 um a
   pixel.

Development findings
====================

* The first build wired the capture flop's D straight to ``hwdata[4]``,
  which the base left unread and unbuffered. The sign-off failed the port
  buffer rule and missed hold on that path by 26.7 ps at SS and 21.0 ps at
  FF, in both modes. The port now reaches the flop through a buffer, two
  inverters and a buffer of the spares, and the path holds +44.1 ps (SS),
  +27.0 ps (TT) and +16.2 ps (FF) at 850 MHz.
* The 1 GHz grade's first release run failed the clock slew limit (67.1 ps
  against 60 ps at TT) on the five sinks of the IRQ_ENABLE gate. Its ICGx1
  drove a 47.5 um stub to the spare flop of ``irq_enable_q[4]``, because the
  status flop had taken the group beside the gate first. Spare flops are
  now chosen by their distance to the target plus the clock stub, flops on
  the smallest trees first. The 850 MHz revisions are unchanged by it byte
  for byte (MD5 ``a7c4fb0e`` and ``fe786063``), and the 1 GHz flop now
  stands in g118 beside the gate.
* The project's scan check counted the four clocked spare flops as scan
  flops outside every chain. They are outside the chains by design, so the
  check now counts a spare flop in use with SE on its group's tie apart
  (``spare_flops_in_use``), and fails on one whose SE is moved to
  ``scan_en`` (``make check-scan-shift-bad``).
* The equivalence checker ended inconclusive on the 850 MHz revision
  (budget used up after about 1,950 s, no relation found between the
  registers) with the patched RTL's hints, and again with the base's. The
  base's own routed netlist was proved equal to release 1.6's RTL in a few
  minutes, and the revised netlist equal to the patched RTL's synthesis.
  With the spare flops named after their registers in the proof's copy of
  the netlist and the patched RTL's hints it proved the revision equal to
  the RTL in under two minutes.
* The first recorded rows of the revisions lacked ``timed_endpoints``, so the
  derivative's first release run failed the record check alone, and the
  850 MHz base-layer build's first release run was killed when the machine
  ran out of memory with four sign-offs and a proof running together.

New paths
=========

The worst slack through the spares in use, at their output pins and at the
spare flops' D pins, is given in the following table (``make metal-paths``,
one corner a session, on each revision's sign-off extraction). Every new
path is in the fabric domain. The worst setup path is ``hwdata[4]`` into its
capture flop in every block, whose hold is the worst as well.

=====================  =============  =============  =============  ===============
block                  setup SS (ps)  setup TT (ps)  setup FF (ps)  hold SS/TT/FF
=====================  =============  =============  =============  ===============
850 MHz grade          +1,030.6       +1,076.8       +1,101.8       +44.1/+27.0/+16.2
north-west derivative  +1,004.5       +1,057.4       +1,085.7       +73.6/+49.0/+33.4
1 GHz grade            +999.3         +1,051.4       +1,081.3       +82.0/+51.3/+35.7
=====================  =============  =============  =============  ===============

The other new paths keep between 1.8 and 2.3 ns of setup slack. The
farthest load of a spare in use lies 69.8 um, 81.2 um and 65.2 um from it
in the three blocks. The spare flops take their clocks from the leaves
given in the following table, with the stub to the nearest other sink.

=====================  =================================  ==========================================
block                  gated leaves (stub)                ungated fabric clock (stub)
=====================  =================================  ==========================================
850 MHz grade          IRQ_ENABLE gate 4.9 um, write      root net 38.3 um, leaf 13 40.0 um
                       data gate 30.5 um
north-west derivative  IRQ_ENABLE gate 1.6 um, write      leaf 12 15.9 um, leaf 12 15.9 um
                       data gate 33.9 um
1 GHz grade            IRQ_ENABLE gate 5.1 um, write      leaf 11 37.8 um, leaf 8 33.5 um
                       data gate 29.6 um
=====================  =================================  ==========================================

The 850 MHz grade's status flop hangs on the fabric tree's root net, so it
is clocked 72 ps ahead of the fabric registers' mean at SS, and the
sign-off's skew figure, which counts both clocks, reads 82.1 ps against
28.1 ps in release 1.6. The core clock's skew over its registers is
unchanged (29.4 ps, own check). No limit bounds the fabric clock's skew,
and every fabric path meets timing, but the root net as a leaf is listed
as a weakness of the choice of leaf.

Sign-off figures
================

The whole sign-off's and the own checks' figures of the three revisions
are given in the following table beside release 1.6's (its README). The
own checks read each revision's sign-off extraction.

==============================  ===============  ===============  ===============
figure                          850 MHz          1 GHz            north-west
                                1.6 / 0x02       1.6 / 0x02       1.6 / 0x02
==============================  ===============  ===============  ===============
setup, SS (ps)                  +92.7 / +92.7    +24.1 / +22.5    +58.5 / +58.5
setup, TT (ps)                  +280.3 / +280.5  +135.2 / +136.2  +272.6 / +269.9
hold, FF (ps)                   +10.9 / +10.9    +12.3 / +12.3    +12.2 / +12.2
skew, sign-off (ps)             28.1 / 82.1      34.6 / 34.2      31.5 / 31.5
core skew, own check (ps)       29.4 / 29.4      39.9 / 39.5      34.8 / 34.8
clock slew (ps)                 28.3 / 28.3      26.5 / 28.5      26.8 / 26.8
IR drop VSS / VDD (%)           1.47, 1.04 /     1.56, 1.27 /     1.08, 1.01 /
                                1.47, 1.04       1.56, 1.27       1.08, 1.01
power, workload (mW)            71.95 / 71.95    79.04 / 79.04    72.23 / 72.23
idle (own check)                9.41% / 9.43%    9.15% / 9.17%    9.08% / 9.10%
near field (own check)          59.84% / 59.85%  52.50% / 52.51%  59.48% / 59.49%
gated flops (own check)         99.63% / 99.62%  99.63% / 99.62%  99.63% / 99.62%
SLVT share (own check)          0.59% / 0.59%    4.67% / 4.67%    0.47% / 0.47%
wire length (mm)                422.0 / 423.7    425.1 / 426.9    444.8 / 446.5
cells added, removed, moved,    -- / 0, 0, 0, 0  -- / 0, 0, 0, 0  -- / 0, 0, 0, 0
resized (frozen check)
nets rerouted                   -- / 74          -- / 82          -- / 71
==============================  ===============  ===============  ===============

The 1 GHz grade lost 1.6 ps of setup at SS on a core path that the revision
does not touch, because the detailed router also moves wires of untouched
nets beside the rerouted ones. The 1 GHz own supply drop at its RAM power
reads VSS 1.54% and VDD 1.25%, as in release 1.6. The gated share counts the
four clocked spares, two under gates and two on the ungated fabric clock,
over 15,542 clocked flops.

Base-layer build
================

The RTL of record built with new base layers for the 850 MHz grade
(revision 0x11, ``make signoff RELEASE=1``) gave SIGNOFF PASS with the
release bars and 29 checks, and own checks 7 of 7. Its figures are given in
the following table beside release 1.6's 850 MHz grade. Its four new flops
are scan flops of the fabric chain, and its netlist was synthesized afresh,
so its placement and routing differ throughout.

==========================  ===========  ==============
figure                      1.6          revision 0x11
==========================  ===========  ==============
setup, SS (ps)              +92.7        +87.7
hold, FF (ps)               +10.9        +11.7
core skew, own check (ps)   29.4         47.7
power, workload (mW)        71.95        72.07
idle, near field (%)        9.41, 59.84  9.15, 59.60
SLVT share                  0.59%        0.66%
synthesized cells           49,931       49,891
placed cells                57,692       58,064
cell area (um2)             10,375.9     10,408.5
wire length (mm)            422.0        423.2
IR drop VSS / VDD           1.47, 1.04%  1.47, 1.16%
==========================  ===========  ==============

The 1 GHz grade's and the derivative's base-layer builds of the RTL of
record go through global placement in CI (``ci-grade-1000`` and
``ci-outline-nw``) and were not signed off.

Release runs
============

The release runs and their verdicts are given in the Orpharion-SGA Release
Notes, section Release 1.7. In short, each revision gave SIGNOFF PASS with
the release bars and 30 checks (lock, frozen, goals and record among them),
own checks 7 of 7, its hand-off written and checked, its abstract equal to
its base's (SIZE 304.074 by 190.080 um, 304 pins, all 374 pin shapes), and
the equivalence checker's proof against the patched RTL. The sign-off ran
every bench run, the new cases and the regression runs, on each revised
netlist with ``+revision=02`` (gatesim, 24 of 24 from random starts and
from all ones). The check lines of
the 850 MHz revision's whole sign-off are in ``runs/README.rst``.

What failed or was not run
==========================

* The scan test's loss from the four spare flops outside the chains is not
  measured, because the project generates no patterns (design review M7).
* The 850 MHz revision's status flop hangs on the fabric tree's root net
  (skew figure 82.1 ps). A leaf choice that excludes the root was not
  tried.
* Spare gates with tied inputs standing in for NOR2 gates (design review
  M8) were not tried.
* The base-layer builds of the 1 GHz grade and the derivative were not
  signed off, and the test plan's gate-level rows of routed netlists were
  not run again on the new bench.
* The model has no test of the late core reset's two falls.
* The register bank reads ``config_busy`` before its declaration, which
  synthesis accepts with a warning (SV-003). Moving the declaration changes
  no logic but the RTL of record's text, so it is left for its next change.
* The rewired nets' antenna ratios rest on the sign-off's antenna check,
  which the kit does not have (N/A).
