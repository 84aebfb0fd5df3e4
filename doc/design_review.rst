===========================
Orpharion-SGA Design Review
===========================

.. sectnum::
   :suffix: .


-----
Scope
-----

The architecture was reviewed in two rounds against the requirements of the
block, the first before any design work. Each review read only the
requirements and the architecture, worked concrete cases through them step
by step and reported only faults that a case could show. The first review made four passes, three
of them each hunting one kind of failure (ordinary operation, limits with
errors and mode changes, and the budgets) and one without a set focus. The
second review worked six further cases through the corrected architecture.
No flow or simulation was run in either review. The fixes are part of the
Orpharion-SGA Block Specification and the Orpharion-SGA Interface
Specification, and no requirement was eased.

The first review recomputed, and found sound, the throughput table and the
66.4 M strip pixels/s figure, the horizontal recurrence and its 2G - 5
neighbour slack, the state RAM capacity (294,912 bits) and access load, the
read-before-write order of the three upward directions, the weight RAM halves
(120 of 128 words), the L outline at 8,000 um2 of cells with the macro rows
inside the arms, the port budgets, the lane stage at 1.176 ns, the gated-flop
share and an idle power estimate of about 6%.

A third review, before the spare build, worked four cases through the Block
Specification's section Spare cells and revision and the sections that it
relies on: an enable fix in a lane of ``u_dir_left``, a fix in the register
bank, a fix on the worst path of the 1 GHz grade, and the revision changes
from 0x01 to 0x02 and from 0x02 to 0x03. No flow or simulation was run. The
review recomputed, and found sound, the group of 17 cells (7.074 um wide,
1.910 um2), every row of the table of group counts, the 120 groups
(2,040 cells, 229.2 um2, 2.27% and 2.25% of the cell areas of the two
grades, 0.48 points of utilization), the shares of the units by largest
remainder, the 18 gates and two groups of the largest share of release 1.3's
patch, the detour of 2.0 ps/um, the counting of spares in the SLVT and
gated-flop shares, and the tie moves of both revision changes. The fixes of
its findings T1 to T11 are changes to the Block Specification.

A fourth review worked five cases through the Block Specification's section
North-west derivative, given only the requirements and that section: the
pins below the notch, the longest score and weight paths from the west pins
to the farthest lane, the corner turn of the previous-line traffic at the
east end, the supply drop of the moved macros and the spares' reach. No flow
or simulation was run by the review. It ran alongside the derivative's first
build, before its release build, and quoted that build's figures from the
section. The review recomputed, and found sound, the outline and band, the
109 west pins at 0.576 um on M4 with 13.5 um to the band, the free notch
edges, the macro table and channels, the 32 mW of macros, the input budgets
ending at the pin flops and the spare count of 120. Its findings D1 to D13
are answered in the section and in Run 13.

A fifth review worked eight cases through the Block Specification's section
Spare cells and revision, whose subsection CONFIG_DONE in metal plans the
metal-only revision 0x02 of release 1.6's three blocks, given only the
requirements and that section: the clock gate enables of the four new
flops, a clear and a set of CONFIG_DONE at one edge, the reset send, the
timing of ``hwdata[4]``, scan shift, the new term of ``irq``, the spare
counts by kind within reach in each block, and the base layers. No flow or
simulation was run by the review. It ran while the revision's development
builds were made and before its release builds, and it read the
section's figures of those builds. The review found sound the enables of
all four flops, the D term of CONFIG_DONE at every combination of clear,
set and state, hold of ``hwdata[4]`` by the section's figures, and the
spare counts by kind within 54 um in every block. Its findings M1 to M12
are answered in the section, the Interface Specification and Run 14.


--------
Findings
--------

The findings are listed in the following table, R1 to R12 from the first
review, S1 to S6 from the second, T1 to T11 from the third, D1 to D13
from the fourth and M1 to M12 from the fifth. The runs
named in the last column are testbench runs unless a sign-off check is
named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 26

   * - no.
     - finding and failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - ``disp_ready`` registered at the pin. Whether a beat was taken at an
       edge is known only after that edge, so the output register repeats or
       skips beats, or must drop valid every other cycle. At half rate a line
       of a pair needs 2,560 cycles against 2,112, which gives 63.8 M strip
       pixels/s, below 66.4.
     - high
     - ``disp_ready`` drives the advance enable of a two-entry output
       register directly, with 0.611 ns left inside the block.
     - Release 1.5 sign-off (a9e0f78), bench: stalls (random ``disp_ready``,
       every beat checked once and in order), workload (rate with
       ``disp_ready`` held at 1)
   * - R2
     - No frame marker on the links. After a core reset alone in mid-frame
       (pair 3, line 400, beat 5 of pixel A37) beat 6 is counted as pair 0,
       line 0, pixel A0, the weights of line 401 as line 0, and every later
       frame stays misaligned.
     - high
     - First-beat flags on all three links. After a core reset each link
       discards beats until a first beat, and a first beat off count sets a
       framing flag and restarts the frame. Frame numbers and in-band D were
       added by S1 and S5.
     - Release 1.5 sign-off (a9e0f78), bench: core_reset (reset in mid-frame,
       then a full frame against the model), framing (first beat off count
       raises the flag, next frame correct)
   * - R3
     - First AHB-Lite access after ``hresetn`` lost. The release passes a
       two-stage synchronizer, so the flops that capture a NONSEQ address
       phase in the first cycle are still in reset, and the transfer ends
       OKAY without effect.
     - high
     - The address-phase capture flops have no reset. A transfer captured
       while the synchronized reset is still asserted is held with
       ``hreadyout`` low and then performed.
     - Release 1.5 sign-off (a9e0f78), bench: fab_reset (write, then read
       back, in the first cycle after the release)
   * - R4
     - Every AHB-Lite port straight to or from a flop cannot implement the
       protocol. ``hreadyout`` for the data phase would be loaded at the
       edge that samples the address phase, so a read returns stale data,
       ERROR cannot start in the first data cycle, and a default low
       ``hreadyout`` puts a wait state on IDLE.
     - medium
     - The address phase is decoded in the same cycle into the registered
       ``hreadyout`` and ``hresp``, with one wait state on reads, none on
       writes and IDLE, and the two-cycle ERROR (1.175 ns left).
     - Release 1.5 sign-off (a9e0f78), bench: regs (back-to-back reads and
       writes, IDLE with ``hsel`` high, wrong ``hsize``, unaligned and
       unmapped addresses)
   * - R5
     - ``cost_ready`` and ``weight_ready`` as plain flops with a synchronous
       reset. When ``rst_n`` falls 0.3 ns after an edge with valid and ready
       high, the source counts a beat at the next edge, and the same edge
       clears the logic that should take it. ``hreadyout`` behaves alike
       under ``hresetn``.
     - medium
     - The asynchronous gating first chosen was replaced by the fix of S2.
       The link flops are cleared by the synchronized reset one cycle before
       the logic behind them, so no beat is taken that the logic discards.
     - Release 1.5 sign-off (a9e0f78), bench: core_reset (reset asserted at
       several phases in mid-traffic, no handshake completes while the logic
       is in reset), fab_reset
   * - R6
     - One D register copied at frame start mishandles the tail of the
       previous frame. With D going from 64 to 32 and no gap, groups 8 to 10
       of the last pixel are still in the lanes when the new frame's first
       pixel issues, so 4 beats are packed instead of 8. From 32 to 64 the
       merge waits for groups that never come.
     - medium
     - Every issued pixel carries its tag (strip, index, line, D, frame,
       first and last group) to ``u_merge``.
     - Release 1.5 sign-off (a9e0f78), bench: dchange (frames switching D from
       64 to 32 and back without a gap, against the model)
   * - R7
     - Upward prefetch one pixel ahead is late at D = 32. At G = 5, with RAM
       data registered at both ends, w4 M is registered at T + 2 against
       T + 1 needed, so the lanes add a stale maximum. One more stage makes 6
       lanes late too.
     - medium
     - The read lead is counted back from the consumer's first group T, so
       that M is final when the w4 M term is formed at T and registered by
       T + 1. The previous-line pixel is read in the window of the
       predecessor's issue, with the first read at T - 5 at G = 5 and no
       cycle to spare there (Block Specification, section 10).
     - Release 1.5 sign-off (a9e0f78), bench: nearfield (three upward
       directions at D = 32 against the model, and an assertion that M is
       valid when first used)
   * - R8
     - Engines reach ``u_merge`` in different cycles. With a broadcast
       register every 100 um, the left engine has about one stage and the
       upper-left none, so group k of one engine meets group k - 1 of
       another.
     - medium
     - One latency from issue to ``u_merge`` for every engine, with the
       broadcast stages counted and padded. The stage counts are in the
       block specification.
     - Release 1.5 sign-off (a9e0f78), bench: workload (every disparity of
       every output pixel checked, so one stage off fails it)
   * - R9
     - Sixteen strips of 96 stepped by 80 span 1,296 columns. With strip s
       starting at column 80s, frame columns 0 to 15 are never output and
       strip 15 runs 16 columns past the frame.
     - medium
     - Strip s covers columns 80s - 16 to 80s + 79, and the output covers
       columns 0 to 1279 exactly.
     - Release 1.5 CI (clean clone of 1c35b3a), model tests of the column map
       for 1, 2 and 8 pairs; Release 1.5 sign-off (a9e0f78), bench: columns
       (two pairs, output columns checked)
   * - R10
     - One M and w4 M register per engine is overwritten by the other strip.
       At G = 11, seven of the eleven groups of A(x + 1) would add the
       maximum of B(x). The product also needs the w4 of A(x + 1) before that
       pixel issues.
     - medium
     - M is kept for each strip. The w4 M term is formed in the first L0
       cycle of the next pixel from that pixel's own w4, so no early w4 is
       needed, and one term register per engine serves both strips. This
       replaces the early delivery of w4 first proposed.
     - Release 1.5 sign-off (a9e0f78), bench: workload (different weights in
       the two strips, against the model)
   * - R11
     - SRAM input hold at the fast corner. The macros need 50 ps of hold and
       a flop next to their pins gives about 33 ps, so about 3,000 hold
       buffers would be needed in channels that already carry up to 790 pin
       nets.
     - medium
     - The SRAMs are clocked from a tap of their own about 40 ps early, and
       the weight RAM's channel is 16 um wide.
     - Run 01, Fix (SRAM taps 38 to 42 ps ahead of the registers at the fast
       corner), and the hold buffers counted in Run 07 and Run 09; release 1.5
       sign-off (a9e0f78), hold +10.9 ps (850 MHz) and +12.3 ps (1 GHz) at FF
   * - R12
     - The throughput limit of 66.4 passes a design that loses one cycle per
       pixel at 6 lanes (70.8), while a 5-lane build (65.4) fails it.
     - medium
     - The limit stays at 66.4, the rate that 60 frames/s needs, and a
       5-lane build would be listed as a miss. The testbench also checks
       that each pixel issues G cycles after the last in steady state.
     - Release 1.5 sign-off (a9e0f78), bench: workload and nearfield (issue-
       interval assertion)
   * - S1
     - A core reset in the last line of frame N, after the first line of
       frame N + 1's weights was taken. The weight link resumes at the first
       beat of N + 2 and the score link at N + 1, so first-beat flags alone
       pair the scores of N + 1 with the weights of N + 2.
     - high
     - Two-bit frame numbers on the first beat of each input link and on
       every output beat. The scores of frame F pair only with the weights
       of frame F. Here delta = 1, so score frame N + 1 is dropped and
       N + 2 pairs.
     - Release 1.5 sign-off (a9e0f78), bench: core_reset (reset in a frame's
       last line), framing (pairing by number, FRAME_DROPPED)
   * - S2
     - Ready and valid gated asynchronously by the reset. The outputs can
       change at any point of the cycle, inside the neighbour's setup window,
       so some of its flops see a beat taken and others not.
     - high
     - Both resets are synchronized for assertion as well as release. The
       port stage clears ``cost_ready``, ``weight_ready`` and ``disp_valid``
       (and returns ``hreadyout``, ``hresp`` and ``hrdata`` to their idle
       values) at the third clock edge, one edge before the logic stage
       resets the logic behind them. No output is gated asynchronously.
     - Release 1.5 sign-off (a9e0f78), bench: core_reset and fab_reset (reset
       at several phases, no transfer while the logic is in reset)
   * - S3
     - The off-frame columns of strip 0. Its warm-up indexes 0 to 15 lie at
       frame columns -16 to -1 and hold whatever the source sends, and the
       left and upper-left recurrences carry them into column 0 and beyond.
     - medium
     - Boundary rule at frame column 0. For left and upper-left the previous
       pixel is missing at index 16 of strip 0, so the warm-up columns of
       strip 0 never reach an output.
     - Release 1.5 sign-off (a9e0f78), bench: columns and cases (strip 0 with
       random warm-up scores, against the model)
   * - S4
     - Configurations left unequal by a reset of one domain. After a core
       reset alone the core's copy is lost while the registers keep their
       values, and after a fabric reset alone the registers read their reset
       values while the core runs the old ones.
     - medium
     - The register bank resends the configuration whenever the core reports
       that it holds none, and once after a fabric reset. The input links
       stay not ready until the core holds a configuration.
     - Release 1.5 sign-off (a9e0f78), bench: core_reset (links not ready
       until the resend, then a frame correct), fab_reset (reset configuration
       reaches the core and applies from the next frame)
   * - S5
     - Score source and block using different D for one frame. D written as
       a register to both blocks can reach them on either side of a frame
       start.
     - medium
     - D is carried in band, ``cost_near`` on the first score beat, and
       travels with every pixel to ``disp_near``.
     - Release 1.5 sign-off (a9e0f78), bench: dchange
   * - S6
     - A read right after a write returns the old value. ``hwdata`` is
       captured in a flop at the end of the write's data phase and written
       into the register a cycle later, so a read whose address phase is the
       write's data phase would load ``hrdata`` before the write lands.
     - medium
     - A read back to back after a write gets a second wait state, so it
       returns the value after the write.
     - Release 1.5 sign-off (a9e0f78), bench: regs (write then read of the
       same register back to back)
   * - T1
     - The reach counts the wire alone. An enable fix in a lane of
       ``u_dir_left`` adds one NAND2 to the enable of the lane stage's fine
       gate. At 20 um the detour takes 40 ps of the worst path of the
       850 MHz grade (+44.6 ps), which leaves 4.6 ps for the NAND2 itself.
       The distance is not defined either. A straight-line 20 um can be
       28 um of wire (57 ps), and a fix that spans two groups also routes
       between them, up to 40 um more.
     - medium
     - The reach is a Manhattan distance from the fix site. A spare can
       serve a path when the path's setup slack covers 2.0 ps/um of added
       wire plus the delay of the added cells, taken from the timing of the
       changed design. The 20 um reach stays as the basis of the coverage
       table.
     - not run, because no change that uses a spare has been built (Run 12,
       What was not run)
   * - T2
     - A spare flop put to use is clocked from the nearest leaf net of its
       domain. In a lane, or among the register words of ``u_regs``, that
       leaf lies below a fine gate whose enable belongs to other registers.
       The new register then loads only when that gate opens, and a
       synchronous reset at its D is lost where that enable lacks the reset
       stage (Block Specification, section Resets).
     - medium
     - The flop is clocked from a leaf below the gate of the registers it
       works with, whose enable covers every edge at which it loads or
       resets, and that leaf is timed again.
     - not run, because no fix that uses a spare flop has been built (Run 12,
       What was not run)
   * - T3
     - Section Scan says that only the four reset synchronizer flops are not
       scanned. The 120 spare flops stay outside the chains, and so does a
       spare flop after a fix puts it to use.
     - low
     - Only the four reset synchronizer flops and the spare flops, used or
       not, are not scanned.
     - Release 1.5 CI (clean clone of 1c35b3a), floorplan check of the placed
       spare build: every scan flop but the 120 spare flops is on a chain, and
       the four synchronizer flops are the only plain flops. A spare flop put
       to use was not built.
   * - T4
     - The stand-in rule is wrong for the AOI cells. With one input of each
       pair on the tie-low, the AOI21 becomes an inverter of its B input and
       the AOI22 a constant 1. Only the OAI21 and OAI22 give a NAND2 that
       way, so an enable fix that takes the AOI21 as its NAND2 by this rule
       gets the wrong function.
     - low
     - The AOI21 acts as a NAND2 with B on the tie-low, the AOI22 with one
       input of one pair on it, and the OAI21 and OAI22 with one input of
       each pair on it. A group still holds six NAND2 functions.
     - not run, because the metal-only path maps a gate only onto a spare of
       its own kind and uses no stand-in
   * - T5
     - Nothing shows that a change is metal-only. The base layers are not
       named and no check compares them with the released layout. The ECO
       path of section ECO and start places each patch cell in a free site,
       which changes the base layers, and its frozen table keeps the clock
       tree, which a used spare flop changes by one sink.
     - medium
     - The base layers are every layer below V1, because every standard-cell
       pin is on M1 and the router's wires start on M2. A metal-only change passes
       when its netlist equals the new RTL at every endpoint, its DEF holds
       the released components with the same name, master, site and
       orientation, and its base layers equal the released ones. A new sink
       on a clock leaf net is allowed. A change made on the path of section
       ECO and start needs new base layers.
     - Run 12, Metal-only qualification: the sign-off's frozen check compared
       the base layers, placement, ports, pins, pin order and outline of the
       revision change with the base's DEF and passed (6 of 6 items). Its
       failure on a layout with one added cell was not run, because the frozen
       check is the sign-off command's own.
   * - T6
     - The longer reach accepted in ``u_regs`` has no value. Its 2 groups
       serve 766 cells spread over the south-west corner, and one clustering
       leaves 601 of them without two groups within 20 um. A register bank
       fix thus has no limit, and its paths that cross to the core are
       bounded by one core period (1.000 ns at 1 GHz), not by 2.5 ns.
     - low
     - The rule of T1 applies in ``u_regs``, with the slack of the path in
       its own constraint. That is the fabric period inside the fabric
       domain and one core period of the grade for a crossing.
     - not run, because no fix in the register bank has been built
   * - T7
     - A fix that adds a signal from the register bank to the core has no
       crossing rule. A synchronizer built from spare flops would have its
       two stages a group apart, against the rule that the first stage is
       kept next to the second (section Scan). The bound of one core period
       and the hold exclusion cover a crossing through ``spare_`` cells only
       if they are set between the clocks and not on named cells, which the
       specification does not state.
     - low
     - A signal that a fix adds between the domains joins the qualified data
       bus of the configuration or status handshake. A fix that needs a new
       synchronizer needs new base layers. The crossing bound and the hold
       exclusion are set between the two clocks.
     - not run, because no fix that adds a crossing has been built
   * - T8
     - A fix on the worst path of the 1 GHz grade (+18.5 ps) may use spares
       within 9 um, and less once the added cell is counted (T1). At
       120 groups a group stands for about 270 um2 of the L outside the
       macros, so groups lie about 16 um apart and a circle of 9 um holds
       less than one on average. The coverage table gives no figure at
       9 um, and the section does not say what a fix does with no spare in
       reach. A failing path is answered soundly, because a larger drive, an
       SLVT cell and a resized cell need new base layers.
     - medium
     - The 1 GHz column also gives the share of cells with two groups within
       9 um. A fix on a path whose slack does not cover its detour and cells
       needs new base layers in that grade. Spares do not repair a setup
       failure, because the mix holds no larger drive and an LVT spare of
       the same drive gains 1.3 ps/fF of load, which the detour takes back
       within a few microns.
     - Spare coverage of the builds of commit 52664f1, whose final DEFs equal
       release 1.5's (``make spare-coverage``): 92.8% (850 MHz) and 93.4% (1
       GHz) of the unit cells have two groups within 20 um, and 20.8% and
       20.3% within 9 um (Block Specification, section Spare cells and
       revision). The count of 1 GHz endpoints with less than 40 ps of slack
       was not run, because no timing session was made for it.
   * - T9
     - Only the tie cells of ``u_regs.u_revision`` are dont_touch in
       synthesis. A kept tie cell still drives a known constant, so
       synthesis can fold the value into the ID read logic and leave the
       cell without loads. The bit then has no loads to move and a metal
       change cannot alter it, while the ID still reads 0x53474101.
     - medium
     - The wrapper's hierarchy and output nets are kept in synthesis as
       well, so that no constant crosses it. A check of the synthesized and
       final netlists finds for each bit exactly one cell with loads, the
       cell of the bit's value.
     - Run 12, Metal-only qualification: the loads of bits 0 and 1 were found
       on the tie cells of their values and moved by three pins, after which
       the netlist equalled the 0x02 RTL at all 33,358 endpoints, so neither
       bit was folded. Global placement of every build stops unless exactly
       eight revision tie cells are without loads. The netlist check on a
       folded bit was not run.
   * - T10
     - The change from 0x01 to 0x02 moves the loads of bits 0 and 1, and the
       change to 0x03 moves bit 0 back to ``g_bit[0].u_high``. Nothing else
       is said to follow. The RTL still gives 0x01, so the equivalence
       check of the changed netlist fails on the ID read data. The testbench
       expects 01 unless given ``+revision``, and ID is given as 0x53474101
       with the register map as reference.
     - medium
     - The RTL revision follows every metal change of the bits, and such an
       RTL change is allowed under the freeze. Equivalence is checked
       against RTL of the same revision, the testbench and gate-level runs
       of the changed block take the new ``+revision``, and the Interface
       Specification gives ID as 0x534741 followed by the revision.
     - Run 12, Metal-only qualification: equivalence and the RTL checks ran
       against the RTL patched to 0x02, and every bench run took
       ``+revision=02`` (bench 16 of 16). Its first whole run failed the power
       and drop checks, whose workload run lacked the plusarg.
   * - T11
     - Two counts do not add up. At 1.910 um2 a group, 1% of the 1 GHz cell
       area (10,168.3 um2) needs 54 groups, so the range of 53 to 158 holds
       for the 850 MHz grade only (54 to 159 at 1 GHz). The list of release
       1.3's patch (six NAND2 gates, an AO33, an AO32, an OA21 and four
       inverters) adds to 13 cells, against the 12 cells that the release
       1.5 change counts.
     - low
     - The range is given for both grades (54 to 158). The patch list is
       checked against Run 10 and its total stated. With 12 cells the
       largest share still needs two groups and an enable fix one NAND2.
     - not run, a count recomputed from the section's figures and Run 10's
       patch list
   * - D1
     - The weights class gains 626 ps in the derivative (216.6 to
       842.5 ps), while the only shorter path, the broadcast, is 59.5 um
       shorter and worth at most 119 ps. Either the broadcast endpoints left
       the class or they are unconstrained.
     - high
     - The classes sort each endpoint by its own worst path. In the
       derivative the worst path into the lanes' ``max_sum`` registers starts
       in the controller, so those endpoints left the weights class. The
       section now gives the worst path of each route from its start
       registers to its end registers (``make route-paths``): the broadcast
       reads +220.0 ps in the north-east outline and +260.2 ps in the
       derivative. No endpoint is unconstrained.
     - Run 13: route-paths on both outlines, and the sign-off's constrained
       check (19 of 19)
   * - D2
     - The corner turn is not counted. UP2's channel opens only into the
       14.256 um band above the UR group, which holds about 360 usable
       horizontal tracks against some 266 nets of UP2, 530 with UP1 and
       about 1,050 with the UR channel under it.
     - high
     - The section gives the route over the UR RAMs on M5 to M7 and the
       global router's result. The derivative's global route ended with 3
       overflowing M6 edges (1 in the north-east outline), over UR0 and UR1
       near their south edge and none in the band, and the detailed route
       with no violation.
     - Run 13: global route (overflow by layer, tightest area at UR0's
       south-west corner at 91%), detailed route (0 violations), sign-off
       routing and DRC checks
   * - D3
     - The supply drop of the moved macros is not given. 15 of the 32 mW
       stand in the easternmost 63 um, the weight RAM is boxed in by the
       notch, and the feed points depend on the bump map's phase.
     - medium
     - The section gives the drop per rail and where it peaks. The map is
       the block's own assumption, with the same pitch and offset as the
       north-east outline's; a parent map at another phase has not been
       analysed and is listed as open.
     - Run 13: sign-off IR check, VDD 1.01% at UP1, VSS 1.08% at the north
       row's clock buffer beside the weight RAM
   * - D4
     - The clock insertion delay rises from 375 to 405 ps, which leaves the
       outputs 30 ps less, and the same pin map holds for positions only:
       the timing views differ.
     - medium
     - The section states that the parent must use the derivative's own
       Liberty models and stand-alone SDC, which carry its latency. The
       port paths keep their budgets in both modes and corners.
     - Run 13: sign-off slack check (36 of 36), hand-off SDC check against
       the derivative's views
   * - D5
     - First-build figures are quoted as facts without their stage,
       parasitics or timing models, before the derivative is signed off.
     - medium
     - The section names the run and extraction of every figure, and the
       signed-off figures stand in Run 13 and the README.
     - Run 13
   * - D6
     - Lanes lose 36 ps and the recurrence 88 ps without a reason, and the
       distance table has no recurrence path.
     - medium
     - Both are paths inside one engine, whose length does not depend on
       the outline. The worst lane path has seven full adders in both
       outlines and is slower by its cells' placement and load and by the
       longer tree's OCV (6 ps more between launch and capture). The
       recurrence keeps +99.8 ps; the repair aims at zero slack and leaves
       such paths as placed.
     - Run 13: grade-paths worst paths of both outlines
   * - D7
     - The spares' reach and coverage are not stated for the derivative,
       and 44.5 ps of lane slack allows a spare about 11 um away.
     - medium
     - The section gives the coverage of the derivative's placed groups at
       9 and 20 um and states that a fix of the derivative is made and
       signed off on its own block with ``OUTLINE=nw``. The metal-only path
       has not been qualified on the derivative.
     - Run 13: ``make spare-coverage OUTLINE=nw`` (91.1% at 20 um, 21.2% at
       9 um); metal-only qualification of the derivative not run
   * - D8
     - Both outlines read 0x53474101, so register reads cannot tell them
       apart, and a metal change of one outline leaves two layouts with one
       revision.
     - medium
     - Kept, because both outlines have the same RTL and function. The
       outline is known from the chip that holds the block, and scan
       patterns are generated from each outline's own netlist. A metal
       change of the revision bits changes the RTL revision (T10) and so
       applies to both outlines.
     - not run, a rule of the specification
   * - D9
     - The requirements describe one outline. The port budgets and limits
       of the derivative are carried over unconfirmed, and CI does not
       cover it.
     - medium
     - The derivative is signed off against the unchanged limits, whose
       port budgets are the block's own. CI now builds the derivative
       through global placement and runs its floorplan check and the
       check's failure on a damaged copy.
     - Run 13: CI target ci-outline-nw; the sign-off's lock check
   * - D10
     - The 509 ps of an unbuffered 254.6 um M2 wire is no legal state; its
       slew would break the limit, and placement's repair buffers it.
     - low
     - The remark is replaced by the measured slack of each route.
     - Run 13: route-paths, sign-off electrical check (13 of 13)
   * - D11
     - 1,857 sites is wrong, since 101.358 / 0.054 = 1,877.
     - low
     - Both counts hold: 1,877 sites from the die's edge and 1,857 from the
       core's, which is inset by 20 sites. The section gives both.
     - not run, recomputed
   * - D12
     - The pin span counts 108 pitches plus two gaps for 109 pins, and the
       top pin lies at 78.82 um, not 78.83 um.
     - low
     - Between groups the step is a pitch plus a gap, so the span is
       108 x 0.576 + 2 x 2.304 = 66.816 um, and the last pin snaps to the M4
       track at 78.828 um. The section states the steps and that ``clk``
       is the first pin.
     - Run 13: the pin script's report (78.828 um, 13.512 um below the
       band)
   * - D13
     - Rows in the band below the notch start at the notch's edge, so cells
       can stand in the 2.70 um square at the notch's inner corner.
     - low
     - The square keeps its rows in both outlines. The band keeps cells
       off the routing cells that a notch edge cuts, and the square touches
       the notch at a corner only.
     - Run 13: floorplan check of the derivative (15 of 15)
   * - M1
     - A core reset alone during a send is not worked through. If it ends
       the handshake so that CONFIG_BUSY falls, CONFIG_DONE sets and ``irq``
       rises for a configuration that the core then drops.
     - medium
     - The Interface Specification states that every fall of CONFIG_BUSY
       sets CONFIG_DONE, and that a core reset that reaches the fabric after
       the send has completed gives two falls and two sets, the
       configuration being in the core after the last. The bench found this
       case before the review and the specification was corrected to it.
     - core_reset: resets 1, 4 and 7 edges into a send (one set) and 8 and 9
       edges (two sets)
   * - M2
     - After a one-edge fabric reset the edge detector holds its old value
       (unknown at power-up) until the first edge after the reset, so "it
       reads 1 by the time the reset ends" is false, and the set after the
       reset send is stated nowhere for the testbench.
     - medium
     - The argument is restated: CONFIG_BUSY is 1 at the first edge after
       any reset, so the detector sets nothing then, and the status bit is
       0 from its reset term. The Interface Specification states that the
       fall after every reset send sets CONFIG_DONE.
     - fab_reset (reads after the release and after the send, ``irq`` 0
       from E4); own check of unknown control outputs after reset on each
       revised netlist
   * - M3
     - The section puts the ``hwdata`` pins on the west edge, while the
       requirements put AHB-Lite on the south edge.
     - medium
     - The section was wrong; the pins are on the south edge, as the
       floorplan check requires. The route of ``hwdata[4]`` is now given
       from each base's DEF.
     - Run 14: distances from the revised DEFs; floorplan check in CI
   * - M4
     - The budget of ``hwdata[4]`` leaves out the setup uncertainty, takes
       2.0 ps/um for one net, and bounds the flop by the whole reach.
     - low
     - The section gives the measured slack of the path at each corner
       instead of the estimate.
     - Run 14: metal-paths and the sign-off's slack check of each block
   * - M5
     - The reach of 100 um rests on a slack that no changed endpoint was
       shown to have, and a chain of groups can span twice the reach.
     - medium
     - The slack of every new cell's path and of the changed endpoints is
       measured at every corner in each block. The groups used lie within
       54 um of the site, and no path was placed by the reach alone.
     - Run 14: metal-paths at SS, TT and FF; sign-off slack check
   * - M6
     - In shift mode the four spare flops capture through their D terms, so
       ``hwdata[4]`` to ``wdata_low_q[4]`` becomes a live path in that mode,
       and may be unconstrained or miss hold.
     - medium
     - The shift constraints already give the AHB-Lite inputs their delay,
       and the path is timed in both modes. The first development build
       missed hold on it by 27 ps in both modes, because the base left
       ``hwdata[4]`` unread and unbuffered, so the revision now brings the
       port through a chain of four spares (buffer, two inverters, buffer).
     - Run 14: sign-off slack check, hold in both modes at every corner;
       constrained check
   * - M7
     - The test loses more than the new flops' D logic. With pair 4 unknown
       after a load, patterns that expect ``irq`` or ``hrdata_q[4]`` from the
       base's cones see X, so faults in those cones go undetected.
     - medium
     - Listed as open. The project generates no test patterns, so the loss
       is stated in the section and no pattern set was regenerated. A test
       program must treat pair 4 as unknown or clear both flops first.
     - not run, listed open in Run 14
   * - M8
     - The NOR2 count need not bind: with the group's TIEHI, an AOI22, AOI21,
       OAI21 or OAI22 can act as a NOR2, so four groups would hold the
       patch.
     - low
     - Not taken. The mapping uses each spare for its own function, and the
       five or six groups that it takes lie within 54 um. The substitution is
       listed as a possible gain.
     - Run 14: spares used per block
   * - M9
     - The spare flops keep their spare names in the DEF, so the proofs must
       pair four flops with RTL registers of other names, and the plan gives
       no map.
     - medium
     - The names stay. The sign-off's equivalence and RTL checks and the
       project's proof pair the registers without a map.
     - Run 14: sign-off equiv and rtl, metal-equivalence, each block
   * - M10
     - Connecting an open spare output adds a V1 and may add M1 patches, so
       the base layers can differ.
     - medium
     - The sign-off's frozen check compares the base layers of each revised
       block with its base's DEF.
     - Run 14: sign-off frozen check (base_layers) of each block
   * - M11
     - The section still says that the spare flops have no clock, while four
       of them are clocked after the revision.
     - low
     - The section counts the four used flops as clocked flops, two gated and
       two ungated, in the gated share.
     - Run 14: own gated-flop check of each block
   * - M12
     - Bits 7:4 are said to count base-layer builds, but releases 1.0 to 1.6,
       among them release 1.3 with new base layers, all read 0x01.
     - low
     - Bits 7:4 now number the base-layer revisions since the tie-cell
       revision field of release 1.5.
     - not run, wording
