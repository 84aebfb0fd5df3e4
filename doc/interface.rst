=====================================
Orpharion-SGA Interface Specification
=====================================

.. sectnum::
   :suffix: .

.. contents:: Contents
   :depth: 1
   :local:


-----
Ports
-----

Orpharion-SGA has three valid/ready links on the core clock, and an AHB-Lite
slave with an interrupt on the fabric clock, besides the clock, reset and test
ports. The ports of ``orpharion_sga`` are given in the following table. The
budget is the external delay in ns in the functional mode, counted from the
mean clock arrival at the registers.

============  ===  =====  =====  ======  =====  ======================================
port          dir  width  clock  budget  edge   notes
============  ===  =====  =====  ======  =====  ======================================
clk           in   1                     west   core clock, 850 MHz
rst_n         in   1      async          west   core reset, active low
cost_valid    in   1      clk    0.530   west
cost_ready    out  1      clk    0.470   west   from a flop
cost_first    in   1      clk    0.530   west   first beat of a frame
cost_frame    in   2      clk    0.530   west   frame number, read on the first beat
cost_near     in   1      clk    0.530   west   1 for D = 32, read on the first beat
cost_data     in   64     clk    0.530   west   eight scores
weight_valid  in   1      clk    0.640   west
weight_ready  out  1      clk    0.470   west   from a flop
weight_first  in   1      clk    0.640   west   first beat of a frame
weight_frame  in   2      clk    0.640   west   frame number, read on the first beat
weight_data   in   32     clk    0.640   west   four weights
disp_valid    out  1      clk    0.470   south  from the output register
disp_ready    in   1      clk    0.530   south  advances the output register
disp_first    out  1      clk    0.470   south  first beat of a frame's output
disp_frame    out  2      clk    0.470   south  frame number, on every beat
disp_near     out  1      clk    0.470   south  1 for D = 32, on every beat
disp_data     out  64     clk    0.470   south  eight results
hclk          in   1                     south  fabric clock, 400 MHz
hresetn       in   1      async          south  fabric reset, active low
hsel          in   1      hclk   1.25    south
haddr         in   12     hclk   1.25    south
htrans        in   2      hclk   1.25    south
hwrite        in   1      hclk   1.25    south
hsize         in   3      hclk   1.25    south
hready        in   1      hclk   1.25    south
hwdata        in   32     hclk   1.25    south  to flops
hreadyout     out  1      hclk   1.25    south  from a flop
hresp         out  1      hclk   1.25    south  from a flop
hrdata        out  32     hclk   1.25    south  from flops
irq           out  1      hclk   1.25    south  level, from a flop
scan_en       in   1                     south  shift enable
test_mode     in   1                     south  reset synchronizer bypass
scan_in       in   16                    south  [14:0] core chains, [15] fabric chain
scan_out      out  16                    south  [14:0] core chains, [15] fabric chain
============  ===  =====  =====  ======  =====  ======================================

Every input other than ``disp_ready`` and the AHB-Lite address phase goes
straight to a flop next to its pin, and every output comes from a flop. Every
port is timed with a BUFx2_ASAP7_75t_R driver and a 5 fF load. In shift mode
every port has 3.0 ns each way against the 10 ns shift clock.

The inputs ``htrans[0]``, ``hwdata[31:26]`` and ``hwdata[15:5]``
(``hwdata[15:4]`` in revision 0x01) are not used, and ``hrdata[31]``,
``hrdata[29]``, ``hrdata[27]`` and ``hrdata[26]`` are always 0.


-------------
Link protocol
-------------

The score, weight and output links follow one rule. A beat transfers at a
rising ``clk`` edge where valid and ready are both 1. A sender holds valid
and the beat stable until the beat transfers, and does not make valid wait
for ready. The block's ``cost_ready`` and ``weight_ready`` can fall without a
transfer. ``disp_valid`` does not depend on ``disp_ready`` in the same cycle,
and once asserted it stays asserted, with its beat stable, until the beat
transfers. Only a core reset withdraws it (section 10).

Frames are marked in band. The first beat of a frame carries the link's first
flag, and the frame number is read on that beat only. The sources number
their frames modulo 4. A frame's geometry (PAIRS and LINES) is the
configuration in force in the core when its first weight beat is accepted
(section 9). Strip pixels are sent in the processing order of the
Orpharion-SGA Block Specification, section 3.

Back-pressure
~~~~~~~~~~~~~

Every link can be held by its receiver for any number of cycles, and no beat
is lost or repeated because of it. The causes of back-pressure from the block
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ready low
     - cause
   * - ``cost_ready``
     - The two-pixel score buffer is full, because no pixel can issue (the
       line's weights are incomplete, or the output FIFO has no free entry
       for the pixel).
   * - ``weight_ready``
     - The half of the weight RAM that the next line needs is still being
       read, so the weight link runs at most one line ahead.
   * - both
     - The core holds no configuration (after a core reset), or ENABLE is 0
       in the core's pending copy and the link's frame has ended. ENABLE is
       read while a link waits for a first beat, so a waiting link takes no
       beat while it is 0.
   * - ``disp_ready`` low (external)
     - The output register keeps its beat, the output FIFO fills and
       ``u_seq`` stops issuing, which holds the score link and, a line later,
       the weight link.

Either input link can also pause (valid low) at any beat. A pause of the
weight link while the next line's weights are incomplete stops the issue of
pixels, and a pause of the score link leaves gaps between pixels.


----------
Score link
----------

D is 64, or 32 when the first beat of the frame carries ``cost_near`` = 1.
Each strip pixel takes D/8 beats, and beat b carries the disparities 8b to
8b + 7. The byte lanes of ``cost_data`` are given in the following table.

===========  ==============================
bits         score
===========  ==============================
8k+7 : 8k    disparity 8b + k, k = 0 to 7
7:0          disparity 8b
63:56        disparity 8b + 7
===========  ==============================

A score frame has PAIRS x LINES x 192 x D/8 beats (8,847,360 for the camera
frame at D = 64). Its first beat carries ``cost_first`` = 1, and
``cost_frame`` and ``cost_near`` are read on that beat only.

Latency and pair wait
~~~~~~~~~~~~~~~~~~~~~

Let E be the edge at which a pixel's last score beat transfers. The beat is
in the pin register from E, the pixel is complete in the two-pixel score
buffer from E + 1, and the pixel can enter the group register (cycle S of
the Orpharion-SGA Block Specification, section 8) at R = E + 2 at the
earliest. The first output beat carries disparities 0 to 7, so it is
complete only with the pixel's second group, which reaches the output
register at S + 11. With ``disp_ready`` at 1 the beat transfers at S + 12.
The latency from the last score beat to the first output beat is therefore
14 cycles plus the wait S - R.

A pixel starts as given in the following table, once its line's weights are
complete and the output FIFO has room for it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - when the pixel is complete
     - start S
   * - another pixel is in issue, started at S'
     - S' + G, directly behind it
   * - no pixel in issue, D = 64
     - R
   * - no pixel in issue, D = 32
     - the earlier of R + 24 and the R of the next strip pixel

In near field a pixel that finds the engines idle therefore waits for the
next strip pixel for at most 24 cycles (``PAIR_WAIT``), and the two pass the
engines back to back. A pixel that finds another in issue starts directly
behind it and does not wait, so the two kinds of wait never add up. The next strip
pixel can belong to the next frame. With w the cycles between the last score
beats of a pixel and of the next strip pixel, the latencies are given in the
following table.

=======================================  ===============  ===============
pixel                                    D = 64           D = 32
=======================================  ===============  ===============
no pixel in issue, w up to 24            14               14 + w
no pixel in issue, w above 24            14               38
behind a pixel in issue                  14 to 14 + G     14 to 14 + G
bound                                    25               38
=======================================  ===============  ===============

The bound holds for every output pixel of a frame in progress with
``disp_ready`` held at 1. Only pixels held for the pairing of their frame
(section 6) or for late weights of their line can start later. These are
the first pixels of a frame or line, which are never output. A weight-link
cut can also delay the start of a pixel by up to two cycles (table below).

The outcomes of the events that can meet a waiting pixel are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event during the wait
     - outcome
   * - the pixel is the frame's last
     - It waits like any other pixel. It starts with the next frame's first
       pixel if that pixel is complete within 24 cycles, and otherwise
       alone after the full wait, 38 cycles after its last score beat.
   * - ENABLE written to 0
     - No effect on the wait. The frame in progress completes, and since the
       link then takes no first beat of the next frame, the frame's last
       pixel starts alone after the full wait.
   * - core reset alone (``rst_n``)
     - The waiting pixel is lost with every pixel in flight (section 10),
       and no beat of it reaches the output link.
   * - fabric reset alone (``hresetn``)
     - No effect. The wait ends as it would without the reset, and the
       frame completes with the core's own copy of the configuration.
   * - pause of the weight link
     - No effect on the wait, because a pixel waits only once its line's
       weights are complete. A pause that leaves the next line's weights
       incomplete holds that line's first pixel, and the score link stops
       with two pixels in the buffer. When the weights are complete, the
       held pixel starts at once, because the pixel behind it is complete.
   * - first beat off count on the score link
     - No effect on the wait. The cut frame loses only its own pixels, so a
       waiting last pixel of the frame before keeps its place and starts as
       it would have without the cut.
   * - first beat off count on the weight link, cutting a later weight
       frame
     - The wait runs on, and the waiting pixel keeps its record. No pixel
       starts in the cycle of the cut or in the cycle after it, so a wait
       that ends in those cycles starts the pixel one or two cycles late,
       at most 40 cycles after its last score beat.


-----------
Weight link
-----------

Each strip pixel takes five beats, in the same pixel order as the scores,
holding 20 bytes. Byte 5r + k is weight w_k of direction r (r = 0 left,
1 upper-left, 2 up, 3 upper-right, and k = 0 to 4). Beat j (0 to 4) carries
bytes 4j to 4j + 3, with byte 4j in bits 7:0. The resulting byte map is given
in the following table.

====  ==========  ==========  ==========  ==========
beat  bits 7:0    15:8        23:16       31:24
====  ==========  ==========  ==========  ==========
0     left w0     left w1     left w2     left w3
1     left w4     UL w0       UL w1       UL w2
2     UL w3       UL w4       up w0       up w1
3     up w2       up w3       up w4       UR w0
4     UR w1       UR w2       UR w3       UR w4
====  ==========  ==========  ==========  ==========

Each weight is an unsigned Q0.8 fraction (value/256). The source keeps
w0 + w1 + w2 + w3 + w4 at most 256 for each pixel and direction. The block
does not check the sum, and its saturation at 255 covers any sum. A weight
frame has PAIRS x LINES x 192 x 5 beats (5,529,600 for the camera frame), and
its first beat carries ``weight_first`` = 1.

The weights of a line must be complete before the first score pixel of that
line issues, so the weight source runs about one line (960 beats) ahead of
the score source. The block lets it run at most one line ahead.


-----------
Output link
-----------

For each strip pixel with index 16 to 95, in processing order, the output
link sends D/8 beats. Beat b carries the results for the disparities 8b to
8b + 7 with the byte map of the score link. ``disp_first`` is 1 on the first
beat of a frame's output, and ``disp_frame`` and ``disp_near`` carry the
frame's number and D flag on every beat. A frame's output has
PAIRS x LINES x 160 x D/8 beats (7,372,800 for the camera frame at D = 64).

A frame whose score frame is dropped or abandoned (section 6) leaves a prefix
of its output on the link, and the next frame's output starts with
``disp_first``.


-------------------
Framing and pairing
-------------------

Each input link counts the beats of its frame from the frame's geometry and
D. A link waits for a first beat after a reset, after its frame ends and
after its frame is dropped or abandoned. The framing rules are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - beat
     - outcome
   * - link waiting, no first flag
     - accepted and discarded, no flag set
   * - link waiting, first flag
     - frame starts, number (and D on the score link) read from this beat
   * - frame in progress, no first flag
     - beat used, the frame ends after its last beat
   * - frame in progress, first flag (off count)
     - framing flag set (SCORE_FRAMING or WEIGHT_FRAMING), the frame in
       progress abandoned, a new frame started from this beat. On the score
       link it also abandons the weight frame of the abandoned score frame:
       the one paired with it, or, if it had not paired yet, the next weight
       frame when that frame has the abandoned frame's number and its first
       line is unused. Several score frames abandoned before a pairing
       decision take their weight frames in turn, oldest first. The new score
       frame is then paired by number with the next weight frame. This holds
       whether or not the paired frame's first pixel has started.
       FRAME_DROPPED is not set for it, because SCORE_FRAMING reports the
       loss.

The scores of frame F are aggregated with the weights of frame F. When a
score frame with number F_s starts, ``u_seq`` waits until the next line of
weights is complete, takes the number F_w of the weight frame that it belongs
to, and computes delta = (F_w - F_s) mod 4. The outcomes are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - delta
     - outcome
   * - 0, and that line is the first of its weight frame
     - the frames pair
   * - 0, and the first line of the weight frame was already used
     - score frame dropped (beats discarded until the next ``cost_first``),
       FRAME_DROPPED set
   * - 1 or 2 (weights ahead)
     - score frame dropped, FRAME_DROPPED set
   * - 3 (scores ahead)
     - weight frame abandoned (beats discarded until the next
       ``weight_first``, its lines invalidated), FRAME_DROPPED set, pairing
       tried again with the next weight frame

Pairing realigns the links while the score link is at most one frame ahead
of the weight link and the weight link at most two frames ahead of the score
link, a frame cut by an off-count first beat counting as sent. The sources
must stay within that range, because the two-bit numbers repeat beyond it.

If the weight frame paired with the score frame in progress is abandoned
(``weight_first`` off count), the score frame is dropped at once. Pixels
already issued complete and are output, and FRAME_DROPPED is set.

D of a frame is ``cost_near`` of its first score beat and travels with every
pixel to ``disp_near``, so frames with different D can follow each other
without a gap, and the score source and the block always use the same D for
a frame.

For example, a core reset in the last line of frame N, after the first line
of frame N + 1's weights was taken, makes the weight link resume at frame
N + 2 and the score link at frame N + 1. Then delta = 1, score frame N + 1
is dropped and frame N + 2 pairs.

The score frame takes its length from the geometry of the weight frame that
it pairs with. FRAME_DONE is set, and FRAME_COUNT incremented, when the last
output beat of a complete frame transfers.


------------
AHB-Lite bus
------------

The register bank is an AHB-Lite slave with 32-bit data and a 12-bit
address. A transfer is taken at a rising ``hclk`` edge A where ``hsel``,
``hready``, ``htrans[1]`` and the block's own ``hreadyout`` are all 1, so
NONSEQ and SEQ behave alike and IDLE and BUSY are never taken. A transfer is
legal when ``hsize`` = 3'b010, ``haddr[1:0]`` = 0 and the offset is one of
the seven of section 8 (0x000 to 0x018). All 12 address bits are decoded, so
no register has an alias (0x804 gets ERROR). An illegal transfer gets the
two-cycle ERROR response and has no effect.

The responses are given in the following table, for a transfer taken at
edge A. Each column gives ``hreadyout`` and ``hresp`` in the cycle that
starts at the edge named.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - transfer taken at A
     - waits
     - from A
     - from A+1
     - from A+2
   * - write
     - 0
     - 1, OKAY
     -
     -
   * - read
     - 1
     - 0, OKAY
     - 1, OKAY
     -
   * - read taken at the end of a write's data phase
     - 2
     - 0, OKAY
     - 0, OKAY
     - 1, OKAY
   * - illegal read or write
     - 1
     - 0, ERROR
     - 1, ERROR
     -
   * - IDLE, BUSY, ``hsel`` 0 or ``hready`` 0
     - 0
     - 1, OKAY
     -
     -

A write's ``hwdata`` is sampled at A+1. Read data is valid in the read's
last data cycle only (A+1 to A+2 with one wait state). A read whose address
phase is the data phase of a legal write, to any address, gets the second
wait state so that it includes that write. A read right behind an illegal
write has one wait state. A read with one or more cycles between it and a
write needs one wait state and also sees the write, so every read
returns the value after all earlier writes. ``hrdata`` is 0 in every other
cycle, and for an illegal read. During the first ERROR cycle the master may
replace its next transfer with IDLE, as AHB-Lite allows.

The effects of a legal write taken at A are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - effect
     - when
   * - register word written, IRQ_STATUS bits cleared
     - edge A+2
   * - ``irq`` after a write to IRQ_STATUS or IRQ_ENABLE
     - edge A+3
   * - STATUS.CONFIG_BUSY set by a write to CONTROL or FRAME_SIZE
     - edge A+2, so a read right behind the write shows it
   * - configuration request raised
     - edge A+4, if no send is in flight
   * - core copy of the configuration loaded
     - about 11 ``clk`` edges (13 ns) after A
   * - STATUS.CONFIG_BUSY cleared
     - about 11 ``hclk`` cycles after A, if no other send is queued

Writes to ID, STATUS and FRAME_COUNT are OKAY without a wait state and have
no effect.


---------
Registers
---------

The registers are 32-bit words. Unused bits read 0 and are ignored on
writes. The register map is given in the following table.

======  ===========  ======  ==========  ==============================
offset  name         access  reset       contents
======  ===========  ======  ==========  ==============================
0x000   ID           RO      0x53474141  identification
0x004   CONTROL      RW      0x00000001  ENABLE
0x008   FRAME_SIZE   RW      0x02CF0007  PAIRS - 1, LINES - 1
0x00C   STATUS       RO      0x00000000  state of the core
0x010   IRQ_STATUS   RW1C    0x00000000  interrupt events
0x014   IRQ_ENABLE   RW      0x00000000  interrupt enables
0x018   FRAME_COUNT  RO      0x00000000  frames completed
======  ===========  ======  ==========  ==============================

The fields are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 8 18 8 52

   * - register
     - bits
     - field
     - reset
     - meaning
   * - ID
     - 31:8
     - PART
     - 0x534741
     - part number of the block
   * - ID
     - 7:0
     - REVISION
     - 0x41
     - layout revision, bits 7:4 counting the base-layer builds and bits
       3:0 the metal revisions of each (table below)
   * - CONTROL
     - 0
     - ENABLE
     - 1
     - 0 stops each input link at the end of its frame in progress
   * - FRAME_SIZE
     - 2:0
     - PAIRS_M1
     - 7
     - strip pairs per frame, minus 1
   * - FRAME_SIZE
     - 25:16
     - LINES_M1
     - 719
     - lines per frame, minus 1
   * - STATUS
     - 0
     - BUSY
     - 0
     - a score frame is open on the link or in issue, or pixels, credits or
       output beats are still in the core
   * - STATUS
     - 1
     - NEAR
     - 0
     - D is 32 in the frame in progress, or in the last one
   * - STATUS
     - 3:2
     - FRAME
     - 0
     - number of that frame
   * - STATUS
     - 4
     - CONFIG_BUSY
     - 0
     - a configuration send is queued or in flight, or the core holds no
       configuration
   * - STATUS
     - 5
     - CONFIGURED
     - 0
     - the core holds a configuration
   * - IRQ_STATUS
     - 0
     - FRAME_DONE
     - 0
     - the last output beat of a complete frame transferred
   * - IRQ_STATUS
     - 1
     - SCORE_FRAMING
     - 0
     - ``cost_first`` off count
   * - IRQ_STATUS
     - 2
     - WEIGHT_FRAMING
     - 0
     - ``weight_first`` off count
   * - IRQ_STATUS
     - 3
     - FRAME_DROPPED
     - 0
     - a frame discarded to realign (section 6)
   * - IRQ_STATUS
     - 4
     - CONFIG_DONE
     - 0
     - CONFIG_BUSY has fallen: the last queued send has completed and the
       core holds the configuration (not in revision 0x01)
   * - IRQ_ENABLE
     - 4:0
     - as IRQ_STATUS
     - 0
     - 1 passes the event to ``irq`` (bit 4 not in revision 0x01)
   * - FRAME_COUNT
     - 15:0
     - COUNT
     - 0
     - frames completed since the core reset, wrapping

``irq`` is the OR of IRQ_STATUS AND IRQ_ENABLE, registered. Writing 1 to an
IRQ_STATUS bit clears it, and writing 0 leaves it. CONFIG_BUSY is the only
STATUS bit kept in the fabric domain. The other STATUS bits, FRAME_COUNT and
IRQ_STATUS bits 3:0 come from the core as snapshots (section 9).

The revisions of the ID register are given in the following table. A block
of revision 0x01 has no CONFIG_DONE: IRQ_STATUS and IRQ_ENABLE bit 4 read 0
and ignore writes there, so software tests REVISION before it enables bit 4.

=========  =======================================  ==========================
REVISION   build                                    CONFIG_DONE
=========  =======================================  ==========================
0x01       releases 1.0 to 1.6, both grades and     no
           both outlines
0x02       release 1.7, the blocks of release 1.6   yes
           changed in metal alone
0x11       base-layer build of release 1.7's RTL,   yes
           850 MHz grade
0x21       release 1.8, base-layer builds of the    yes
           three blocks
0x31       release 1.9, base-layer builds of the    yes
           three blocks
0x41       release 1.10, base-layer builds of the   yes
           three blocks
=========  =======================================  ==========================


------------------------
Configuration and status
------------------------

CONTROL and FRAME_SIZE travel together to the core over a four-phase request
and acknowledge handshake with two-flop synchronizers. The configuration is
loaded into a send buffer when a send starts and held stable while the
request is high. Any write to CONTROL or FRAME_SIZE queues a send. The
register bank also sends once after a fabric reset, and again whenever the
core reports through a synchronized level that it holds no configuration
(after a core reset). After each send the request stays low for a guard of
8 ``hclk`` cycles, so sends are at least 9 ``hclk`` cycles apart. The core
copies what it receives into its pending copy. A frame uses the pending copy
in place when its first weight beat is accepted, so its geometry and ENABLE
are fixed for the whole frame.

CONFIG_DONE lets software wait for an interrupt instead of polling
CONFIG_BUSY. It is set at the first ``hclk`` edge after CONFIG_BUSY has
fallen, which is the edge that loads ``hrdata`` for the first read that
returns CONFIG_BUSY at 0, and ``irq`` follows one edge later when IRQ_ENABLE
bit 4 is 1. Every fall of CONFIG_BUSY sets it, the fall after the reset
send included. A write-1-to-clear of bit 4 takes effect at the same edge as
a clear of bits 3:0, and a clear and a set at the same edge leave the bit
set, as for the other events. A driver therefore clears CONFIG_DONE, writes
CONTROL or FRAME_SIZE, and waits for ``irq``. A write after CONFIG_BUSY has fallen
starts a new send, whose end sets the bit again.

After a fabric reset IRQ_STATUS and IRQ_ENABLE are 0, and CONFIG_BUSY is
1 from the reset until the reset send has completed. Its fall sets
CONFIG_DONE, which raises ``irq`` only if software has set IRQ_ENABLE bit 4
in the meantime.

A core reset during a send holds CONFIG_BUSY at 1 once the fabric has
synchronized the core's loss of its configuration, until the core has taken
the send and the resend, and CONFIG_DONE is then set once. A core reset in
the last cycles of a send can reach the fabric only after the send has
completed: CONFIG_BUSY then falls for one cycle or more and rises again for
the resend, and CONFIG_DONE is set at both falls. With the fabric clock at
2.5 ns this was seen for a core reset 8 and 9 ``hclk`` edges after the
write was taken. A driver that clears CONFIG_DONE at the first interrupt
therefore sees a second one after a core reset, and the configuration is in
the core after the last. STATUS is a snapshot, so it can show CONFIGURED 0
for up to 45 ns after CONFIG_DONE is set following a core reset.

Status crosses back over a second four-phase handshake that runs
continuously. Each round carries a snapshot of BUSY, NEAR, FRAME,
CONFIGURED and FRAME_COUNT and the events since the previous snapshot. The
core waits 16 ``clk`` cycles after each round, and snapshots arrive every
11 to 13 ``hclk`` cycles at 850 MHz (27.5 to 32.5 ns) and every 10 to 11 at
1 GHz. Events accumulate in the core between snapshots, so none is lost in
normal operation and none is reported twice. FRAME_COUNT in a snapshot
counts exactly the FRAME_DONE events of that and earlier snapshots.

The delay of a change is counted from the port transfer that causes it to
the first ``hclk`` edge from which a read returns the new value, which is
the edge that loads the register read. A read whose address phase is
sampled at that edge or later returns the new value. The crossing path
sets the delay as follows.

#. The core's flop changes one ``clk`` cycle after the transfer for NEAR
   and FRAME (first score beat of the frame) and for BUSY 0 (last output
   beat), and two cycles after it for BUSY 1 (first score beat). Events and
   the frame counter are registered twice on their way into the sender, so
   FRAME_DONE and FRAME_COUNT are ready two cycles after the frame's last
   output beat, and any other event two cycles after the core raises it.
#. The next snapshot takes the change, from one cycle to one round later.
   Its request rises one ``clk`` cycle after the snapshot is taken.
#. The fabric's synchronizer takes the request at the first ``hclk`` edge
   after it arrives, which is up to one ``hclk`` cycle plus the crossing
   delay after it rises, and the STATUS and FRAME_COUNT registers load the
   snapshot two ``hclk`` edges later. IRQ_STATUS takes the events one edge
   after that.

With a crossing delay between 0 and the crossing bound of one core period
(1.176 ns or 1.000 ns), the delays are given in the following table.

========================  ==========================  ===============  ===============
register field            counted from                850 MHz          1 GHz
========================  ==========================  ===============  ===============
STATUS NEAR and FRAME     first score beat            8.5 to 43.5 ns   8.0 to 37.5 ns
STATUS BUSY 1             first score beat            9.7 to 44.7 ns   9.0 to 38.5 ns
STATUS BUSY 0             last output beat            8.5 to 43.5 ns   8.0 to 37.5 ns
FRAME_COUNT               last output beat            9.7 to 44.7 ns   9.0 to 38.5 ns
IRQ_STATUS FRAME_DONE     last output beat            12.2 to 47.2 ns  11.5 to 41.0 ns
IRQ_STATUS, other events  edge that raises the event  12.2 to 47.2 ns  11.5 to 41.0 ns
========================  ==========================  ===============  ===============

The guards rest on the crossing bound of one core period (1.176 ns) and on
the clock periods. With d = 1.176 ns, T_c = 1.176 ns and T_h = 2.5 ns they
require 8 T_h > 2d + 4 T_c + 3 T_h (20 > 14.6 ns) and
16 T_c > 2d + 4 T_h + 3 T_c (18.8 > 15.9 ns). Other clock periods need the
guards recomputed. At the 1 GHz grade's d = T_c = 1.000 ns they give 20 > 13.5 ns
and 16 > 15.0 ns.


-------------------
Resets at the ports
-------------------

Each reset is synchronized for assertion and release by two flops, which
give the port stage, and one more flop, which gives the logic stage. The
port stage clears the flops that drive the handshakes (``cost_ready``,
``weight_ready``, ``disp_valid``, ``hreadyout``, ``hresp``, ``hrdata``), and
the logic stage resets the rest one edge later. The clocks must run while
the resets are asserted. Counting E1 as the first rising edge of the domain's
clock after the reset port changes (E2 if E1 is metastable), the steps are
given in the following table.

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
   * - shortest reset
     - 1 rising ``clk`` edge
     - 2 rising ``hclk`` edges

A core reset takes effect if ``rst_n`` is low at one rising ``clk`` edge.
Every clock gate with reset flops behind it is open at the edges at which
they are reset, also in an idle unit, and the merge unit keeps ``disp_valid``
and ``disp_first`` at 0 until its buffers have been reset at E4, so a reset
of one edge reaches every flop that has a reset. A beat taken at E1, E2 or
E3 of a core reset is lost in it. ``hresetn`` must stay low for at least two
rising ``hclk`` edges. After a pulse of one edge the port stage falls only
after E2, which is then the first edge after ``hresetn`` rises, so a
transfer taken at E2 is performed at once and its data phase is cut by the
port stage at E3. A write is then lost under an OKAY response, and a read
returns 0. At power-up both resets must be asserted together for at least
four ``hclk`` edges, so that both synchronizers are reset before either
releases.

The behaviour of every port under each reset alone is given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - port
     - core reset alone (``rst_n``)
     - fabric reset alone (``hresetn``)
   * - ``cost_ready``, ``weight_ready``
     - 0 from E3, before the logic behind them is reset. After the release
       they stay 0 until the configuration has arrived again, then each link
       discards beats until its next first beat.
     - unchanged. The core's frame in progress continues with its own copy
       of the configuration.
   * - score and weight inputs
     - not taken while ready is 0
     - unchanged
   * - ``disp_valid``
     - 0 from E3, without a transfer of the beat it held. Pixels in flight
       are lost, and the next output starts with ``disp_first`` on the next
       frame.
     - unchanged
   * - ``disp_first``
     - 0 from E3 until the first beat of the next frame, cleared by the
       merge unit with ``disp_valid``
     - unchanged
   * - ``disp_frame``, ``disp_near``, ``disp_data``
     - not meaningful while ``disp_valid`` is 0
     - unchanged
   * - ``disp_ready``
     - ignored while ``disp_valid`` is 0
     - unchanged
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - unchanged. STATUS shows the core as before the reset until the first
       snapshot after the release (27 to 33 ns after ``rst_n`` rises, 24 to
       29 ns at 1 GHz), which shows BUSY 0, CONFIGURED 0 and FRAME_COUNT 0.
       CONFIG_BUSY is 1 until the resend has completed.
     - ``hreadyout`` 1, ``hresp`` 0 and ``hrdata`` 0 from E3 while the
       master drives IDLE, as AHB-Lite requires in reset. A NONSEQ or SEQ
       seen in mid-reset is held for at most two edges and then dropped with
       OKAY.
   * - ``irq``
     - unchanged. Events raised in the core in the last snapshot period
       before the reset can be lost.
     - 0 from E4, because IRQ_STATUS and IRQ_ENABLE return to 0
   * - AHB-Lite inputs
     - transfers are taken normally. An access in the first cycle after
       ``rst_n`` rises is a normal access.
     - an access in the first cycles after the release is held and then
       performed (table below)
   * - register contents
     - unchanged. A send in flight is completed by the core after its
       release, and the resend follows.
     - reset values from E4. STATUS and FRAME_COUNT read 0 until the first
       snapshot. The first snapshot after the release can be one that the
       core took before the reset, with its events. STATUS and FRAME_COUNT
       follow the core from the second snapshot, at most about 48 ns after
       ``hresetn`` rises (45 ns at 1 GHz). The reset configuration (PAIRS 8,
       LINES 720, ENABLE 1) is sent 8 ``hclk`` cycles after the logic stage
       rises and applies to the core's next frame.

The address-phase capture flops have no reset, so a transfer taken in the
first three cycles after ``hresetn`` rises is captured, held with
``hreadyout`` 0 and performed at E4. Its wait states are given in the
following table.

======================  ===========  ==========  ============================
address phase taken at  write waits  read waits  illegal, ``hreadyout`` 0
======================  ===========  ==========  ============================
E1                      3            4           4 cycles, then ERROR
E2                      2            3           3 cycles, then ERROR
E3                      1            2           2 cycles, then ERROR
E4 or later             0            1           1 cycle, then ERROR
======================  ===========  ==========  ============================

For an illegal transfer ``hresp`` is 1 in the last cycle with ``hreadyout``
0 and in the following cycle with ``hreadyout`` 1, as in a normal ERROR
response. A transfer whose data phase is in progress when ``hresetn`` falls
may or may not be performed, and the reset values replace its effect.

In ``test_mode`` both synchronizers are bypassed and the reset ports act
directly. Every unit gate then opens on the logic stage as well, so a core
reset of one edge also takes effect in ``test_mode``.


------------------
Requests that meet
------------------

Where two requests can meet on one address, register or resource, the
outcome is given in the following table, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - write to CONTROL or FRAME_SIZE during a frame
     - The frame keeps its own copy. The new values apply from the first
       frame whose first weight beat is accepted after the core has loaded
       them.
   * - write to CONTROL or FRAME_SIZE near a frame's first weight beat
     - The order is free. The frame uses either the old or the new
       configuration, never part of each.
   * - CONTROL and FRAME_SIZE written one after the other
     - Two sends. A frame that starts between them uses the first, so
       software that changes both writes them while ENABLE is 0, or between
       frames.
   * - write to CONTROL or FRAME_SIZE while a send is in flight
     - Exactly one more send is queued. It takes the register values when
       its buffer is loaded, so several writes during one send give one
       more send, and the core always ends with the last values written.
   * - first beat off count on the score link
     - SCORE_FRAMING set, the score frame abandoned (its output stops), and
       a new score frame started from this beat and paired by number. It
       also abandons the weight frame of the abandoned score frame: the one
       paired with it, or, if it had not paired yet, the next weight frame
       when that frame has the abandoned frame's number and its first line
       is unused. Several score frames abandoned before a pairing decision
       take their weight frames in turn, oldest first. The new score frame is
       then paired by number with the next weight frame. FRAME_DROPPED is not
       set for it. The last pixels of an earlier frame that have not issued
       yet, and that frame's weights, are kept.
   * - first beat off count on the weight link
     - WEIGHT_FRAMING set, the weight frame abandoned, a score frame paired
       with it dropped (FRAME_DROPPED), and a new weight frame started from
       this beat.
   * - last beat of a line of weights, then a first beat off count on the
       weight link
     - The order is free. A score frame waiting for that line either pairs
       with it and is dropped at once, or is paired by number with the new
       weight frame.
   * - first beats on both links in one cycle
     - The order is free, and pairing by number decides.
   * - back-pressure on any link
     - No beat is lost or repeated (section 2).
   * - IRQ_STATUS write of 1 and an event on the same bit at the same edge
     - The bit stays set. For CONFIG_DONE the event is the edge after
       CONFIG_BUSY has fallen.
   * - IRQ_STATUS write of 1 to one bit and an event on another
     - The written bit clears and the other is set.
   * - read of STATUS or FRAME_COUNT while the core changes them
     - The read returns the last snapshot, whose delay is given in section
       9. Which side of a change in the core it shows is free.
   * - write to ID, STATUS or FRAME_COUNT
     - Ignored with OKAY. The next read returns the current value.
   * - read right after a write to the same register
     - Two wait states, returns the value after the write.
   * - read of STATUS right after a write to CONTROL or FRAME_SIZE
     - Two wait states, CONFIG_BUSY is 1.
   * - access in the first cycle after ``hresetn`` rises
     - Held with ``hreadyout`` 0 and performed at E4 (section 10).
   * - access in the first cycle after ``rst_n`` rises
     - A normal access. STATUS shows the reset core from the first snapshot
       after the release.
   * - link beat in the first cycles after ``rst_n`` rises
     - Not taken (ready 0) from E3 until the configuration has arrived,
       then discarded unless it carries the first flag. A beat taken at E1,
       E2 or E3 of a core reset is lost in it.
   * - core reset during a configuration send
     - The core completes the send after its release, and the resend
       follows. The core ends with exactly the register values.
   * - fabric reset during a configuration send
     - The core may take the send or not. The reset configuration follows,
       and the core ends with it.


-------------
Scan and test
-------------

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) the 16 chains shift at up
to 100 MHz, ``scan_in[14:0]`` to ``scan_out[14:0]`` on ``clk`` and
``scan_in[15]`` to ``scan_out[15]`` on ``hclk``. ``scan_en`` holds every
SRAM enable low and opens every clock gate. In the functional mode both
``scan_en`` and ``test_mode`` are 0.

The ``irq`` flop lies in the fabric chain, so in shift mode ``irq`` carries
the chain's data and toggles at the shift clock. The parent must ignore
``irq`` while ``scan_en`` is 1 and until a fabric reset after the test. In
revision 0x02 the four flops of CONFIG_DONE (the capture of ``hwdata[4]``,
IRQ_ENABLE bit 4, IRQ_STATUS bit 4 and the last value of CONFIG_BUSY) are
spare flops outside the chains. They keep their functional clocks and
inputs in shift mode, so their contents after a test are unknown until the
fabric reset, which clears the enable and status bits and, through
CONFIG_BUSY, the edge detector. In revisions 0x11, 0x21, 0x31 and 0x41 the same four
flops are scan flops of the fabric chain.
