=================================
Orpharion-SGA Block Specification
=================================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:


------
Design
------

Orpharion-SGA is the semi-global cost aggregation block of the stereo depth
SoC. It receives 8-bit matching scores for 64 disparities per pixel from the
matching-cost block and, for every pixel and direction, five guidance weights
from the guidance network. It aggregates the scores along four causal
directions (left, upper-left, up and upper-right) and sends the maximum over
the directions to the disparity-regression block. The block is sized for one
1280 x 720 camera pair at 60 frames/s. A near-field setting aggregates 32
disparities instead of 64.

The block is hardened in ASAP7 as one flat block (``orpharion_sga``) at
850 MHz, with about 50,000 placed cells and ten SRAM macros, inside an
L-shaped outline. A 1 GHz speed grade is built from the same RTL and flow
(see Speed grades). Its ports, link protocols and registers are given in the
Orpharion-SGA Interface Specification.

A frame is processed in vertical strips of 96 columns stepped by 80, two
strips at a time and interleaved by pixel. The first 16 columns of a strip
let the recurrences settle and the last 80 are output. Each direction engine
has ``LANES`` lanes (6 by default, 5 to 7 legal), and every lane updates one
disparity per cycle. A strip pixel therefore takes G cycles, where

.. math::

   G = \left\lceil D / \mathrm{LANES} \right\rceil

and D is 64, or 32 in the near-field setting. Group g of a pixel covers the
disparities g LANES to g LANES + LANES - 1, and lanes beyond D - 1 are idle.


----------
Throughput
----------

With the output link ready and both input links keeping up, strip pixels
issue every G cycles without a gap, within a line, across the lines and pairs
of a frame and across frames whose weights are ready. The rate at 850 MHz is
850/G M strip pixels/s. A 1280 x 720 frame holds 1280 x 720 x 96/80 =
1,105,920 strip pixels, so 60 frames/s needs

.. math::

   1280 \times 720 \times 60 \times 96/80 = 66.4 \times 10^6
   \text{ strip pixels/s.}

The rate for each legal lane count is given in the following table.

=====  =========  ===========  ==========  =========  ===========  ==========
LANES  G (D=64)   M pixels/s   frames/s    G (D=32)   M pixels/s   frames/s
=====  =========  ===========  ==========  =========  ===========  ==========
5      13         65.4         59.1        7          121.4        109.8
6      11         77.3         69.9        6          141.7        128.1
7      10         85.0         76.9        5          170.0        153.7
=====  =========  ===========  ==========  =========  ===========  ==========

The default build (6 lanes) exceeds the 66.4 M pixels/s limit by 16%. A
5-lane build is legal but misses the limit by 1.5% and would be recorded as a
miss. The tightest setting for the pipeline is G = 5 (D = 32 with 7 lanes).
The 1 GHz grade raises every rate by 1000/850, to 90.9 M strip pixels/s at
6 lanes (see Speed grades).

Per strip pixel the score link carries D/8 beats, the weight link 5 beats and
the output link D/8 beats for 160 of every 192 pixels. At D = 64 and G = 11
the links are busy 73%, 45% and 61% of the cycles. At G = 5 the weight link
needs every cycle, so at that setting any pause of the weight source costs
throughput.

In near field a pixel that finds the engines idle waits for the next
strip pixel, for at most 24 cycles (``PAIR_WAIT``), and the two then issue
back to back. With the score link keeping up the next pixel is always
there, so the interval and the rate above are unchanged. At 60 frames/s and
850 MHz a pixel arrives every 12.8 cycles, and the engines' unit gates close
between the pairs (see Clock gating and power). The last pixel of a frame
waits as well, and issues with the next frame's first pixel if that one
arrives in time, else alone. The latency of each case is given in the
Orpharion-SGA Interface Specification, section 3.1.

In steady state the first output beats of consecutive output pixels are
exactly G cycles apart inside each run of 160 output pixels of a line (with
``disp_ready`` held at 1 and the inputs never starving). Across a line, pair
or frame boundary they are 33G apart, because the 32 warm-up pixels between
them issue at the same interval. The testbench checks this interval as well
as the average rate, and its workload run measures 77.3 strip pixels/us at
6 lanes and 1.176 ns in RTL simulation.


---------------
Frame and strip
---------------

The frame size is configured as PAIRS strip pairs (1 to 8) and LINES lines
(1 to 1024). The frame is 160 PAIRS columns wide, and the camera setting is
PAIRS = 8 and LINES = 720, which are the reset values. A frame holds
2 PAIRS strips, and strip s covers the frame columns 80s - 16 to 80s + 79.
Index i of strip s (0 to 95) is frame column

.. math::

   x = 80 s - 16 + i

The strip column map for the first, second and last strip of the camera
frame is given in the following table.

=====  ================  ==================  =====================
strip  warm-up, i 0-15   output, i 16-95     source of warm-up
=====  ================  ==================  =====================
0      -16 to -1         0 to 79             off the frame
1      64 to 79          80 to 159           strip 0 output
15     1184 to 1199      1200 to 1279        strip 14 output
=====  ================  ==================  =====================

The output columns 80s to 80s + 79 of all strips cover frame columns 0 to
160 PAIRS - 1 exactly once. The warm-up columns of strip 0 lie left of the
frame and hold whatever scores the source sends there. The boundary rule at
frame column 0 (section 5) keeps them out of every output.

Strip pixels are processed in the following order, where strips A = 2p and
B = 2p + 1 form pair p.

.. code-block:: text

   for p in 0 .. PAIRS-1
     for y in 0 .. LINES-1
       for i in 0 .. 95
         pixel (A, y, i)
         pixel (B, y, i)

Only the previous line of the current pair is held, which fixes the pair
order. A line of a pair is 192 strip pixels, or 192 G cycles.


----------
Arithmetic
----------

For direction r, pixel p, disparity d (0 to D - 1) and the previous pixel q
along r, the aggregated score is

.. math::

   S = T(C(p,d), w_0) + T(A_r(q,d-1), w_1) + T(A_r(q,d), w_2)
       + T(A_r(q,d+1), w_3) + T(M_r(q), w_4)

.. math::

   A_r(p,d) = \min\left(255, \left\lfloor (S + 8) / 16 \right\rfloor\right)

where C is the score, w0 to w4 are the five weights of pixel p and direction r
(unsigned Q0.8, value/256), and M_r(q) is the maximum of A_r(q, d) over
d = 0 to D - 1. The output is

.. math::

   O(p,d) = \max_r A_r(p,d)

T is the 8 x 8 truncated product of a score s and a weight W, in units of
2^-4. With s_i and W_j the bits of the operands,

.. math::

   T(s, W) = \sum_{i+j \ge 4} s_i W_j \, 2^{\,i+j-4}
           + \sum_{i+j = 3} s_i W_j

The first sum keeps the partial-product columns of weight 2^-4 and up
(columns 4 to 15 of the integer product s W). The second adds the four
partial products of the 2^-5 column into the 2^-4 column. This is the
variable correction described in "Truncated multipliers in DCT and IDCT
accelerators", section 2.4. It keeps a product with a zero operand at zero,
which the boundary rules rely on.

The five products are added exactly. Adding 8 and shifting by four bits
rounds half up, and the result saturates at 255. T is at most 4,065
(at s = W = 255, against 4,064.06 for the exact product) and fits 12 bits. S
fits 15 bits. Against the exact product s W/16, T errs by -0.5625 to +1.0625
units. With the weights inside their rule (w0 + ... + w4 at most 256) S is at
most 4,084, which rounds to 255, so the saturation acts only when a source
breaks that rule. The block does not check the rule.


--------------
Boundary rules
--------------

A missing operand is 0, so its product is 0. Three rules apply.

1. Missing previous pixel. Every A_r(q, .) term and M_r(q) are 0 when q does
   not exist. For left and upper-left, q is missing at index 0 of every strip
   and at index 16 of strip 0 (frame column 0). For upper-right it is missing
   at index 95. For upper-left, up and upper-right it is missing on line 0 of
   each pair. The warm-up columns of strip 0 are therefore never used by an
   output.

2. Missing neighbour disparity. A_r(q, d-1) is 0 at d = 0 and A_r(q, d+1) is
   0 at d = D - 1.

3. D = 32. The disparities 32 to 63 are neither read, written nor output, and
   M_r(q) is taken over 0 to 31 only.

The previous pixel q of (y, i) is (y, i - 1) for left, (y - 1, i - 1) for
upper-left, (y - 1, i) for up and (y - 1, i + 1) for upper-right, always in
the same strip.


-----
Units
-----

The block contains the units in the following table. Every unit is one
module, and the instance names are those that the floorplan scripts query.

================================  ===============  ==========================================
unit                              instance         contents
================================  ===============  ==========================================
strip sequencer                   u_seq            score buffer (two pixels), frame, pair,
                                                   line and index counters, pairing, issue,
                                                   output credit
weight-row writer                 u_wrow           weight buffer, word assembly, weight RAM,
                                                   per-pixel weights
left engine                       u_dir_left       lanes, pixel store in flops, M per strip,
                                                   w4 M term
upper-left engine                 u_dir_upleft     lanes, lane store, M per strip, w4 M term
up engine                         u_dir_up         lanes, lane store, M per strip, w4 M term
upper-right engine                u_dir_upright    lanes, lane store, M per strip, w4 M term
previous-line state controller    u_state          nine state RAMs, reads ahead, maximum of
                                                   the previous-line pixel, write buffers
direction merge and output        u_merge          maximum over directions, beat packing,
                                                   output FIFO, output register
registers                         u_regs           AHB-Lite slave, register bank, crossings
================================  ===============  ==========================================

The RAM wrappers are ``u_wrow/u_ram`` (fakeram7_256x256) and
``u_state/u_ram_ul0`` to ``u_ram_ul2``, ``u_ram_up0`` to ``u_ram_up2`` and
``u_ram_ur0`` to ``u_ram_ur2`` (fakeram_256x128). The reset synchronizers are
``u_rst_core`` and ``u_rst_fab`` at the top level.

Every issued pixel carries a tag (strip, index, line, D, frame number, first
and last group) through the engines, ``u_state`` and ``u_merge``, so a frame
with another D can follow the previous one without a gap. A score frame ends
after the number of beats given by the geometry of the weight frame that it
pairs with.


-------------
Lane pipeline
-------------

A pixel issues from ``u_seq`` one group per cycle. Let S be the cycle in
which the sequencer's group register holds group 0 of a pixel, and
T = S + 3 the cycle in which that group is in the lane L0 registers. Every
lane has the four stages in the following table.

=====  =====  ==================================================================
stage  cycle  function
=====  =====  ==================================================================
L0     T      operands: C, the three previous scores, the lane's copy of w0-w3
L1     T+1    four truncated products, compressed to carry-save form
L2     T+2    sum with the shared w4 M term, resolved
L3     T+3    rounded, saturated and registered result
=====  =====  ==================================================================

Each lane copies w0 to w3 with the first group of a pixel, so the fanout of a
weight bit stays inside one lane. The shared term T(M(q), w4) + 8, which also
carries the rounding constant, is formed once per pixel in the L0 cycle of
the first group, from the strip's M register and the pixel's own w4. It is
registered at T + 1 in carry-save form (two 15-bit vectors) and added on the
L1 to L2 step of every group of the pixel. A missing q gives the term 8.

A lane without a disparity in a cycle (lanes beyond D - 1, and idle cycles)
has its L0 to L3 clock gates closed, so the operands of its multipliers hold
and no gate is needed in front of them.

Horizontal recurrence
~~~~~~~~~~~~~~~~~~~~~

The left engine closes a loop from one pixel to the next pixel of the same
strip. Let c be the cycle in which the last group of pixel x of strip A is in
L0. The other strip's pixel takes the next G cycles, so the first group of
pixel x + 1 of strip A is in L0 at c + G + 1 at the earliest and needs M(x)
there. The loop at G = 5, the tightest setting, is worked in the following
table.

=========  ======================================================================
cycle      event
=========  ======================================================================
c          last group of A(x) in L0
c+3        its results in L3
c+4        group maximum over the active lanes registered
c+5        M(x) final in the M register of strip A
c+6        first group of A(x+1) in L0 (c + G + 1), w4 M(x) + 8 formed
c+7        term registered and added on the L1 to L2 step (c + G + 2)
=========  ======================================================================

M is final at c + 5 and needed at c + G + 1, which leaves G - 4 cycles of
slack, one at G = 5 and six or more at D = 64. The limit that the weighted
maximum reach the next pixel within nine cycles of the last group entering
the lanes is therefore met at every setting. Note that at G = 5 and
G = 6 the next pixel takes the term at c + 7 and c + 8, so at those settings
the loop has to close earlier than nine cycles. M is kept for each strip
because the other strip's pixel finishes in between. One w4 M register per
engine is enough, because consecutive pixels use it in disjoint cycles.

The near-field pair wait cannot delay this loop. It holds a pixel only while
no pixel is in issue, so it can start A(x + 1) later than c + G + 1 but
never earlier, and a later start only adds slack. A pixel that arrives
while another is in issue starts directly behind it, as at full rate. The
nine-cycle limit is therefore a latest time for M(x), not for the start of
A(x + 1). M(x) and the pixel store keep their values behind their closed
gates until the next pixel of strip A replaces them, so A(x + 1) can start
any number of cycles later.

The neighbour bytes of pixel x are written into the engine's own store
(2 strips of 64 bytes, byte g LANES + k from lane k in group g) at T + g + 4
and read 2G cycles after their group entered L0, so they have 2G - 5 cycles
of slack (five at G = 5). The upward directions read their previous-line
pixel ahead (section 10) and have no such loop.


--------------
Engine latency
--------------

Every engine sees the same chain of registers from the sequencer to the
merge, so ``u_merge`` compares one pixel and group of all four engines in the
same cycle. The chain is given in the following table, and it is the same for
``u_dir_left``, ``u_dir_upleft``, ``u_dir_up`` and ``u_dir_upright``.

=====  ================================================  ==========
cycle  register                                          unit
=====  ================================================  ==========
S      group register (group, entry, pixel tag)          u_seq
S+1    issue register (LANES scores, masks, tag)         u_seq
S+2    broadcast register, one per engine                each engine
S+3    L0                                                lanes
S+4    L1                                                lanes
S+5    L2                                                lanes
S+6    L3                                                lanes
S+7    maximum over the four directions                  u_merge
S+8    packed beat and FIFO write enable                 u_merge
S+9    FIFO entry                                        u_merge
S+10   output register (``disp_valid``)                  u_merge
=====  ================================================  ==========

Each engine therefore has seven register stages from the group register to
the merge: the issue register, its broadcast register and the four lane
stages. The weights take two registers as well, the weight register in
``u_wrow`` (S + 1, loaded when the pixel starts) and the engine's weight
register (S + 2, loaded with the first group).


-------------------------
Output buffer and latency
-------------------------

``u_merge`` packs LANES bytes per cycle into 8-byte beats (at most seven
bytes wait for the next group) and writes them into a FIFO of 24 entries of
69 bits (data, first, last, frame number, D flag). The FIFO feeds the
two-entry output register whenever its second entry is empty, so
``disp_ready`` only steers the output and skid registers and their valid
bits, and ``disp_valid`` has a flop of its own.

``u_seq`` starts with 24 credits, needs 8 before it issues an output pixel
(index 16 and up) and takes D/8. A credit returns, registered, for each beat
that leaves the FIFO, about 11 cycles after the group that made the beat was
issued. At full rate with ``disp_ready`` held at 1 at most about 17 credits
are out at once (16 at G = 11), so the 24 entries keep the issue running at
every G. Full rate was measured at G = 10 and G = 5 in RTL simulation.

With the first line of weights complete, the first output beat of a frame
follows its first score beat by 32G + 22 cycles at D = 64 and 32G + 21 at
D = 32, because the 32 warm-up pixels of strips A and B come first. At
D = 32 the frame's first pixel also finds the engines idle and waits for the
next strip pixel (Orpharion-SGA Interface Specification, section 3.1). The
figures are given in the following table.

=====  ======  ======
LANES  D = 64  D = 32
=====  ======  ======
5      438     245
6      374     213
7      342     181
=====  ======  ======

At 7 lanes a D = 64 frame directly after a D = 32 frame starts two cycles
late, because its first 64-byte pixel can be written only as the last 32-byte
pixels leave the two-pixel score buffer. No other frame, pair or line
boundary loses a cycle. A first beat off count, a dropped score frame or a
dropped weight frame holds the score link and the issue for one cycle.


--------
Memories
--------

All memories are ASAP7 kit macros behind wrappers. They are listed in the
following table.

========================  ================  =====  ============  =======================
use                       macro             count  size (um)     organisation
========================  ================  =====  ============  =======================
upward previous line      fakeram_256x128   9      16.72 x 84.0  three per direction
weight rows               fakeram7_256x256  1      33.25 x 84.0  two halves of 128 words
========================  ================  =====  ============  =======================

The macros have a typical-corner timing model only. Their timing is derated
by 10%, and every figure that rests on their timing is an estimate. The RAM
clock pins are on the free-running core clock, and the enables are low
unless a RAM is accessed.

State RAMs
~~~~~~~~~~

The upper-left, up and upper-right engines each need the previous line of
both strips of the pair, at 64 bytes per pixel. The capacity follows as

.. math::

   3 \times 2 \times 96 \times 512 = 294{,}912 \text{ bits}
   = 9 \times 256 \times 128

so each direction has three RAMs (768 words of 128 bits, 192 pixels of four
words) and the nine macros are filled exactly. Only one line per strip is
held, so pixel (y, i) is written to the slot that held (y - 1, i). The left
engine keeps its state in flops.

The address map is the same for the three directions. The pixel slot is
96 times the strip within the pair (0 or 1) plus the index. Slot n lies in
RAM n/64 (0 to 2) at address 4 (n mod 64) + w, where word w holds the
disparities 16w to 16w + 15. A D = 32 pixel uses words 0 and 1 only. The
three RAMs of a direction share one address, write data and read data
register, and each has its own enable flop.

Every pixel start opens an access window of the state controller. Window
slot k loads the RAM input registers at the edge that ends cycle S + k. In
the window of pixel j the controller reads q of pixel j + 1 (for each
direction whose q exists) and writes pixel j - 1 (unless it lies on the last
line of its pair, which is never read). The slots are given in the following
table.

======  =============  ==============  =====================================
D       read slots     write slots     accesses per direction and window
======  =============  ==============  =====================================
64      1, 2, 3, 4     5, 6, 7, 8      8 in a window of G >= 10 cycles
32      2, 3           5, 6            4 in a window of G >= 5 cycles
======  =============  ==============  =====================================

A direction makes at most one access per cycle, and no cycle holds both a
read and a write. At D = 32 and G = 5 the writes of one window (S + 6 and
S + 7) still fall before the reads of the next (S + 8 or later).

Weight RAM
~~~~~~~~~~

A line of a pair needs 192 pixels x 160 bits = 30,720 bits, or 120 words of
256 bits. The weight RAM is split into two halves of 128 words, each holding
one line (120 words used), so the weights of line y + 1 are written while
those of line y are read. Beats are assembled eight to a word in the RAM
write register and the word is written in the cycle after its eighth beat.
A half is claimed by the first beat of its line, marked full when word 119 is
written and released when word 119 is read. The reader keeps a window of two
words, from which the five beats of each pixel are selected when the pixel
starts. Per strip pixel the RAM sees 5/8 of a write and 5/8 of a read,
1.25 accesses in G cycles. A write has the port, and reads wait for a free
cycle. A window slot can be read into in the cycle in which a pixel start
frees it, because the start takes its record from the window at the end of
that cycle and the read's word lands two cycles later. The record of the
pixel behind is then ready G - 1 cycles after the start, which leaves room
for one write at G = 5.

Read lead
~~~~~~~~~

The previous-line pixel of a consumer pixel is read in the window of its
predecessor, and its maximum M is formed as the words arrive. A read in slot
k has its address at the RAM at S + k + 1, its data in the read data
register at S + k + 3, the first maximum stage at S + k + 4 and M at
S + k + 5. The consumer has T >= S + G + 3 and needs M in that cycle to form
its w4 M term. The resulting lead, counted from the first read address to T
at back-to-back issue, is given in the following table. It is the same for
the three upward directions.

======  ==========  ===================  ================  ========================
D       G           first read address   M final           spare cycles at T
======  ==========  ===================  ================  ========================
64      10, 11, 13  T - G - 1            S + 9             G - 6 (4, 5 and 7)
32      5, 6, 7     T - G                S + 8             G - 5 (0, 1 and 2)
======  ==========  ===================  ================  ========================

At D = 32 with 7 lanes M is final in the cycle it is used (the first read at
T - 5), so one more register stage between a state RAM and its engine would
need the reads one slot earlier. Each upward engine loads the word into its
lane store at the end of S + k + 3, after the previous pixel of the strip has
made its last L0 load.

Write order
~~~~~~~~~~~

No write may overtake a read of the same address. Because writes trail by
one pixel (pixel j - 1 is written in the window of pixel j, after that
window's reads), each direction is safe as follows.

* Up. Pixel (y, i) reads slot i in the window of its predecessor and writes
  it in the window of its successor.
* Upper-right. Slot i of line y - 1 is read by pixel (y, i - 1), long before
  pixel (y, i) writes it.
* Upper-left. Slot i is read by pixel (y, i + 1), two pixels after (y, i) in
  issue order, so its read lies in the window of the successor of (y, i).
  That is the window in which (y, i) is written, after the read. The new
  pixel of (y, i) is held in the direction's write buffer (64 bytes) until
  then, which is why every direction's writes trail by one pixel.
* Line y + 1 reads slot i at least 190 pixel starts after line y wrote it.

The write of the last pixel before a pause waits for the next pixel start.
It is needed only by later pixels, which open windows of their own first.


----------------
Clocks and modes
----------------

The block has two asynchronous clocks, given in the following table. The
names are used in the constraints and the sign-off limits.

======  ====  ========  =====================  ========  ===============================
clock   port  SDC name  func                   shift     contents
======  ====  ========  =====================  ========  ===============================
core    clk   core_clk  1.176 ns (850 MHz) or  10 ns     datapath, links, SRAMs
                        1.000 ns (1 GHz)
fabric  hclk  fab_clk   2.5 ns (400 MHz)       10 ns     AHB-Lite slave, register bank
======  ====  ========  =====================  ========  ===============================

The two modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and
``shift`` (``scan_en`` = 1, ``test_mode`` = 1). The core clock is set by the
strip pixel rate of the speed grade (see Speed grades). Configuration
crosses from fabric to core over a four-phase request and acknowledge
handshake with two-flop synchronizers, and status crosses back the same way,
so every data bus that crosses is qualified.
Every crossing and asynchronous input is bounded by one core period of the
grade (1.176 ns or 1.000 ns) of maximum delay with clock latency ignored, and
is excluded from hold checks.

In the shift mode the reset ports reach the flops through the ``test_mode``
bypass as ordinary inputs and keep their hold checks, except into the first
stage of each reset synchronizer (``u_rst_core.stage1_n`` and
``u_rst_fab.stage1_n``). That stage samples its port asynchronously in every
mode, and ``test_mode`` bypasses both stages, so a capture one edge early or
late changes no output. The formal proof ``make reset-bypass-proof`` shows
that in ``test_mode`` both synchronizer outputs follow the port whatever the
stages hold. This rule applies to both grades. With the check in place the
layout put delay cells on ``rst_n`` to meet the shift mode's hold, and those
cells stood in the port's functional bound. The input delay counts from the
mean clock arrival (about 0.39 ns) while the bound ignores the capture
clock's latency, so at 1.000 ns the bound leaves only
1.000 - 0.530 - 0.39 = 0.08 ns from the pin to the first stage.

The core tree has its skew held to 80 ps over the registers. It feeds the
SRAMs from a tap of their own about 40 ps ahead of the registers at their
pins, because their inputs need 50 ps of hold and a flop next to the pins
gives about 33 ps at the fast corner. Without the early tap about 3,000 hold
buffers would be needed in the macro channels. The read path absorbs the
lead, with 0.240 ns clock to output (derated), 0.055 ns setup and 0.040 ns
lead out of 1.141 ns. The layout hangs each of the two RAM groups (the north
row and the foot) on a net of the built tree, with delay stages where
needed, until both groups lie within 8 ps of the 40 ps lead at the fast
corner; the build of release 1.2 ends with the RAM pins 35 to 46 ps ahead.


------
Resets
------

Each domain has an active-low reset port, ``rst_n`` for the core and
``hresetn`` for the fabric. Both are asynchronous inputs and are synchronized
for assertion and release, so the clock must run for a reset to take effect.
Each synchronizer (``sga_reset_sync``) samples its port with two plain flops,
which give the port stage. One more flop gives the logic stage. The port
stage clears the flops that drive the link and bus handshakes
(``cost_ready``, ``weight_ready``, ``disp_valid``, ``hreadyout``, ``hresp``,
``hrdata``) at the third clock edge after the port falls, and the logic
stage resets the rest at the fourth, so no port takes a transfer while the
logic behind it is in reset. No output is gated asynchronously. In
``test_mode`` both stages follow the port directly. The port reaches them
through a kept AND cell with ``test_mode`` (``sga_test_and``), so with
``test_mode`` at 0 the port drives the first synchronizer stage alone. At power-up both resets
must be asserted together for at least four ``hclk`` edges, so that both
synchronizers are reset before either releases.

Every flop other than the four synchronizer flops has either no reset or a
synchronous reset from one of the two stages, so it can be a mux-D scan flop
(ASAP7 has no scan flop with an asynchronous reset).

A synchronous reset acts only at an edge that reaches the flop, so every
clock gate with reset flops behind it is open at their reset edges, also in
an idle unit. The root gates of the sequencer, the weight rows, the engines
and the state unit have registered enables, so the logic stage of the reset
also opens each of them directly. The merge unit's root gate opens on the
port stage directly, so that ``disp_valid`` and ``disp_first`` are cleared at
the third edge, and both stages clear these two flops, so that no beat held
before the reset is presented again before the buffers are reset at the
fourth edge. Every other gate with reset flops behind it has the reset stage
of those flops in its enable. A ``rst_n`` pulse of one edge thus resets
every flop that has a reset, in ``test_mode`` too. ``hresetn`` needs two
edges because of the bus handshake (Orpharion-SGA Interface Specification,
section 10).

A core reset alone clears the pipelines, link buffers, frame state and the
core's copy of the configuration. The register bank resends the
configuration when it sees that the core holds none, and the input links
stay not ready until it has arrived. Pixels in flight are lost.

A fabric reset alone returns every register to its reset value and restarts
the configuration handshake, after which the register bank sends its reset
configuration once. The core's frame in progress keeps its own copy, and the
new configuration applies from the next frame. What each reset does at each
port is given in the Orpharion-SGA Interface Specification, section 10.


----------------------
Clock gating and power
----------------------

Flops are gated at two levels. A root gate on the free-running clock is
open while its part of a unit has work in flight, and fine gates under it
cover the lane stages, the pipeline and tag registers, the score and weight
buffers, the pixel stores, the FIFO entries and the register words. The
engines' and the merge unit's control flops sit behind a fine gate of their
own, so that no flop hangs straight on a root gate there. Every gate is an
integrated clock gate (ICGx1_ASAP7_75t_L) placed next to its registers, with
its test enable on ``scan_en``. Where the tree builder pads a gate's branch
with buffers that drive nothing but the next buffer or the gate, the layout
moves the gate to the top of that chain, so that the chain runs only while
the gate is open (45 gates and 51 buffers in release 1.2). Root enables come from flops and
the core reset's stages (the logic stage for the sequencer, the weight rows,
the engines and the state unit, the port stage for the merge unit). Fine
enables come from flops or an OR of flops, and where reset flops lie behind
a gate its enable also takes their reset stage. The root enables are given in the following
table.

=========================  =================================================
root gate                  open while
=========================  =================================================
u_seq, u_wrow              reset, link ready, configured and enabled, or
                           work held
engines (unit)             reset, a pixel start or a group in flight, and 6
                           cycles after the last group (``ENGINE_DRAIN``)
left engine (store)        a result or a maximum load in flight
upward engines (store)     a previous-line word load
u_state (unit)             reset, a pixel start or a group in flight, and 14
                           cycles after (``DRAIN_CYCLES``)
u_state (write buffers)    a result of the upward engines
u_merge                    reset, the engines' last stage holds a group, or
                           the FIFO, packer or output hold a beat
u_regs                     no root gate, 13 fine gates on words, capture and
                           crossings
=========================  =================================================

At least 90% of the flops must be behind a gate. A quick synthesis at
6 lanes puts 15,114 of 15,169 flops (99.6%) behind a gate and 14,016 (92.4%)
behind two. The ungated flops are the unit enable flops, the link ready
flops, the reset synchronizers and the handshake state of ``u_regs``.

The unit gates are what close idle power, because the tree above the fine
gates keeps toggling. The SRAM enables stay low when a unit is idle. The
power targets, measured from the testbench's activity, are given in the
following table.

===========================================  ==================  ========
figure                                       activity            limit
===========================================  ==================  ========
full load                                    workload run        basis
idle standard-cell power, clock running      idle run            <= 15%
near-field, D = 32 at 60 frames/s            nearfield run       <= 60%
gated flops                                  netlist             >= 90%
===========================================  ==================  ========

The idle and near-field figures are ratios of standard-cell power to the full
load figure.


----
Scan
----

Scan uses mux-D flops (SDFH) in 16 chains, 15 in the core domain and one in
the fabric domain, and no chain crosses a domain. ``scan_in[14:0]`` and
``scan_out[14:0]`` belong to the core chains, and ``scan_in[15]`` and
``scan_out[15]`` to the fabric chain. The RTL ties ``scan_out`` low. The
flops are swapped for scan flops of the same drive and Vt after the
floorplan (15,496 of 15,500), and the chains are stitched after the first
global placement, clock gate by clock gate. The flops of each domain are
grouped by the nearest clock gate above them, the groups are sorted west to
east by the centre of their flops and cut into equal chains, and each chain
runs through its groups north along its west half and south along its east
half, taking each group's flops in nearest-neighbour order. A link between
two flops of different gates would carry the skew between the gates'
subtrees with no logic to absorb it, so a chain changes gate only where a
group ends. The core chains hold 1,026 or 1,027 flops and the fabric chain
141. Each chain connects QN to SI, so every stage inverts.

``scan_en`` drives the test enable of every clock gate, holds every SRAM
enable low and has its own buffer tree. Only the four reset synchronizer flops and the spare flops, used or not, are not scanned. The first stage of each two-flop synchronizer is
kept next to its second stage.


---------
Floorplan
---------

Outline
~~~~~~~

The outline is an L whose bounding box is W x H, with W = 1.6 H. Its
north-east corner is notched by W/3 x H/2 for the line buffers of the
rectification block, so the L area is

.. math::

   A_L = W H - \frac{W}{3} \cdot \frac{H}{2} = \frac{5}{6} W H

The starting utilization is 52%, taken as (standard cells + taps + macros)
over the L area. The area is set from the first synthesis of the complete
RTL (49,306 cells, 15,413 registers, 8,031.5 um2 of standard cells), with the
flops counted as the larger scan flops that replace them after the
floorplan. The terms are given in the following table.

===========================================  =========
item                                         um2
===========================================  =========
9 x fakeram_256x128 (16.72 x 84.0 um)        12,640.3
1 x fakeram7_256x256 (33.25 x 84.0 um)       2,793.0
standard cells after the scan swap           9,458.3
taps and end caps (5,835 cells)              170.1
sum                                          25,061.7
===========================================  =========

.. math::

   A_L = \frac{25{,}061.7}{0.52} = 48{,}196 \ \mu m^2,
   \quad H = \sqrt{\frac{6 A_L}{5 \times 1.6}} = 190.1 \ \mu m,
   \quad W = 1.6 H = 304.2 \ \mu m

H is rounded to a multiple of 0.54 um, so that H/2 falls on a row edge, and
W to a multiple of the 0.054 um site, so that 2W/3 falls on a site edge. The
core is inset by 1.08 um (four rows, 20 sites) on every side. The resulting
dimensions are given in the following table.

=================================  ==================================
feature                            size
=================================  ==================================
bounding box W x H                 304.074 x 190.080 um (1.5997:1)
notch, from (202.716, 95.040)      101.358 x 95.040 um
north arm (west of the notch)      202.716 x 95.040 um
foot (south half)                  304.074 x 95.040 um
L area                             48,165.3 um2
utilization at the floorplan       52.03% (52.6% after placement)
utilization over the bounding box  43.4%
=================================  ==================================

Rows are removed in the notch, which is covered by a placement blockage and
by obstructions on every routing and cut layer. A band of 2.70 um (10 rows
below the notch and 50 sites west of it) holds no cells either, because the
routing cells that the notch edge cuts keep only part of their tracks. The
row just below the notch is cut as well, because its top rail would lie on
the notch edge.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The macros stand in two groups. The north row fills the north arm along its
north edge with, from west to east, the weight RAM, UL0 to UL2 and UP0 to
UP2. The three UR RAMs stand at the east end of the foot, below the notch.
Macros are placed R0 or MY only, because their pins lie on one vertical M4
edge (west in R0, east in MY). They stand back to back in pairs, and their
pin edges face each other across channels that open to the south. The
placement is given in the following table (origins on 0.048 um steps in y,
so that the M4 pins lie on M4 tracks).

=================================  ======  =======  =======  =======  =======
macro                              orient  x0 (um)  y0 (um)  x1 (um)  y1 (um)
=================================  ======  =======  =======  =======  =======
u_wrow/u_ram                       MY      1.080    104.976  34.330   188.976
u_state/u_ram_ul0                  R0      50.330   104.976  67.050   188.976
u_state/u_ram_ul1                  MY      67.050   104.976  83.770   188.976
u_state/u_ram_ul2                  R0      95.770   104.976  112.490  188.976
u_state/u_ram_up0                  MY      112.490  104.976  129.210  188.976
u_state/u_ram_up1                  R0      141.210  104.976  157.930  188.976
u_state/u_ram_up2                  MY      157.930  104.976  174.650  188.976
u_state/u_ram_ur0                  R0      240.834  6.720    257.554  90.720
u_state/u_ram_ur1                  MY      257.554  6.720    274.274  90.720
u_state/u_ram_ur2                  R0      286.274  6.720    302.994  90.720
=================================  ======  =======  =======  =======  =======

The channel between the weight RAM and UL0 is 16 um wide, because it carries
790 pin nets (523 of the weight RAM and 267 of UL0). The channels between
UL1 and UL2, between UP0 and UP1, east of UP2 and between UR1 and UR2 are
12 um wide (534 pin nets between two RAMs). The channels hold rows, where the
RAM data flops are placed. The sizes are checked against the outline in the
following table.

======================================  =================================  ==================
check                                   need (um)                          have (um)
======================================  =================================  ==================
north row in the north arm              33.25 + 6 x 16.72 + 16 + 3 x 12    2W/3 - 1.08
                                        = 185.57                           = 201.64
RAM height in an arm                    84.0                               93.96
UR group at the east end of the foot    3 x 16.72 + 12 = 62.16             100.28
======================================  =================================  ==================

The UR group stands 4.32 um below the notch, because its clock, enable and
address pins lie in the top 5 um of each RAM and would otherwise crowd the
routing cells that the notch edge cuts.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The logic occupies the foot and the channels, with the data running west to
east. ``u_seq``, the link side of ``u_wrow`` and ``u_dir_left`` lie next to
the input pins on the lower west edge. ``u_dir_upleft`` and ``u_dir_up`` lie
under their RAMs, ``u_dir_upright`` next to the UR RAMs in the foot, and
``u_merge`` in the middle of the south edge beside the output pins.
``u_regs`` lies at the west end of the south edge beside the AHB-Lite pins.
State RAM data is registered at both ends, with the address and data flops
next to the macro pins and the read data flop next to the pins.

Pins
~~~~

The input links are on the west edge, and the output link, AHB-Lite, the
second clock and the test ports on the south edge. No pin is on the north or
east edge or on the two edges of the notch. The pins are placed as given in
the following table, in groups separated by 2.304 um.

=====  ====  =====  ==========  ==========================================
edge   pins  layer  pitch (um)  order
=====  ====  =====  ==========  ==========================================
west   109   M4     0.576       from y = 12 um northwards: clk, rst_n,
                                score link, weight link (to y = 79.5 um,
                                below the weight RAM)
south  193   M5     0.48        from x = 12 um eastwards: hclk, hresetn,
                                AHB-Lite address phase, hwdata, response
                                and irq, test, then the output link
                                centred on W/2
=====  ====  =====  ==========  ==========================================

Routing and supply
~~~~~~~~~~~~~~~~~~

Signals use M1 to M7. The router's signal wires are on M2 to M7 and the
clock wires on M4 to M7. Traffic between the
north row and the engines runs south through the channels and over the
macros on M5 to M7, because the macros block M1 to M4 only.

The standard-cell rails are on M1 and M2. The M9 straps are 1.6 um wide at
a pitch of 8.64 um for each net and reach the rails and the RAMs' M4 supply
pins through via stacks of four cuts a level at a pitch of 0.114 um, which
keeps the V6 to V8 cuts at the deck's spacing and the M7 pads within 0.64 um.
The M8 straps are 0.3 um wide, with one strap of each net in every 1.62 um.
Because M8 runs along the rails, each M8 strap lies centred on a rail of its
own net, and VDD and VSS straps are 0.81 um apart, so that the stacks of the
rails on either side pass it. The RAMs carry the same straps at the same
positions, and the gaps that the grid builder leaves in the RAM halos are
closed, so every M8 strap runs from the west edge to the east edge and joins
every M9 strap of its net. The block's supply pins are on M9.

The static IR drop must stay within 2.5% of the supply on each rail. The
analysis takes 3 mW for each fakeram_256x128 and 5 mW for the
fakeram7_256x256, 32 mW for the ten macros, and feeds each rail from a bump
map of 16 um pads at a 50 um pitch, VSS offset 25 um from VDD, on the M9
straps under each pad. The block is flat, so the whole 2.5% applies to its
own grid. The whole sign-off of the routed block of commit ``bbafbb9``
reads 1.08% on VDD and 1.47% on VSS.


------------------------
Spare cells and revision
------------------------

The block carries groups of spare cells and a revision field made of tie
cells, so that a functional fix or a new revision can be made in the metal
and via layers alone. Every group holds the same 17 LVT cells and stands
among the logic of one unit. The revision is held in bits 7:0 of the ID
register.

Group contents
~~~~~~~~~~~~~~

The cells of one group are given in the following table, with their widths
from the kit's LEF views. Every cell is one row (0.27 um) high.

===================  =====  ==========  ==========  ============================================
cell                 count  width (um)  total (um)  use
===================  =====  ==========  ==========  ============================================
INVx2_ASAP7_75t_L    2      0.216       0.432       polarity of a moved load
BUFx2_ASAP7_75t_L    1      0.270       0.270       a new or lengthened net
NAND2x1_ASAP7_75t_L  2      0.324       0.648       enable and reset terms
NOR2x1_ASAP7_75t_L   2      0.324       0.648       enable and reset terms
AOI21x1_ASAP7_75t_L  1      0.432       0.432       enable and reset terms at a flop's D
OAI21x1_ASAP7_75t_L  1      0.432       0.432       enable and reset terms at a flop's D
AOI22x1_ASAP7_75t_L  1      0.540       0.540       selection at a flop's D
OAI22x1_ASAP7_75t_L  1      0.540       0.540       selection at a flop's D
XOR2x1_ASAP7_75t_L   1      0.648       0.648       sum, carry and comparison bits of the lanes
XNOR2x1_ASAP7_75t_L  1      0.648       0.648       sum, carry and comparison bits of the lanes
SDFHx1_ASAP7_75t_L   1      1.350       1.350       a register added by a fix
TIEHIx1_ASAP7_75t_L  1      0.162       0.162       constant 1 for a fix
TIELOx1_ASAP7_75t_L  2      0.162       0.324       constant 0 for a fix, and the group's input tie
group                17                 7.074
===================  =====  ==========  ==========  ============================================

A group therefore takes 7.074 x 0.27 = 1.910 um2.

The mix follows the block's logic and its one functional ECO. Release 1.3's patch put 13 cells into the block (Run 10 counts them as 12 but lists the same 13): six NAND2 gates into the unit enables, where an enable flop meets
a reset net, and an AO33, an AO32, an OA21 and four inverters onto the
output flops of ``u_merge`` (Run 10: Functional ECO, section The fix). The
AOI and OAI cells cover such terms at a flop's D. The XOR2 and XNOR2 cover
the lanes' arithmetic, whose truncated products and carry-save sums are
built from full adders. The flop is the scan flop that the scan swap gives
the design's x1 flops, so a register added by a fix matches its neighbours
in function and size.

Most cells can also stand in for a simpler one. The AOI21 with its B input on the tie-low, the AOI22 with one input of one
pair on it, and the OAI21 and OAI22 with one input of each pair on it act
as NAND2 gates, so a group holds six NAND2 functions. A NOR2 or an XNOR2 with one
input low acts as an inverter, and so does an XOR2 with one input on the
spare tie-high, so a group holds six inverters besides its buffer.

Every spare is an LVT cell. An SLVT spare would count against the SLVT limit
(see Threshold rule) and leak most while it waits unused. The LVT cells are
also faster than the RVT cells that make up most of the logic (5.1 against
6.4 ps/fF of load for a NAND2x1 at the slow corner), which shortens the
detour of a fix.

Number of groups
~~~~~~~~~~~~~~~~

The spare area is held between 1% and 3% of the standard-cell area, which in
release 1.4 is 10,108.5 um2 in the 850 MHz grade and 10,168.3 um2 in the 1
GHz grade. This allows 53 to 158 groups in the 850 MHz grade and 54 to 159
in the 1 GHz grade, so 54 to 158 in both. Within that range the count
follows from the demand of a fix and the reach of a spare.

Rebuilt from the mix, the largest share of release 1.3's patch (the output
flops of ``u_merge``) takes 18 gates. These are nine NAND2 functions (two
for each three-input AND, one for the two-input AND and one for each OR),
eight inverters and the OAI21. One group holds 13 gates and six NAND2
functions, so that share needs two groups, while an enable fix of the same
patch needs one NAND2. A fix site must therefore find two groups within
reach.

A spare at a distance d from the fix site lengthens the input net by d and
adds its own output wire of length d back to the loads. At the slow corner
this detour costs

.. math::

   (6.4 + 5.1) \ \text{ps/fF} \times 0.173 \ \text{fF/um} = 2.0 \ \text{ps/um}

of d, with an x1 RVT cell driving the spare (NAND2x1 at 80 ps slew), an x1
LVT spare and the flow's signal wire capacitance. The distance d is the
Manhattan distance from the fix site, because the detour is wire. The reach
is set to 20 um, a detour of 40 ps of wire, which is the basis of the
coverage table below. A spare can serve a path when the path's setup slack
in the grade covers 2.0 ps per um of added wire plus the delay of the cells
that the fix adds, taken from the timing of the changed design. An enable
fix on the worst path of the 850 MHz grade of release 1.4 (+44.6 ps) thus
has 4.6 ps left for its NAND2 at 20 um, and a fix that spans two groups adds
the wire between them. In the 1 GHz grade of release 1.4 (+18.5 ps, +24.1 ps
in release 1.5) the wire alone allows 9 um on the worst path, and less once
the added cells are counted. At 120 groups a group stands for about 270 um2
of the L outside the macros, so groups lie about 16 um apart and few sites
find two within 9 um. A fix on a path whose slack does not cover its detour
and cells needs new base layers in that grade. Spares do not repair a setup
failure, because the mix holds no larger drive and an LVT spare of the same
drive gains 1.3 ps/fF of load, which the detour takes back within a few
microns. In ``u_regs`` the same rule applies with the slack of the path in
its own constraint. That is the fabric period of 2.5 ns inside the fabric
domain, which gives a longer reach, and one core period of the grade for a
path that crosses to the core.

The share of the unit cells (see Placement) that find two group centres
within reach is given in the following table for several counts. A
distance runs from the cell's centre to the group's centre and is
Manhattan. The figures come from ``make spare-coverage`` on the final blocks
of both grades built at commit ``52664f1``, whose final DEFs equal release
1.5's byte for byte (54,563 unit cells at 850 MHz, 54,254 at 1 GHz). At
each count the groups stand at the cluster centres of each unit's cells, by
the shares given under Placement, and are not moved off the macros. Each
count was clustered from three starts, and the range over the three is
given. The 9 um column is the reach that the wire alone allows on the worst
path of the 1 GHz grade of release 1.4.

======  ================  ============  ==============  ==============  ==============
groups  spare area (um2)  of cell area  850 MHz, 20 um   1 GHz, 20 um    1 GHz, 9 um
======  ================  ============  ==============  ==============  ==============
72      137.5             1.36%         77.4 to 79.5%   75.6 to 77.0%   4.5 to 6.0%
96      183.4             1.81%         86.3 to 87.6%   88.1 to 88.7%   9.5 to 11.7%
108     206.3             2.03%         89.4 to 92.7%   92.0 to 92.3%   13.8 to 15.0%
120     229.2             2.26%         93.0 to 94.4%   93.7 to 93.9%   18.7 to 20.3%
132     252.1             2.48%         95.2 to 95.7%   95.3 to 95.9%   23.2 to 24.7%
======  ================  ============  ==============  ==============  ==============

The share of cell area is taken over the 850 MHz grade's 10,146.7 um2 of
standard cells without the spares. The 120 placed groups, each at the mean
of its 17 cells' centres, reach 92.8% of the cells of the 850 MHz grade and
93.4% of the 1 GHz grade at 20 um, and 20.8% and 20.3% at 9 um.

The block carries 120 groups (2,040 cells and 229.2 um2), which is 2.27% of
the cell area of the 850 MHz grade and 2.25% of the 1 GHz grade of release
1.4. The count was chosen on release 1.4's routed blocks, where it was the
smallest at which every clustering of both grades put at least 94% of the
cells within reach of two groups (94.1 to 95.5% and 95.4 to 96.5%). No
committed script holds that computation. On release 1.5's blocks the same
count gives 93.0 to 94.4% (850 MHz) and 93.7 to 93.9% (1 GHz), and only 132 groups keep every clustering above
94%. The placed groups leave 3,926 cells of the 850 MHz grade out of reach,
most of them in ``u_wrow`` (922), ``u_state`` (779), ``u_regs`` (745) and
``u_seq`` (672). These units lie in the channels of the north row and the
weight RAM, along the west edge and, for the register bank, thinly over the
south-west corner. At 9 um about one cell in five finds two
groups, so a fix near the worst path of the 1 GHz grade needs new base
layers as a rule.

Placement
~~~~~~~~~

Each unit's share of the groups is proportional to its cell count, with at
least one group for every unit and the remaining groups given to the largest
fractions. A unit's cells are the cells named with its instance prefix
(registers, clock gates and kept cells) and the unnamed cells of synthesis
and repair. An unnamed cell belongs to the unit of the nearest named cell in
its fanout, or in its fan-in where its fanout reaches none. Clock tree
buffers, taps, fillers and macros belong to no unit. The counts of the
routed block of the 850 MHz grade of release 1.4 (the clean clone of commit
``6fef317``) and the shares at 120 groups are given in the following table.

=============  =============  ======  =====  ======  ==========================================
unit           cells by name  cells   share  groups  region
=============  =============  ======  =====  ======  ==========================================
u_dir_left     2,163          8,633   15.9%  19      foot, between the west edge and the middle
u_dir_up       2,040          8,284   15.3%  18      below the UP RAMs
u_dir_upleft   2,040          8,305   15.3%  18      below the UL RAMs
u_dir_upright  2,040          8,510   15.7%  19      foot, west of the UR RAMs
u_state        2,709          7,102   13.1%  16      channels of the north row, foot up to the
                                                     UR RAMs
u_merge        2,095          4,538   8.4%   10      middle of the south edge
u_seq          1,474          3,717   6.9%   8       west edge
u_wrow         1,231          4,304   7.9%   10      west edge and the weight RAM's channel
u_regs         233            766     1.4%   2       west end of the south edge
all units      16,025         54,159  100%   120
=============  =============  ======  =====  ======  ==========================================

The other 1,111 of the block's 55,270 placed cells are clock tree buffers.
The routed block of the 1 GHz grade gives the same shares but for
``u_dir_upright`` (18) and ``u_wrow`` (11). The flow counts the cells of its
own placed design, so its shares can differ from the table by a group.

Inside a unit the groups stand at the centres of clusters of its placed
cells, which a query of the placed design finds. The engines' groups thus
lie in their lane regions, and the state controller's by its macros on both
arms of the L (6 of its 16 in the north arm and the rest in the foot). The
groups of ``u_merge`` lie along the south edge beside the output pins, those
of ``u_seq`` and ``u_wrow`` at the west edge, and those of ``u_regs`` among
the fabric domain's flops. A centre that falls in the notch or its band, under
a macro or in a macro halo (2 um) is moved to the nearest free sites outside
them. The groups are inserted at the end of the global placement, after the
scan chains are stitched, and the detailed placement legalizes them with
the other cells.

Connections
~~~~~~~~~~~

The connections of a group are given in the following table.

======================================  ============================
pin                                     connection
======================================  ============================
every input of the spare gates          group's input tie (TIELOx1)
spare flop D, SI, SE and CLK            group's input tie (TIELOx1)
spare gate outputs, spare flop QN       open
spare TIEHIx1 H and TIELOx1 L           open
======================================  ============================

Every spare and the group's tie net are named with the prefix ``spare_``
and the group number (``spare_g042_nand2_1``, ``spare_g042_low``). The spare
gates and the three tie cells of each group are dont_touch through the flow,
so that repair neither sizes nor removes them. The spare flop is left
unmarked, because the clock tree builder stops at a dont_touch flop. With
its clock tied low it joins no tree. No spare is in a scan chain, because
the chains are stitched before the groups are inserted.

Counting
~~~~~~~~

Spares are placed cells and count in every figure of the placed design. At
120 groups they add 2,040 cells and 229.2 um2 to the figures of release 1.4
(55,270 placed cells and 10,108.5 um2 in the 850 MHz grade), and 0.48 points
of utilization over the L. They count in the denominator of the SLVT share
and never in its numerator. The 120 spare flops have no clock, so they are
neither gated nor ungated. The gated-flop share is taken over the clocked
flops, and the spare flops are reported as a separate number. A spare flop
that a metal revision puts to use has a clock and counts as a clocked flop,
gated or ungated by the net it takes.

Revision
~~~~~~~~

The ID register reads 0x53474141 (register map in the Orpharion-SGA
Interface Specification, section 8). Its fields are given in the following
table.

=====  ========  ========  ==================================
bits   field     value     source
=====  ========  ========  ==================================
31:8   PART      0x534741  constant of the register bank
7:0    REVISION  0x41      tie cells of ``u_regs.u_revision``
=====  ========  ========  ==================================

Each revision bit N has a tie-high cell
(``u_regs.u_revision.g_bit[N].u_high``, TIEHIx1_ASAP7_75t_L) and a tie-low
cell (``g_bit[N].u_low``, TIELOx1_ASAP7_75t_L), 16 cells in all. The bit's
loads hang on the cell that gives its value, and the output of the other
cell is open. Both cells are dont_touch in synthesis, so no constant crosses from them into the read data and each bit is read from its cell's net. The layout keeps the cells and their nets whole from before the floorplan, whose tie repair would
otherwise give each load a tie cell of its own and delete the unused one.

A new revision is a metal-only change that moves the loads of each changed
bit to the other cell's output. The change from 0x01 to 0x02 is given in
the following table.

===  ==============================  ==============================
bit  revision 0x01                   revision 0x02
===  ==============================  ==============================
0    loads on ``g_bit[0].u_high``    loads on ``g_bit[0].u_low``
1    loads on ``g_bit[1].u_low``     loads on ``g_bit[1].u_high``
7:2  loads on ``u_low``              unchanged
===  ==============================  ==============================

The revision bits feed the read data of the fabric clock, so the length of a
moved wire is not critical. Bits 7:4 number the base-layer revisions since
the tie-cell field of release 1.5, and bits 3:0 the metal revisions of each,
from 1. Releases 1.0 to 1.6 read 0x01, their blocks revised in metal alone
read 0x02 (release 1.7), release 1.7's base-layer build read 0x11, the
blocks of release 1.8 read 0x21, those of release 1.9 0x31 and those of
release 1.10 0x41 (Orpharion-SGA Interface Specification, section
Registers). The RTL of record sets ``REVISION`` of ``sga_revision`` to 0x41.
A metal revision sets it on a copy of the RTL by a patch, so that the
equivalence checks compare a changed netlist with RTL of the same revision.
The testbench takes the expected revision as ``+revision=HH`` (two hex
digits, 41 by default) and expects ID to read 0x534741HH.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only ECO changes the metal and via layers alone. Every cell keeps
its site and orientation, and the base layers of the changed layout must
equal those of the released one. Within that rule a change may:

* move the loads of a revision bit to the other tie cell of the bit,
* connect spare gates and the spare flop of groups within reach, each used
  input taken off the group's tie and each unused input left on it,
* use the spare tie cells for constants,
* leave a cell that a fix takes out of use in place, with its inputs moved
  to a group's tie, because a floating input can draw current,
* clock a spare flop that is put to use from a leaf net below the clock gate
  of the registers it works with, whose enable covers every edge at which it
  loads or resets, after which that leaf is timed again and the flop stays
  outside the scan chains.

The base layers are every layer below V1, because every standard-cell pin
is on M1 and the router's wires start on M2. A metal-only change passes
when its netlist equals the new RTL at every endpoint, its DEF holds the
released components with the same name, master, site and orientation, and
its base layers equal those of the released layout. A new sink on a clock
leaf net is the only change to the clock tree that it may make. A change
made on the functional ECO path (section ECO and start) adds cells and needs
new base layers.

A signal that a fix adds between the domains joins the qualified data bus
of the configuration or status handshake. A fix that needs a new
synchronizer needs new base layers, because the two stages of a
synchronizer built from spares would stand a group apart.

A change needs new base layers if it needs more cells of one kind than the
groups within reach of its site hold, a kind that the mix lacks and cannot
build in the time the path allows (a clock gate, a larger drive, an SLVT
cell), or a moved or resized cell.

CONFIG_DONE in metal
~~~~~~~~~~~~~~~~~~~~

Revision 0x02 adds IRQ_STATUS and IRQ_ENABLE bit 4, CONFIG_DONE, to the
three blocks of release 1.6 (the 850 MHz grade, the 1 GHz grade and the
north-west derivative) in metal alone (Orpharion-SGA Interface
Specification, sections Registers and Configuration and status). The bit
is set at the first edge of the fabric clock after CONFIG_BUSY (STATUS bit
4) has fallen, is cleared by writing 1 to it, stays set when a clear and a
set meet at one edge, and passes to ``irq`` with its enable. The RTL of
record holds the change, and its base-layer builds were revision 0x11
(release 1.7), 0x21 (release 1.8) and 0x31 (release 1.9) and are revision
0x41 (release 1.10).

The change needs four registers, given in the following table with the
term at each D, the clock leaf and the enable of the gate above it. The
names are those of the RTL. In the revised blocks each is a spare flop
(SDFHx1) of the group named under Groups below, and keeps that name.

=======================  ================================================  =========================  ========================================
register                 D                                                 clock                      edges at which the clock runs
=======================  ================================================  =========================  ========================================
``wdata_low_q[4]``       ``hwdata[4]``, no reset, as bits 3:0              leaf of ``u_wdata_gate``   every write data phase (``write_data_q``),
                                                                                                      the only edges at which it loads
``irq_enable_q[4]``      ``wdata_low_q[4]`` and ``hrst_logic_n``           leaf of                    writes to IRQ_ENABLE and every edge in
                                                                           ``u_irq_enable_gate``      reset, the edges at which it loads or
                                                                                                      resets
``config_busy_q``        CONFIG_BUSY, no reset                             ungated ``hclk``           every edge
``irq_config_done_q``    reset by ``hrst_logic_n``, held unless cleared    ungated ``hclk``           every edge
                         (``write_irq_status_q`` and ``wdata_low_q[4]``),
                         set by ``config_busy_q`` and not CONFIG_BUSY
=======================  ================================================  =========================  ========================================

The gate of IRQ_STATUS bits 3:0 opens on their writes, their events and
reset only, and the fall of CONFIG_BUSY opens no gate. Its two flops
therefore take the ungated fabric clock, like ``irq``, and hold their
value through the D term. Putting the status bit on that gate would need
its enable rewired to an OR with the event, which changes the timing of a
gate enable in every block. The edge detector has no reset term. A fabric
reset sets the send queue at its first edge, so CONFIG_BUSY is 1 at every
edge from the one after the first reset edge until the reset send has
completed. The detector can hold an old or unknown value only up to that
edge, where its AND with a falling CONFIG_BUSY is 0, and the status bit is
held at 0 by its own reset term. The fall of CONFIG_BUSY after each reset
send then sets CONFIG_DONE, as the Interface Specification states. The
changed endpoints of the base are the D pins of ``hrdata_q[4]`` (the read
multiplexer gains the two bit-4 fields), of ``irq`` (the OR gains the pair
of bit 4) and of ``hrdata_q[1:0]`` (the revision ties).

Mapping
^^^^^^^

The patch is derived from the full synthesis of the patched RTL against
each base's routed netlist: the constants move between the revision ties,
and the cones of the changed endpoints are copied back to the nets that the
base already holds. Those gates, 17 cells of the full library (among them
OA332, AO32 and OA33), are then written as expressions and synthesized
again with every cell but the spare functions barred (NAND2, NOR2, the
inverter, the buffer, AOI21, OAI21, AOI22, OAI22, XOR2 and XNOR2). The flops
map to the spare SDFH. The patched base must equal the full synthesis at
every endpoint before anything is rewired. The mapped patches hold the
cells of the following table. The two 850 MHz blocks share one synthesis
and get the same patch. The 1 GHz grade's synthesis differs, and its patch
copies 22 gates of the full library, which map to 27 spare gates.

=======  =========  =====  =========  ==========================
kind     850 MHz    1 GHz  per group  groups that the kind needs
=======  =========  =====  =========  ==========================
NOR2     10         11     2          5 (6 at 1 GHz)
INV      4          5      2          2 (3)
AOI21    3          3      1          3
OAI22    3          3      1          3
NAND2    2          4      2          1 (2)
OAI21    2          1      1          2 (1)
SDFH     4          4      1          4
=======  =========  =====  =========  ==========================

The NOR2 gates bind, so the change needs at least five groups, six at
1 GHz. An AOI21, OAI21, AOI22 or OAI22 with inputs on a group's TIEHI could
act as a NOR2 and save a group, but the mapping uses each spare for its own
function only. A synthesis
with the NOR2 barred gave 13 inverters, 7 NAND2, 6 OAI21 and 4 OAI22, and
with the NAND2 barred 12 NOR2, so neither fits the mix better.

Groups
^^^^^^

The change's site is the centre of the sixteen fabric registers that it
works with (``hrdata_q[4]``, ``irq``, ``irq_enable_q``, ``irq_status_q``,
``wdata_low_q`` and the word enables). Every new path lies in the fabric
domain, whose period is 2.5 ns, so the change takes a reach of 100 um, a
detour of 200 ps of wire at 2.0 ps/um, and the measured slack of every new
path decides (Run 14). ``make metal-reach`` lists the groups by
distance from the site until every kind is held. The nearest groups of the
three bases are given in the following table, with the distance of each
group's centre from the site.

=====================  =========================  ===========================  ==========================
block                  site (um)                  groups until every kind      groups within 100 um
=====================  =========================  ===========================  ==========================
850 MHz grade          (37.8, 5.1)                g118 6.2, g104 31.8, g005    33
                                                  46.8, g105 48.2, g001 50.5
north-west derivative  (44.8, 6.3)                g118 4.4, g059 33.4, g104    23
                                                  34.2, g103 47.1, g105 52.3
1 GHz grade            (38.0, 5.6)                g118 6.1, g105 32.7, g003    35
                                                  43.2, g106 48.7, g006 50.2,
                                                  g104 53.9
=====================  =========================  ===========================  ==========================

Only one of the register bank's two groups lies at the site (the other,
g119, stands at the bank's second cluster in the north arm), so the change
takes the groups of ``u_seq`` and ``u_dir_left`` beside it. Each new cell
takes the nearest open spare of its kind to a target, the mean of the
drivers of the base nets that it reads, the registers whose pins move onto
its output, and the targets of the new cells it connects to. A spare flop
is chosen by its distance to the target plus the stub from it to the
nearest sink of its clock's tree, flops on the smallest trees first, and
its clock pin takes the nearest leaf of that tree. Without the stub the
1 GHz grade's IRQ_ENABLE flop took a group 47.5 um from its gate, whose
ICGx1 then broke the clock slew limit.

``hwdata[4]``
^^^^^^^^^^^^^

The write data arrives 1.25 ns after the fabric clock's edge, which leaves
1.175 ns after the fabric clock's setup uncertainty for the route to the
capture flop and its setup. The ``hwdata`` pins lie on the south edge
beside the register bank, ``hwdata[4]`` at x = 29.1 um in all three
blocks. The base reads only bits 3:0 and 25:16 of ``hwdata``, so
``hwdata[4]`` has no port buffer. A first build that wired the capture
flop's D straight to the port failed the sign-off's port-buffer rule and
missed hold by 27 ps at the slow corner (21 ps at the fast one), because the
flop's clock leaf lies behind the write data gate's tree. The port
therefore reaches the flop through a chain of four spares, a buffer, two
inverters and a buffer, which is the port's buffer and adds the delay that
hold needs. The chain's cells take the nearest free spares and so spread
over two or three groups. The slack of the path in each block and corner is
given in the Orpharion-SGA run records (Run 14). Both modes time it, since
the shift constraints give the AHB-Lite inputs the same delays.

Scan
^^^^

The four spare flops are outside the scan chains, with SE and SI on their
group's tie. The chains and their lengths are those of the base. The test
loses control and observation of the four flops and of the gates of their
D terms. It also loses part of the base's cones of ``irq`` and
``hrdata_q[4]``: after a scan load the bit-4 pair holds an unknown value,
so a pattern that expects the base's value there sees an unknown, and the
faults that such patterns covered go undetected unless the test program
clears both flops first or treats the pair as unknown. The project
generates no test patterns, so this loss is not measured. In shift mode
the four flops keep their functional clocks and capture. The ``irq`` flop is in the fabric chain,
so ``irq`` toggles with the chain's data in shift mode in every revision,
and a fabric reset after the test clears the enable and status bits.

Checks of the revision
^^^^^^^^^^^^^^^^^^^^^^

Each block's base is rebuilt from release 1.6's RTL, which a patch in
``eco/`` restores on a copy of the RTL of record, and its final DEF must
equal the release's byte for byte. The revision passes when the patched
base equals the patched RTL's synthesis at every endpoint, the equivalence
checker proves the revised netlist equal to that RTL, the rewiring adds,
removes, moves or resizes no cell, and the whole sign-off of the block's
metal configuration passes with the release bars, its ``[frozen]`` table
holding the base layers, placement, ports, pins, pin order and outline of
the base's DEF.


------------
Port budgets
------------

Budgets count from the mean clock arrival at the registers. Every input goes
straight to a flop next to its pin and every output comes from one, except
``disp_ready`` and the AHB-Lite address phase. ``disp_ready`` drives the
advance enable of a two-entry output register, because a registered ready
would halve the output rate (2,560 cycles for a line of a pair against 2,112
at G = 11, or 63.8 M strip pixels/s). The AHB-Lite address phase (``hsel``,
``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hready``) is decoded in the
same cycle into the registered ``hreadyout`` and ``hresp`` and the captured
address. The budgets are the same in both speed grades. The time left inside
the block after the external budget and the setup uncertainty is given in
the following table for each grade.

=================================  ==============  ======  ===========  ==============  ==============
path                               period          budget  uncertainty  left, 850 MHz   left, 1 GHz
=================================  ==============  ======  ===========  ==============  ==============
scores in, disp_ready in           1.176/1.000 ns  0.530   0.035        0.611 ns        0.435 ns
weights in                         1.176/1.000 ns  0.640   0.035        0.501 ns        0.325 ns
link outputs                       1.176/1.000 ns  0.470   0.035        0.671 ns        0.495 ns
AHB-Lite in (address phase), out   2.5 ns          1.25    0.075        1.175 ns        1.175 ns
scan, every port (shift)           10 ns           3.0     0.035/0.075  6.965/6.925 ns  6.965/6.925 ns
=================================  ==============  ======  ===========  ==============  ==============

Every port has a BUFx2_ASAP7_75t_R driver and a 5 fF load. ``disp_ready``
takes the budget of an input from an adjacent block (0.530 ns). The tightest
paths are ``disp_ready`` into the enables of the output and skid registers
(0.611 ns, or 0.435 ns at 1 GHz) and the AHB-Lite address decode into
``hreadyout`` and ``hresp`` (1.175 ns). A trial synthesis of the
register bank puts 331 ps of logic on the decode, which leaves 828 ps of
slack.


------------
Speed grades
------------

The block is built in two speed grades from the same RTL, constraints and
flow, which differ in the core period only. The fabric clock (2.5 ns), the
shift clock (10 ns), the port budgets, the clock uncertainties, the OCV, the
core skew limit and the threshold rule are the same in both. The build
variable ``GRADE`` selects the grade and gives both constraint files the
core period as ``CORE_PERIOD_PS``. The grades are given in the following
table, with the rates at 6 lanes and D = 64 and the frames of 1280 x 720.

=====  ==========  ========  ==========  ========  ===================  ===============================  ===========
grade  core clock  period    M pixels/s  frames/s  build variable       sign-off configuration           build folder
=====  ==========  ========  ==========  ========  ===================  ===============================  ===========
850    850 MHz     1.176 ns  77.3        69.9      GRADE=850 (default)  signoff/orpharion_sga.toml       build/
1000   1 GHz       1.000 ns  90.9        82.2      GRADE=1000           signoff/orpharion_sga_1000.toml  build/g1000
=====  ==========  ========  ==========  ========  ===================  ===============================  ===========

Rates
~~~~~

The 850 MHz grade serves 60 frames/s and the 1 GHz grade 80 frames/s, which
needs

.. math::

   66.4 \times 10^6 \times 80/60 = 88.5 \times 10^6 \text{ strip pixels/s.}

Every figure of the pipeline is counted in cycles and is the same in both
grades, including G = 11 at 6 lanes, the nine-cycle horizontal recurrence,
the state RAM slots and the read lead. At 1 GHz the rate is 1000/G M strip
pixels/s, so the default build gives 1000/11 = 90.9 M, 2.7% above the
limit. The rate for each legal lane count at 1 GHz is given in the following
table.

=====  =========  ===========  ==========  =========  ===========  ==========
LANES  G (D=64)   M pixels/s   frames/s    G (D=32)   M pixels/s   frames/s
=====  =========  ===========  ==========  =========  ===========  ==========
5      13         76.9         69.6        7          142.9        129.2
6      11         90.9         82.2        6          166.7        150.7
7      10         100.0        90.4        5          200.0        180.8
=====  =========  ===========  ==========  =========  ===========  ==========

A 5-lane build of the 1 GHz grade misses 80 frames/s by 13%. The
testbench's workload run measures the rate at the core period that it is
given (``+period_ns``), so the 1 GHz grade is measured at 1.000 ns.

Margins at 1.000 ns
~~~~~~~~~~~~~~~~~~~

The external port budgets do not change with the grade, so every core port
has 0.176 ns less inside the block, as given in the Port budgets table. The
fabric ports and the shift mode are unchanged.

The SRAM read path has 1.000 - 0.035 = 0.965 ns. The clock to output
(0.240 ns derated), the setup (0.055 ns) and the early tap's lead (0.040 ns)
take 0.335 ns of it, which leaves 0.630 ns against 0.806 ns at 850 MHz.

The crossings and the asynchronous inputs are bounded by one core period of
the grade, 1.000 ns at 1 GHz, because the constraints take the bound from
``CORE_PERIOD_PS``. For the reset ports little of it is left after the
port budget and the mean clock arrival (see Clocks and modes).

Near-field pacing
~~~~~~~~~~~~~~~~~

The near-field power target is set at 60 frames/s in real time. The
testbench's nearfield run paces both inputs at one strip pixel per 12.8
cycles, which is 60 frames/s at 850 MHz. The 1 GHz grade's run takes the
frame period (``+frame_period_ns=16666667``) and paces at the cycles that
give 60 frames/s at its clock, 15.07 cycles a pixel. Both grades are thus
measured at 60 frames/s in time.

SRAM power
~~~~~~~~~~

The SRAM power scales with the clock. The sign-off limits give 3.0 mW for
each fakeram_256x128 and 5.0 mW for the fakeram7_256x256 at 850 MHz, and the
sign-off's IR drop analysis takes these figures in both grades. At 1 GHz the
macros draw the figures in the following table.

================  =====  ============  ==========
macro             count  850 MHz (mW)  1 GHz (mW)
================  =====  ============  ==========
fakeram_256x128   9      3.0           3.53
fakeram7_256x256  1      5.0           5.88
all macros        10     32.0          37.6
================  =====  ============  ==========

The 1 GHz figures are the 850 MHz figures times 1000/850. The IR drop of the
1 GHz grade with the scaled figures is measured by the project's own check
(``make check-ir-drop GRADE=1000``), against the same limit of 2.5% per
rail.


--------------
Threshold rule
--------------

Synthesis and repair may use RVT, LVT and SLVT cells, and SLVT must stay at
or below 28% of the cells, which is the headset leakage budget. The LVT
library provides the tap, tie and hold cells. By count the first synthesis
uses 94.5% RVT, 4.6% LVT and 0.7% SLVT cells, and the placed design 76.6%
RVT, 22.6% LVT and 0.8% SLVT (taps included).


----------------
Sign-off targets
----------------

The block signs off at the targets in the following table. The last two
columns give the figures of the whole sign-off and the project's own checks
on the routed blocks of release 1.5 (``make signoff RELEASE=1`` on clean
clones of commit a9e0f78, one for each grade). Figures that rest on the SRAM
timing or power are estimates, because the macros have a typical-corner
model only.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - item
     - target
     - 850 MHz grade
     - 1 GHz grade
   * - setup, core and fabric clocks
     - met at SS, 0.63 V, 100 C, 5% OCV, 35 and 75 ps uncertainty
     - core +92.7 ps at SS, shift mode +949 ps
     - core +24.1 ps at SS, shift mode +795 ps
   * - hold
     - met at SS and FF, 8 ps uncertainty
     - +10.9 ps at FF, +37.8 ps at SS
     - +12.3 ps at FF, +32.1 ps at SS
   * - core skew
     - at most 80 ps
     - 28.1 ps (sign-off), 31.9 ps over the registers at SS
     - 34.6 ps (sign-off), 40.6 ps over the registers at SS
   * - throughput (workload run)
     - at least 66.4 (850 MHz) or 88.5 (1 GHz) strip pixels/us
     - 77.3 in RTL and gate-level simulation
     - 90.91 in RTL and gate-level simulation
   * - steady-state issue interval
     - exactly G cycles (workload and nearfield runs)
     - met in RTL simulation
     - met in RTL simulation
   * - outline
     - L, W = 1.6 H, notch W/3 x H/2
     - 304.074 x 190.080 um, notch 101.358 x 95.040 um
     - the same
   * - starting utilization
     - 52%
     - 53.22% over the L after global placement, spares included
     - 53.28%
   * - SLVT share
     - at most 28% of cells
     - 0.59% of the routed cells
     - 4.67% of the routed cells
   * - static IR drop
     - at most 2.5% per rail
     - 1.47% on the worst rail
     - 1.56% with the RAMs at 850 MHz power (sign-off), 1.54% on VSS and 1.25% on VDD with the
       RAMs at 1 GHz power (own check)
   * - idle power
     - at most 15% of full load
     - 9.34% (1.47 of 15.76 mW)
     - 9.08% (1.71 of 18.82 mW)
   * - near-field power at 60 frames/s
     - at most 60% of full load
     - 59.81% (9.43 of 15.76 mW)
     - 52.46% (9.87 of 18.82 mW), paced at 60 frames/s in time
   * - gated flops
     - at least 90%
     - 99.63% of 15,538 clocked flops, 120 spare flops apart
     - 99.63% of 15,538 clocked flops
   * - cells
     - about 50,000 placed, at most 100,000
     - 49,931 after synthesis, 57,692 placed (2,040 spares)
     - 49,685 after synthesis, 57,678 placed (2,040 spares)
   * - DRC, LVS
     - no class of error beyond a stock ASAP7 block
     - none in the sampled windows, LVS clean
     - none in the sampled windows, LVS clean


----------
RTL freeze
----------

The RTL is frozen at commit ``14e9d32`` of 22 December 2026, the last change
that the first whole sign-off runs called for (the kept gate of each reset
bypass). From then on an RTL change needs a reason from a sign-off report, a
review finding or a failing test, named in its commit, and coverage of lines
and branches (at least 90% each) runs in CI. The coverage configuration
excludes no code. The sign-off leaves out only points in constant functions
and in code that constants switch off (4 points).

The near-field power ratio was open at this freeze. The power_ratio report
of the project's own checks (63.80% against 60%) called for three RTL
changes after it, each measured on the routed block: root gates of their
own for the stores and write buffers (62.86%), gates for the engines' and
merge unit's control flops (62.16%), and near-field pixel pairing with the
engines' own drain (59.88%).


-------------
ECO and start
-------------

Release 1.3 changed the RTL after sign-off, so the change was made as an ECO
on the routed block of release 1.2, which two builds from scratch in two
folders had reproduced exactly. ``rtl/`` now holds release 1.3's RTL, and
the ECO path implements it on a routed start: the start's results and final
DEF are given by ``ECO_START`` and ``ECO_START_DEF`` (by default this
build's own routed block), and ``ECO_RTL_PATCH`` may name a patch that make
applies to a copy of ``rtl/``. The RTL is synthesized, and
``scripts/eco_patch.py`` compares every endpoint of the start's routed
netlist with the new netlist, copies each changed endpoint's logic back to
the first start nets of the same function, and checks that the patched
start equals the new netlist at every endpoint.
``eco/apply_patch.tcl`` then adds the patch's cells in free sites next to
their loads with every start cell locked, removes the cells that it leaves
without a load, routes the touched nets again on an incremental global
route, and hands the block to the flow's finish steps. The ECO has its own
sign-off configuration with the same limits and a frozen table (ports,
pins, pin order, outline, clock tree and placement kept). Run 10 records the
patch and its figures.


---------------------
North-west derivative
---------------------

The 850 MHz grade is also built in a second outline, whose notch lies at the
north-west corner, for a parent that keeps the rectification block's line
buffers west of the block. The RTL, constraints, testbench, flow and sign-off
limits are those of the 850 MHz grade, port budgets included. The build variable ``OUTLINE``
selects the outline: ``ne`` (the default) for the released outline of both
grades and ``nw`` for the derivative, which builds into ``build/nw`` and is
signed off by ``signoff/orpharion_sga_nw.toml``. The floorplan script takes
the corner as ``NOTCH_CORNER``, and the macro, grid, clock tap, spare and
hand-off scripts find the notch, the north arm and the RAM rows in the
database. The 1 GHz grade has no north-west outline.

Outline
~~~~~~~

The derivative is the mirror image of the outline of section Floorplan
about the vertical centre line, with the same bounding box, notch size,
area and starting utilization. W/3 = 101.358 um lies on a site edge,
1,877 sites from the die's west edge and 1,857 from the core's, so the notch
is exactly a third of the width. The dimensions are given in the following table.

=================================  ==================================
feature                            size
=================================  ==================================
bounding box W x H                 304.074 x 190.080 um (1.5997:1)
notch, from (0, 95.040)            101.358 x 95.040 um
north arm (east of the notch)      202.716 x 95.040 um
foot (south half)                  304.074 x 95.040 um
L area                             48,165.3 um2
die area                           57,798.4 um2
=================================  ==================================

The band of 2.70 um that holds no cells lies 10 rows below the notch and
50 sites east of it. Rows in the band below the notch start at the notch's
east edge, and rows beside the notch at the band's east edge (104.058 um).
The 2.70 um square at the notch's inner corner keeps its rows, as its twin
does in the north-east outline, because it touches the notch at a corner
only.

Pins
~~~~

The pins are placed as in section Pins, at the same positions. The west
edge below the notch is 95.04 um long, of which the band takes the top
2.70 um, so 92.34 um are free for the input links. The 109 west pins,
``clk`` first at y = 12 um, stand 0.576 um apart (12 M4 tracks), and a gap
of 2.304 um is added between the three groups, so the last pin lies

.. math::

   108 \times 0.576 + 2 \times 2.304 = 66.816 \ \mu m

above the first, on the M4 track at 78.828 um, which is 13.5 um below the
band. The pitch
and layer of the north-east outline therefore hold, and the parent finds
the same pin map in both abstracts. The south edge keeps its 193 pins on
M5 at 0.48 um. No pin lies on the notch's two edges (x = 101.358 um above
y = 95.04 um, and y = 95.04 um west of x = 101.358 um). The pin script stops
if the west group would reach the band, and the floorplan check fails on a
pin on either notch edge.

Macros
~~~~~~

The north row stands along the north edge of the north arm, from the arm's
west end at the band's east edge. The weight RAM is thus the macro nearest
the west edge's input pins, and the state RAMs follow east of it in the
order, orientations and channels of section Macros and channels. The UR
group stays at the east end of the foot, which now lies under the north
row's east end. The placement is given in the following table.

=================================  ======  =======  =======  =======  =======
macro                              orient  x0 (um)  y0 (um)  x1 (um)  y1 (um)
=================================  ======  =======  =======  =======  =======
u_wrow/u_ram                       MY      104.058  104.976  137.308  188.976
u_state/u_ram_ul0                  R0      153.308  104.976  170.028  188.976
u_state/u_ram_ul1                  MY      170.028  104.976  186.748  188.976
u_state/u_ram_ul2                  R0      198.748  104.976  215.468  188.976
u_state/u_ram_up0                  MY      215.468  104.976  232.188  188.976
u_state/u_ram_up1                  R0      244.188  104.976  260.908  188.976
u_state/u_ram_up2                  MY      260.908  104.976  277.628  188.976
u_state/u_ram_ur0                  R0      240.834  6.720    257.554  90.720
u_state/u_ram_ur1                  MY      257.554  6.720    274.274  90.720
u_state/u_ram_ur2                  R0      286.274  6.720    302.994  90.720
=================================  ======  =======  =======  =======  =======

The north row needs 185.57 um of the arm's 198.94 um, which leaves
13.37 um of rows east of UP2's channel for its data flops. The UR group
stands 14.256 um below the north row, and rows fill that band. The
previous-line traffic of UP1 and UP2 leaves their channels southwards into
this band above the UR group and turns west at the east end towards the
up engine's lanes, through the band or over the UR RAMs on M5 to M7. Each
state RAM has 128 data bits in each direction and its address and enables,
some 270 nets at its pin edge. In the derivative's build the global route
ended with 3 overflowing M6 edges (1 in the north-east outline), all over UR0
and UR1 near their south edge and none in the band, and its tightest area (91% of what the detailed router can
fill) at UR0's south-west corner. The detailed route ended with no
violation.

Distances and delays
~~~~~~~~~~~~~~~~~~~~

Every score and weight input goes to a flop next to its pin (section Port
budgets), so the input budgets of 0.530 ns and 0.640 ns end at that flop in
both outlines. The longer paths of the derivative are register paths of one
core period, 1.176 - 0.035 = 1.141 ns after the uncertainty. The Manhattan
distances of the long data paths in the routed blocks of run 13 are given
in the following table, from the RAMs' pin edges and the lane registers'
centres (``make floorplan-distances``).

==========================================  ==========  ==========
path                                        north-east  north-west
==========================================  ==========  ==========
score pins to the farthest lane (um)        232.8       254.6
weight pins to the weight RAM (um)          111.9       214.8
weight RAM to the weight registers (um)     81.7        58.4
weight registers to the farthest lane (um)  186.6       127.1
UL RAMs to the farthest upper-left lane     123.7       153.8
(um)
UP RAMs to the farthest up lane (um)        128.2       169.8
UR RAMs to the farthest upper-right lane    110.8       128.7
(um)
==========================================  ==========  ==========

Placement's repair buffers the long nets, so their delay is read from the
timing of the routed blocks. The weight registers reach every lane of a
direction through its engine's broadcast register, and the farthest lane is
counted through it. In the derivative the weight RAM stands in the middle of
the lanes' span, so the broadcast is 60 um shorter and the weight write path
103 um longer. The RAM read data is registered next to the pins (section
Memories), so the RAM to lane distances fall on paths from that register,
which have the whole period. The worst setup path at SS of each route,
from its start registers to its end registers, is given in the following
table with the Manhattan span between its ends (``make route-paths``, the
sign-off's extraction, release builds of run 13).

================================  ==============  ==============  ==============  ==============
route                             north-east      north-east      north-west      north-west
                                  slack (ps)      span (um)       slack (ps)      span (um)
================================  ==============  ==============  ==============  ==============
scores, sequencer to lanes        885.3           33.8            895.7           85.1
weights, writer to weight RAM     694.1           88.9            731.3           86.5
weights, weight RAM to writer     923.9           78.5            865.9           62.7
weights, writer to broadcast      801.7           122.8           848.7           67.0
weights, broadcast to lanes       220.0           119.6           260.2           50.8
state RAMs to controller          779.0           54.4            762.1           61.1
controller to engines             237.2           23.3            224.8           14.4
controller to state RAMs          661.0           49.1            642.3           120.3
================================  ==============  ==============  ==============  ==============

Every route keeps at least 224 ps. The block's worst paths lie inside the
engines, whose length does not depend on the outline. By the endpoint
classes of ``make grade-paths``, which sort each endpoint by its own worst
path, the lanes (the CSA trees inside each lane) are worst at +92.7 ps in the
north-east outline and +58.5 ps in the derivative, and the left engine's
recurrence at +189.3 and +99.8 ps. The worst lane path has seven full adders
in both outlines. In the derivative its cells are slower by their placement
and load, and the longer clock tree's OCV costs 6 ps more between launch and
capture. The repair aims at zero slack and leaves such positive paths as
placed.

Clock
~~~~~

The clock root is the ``clk`` pin on the west edge at y = 12 um in both
outlines. The RAMs hang on two taps below their groups' clock pins, as in
section Clocks and modes: the north tap moves with the north row to about
(204, 99) um, against (101, 99) um in the north-east outline, and the foot
tap stays at (267, 1) um. The tree spans the same foot and a north arm
that is now east of the root, so its insertion delay is longer: 408 ps late
mean at SS, against 376 ps (``make grade-paths``, run 13). The port budgets
count from the mean clock arrival, so the parent must time the derivative
with its own Liberty models, stand-alone SDC and SPEF, which carry its
latency, and not with the north-east outline's.

Power grid
~~~~~~~~~~

The grid is that of section Routing and supply. The builder stops every
strap at the notch's obstructions and builds the RAM grids where the RAM
rows stand, so the moved north row gets its M8 straps and via stacks in
place. The bump map is the same 50 um map of 16 um pads over the L, with the
feed points on the M9 straps under each pad and none over the notch: 120
VDD and 114 VSS points, against 108 and 114 in the north-east outline (file
``signoff/orpharion_sga.bumps_nw.toml``, generated from the derivative's
floorplan). The macros take the same 32 mW, and the limit of 2.5% per rail
applies. The sign-off's drop of the derivative is 1.01% on VDD, at UP1, and
1.08% on VSS, at the north row's clock buffer beside the weight RAM (run
13). The map is the block's own assumption at the same pitch and offset as
the north-east outline's. A parent's map at another phase has not been
analysed.

Spare cells
~~~~~~~~~~~

The 120 groups follow the units' cells as in section Spare cells and
revision, so they move with the logic. The groups per unit in the first
build of the derivative are ``u_dir_left`` 20, ``u_dir_up`` 19,
``u_dir_upleft`` 19, ``u_dir_upright`` 19, ``u_state`` 15, ``u_merge`` 10,
``u_seq`` 7, ``u_wrow`` 9 and ``u_regs`` 2. In the derivative's routed
block 91.1% of the unit cells find two groups within 20 um and 21.2% within
9 um (``make spare-coverage OUTLINE=nw``), against 92.8% and 20.8% in the
north-east outline. A fix of the derivative is made on its own block with
``OUTLINE=nw`` and signed off by its own configuration. The metal-only path
has not been qualified on the derivative.

Identification
~~~~~~~~~~~~~~

The derivative has the same RTL and the same revision tie cells, so its ID
register reads the same value as in the north-east outline. Both outlines have
the same function, and software does not need to tell them apart. The
outline is known from the chip that holds the block, and scan patterns are
generated from each outline's own netlist. A metal change of the revision
bits changes the RTL's revision (section Spare cells and revision), so it
applies to both outlines.
