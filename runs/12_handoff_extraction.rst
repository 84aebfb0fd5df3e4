..
   ===========================================================================
   12_handoff_extraction.rst
   Flow and sign-off extraction of the 1 GHz block
   ===========================================================================

=================================
Run 12: Hand-off Extraction
=================================

.. sectnum::
   :suffix: .

Source
======

The 1 GHz block of release 1.4 (routed DEF of the clean clone of
``6fef317``) was extracted and timed again. Up to release 1.4 the hand-off's
SPEF was a copy of the finish stage's, and setup on ``core_clk`` at SS read
+6.3 ps with it, against +18.5 ps in the whole sign-off. Both SPEF files
were compared net by net, and the DEF was timed with each of them in one
OpenROAD session with two corners of the same SS Liberty, the functional
SDC at ``CORE_PERIOD_PS=1000`` and its derates.

Cause
=====

Both extractions read the platform's rules file (``rcx_patterns.rules``,
one model) and the same via resistance (17.2, 11.8, 8.2 and 6.3 ohm per
cut). The finish stage runs the layout tool's own extractor, and the
sign-off runs OpenROAD's. Resistance agrees within 2%, but the layout tool
reads 10.4% more capacitance, as the following table shows.

===========================  ==================  ==================
figure                       finish stage        sign-off
===========================  ==================  ==================
nets                         63,134              63,115
total capacitance            63.75 pF            57.73 pF
grounded / coupling          50.34 / 13.41 pF    33.38 / 24.35 pF
total resistance             18.25 Mohm          18.59 Mohm
===========================  ==================  ==================

The excess falls on the lower layers and on short nets. A least-squares
fit of each net's capacitance to its routed length per layer in the DEF
gives the values in the following table, in fF/um.

=====  ============  ========  ======
layer  finish stage  sign-off  excess
=====  ============  ========  ======
M2     0.169         0.142     +19%
M3     0.134         0.121     +11%
M4     0.145         0.134     +8%
M5     0.134         0.123     +9%
M6     0.121         0.118     +3%
M7     0.133         0.141     -6%
=====  ============  ========  ======

Nets of about 0.03 fF read 39% more, nets near 1 fF 15% more and nets over
10 fF 3% more. The worst path is a carry chain of full adders with loads of
about 2 fF, so each stage is about 0.6 ps slower with the finish stage's
SPEF. The extractor's options (``-cc_model 10``, ``-context_depth 5``,
``-coupling_threshold 0.1``, ``-max_res 50``) changed nothing, and its
older engine versions still read 61.28 pF (+6%). The rules are the same,
so the difference lies in how each extractor applies them. The sign-off's
extraction is the reference.

Timing
======

The worst ``core_clk`` path is the same in both corners of the session,
from ``op_weight[0]`` to ``l1_sum[2]`` of lane 0 of the left engine. Its
data arrive 10.8 ps later with the finish stage's SPEF, and the capturing
clock 1.5 ps earlier. Over the 2,000 worst setup endpoints of ``core_clk`` the
sign-off's SPEF gives a median of 8.4 ps more slack (from -5.3 to
+21.7 ps).

=============================  ============  ========
setup, func, SS (ps)           finish stage  sign-off
=============================  ============  ========
core_clk                       +6.28         +18.51
fab_clk                        +716.05       +718.19
=============================  ============  ========

Fix
===

``make handoff`` now extracts the hand-off's SPEF from the routed DEF with
OpenROAD's extractor, the platform's rules and the via values listed above
(``flow/handoff_spef.tcl``). The stand-alone SDC and the Liberty models are
made from that SPEF. The file equals the sign-off's ``parasitics/SS.spef``
line for line below its header. The sign-off writes the same file at TT and
FF, because the rules hold one model. The finish stage and its SPEF are
unchanged. The hand-off's figures before and after the change (hand-off
SDC evaluation, ``check-handoff-sdc``) are compared with the sign-off's in
the following table.

================================  ==========  ==========  ===========
figure (ps)                       before      after       sign-off
================================  ==========  ==========  ===========
func setup core_clk, SS           +6.3        +18.5       +18.5
func setup core_clk, TT           +127.6      +127.8      +127.8
func setup core_clk, FF           +181.2      +181.0      +181.0
func hold core_clk, SS            +32.7       +32.4       +32.4
func hold core_clk, FF            +9.6        +9.1        +9.1
shift setup path_delay, SS        +741.7      +745.0      +745.0
Liberty minimum period, SS        993.7       981.5       --
================================  ==========  ==========  ===========

``make check-handoff`` passed on the new views (largest difference 0.001 ps
at SS and FF), and both ``-bad`` targets failed as they must. The
netlists, DEF and abstract that it rebuilt are identical to release 1.4's.

Not checked
===========

Only the 1 GHz grade was rebuilt. The 850 MHz grade's figures in the
Integration Specification, section 9, were taken with the finish stage's
SPEF and were not measured again (+33.6 ps against the sign-off's +44.6 ps).
The power reports, ``compare-handoff-lef`` and the MANIFEST were not
rebuilt. The project's own skew and power checks and the path report of
``flow/grade_paths.mk`` still read the finish stage's SPEF.
