// -----------------------------------------------------------------------------
// sga_tb.sv    Self-checking top-level testbench of orpharion_sga
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sga_tb;

  import sga_ref_pkg::*;
  import sga_frame_pkg::*;
  import sga_scoreboard_pkg::*;
  import sga_ahb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam real FABRIC_PERIOD = 2.5;

  real         core_period  = 1.176;
  string       test_name    = "";
  int unsigned run_seed     = 1;
  real         watchdog_ns  = 100000.0;
  logic [31:0] id_value     = {ID_PREFIX, REVISION_DEFAULT};

  logic        clk          = 1'b0;
  logic        hclk         = 1'b0;
  logic        rst_n        = 1'b0;
  logic        hresetn      = 1'b0;

  longint      cycle        = 0;
  longint      fabric_cycle = 0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    forever #(core_period / 2.0) clk = ~clk;
  end

  // The fabric clock starts off the core edges, as the two are asynchronous
  initial begin : fabric_clock
    #0.3;
    forever #(FABRIC_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    fabric_cycle <= fabric_cycle + 1;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        cost_valid   = 1'b0;
  logic        cost_first   = 1'b0;
  logic [1:0]  cost_frame   = 2'd0;
  logic        cost_near    = 1'b0;
  logic [63:0] cost_data    = 64'd0;
  wire         cost_ready;

  logic        weight_valid = 1'b0;
  logic        weight_first = 1'b0;
  logic [1:0]  weight_frame = 2'd0;
  logic [31:0] weight_data  = 32'd0;
  wire         weight_ready;

  wire         disp_valid;
  logic        disp_ready   = 1'b0;
  wire         disp_first;
  wire  [1:0]  disp_frame;
  wire         disp_near;
  wire  [63:0] disp_data;

  logic        hsel         = 1'b0;
  logic        hwrite       = 1'b0;
  logic [11:0] haddr        = 12'd0;
  logic [1:0]  htrans       = 2'd0;
  logic [2:0]  hsize        = 3'd0;
  logic [31:0] hwdata       = 32'd0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;

  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [15:0] scan_in      = 16'd0;
  wire  [15:0] scan_out;

  // Single slave on the bus
  assign hready = hreadyout;

`ifdef SGA_TB_LANES
  orpharion_sga #(.LANES(LANES)) dut (
`else
  orpharion_sga dut (
`endif
    .clk          (clk),
    .rst_n        (rst_n),
    .cost_valid   (cost_valid),
    .cost_ready   (cost_ready),
    .cost_first   (cost_first),
    .cost_frame   (cost_frame),
    .cost_near    (cost_near),
    .cost_data    (cost_data),
    .weight_valid (weight_valid),
    .weight_ready (weight_ready),
    .weight_first (weight_first),
    .weight_frame (weight_frame),
    .weight_data  (weight_data),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_first   (disp_first),
    .disp_frame   (disp_frame),
    .disp_near    (disp_near),
    .disp_data    (disp_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .hwrite       (hwrite),
    .hready       (hready),
    .haddr        (haddr),
    .htrans       (htrans),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  sga_scoreboard sb;

  bit          link_checks     = 0;
  bit          link_garbage    = 0;
  int          score_restarts  = 0;
  int          weight_restarts = 0;

  // Reset windows. The synchronizer's port stage falls at the second edge
  // after the reset port and resets the link flops synchronously, so they are
  // low from the third edge, the same edge that puts the logic behind them in
  // reset. They stay low until the third edge after the release.
  localparam int RESET_LOW_EDGE     = 3;
  localparam int RELEASE_LOW_EDGES  = 3;

  bit          core_watch         = 0;
  longint      core_fall_cycle    = 0;
  longint      core_rise_cycle    = 0;
  bit          core_window_failed = 0;
  bit          first_watch        = 0;
  bit          first_open         = 0;
  bit          first_failed       = 0;
  bit          fabric_watch       = 0;
  longint      fabric_fall_cycle  = 0;

  // Rate window, in score beats accepted since the start of the run
  longint      rate_begin_beat = -1;
  longint      rate_end_beat   = -1;

  // Issue interval
  bit          interval_on     = 0;
  int          interval_epoch  = 0;

  // Output watches
  bit          idle_window     = 0;
  sga_frame    column_frame    = null;
  int          column_limit    = 255;

  // In test_mode the synchronizers are bypassed, so the port acts from E1
  function automatic int reset_low_edge();
    return (test_mode === 1'b1) ? 1 : RESET_LOW_EDGE;
  endfunction

  // A pulse of one edge has risen before the port stage acts, so the window
  // still opens at the third edge after the fall
  function automatic bit core_in_window();
    if (!core_watch || (cycle - core_fall_cycle) < reset_low_edge())
      return 0;
    if (rst_n === 1'b0)
      return 1;
    return (cycle - core_rise_cycle) <= RELEASE_LOW_EDGES;
  endfunction

  // ===========================================================================
  // Score link driver
  // ===========================================================================

  sga_frame    score_queue [$];
  sga_frame    score_current       = null;
  int          score_next          = 0;
  bit          score_taken         = 0;
  bit          score_holding       = 0;
  int          score_restarts_done = 0;
  longint      score_total         = 0;
  longint      score_resume        = 0;
  int          score_drawn         = -1;
  longint      rate_begin_cycle    = 0;
  longint      rate_end_cycle      = 0;
  real         rate_begin_ns       = 0.0;
  real         rate_end_ns         = 0.0;
  sga_random   score_random        = new(1);

  // Every score pixel of the run in the order of its last beat, with the edge
  // of that beat and the edge at which the pixel started issue (from its
  // first output beat, -1 until seen)
  longint      pixel_done [$];
  longint      pixel_start [$];
  int          pixel_kind [$];
  longint      score_pixel_end     = 0;
  sga_frame    score_gate_frame    = null;
  int          score_gate_pixel    = -1;

  always @(negedge clk) begin : score_driver
    bit offer;
    int pixel;
    if (score_taken) begin
      score_next++;
      if (score_next >= score_current.score_limit)
        score_current = null;
    end
    if (score_restarts_done != score_restarts) begin
      score_restarts_done = score_restarts;
      score_current = null;
      score_holding = 0;
    end
    if (score_current == null && score_queue.size() > 0) begin
      score_current = score_queue.pop_front();
      score_next    = 0;
      score_drawn   = -1;
      score_random  = new(score_current.stall_seed);
      score_resume  = cycle + score_current.score_wait;
    end

    if (score_holding) begin
      offer = 1;
    end else if (score_current == null) begin
      offer = 0;
    end else begin
      if (score_current.pause_chance > 0 && score_drawn != score_next) begin
        score_drawn = score_next;
        if (score_random.percent(score_current.pause_chance))
          score_resume = cycle + 1 + score_random.below(score_current.pause_longest);
      end
      offer = !score_random.percent(score_current.score_gap) && cycle >= score_resume;
      if (score_current.pace > 0.0
          && real'(cycle - score_current.score_origin)
             < score_current.pace * real'(score_next / score_current.beats_per_pixel()))
        offer = 0;
      if (score_next % score_current.beats_per_pixel() == 0) begin
        pixel = score_next / score_current.beats_per_pixel();
        if (score_current == score_gate_frame && pixel == score_gate_pixel)
          offer = 0;
        if (pixel < score_current.pixel_gap.size()
            && cycle < score_pixel_end + score_current.pixel_gap[pixel])
          offer = 0;
      end
    end

    if (offer && !score_holding) begin
      cost_data  = score_current.score_beat(score_next);
      cost_first = (score_next == 0);
      cost_frame = score_current.number[1:0];
      cost_near  = score_current.near;
      if (link_garbage && score_next != 0) begin
        cost_frame = 2'(score_random.next());
        cost_near  = 1'(score_random.next());
      end
    end else if (!offer && link_garbage) begin
      cost_data  = {score_random.next(), score_random.next()};
      cost_first = 1'(score_random.next());
      cost_frame = 2'(score_random.next());
      cost_near  = 1'(score_random.next());
    end
    cost_valid = offer;

    score_taken   = offer && (cost_ready === 1'b1);
    score_holding = offer && !score_taken;
    if (score_taken) begin
      if (score_total == rate_begin_beat) begin
        rate_begin_cycle = cycle + 1;
        rate_begin_ns    = $realtime + core_period / 2.0;
      end
      if (score_total == rate_end_beat) begin
        rate_end_cycle = cycle + 1;
        rate_end_ns    = $realtime + core_period / 2.0;
      end
      score_total++;
      if (score_next % score_current.beats_per_pixel() == score_current.beats_per_pixel() - 1) begin
        if (score_next < score_current.beats_per_pixel())
          score_current.first_slot = pixel_done.size();
        pixel_done.push_back(cycle + 1);
        pixel_start.push_back(-1);
        pixel_kind.push_back(-1);
        score_pixel_end = cycle + 1;
      end
    end
  end

  // ===========================================================================
  // Weight link driver
  // ===========================================================================

  sga_frame    weight_queue [$];
  sga_frame    weight_current       = null;
  int          weight_next          = 0;
  bit          weight_taken         = 0;
  bit          weight_holding       = 0;
  int          weight_restarts_done = 0;
  longint      weight_total         = 0;
  sga_random   weight_random        = new(2);
  bit          weight_pause         = 0;

  // First beats taken, and the edge of the last one as pixel_done for the
  // scores
  int          weight_firsts        = 0;
  longint      weight_first_edge    = -1;

  always @(negedge clk) begin : weight_driver
    bit offer;
    if (weight_taken) begin
      weight_next++;
      if (weight_next >= weight_current.weight_limit)
        weight_current = null;
    end
    if (weight_restarts_done != weight_restarts) begin
      weight_restarts_done = weight_restarts;
      weight_current = null;
      weight_holding = 0;
    end
    if (weight_current == null && weight_queue.size() > 0) begin
      weight_current = weight_queue.pop_front();
      weight_next    = 0;
      weight_random  = new(weight_current.stall_seed ^ 32'h0000_BEEF);
    end

    if (weight_holding) begin
      offer = 1;
    end else if (weight_current == null) begin
      offer = 0;
    end else begin
      offer = !weight_random.percent(weight_current.weight_gap);
      if (weight_current.pace > 0.0
          && real'(cycle - weight_current.weight_origin)
             < weight_current.pace * real'(weight_next / WEIGHT_BEATS))
        offer = 0;
      if (weight_pause)
        offer = 0;
    end

    if (offer && !weight_holding) begin
      weight_data  = weight_current.weight_beat(weight_next);
      weight_first = (weight_next == 0);
      weight_frame = weight_current.number[1:0];
      if (link_garbage && weight_next != 0)
        weight_frame = 2'(weight_random.next());
    end else if (!offer && link_garbage) begin
      weight_data  = weight_random.next();
      weight_first = 1'(weight_random.next());
      weight_frame = 2'(weight_random.next());
    end
    weight_valid = offer;

    weight_taken   = offer && (weight_ready === 1'b1);
    weight_holding = offer && !weight_taken;
    if (weight_taken) begin
      weight_total++;
      if (weight_next == 0) begin
        weight_firsts++;
        weight_first_edge = cycle + 1;
      end
    end
  end

  // ===========================================================================
  // Output link monitor
  // ===========================================================================

  sga_random   ready_random        = new(3);
  bit          output_stall        = 0;
  sga_frame    ready_frame         = null;
  bit          disp_hold           = 0;
  logic [67:0] disp_held           = '0;
  longint      disp_total          = 0;

  // Edges of the output beats of one frame, and the first edge with
  // disp_ready at 1 after it was 0
  sga_frame    edge_watch          = null;
  longint      watch_edges [$];
  longint      ready_rise          = -1;
  bit          ready_before        = 0;

  sga_frame    interval_frame      = null;
  int          interval_pixel      = 0;
  longint      interval_cycle      = 0;
  int          interval_seen_epoch = 0;
  longint      interval_checks     = 0;

  always @(negedge clk) begin : output_monitor
    sga_frame frame;
    sga_frame pacing;
    int       beat;
    int       chance;

    if (disp_hold && link_checks && !core_watch) begin
      if (disp_valid !== 1'b1 || {disp_first, disp_frame, disp_near, disp_data} !== disp_held)
        fail($sformatf("output beat withdrawn or changed before it was taken (was %h, now valid %b %h)",
                       disp_held, disp_valid, {disp_first, disp_frame, disp_near, disp_data}));
    end

    if (link_checks && !core_watch && disp_valid !== 1'b0 && disp_valid !== 1'b1)
      fail($sformatf("disp_valid is %b", disp_valid));

    // Back-pressure follows the frame whose output is in progress or next
    pacing = (sb.current != null) ? sb.current
           : (sb.pending.size() > 0) ? sb.pending[0] : null;
    if (pacing != ready_frame) begin
      ready_frame  = pacing;
      ready_random = new((pacing != null) ? pacing.stall_seed ^ 32'h00C0_FFEE : 3);
    end
    chance     = (pacing != null) ? pacing.ready_chance : 100;
    disp_ready = ready_random.percent(chance) && !output_stall;
    if (disp_ready && !ready_before)
      ready_rise = cycle + 1;
    ready_before = disp_ready;

    if (disp_valid === 1'b1 && disp_ready && link_checks) begin
      if (idle_window)
        fail("output beat during the idle window");
      frame = sb.accept(disp_first, disp_frame, disp_near, disp_data, cycle + 1, beat);
      disp_total++;
      if (frame != null && frame == edge_watch)
        watch_edges.push_back(cycle + 1);
      if (frame != null) begin
        check_interval(frame, beat);
        check_column(frame, beat);
        check_latency(frame, beat);
      end
    end

    disp_hold = (disp_valid === 1'b1) && !disp_ready;
    disp_held = {disp_first, disp_frame, disp_near, disp_data};
  end

  // First beats of consecutive output pixels issue G apart within a line and
  // 33 G apart across a line, pair or frame boundary (the 32 warm-up pixels)
  function automatic void check_interval(sga_frame frame, int beat);
    int     pixel;
    int     expected;
    longint gap;
    if (beat % frame.beats_per_pixel() != 0)
      return;
    pixel = beat / frame.beats_per_pixel();
    if (!interval_on || interval_seen_epoch != interval_epoch) begin
      interval_seen_epoch = interval_epoch;
      interval_frame      = interval_on ? frame : null;
      interval_pixel      = pixel;
      interval_cycle      = cycle + 1;
      return;
    end
    expected = -1;
    if (interval_frame == frame && pixel == interval_pixel + 1)
      expected = (pixel % LINE_OUTPUTS == 0) ? 33 * frame.interval() : frame.interval();
    else if (interval_frame != null && interval_frame != frame && pixel == 0
             && interval_pixel == interval_frame.outputs() - 1
             && interval_frame.depth == frame.depth)
      expected = 33 * frame.interval();
    gap = cycle + 1 - interval_cycle;
    if (expected < 0)
      fail($sformatf("issue interval: %s follows output pixel %0d of frame %s, not the next pixel",
                     frame.describe(beat, 0), interval_pixel,
                     (interval_frame != null) ? interval_frame.name : "none"));
    else if (gap != expected)
      fail($sformatf("issue interval: %s came %0d cycles after the previous output pixel, expected %0d",
                     frame.describe(beat, 0), gap, expected));
    interval_checks++;
    interval_frame = frame;
    interval_pixel = pixel;
    interval_cycle = cycle + 1;
  endfunction

  function automatic void check_column(sga_frame frame, int beat);
    int          pair, line, strip, index;
    logic [63:0] data;
    if (frame != column_frame)
      return;
    frame.locate(beat / frame.beats_per_pixel(), pair, line, strip, index);
    if (sga_frame::column(strip, index) != 0)
      return;
    data = disp_data;
    for (int k = 0; k < 8; k++)
      if (data[8*k +: 8] > column_limit)
        fail($sformatf("%s: frame column 0 is %0d, above %0d",
                       frame.describe(beat, 8 * (beat % frame.beats_per_pixel()) + k),
                       data[8*k +: 8], column_limit));
  endfunction

  // A pixel whose last score beat transfers at edge E may start issue at
  // R = E + 2. It starts G after the pixel before while that one is in issue,
  // else at R, and in near field at the earlier of R + PAIR_WAIT and the next
  // pixel's R. Its first output beat transfers PIXEL_LATENCY - 2 edges after
  // the start. Where the pixel before is a warm-up pixel, whose start is not
  // seen, the rule is applied only if that pixel must have left issue.
  localparam int KIND_LONE   = 0;
  localparam int KIND_PAIRED = 1;
  localparam int KIND_BEHIND = 2;
  localparam int KIND_BOUND  = 3;

  int          latency_counts [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};

  function automatic string kind_name(int kind);
    case (kind)
      KIND_LONE:   return "alone";
      KIND_PAIRED: return "first of a pair";
      KIND_BEHIND: return "behind the pixel before";
      default:       return "bound only";
    endcase
  endfunction

  function automatic void check_latency(sga_frame frame, int beat);
    int     output_pixel;
    int     slot;
    int     wait_limit;
    int     kind;
    longint ready;
    longint start;
    longint expected;
    longint latency;
    if (!frame.timed || frame.first_slot < 0 || beat % frame.beats_per_pixel() != 0)
      return;
    output_pixel = beat / frame.beats_per_pixel();
    slot = frame.first_slot + (output_pixel / LINE_OUTPUTS) * LINE_PIXELS + 2 * WARM_UP
         + output_pixel % LINE_OUTPUTS;
    if (slot >= pixel_done.size()) begin
      fail($sformatf("%s: output before the pixel's last score beat", frame.describe(beat, 0)));
      return;
    end
    latency    = cycle + 1 - pixel_done[slot];
    start      = cycle + 1 - (PIXEL_LATENCY - 2);
    ready      = pixel_done[slot] + 2;
    wait_limit = frame.near ? PAIR_WAIT : frame.interval();
    pixel_start[slot] = start;

    kind     = KIND_BOUND;
    expected = start;
    if (pixel_start[slot - 1] >= 0 && ready <= pixel_start[slot - 1] + frame.interval()) begin
      kind     = KIND_BEHIND;
      expected = pixel_start[slot - 1] + frame.interval();
    end else if (pixel_start[slot - 1] >= 0
                 || ready > pixel_done[slot - 1] + 2 + wait_limit + frame.interval()) begin
      kind     = KIND_LONE;
      expected = ready;
      if (frame.near) begin
        expected = ready + PAIR_WAIT;
        if (slot + 1 < pixel_done.size() && pixel_done[slot + 1] + 2 <= expected) begin
          kind     = KIND_PAIRED;
          expected = pixel_done[slot + 1] + 2;
        end
      end
    end
    pixel_kind[slot] = kind;
    latency_counts[frame.near][kind]++;

    if (latency > PIXEL_LATENCY + wait_limit)
      fail($sformatf("latency: %s came %0d cycles after its last score beat, at most %0d allowed",
                     frame.describe(beat, 0), latency, PIXEL_LATENCY + wait_limit));
    else if (start != expected)
      fail($sformatf("latency: %s (%s) came %0d cycles after its last score beat, expected %0d",
                     frame.describe(beat, 0), kind_name(kind), latency,
                     latency + expected - start));
  endfunction

  // ===========================================================================
  // Reset watches
  // ===========================================================================

  // Reported once for each pulse, so that one late edge does not hide the rest
  always @(negedge clk) begin : core_reset_check
    if (core_in_window() && !core_window_failed) begin
      if (cost_ready !== 1'b0 || weight_ready !== 1'b0 || disp_valid !== 1'b0) begin
        core_window_failed = 1;
        fail($sformatf("core reset: cost_ready %b weight_ready %b disp_valid %b, %0d edges after rst_n %s",
                       cost_ready, weight_ready, disp_valid,
                       (rst_n === 1'b0) ? cycle - core_fall_cycle : cycle - core_rise_cycle,
                       (rst_n === 1'b0) ? "fell" : "rose"));
      end
    end

    // disp_first is cleared with the port stage and stays 0 until the next
    // beat is presented
    if (first_open && (cycle - core_fall_cycle) >= reset_low_edge()) begin
      if (disp_valid === 1'b1) begin
        first_open = 0;
      end else if (disp_first !== 1'b0 && !first_failed) begin
        first_failed = 1;
        fail($sformatf("core reset: disp_first %b with disp_valid 0, %0d edges after rst_n fell",
                       disp_first, cycle - core_fall_cycle));
      end
    end

    if (link_checks && !core_watch
        && (cost_ready !== 1'b0 && cost_ready !== 1'b1 || weight_ready !== 1'b0 && weight_ready !== 1'b1))
      fail($sformatf("cost_ready %b weight_ready %b", cost_ready, weight_ready));
  end

  // irq is 0 from E4 of a fabric reset, or from E1 in test_mode. With
  // irq_quiet set it must stay 0 after the release as well.
  bit          irq_quiet        = 0;
  bit          irq_quiet_failed = 0;

  function automatic int irq_reset_edge();
    return (test_mode === 1'b1) ? 1 : RESET_LOW_EDGE + 1;
  endfunction

  always @(negedge hclk) begin : fabric_reset_check
    if (fabric_watch && hresetn === 1'b0 && fabric_cycle - fabric_fall_cycle >= reset_low_edge()) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0)
        fail($sformatf("fabric reset: hreadyout %b hresp %b hrdata %h, %0d edges after hresetn fell",
                       hreadyout, hresp, hrdata, fabric_cycle - fabric_fall_cycle));
    end
    if ((fabric_watch && hresetn === 1'b0 || irq_quiet) && !irq_quiet_failed
        && fabric_cycle - fabric_fall_cycle >= irq_reset_edge() && irq !== 1'b0) begin
      irq_quiet_failed = 1;
      fail($sformatf("fabric reset: irq %b %0d edges after hresetn fell%s", irq,
                     fabric_cycle - fabric_fall_cycle, (hresetn === 1'b0) ? "" : ", after the release"));
    end
  end

  // ===========================================================================
  // CONFIG_DONE watch
  // ===========================================================================

  // Revision 0x01 has no CONFIG_DONE, and bit 4 of IRQ_STATUS and IRQ_ENABLE
  // reads 0 there
  bit          has_config_done = 1;
  logic [31:0] irq_bits        = 32'h1F;

  function automatic logic [31:0] done_bit(bit set = 1);
    return (has_config_done && set) ? IRQ_CONFIG_DONE : 32'h0;
  endfunction

  // A window holds one fall of CONFIG_BUSY, at edge F. A one-wait read taken
  // at edge A returns the registers as they are after A, so STATUS shows
  // CONFIG_BUSY 0 from A = F on, IRQ_STATUS shows CONFIG_DONE from A = F + 1
  // on, and irq rises at F + 2 if IRQ_ENABLE bit 4 is 1. Each read narrows
  // the bounds on F, and the first irq edge fixes it.
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  bit          fall_watch        = 0;
  bit          fall_status_reads = 0;
  longint      fall_low          = 0;
  longint      fall_high         = NEVER;
  longint      fall_busy_zero    = -1;
  longint      fall_done_one     = -1;
  longint      fall_irq_edge     = -1;
  int          fall_irq_rises    = 0;
  bit          fall_irq_last     = 0;

  function automatic void watch_read(sga_ahb_transfer t);
    if (t.write || !t.active() || t.error || t.size != HSIZE_WORD)
      return;
    if (!has_config_done && (t.address == REG_IRQ_STATUS || t.address == REG_IRQ_ENABLE)
        && t.rdata[4] !== 1'b0)
      fail($sformatf("revision %h: %s returned %h, bit 4 set", id_value[7:0], t.describe(), t.rdata));
    if (!fall_watch || t.waits != 1)
      return;

    if (t.address == REG_STATUS) begin
      if (t.rdata[STATUS_CONFIG_BUSY] === 1'b1) begin
        if (t.taken_edge + 1 > fall_low)
          fall_low = t.taken_edge + 1;
      end else begin
        if (t.taken_edge < fall_high)
          fall_high = t.taken_edge;
        if (fall_busy_zero < 0)
          fall_busy_zero = t.taken_edge;
      end
    end else if (t.address == REG_IRQ_STATUS && fall_status_reads && has_config_done) begin
      if (t.rdata[4] === 1'b1) begin
        if (t.taken_edge - 1 < fall_high)
          fall_high = t.taken_edge - 1;
        if (fall_done_one < 0)
          fall_done_one = t.taken_edge;
      end else if (t.taken_edge > fall_low) begin
        fall_low = t.taken_edge;
      end
    end
  endfunction

  always @(negedge hclk) begin : fall_irq_watch
    if (fall_watch) begin
      if (irq === 1'b1 && !fall_irq_last) begin
        fall_irq_rises++;
        if (fall_irq_edge < 0)
          fall_irq_edge = fabric_cycle;
      end
      fall_irq_last = (irq === 1'b1);
    end
  end

  // CONFIG_DONE must be 0 when a window opens, so that IRQ_STATUS reads count
  function automatic void fall_open();
    fall_watch        = 1;
    fall_status_reads = 1;
    fall_low          = 0;
    fall_high         = NEVER;
    fall_busy_zero    = -1;
    fall_done_one     = -1;
    fall_irq_edge     = -1;
    fall_irq_rises    = 0;
    fall_irq_last     = (irq === 1'b1);
  endfunction

  // With IRQ_ENABLE bit 4 at 1 from edge enable_edge on, irq rises once, at
  // the later of F + 2 and enable_edge + 1. Returns F where irq fixes it.
  function automatic longint fall_close(bit irq_on, longint enable_edge, string what);
    longint fall;
    longint low;
    longint high;
    fall_watch = 0;
    fall       = -1;
    low        = fall_low;
    high       = fall_high;
    if (high == NEVER) begin
      fail($sformatf("%s: no read showed CONFIG_BUSY at 0", what));
      return -1;
    end
    if (!has_config_done || !irq_on) begin
      if (fall_irq_rises != 0)
        fail($sformatf("%s: irq rose at edge %0d, with %s", what, fall_irq_edge,
                       has_config_done ? "IRQ_ENABLE bit 4 at 0" : "no CONFIG_DONE in this revision"));
    end else if (fall_irq_edge < 0) begin
      fail($sformatf("%s: irq did not rise, CONFIG_BUSY fell between edges %0d and %0d", what, low, high));
      return -1;
    end else begin
      if (fall_irq_rises != 1)
        fail($sformatf("%s: irq rose %0d times for one fall of CONFIG_BUSY", what, fall_irq_rises));
      if (fall_irq_edge - 1 > enable_edge) begin
        fall = fall_irq_edge - 2;
        if (fall < low || fall > high)
          fail($sformatf("%s: irq rose at edge %0d, so CONFIG_BUSY fell at %0d, but the reads place the fall between %0d and %0d",
                         what, fall_irq_edge, fall, low, high));
      end else if (fall_irq_edge - 1 == enable_edge) begin
        if (low > enable_edge - 1)
          fail($sformatf("%s: irq rose at edge %0d with IRQ_ENABLE, but the reads place the fall at %0d or later",
                         what, fall_irq_edge, low));
      end else begin
        fail($sformatf("%s: irq rose at edge %0d, before IRQ_ENABLE bit 4 was written at %0d",
                       what, fall_irq_edge, enable_edge));
      end
    end
    if (low > high)
      fail($sformatf("%s: the reads place the fall of CONFIG_BUSY after edge %0d and by edge %0d",
                     what, low - 1, high));
    return fall;
  endfunction

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  sga_ahb_transfer ahb_queue [$];
  sga_ahb_transfer ahb_address = null;
  sga_ahb_transfer ahb_data    = null;
  bit              ahb_accept  = 0;
  bit              ahb_checks  = 0;

  // Drives at the falling edge. hreadyout seen there is the HREADY of the next
  // rising edge, which ends the data phase and samples the address phase.
  always @(negedge hclk) begin : ahb_master
    bit read_returns;
    if (ahb_accept) begin
      ahb_data    = ahb_address;
      ahb_address = null;
      if (ahb_data != null) begin
        ahb_data.taken_cycle = cycle;
        ahb_data.taken_edge  = fabric_cycle;
      end
      if (ahb_data != null && ahb_data.write)
        hwdata = ahb_data.wdata;
      if (ahb_data != null && ahb_data.write && ahb_data.address == REG_IRQ_STATUS)
        fall_status_reads = 0;
    end
    if (ahb_address == null && ahb_queue.size() > 0)
      ahb_address = ahb_queue.pop_front();

    if (ahb_address != null) begin
      hsel   = ahb_address.select;
      htrans = ahb_address.trans;
      hwrite = ahb_address.write;
      hsize  = ahb_address.size;
      haddr  = ahb_address.address;
    end else begin
      hsel   = 1'b0;
      htrans = HTRANS_IDLE;
      hwrite = 1'b0;
      hsize  = HSIZE_WORD;
      haddr  = 12'h000;
    end

    read_returns = 0;
    if (ahb_data != null) begin
      if (hreadyout === 1'b1) begin
        ahb_data.error  = (hresp === 1'b1);
        ahb_data.rdata  = hrdata;
        ahb_data.done   = 1;
        ahb_data.finish = fabric_cycle;
        read_returns    = !ahb_data.write && ahb_data.active();
        watch_read(ahb_data);
        ahb_data        = null;
      end else begin
        ahb_data.waits++;
        if (hresp === 1'b1)
          ahb_data.error_waits++;
      end
    end else if (ahb_checks && hresetn === 1'b1) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("AHB-Lite: hreadyout %b hresp %b with no transfer in its data phase",
                       hreadyout, hresp));
    end
    if (ahb_checks && !read_returns && hrdata !== 32'd0)
      fail($sformatf("AHB-Lite: hrdata %h outside the last cycle of a read", hrdata));

    ahb_accept = (hreadyout === 1'b1);
  end

  // ===========================================================================
  // Register access
  // ===========================================================================

  function automatic sga_ahb_transfer transfer(bit select, logic [1:0] trans, bit write,
                                               logic [2:0] size, logic [11:0] address,
                                               logic [31:0] data);
    sga_ahb_transfer t;
    t = new(select, trans, write, size, address, data);
    return t;
  endfunction

  task automatic ahb_wait(sga_ahb_transfer t);
    int guard;
    guard = 0;
    while (!t.done) begin
      @(negedge hclk);
      guard++;
      if (guard > 4000) begin
        fail($sformatf("AHB-Lite %s did not complete", t.describe()));
        return;
      end
    end
  endtask

  task automatic ahb_run(sga_ahb_transfer list [$]);
    foreach (list[i])
      ahb_queue.push_back(list[i]);
    foreach (list[i])
      ahb_wait(list[i]);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    sga_ahb_transfer t;
    t = transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, address, data);
    ahb_queue.push_back(t);
    ahb_wait(t);
    if (t.error)
      fail($sformatf("AHB-Lite write of %h to %03h got ERROR", data, address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    sga_ahb_transfer t;
    t = transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD, address, 32'd0);
    ahb_queue.push_back(t);
    ahb_wait(t);
    if (t.error)
      fail($sformatf("AHB-Lite read of %03h got ERROR", address));
    data = t.rdata;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                            string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %h, expected %h (mask %h)",
                     what, address, value, expected, mask));
  endtask

  function automatic void expect_response(sga_ahb_transfer t, bit error, int waits, string what);
    if (!t.done)
      fail($sformatf("%s: %s not complete", what, t.describe()));
    else if (t.error != error)
      fail($sformatf("%s: %s got %s, expected %s", what, t.describe(),
                     t.error ? "ERROR" : "OKAY", error ? "ERROR" : "OKAY"));
    else if (error && (t.waits != 1 || t.error_waits != 1))
      fail($sformatf("%s: %s ERROR took %0d wait cycles (%0d with hresp), expected the two-cycle response",
                     what, t.describe(), t.waits, t.error_waits));
    else if (!error && waits >= 0 && t.waits != waits)
      fail($sformatf("%s: %s took %0d wait states, expected %0d", what, t.describe(),
                     t.waits, waits));
  endfunction

  function automatic void expect_data(sga_ahb_transfer t, logic [31:0] value, string what);
    if (t.rdata !== value)
      fail($sformatf("%s: %s returned %h, expected %h", what, t.describe(), t.rdata, value));
  endfunction

  task automatic wait_configured();
    logic [31:0] status;
    repeat (4) @(negedge hclk);
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_CONFIG_BUSY] && status[STATUS_CONFIGURED])
        return;
    end
    fail($sformatf("configuration handshake did not finish, STATUS %h", status));
  endtask

  task automatic configure(int pairs, int lines);
    reg_write(REG_FRAME_SIZE, (32'(lines - 1) << 16) | 32'(pairs - 1));
    wait_configured();
  endtask

  // Polls a register until the masked bits are set, as status crosses late
  task automatic wait_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                               string what);
    logic [31:0] value;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(address, value);
      if ((value & mask) === (expected & mask))
        return;
    end
    fail($sformatf("%s: register %03h reads %h, expected %h (mask %h)",
                   what, address, value, expected, mask));
  endtask

  // ===========================================================================
  // Frames
  // ===========================================================================

  function automatic sga_frame image_frame(string name, int number, bit near, int pairs,
                                           int lines, int unsigned key);
    sga_frame frame;
    frame = new(name, number, near, pairs, lines);
    frame.fill_image(run_seed * 32'h0100_0193 ^ key);
    frame.stall_seed = key;
    frame.compute();
    return frame;
  endfunction

  // Score pixel gaps of a timed frame. The warm-up pixels of a line follow
  // back to back. The output pixels come in units of one to three pixels,
  // each unit UNIT_GAP after the one before, so that it finds the engines
  // idle. The gaps inside the units put the partner on both sides of the end
  // of the pair wait (20, 21) and of the first pixel's issue (26, 27).
  localparam int UNIT_GAP = 34;
  localparam int UNIT_PATTERN [23] = '{34, 34, 0, 34, 6, 34, 12, 34, 19, 34, 20, 34, 21,
                                       34, 26, 34, 27, 34, 0, 0, 34, 2, 30};

  function automatic void pace_units(sga_frame frame);
    frame.pixel_gap = new[frame.pixels()];
    for (int pixel = 0; pixel < frame.pixels(); pixel++) begin
      int place;
      place = pixel % LINE_PIXELS - 2 * WARM_UP;
      frame.pixel_gap[pixel] = (place < 0) ? 0 : UNIT_PATTERN[place % 23];
    end
    frame.timed = 1;
  endfunction

  task automatic send(sga_frame frame);
    sb.expect_frame(frame);
    score_queue.push_back(frame);
    weight_queue.push_back(frame);
  endtask

  task automatic wait_frame(sga_frame frame, int limit);
    int guard;
    guard = 0;
    while (!frame.complete) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("frame %s: output incomplete after %0d cycles, %0d of %0d beats",
                       frame.name, limit, frame.received, frame.output_beats()));
        return;
      end
    end
  endtask

  task automatic wait_output(sga_frame frame, int beats, int limit);
    int guard;
    guard = 0;
    while (frame.received < beats) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("frame %s: %0d of %0d output beats after %0d cycles",
                       frame.name, frame.received, beats, limit));
        return;
      end
    end
  endtask

  // A new size may be written once the previous frame's weights are all taken
  task automatic wait_weights_sent(int limit);
    int guard;
    guard = 0;
    while (weight_current != null || weight_queue.size() > 0) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail("weight link still busy");
        return;
      end
    end
  endtask

  // ===========================================================================
  // Reset sequences
  // ===========================================================================

  task automatic start_up();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge hclk);
    ahb_checks  = 1;
    link_checks = 1;
  endtask

  // STATUS keeps the snapshot from before the reset, taken with a frame in
  // progress, until the first snapshot after the release. That one is the
  // first with BUSY 0 and must show the core not configured.
  bit status_watch_done = 1;

  task automatic watch_reset_status();
    logic [31:0] status;
    status_watch_done = 0;
    reg_read(REG_STATUS, status);
    if (!status[STATUS_BUSY])
      fail($sformatf("core reset: STATUS %h shows BUSY 0 with a frame in progress", status));
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        note($sformatf("first STATUS snapshot after the core reset: %h", status));
        if (status[STATUS_CONFIGURED])
          fail($sformatf("core reset: first STATUS snapshot after the release is %h, expected CONFIGURED 0",
                         status));
        status_watch_done = 1;
        return;
      end
    end
    fail("core reset: STATUS still shows BUSY after 200 reads");
    status_watch_done = 1;
  endtask

  // The core leaves reset first and takes its snapshots without a
  // configuration. The fabric sends the reset configuration eight cycles
  // after its logic stage rises, and STATUS lags the core by at least
  // 8.5 ns, so no STATUS read returned within 16 edges of the release can
  // show CONFIGURED. Five reads are taken from the first cycle after it.
  task automatic start_up_core_first();
    sga_ahb_transfer reads [$];
    longint          released;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(negedge hclk);
    rst_n = 1'b1;
    repeat (80) @(negedge clk);
    @(negedge hclk);
    #0.2;
    for (int i = 0; i < 5; i++) begin
      reads.push_back(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD, REG_STATUS, 32'h0));
      ahb_queue.push_back(reads[i]);
    end
    @(negedge hclk);
    #0.3;
    hresetn     = 1'b1;
    released    = fabric_cycle;
    ahb_checks  = 1;
    link_checks = 1;
    fall_open();
    foreach (reads[i]) begin
      ahb_wait(reads[i]);
      if (reads[i].finish - released > 16)
        fail($sformatf("start-up: STATUS read %0d returned %0d edges after hresetn rose", i,
                       reads[i].finish - released));
      else if (reads[i].error || reads[i].rdata[STATUS_CONFIGURED] !== 1'b0
               || reads[i].rdata[STATUS_CONFIG_BUSY] !== 1'b1)
        fail($sformatf("start-up: STATUS read %0d edges after hresetn rose is %h, expected CONFIGURED 0 and CONFIG_BUSY 1",
                       reads[i].finish - released, reads[i].rdata));
    end
    note($sformatf("start-up: first STATUS read after hresetn took %0d wait states", reads[0].waits));
  endtask

  // Pulls rst_n low at a phase of the core period after a rising edge and
  // releases it a quarter period after one. With a next frame given, both
  // input links offer its first beat in the first cycle after the release.
  task automatic core_reset_pulse(real phase, int low_cycles, sga_frame next,
                                  bit status_check = 0);
    int guard;
    bit score_seen;
    bit weight_seen;
    @(posedge clk);
    #(phase * core_period);
    rst_n              = 1'b0;
    core_fall_cycle    = cycle;
    core_watch         = 1;
    core_window_failed = 0;
    first_open         = first_watch;
    first_failed       = 0;
    note($sformatf("rst_n low at phase %0.2f%s", phase, (test_mode === 1'b1) ? " in test_mode" : ""));
    if (status_check)
      fork
        watch_reset_status();
      join_none
    repeat (low_cycles) @(posedge clk);
    #(0.25 * core_period);
    sb.core_reset();
    rst_n           = 1'b1;
    core_rise_cycle = cycle;

    // After a pulse of one edge the links still take beats until E3, and
    // those beats are lost in the reset, so the next frame waits until then
    while (cycle - core_fall_cycle < reset_low_edge()) begin
      @(posedge clk);
      #(0.25 * core_period);
    end
    output_stall = 0;
    if (next != null) begin
      score_restarts++;
      weight_restarts++;
      score_queue.push_front(next);
      weight_queue.push_front(next);
      sb.expect_frame(next);
    end

    // Inputs stay refused until the configuration has arrived again
    guard       = 0;
    score_seen  = 0;
    weight_seen = 0;
    while (!(score_seen && weight_seen)) begin
      @(negedge clk);
      if (!score_seen && cost_ready === 1'b1) begin
        score_seen = 1;
        note($sformatf("cost_ready %0d cycles after rst_n rose", cycle - core_rise_cycle));
      end
      if (!weight_seen && weight_ready === 1'b1) begin
        weight_seen = 1;
        note($sformatf("weight_ready %0d cycles after rst_n rose", cycle - core_rise_cycle));
      end
      guard++;
      if (guard > 2000) begin
        fail("core reset: input links not ready 2000 cycles after the release");
        break;
      end
    end
    core_watch = 0;
    while (!status_watch_done)
      @(negedge hclk);
    wait_register(REG_STATUS, 32'h20, 32'h20, "core reset: CONFIGURED once the links are ready");
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_workload();
    sga_frame first;
    sga_frame second;
    real      rate;
    watchdog_ns = 40000.0;
    start_up();
    configure(2, 2);
    first  = image_frame("workload_0", 0, 0, 2, 2, 32'h100);
    second = image_frame("workload_1", 1, 0, 2, 2, 32'h101);

    // Steady window from line 1 of the first frame to the last line of the second
    rate_begin_beat = score_total + LINE_PIXELS * first.beats_per_pixel();
    rate_end_beat   = score_total + first.score_beats()
                    + (second.pixels() - LINE_PIXELS) * second.beats_per_pixel();
    interval_on = 1;
    interval_epoch++;
    send(first);
    send(second);
    wait_frame(first, 20000);
    wait_frame(second, 20000);

    rate = real'(rate_end_beat - rate_begin_beat) / real'(first.beats_per_pixel())
         / ((rate_end_ns - rate_begin_ns) / 1000.0);
    $display("FIGURE strip_pixels_per_us %0.2f", rate);
    $display("FIGURE power_from_ns %0.3f", rate_begin_ns);
    $display("FIGURE power_to_ns %0.3f", rate_end_ns);
    note($sformatf("rate window %0d cycles for %0d strip pixels, %0d interval checks",
                   rate_end_cycle - rate_begin_cycle,
                   (rate_end_beat - rate_begin_beat) / first.beats_per_pixel(), interval_checks));
    if (rate < 66.4)
      fail($sformatf("strip pixel rate %0.2f per us is below 66.4", rate));
    if (interval_checks < first.outputs() + second.outputs() - 1)
      fail($sformatf("only %0d issue intervals checked", interval_checks));
    interval_on = 0;
    wait_register(REG_FRAME_COUNT, 32'd2, 32'hFFFF, "FRAME_COUNT after two frames");
  endtask

  // Both inputs paced at 60 frames/s, the weights one line and a few pixels
  // ahead, then a D = 32 burst at full rate
  task automatic run_nearfield();
    localparam real FRAME_STRIP_PIXELS = 1280.0 * 720.0 * 96.0 / 80.0;
    real      pace;
    real      frame_period_ns;
    real      rate;
    sga_frame paced;
    sga_frame burst;
    longint   origin;
    watchdog_ns = 40000.0;

    // 12.8 cycles a strip pixel is 60 frames/s at 850 MHz. Another grade
    // gives the frame period, and the pace is then set in time.
    pace = 12.8;
    if ($value$plusargs("frame_period_ns=%f", frame_period_ns)) begin
      if (frame_period_ns <= 0.0)
        fail($sformatf("+frame_period_ns=%0.3f is not a positive time", frame_period_ns));
      else
        pace = frame_period_ns / FRAME_STRIP_PIXELS / core_period;
    end
    note($sformatf("pace %0.3f cycles a strip pixel", pace));

    start_up();
    configure(1, 3);
    paced = image_frame("nearfield_paced", 0, 1, 1, 3, 32'h200);
    burst = image_frame("nearfield_burst", 1, 1, 1, 3, 32'h201);
    origin              = cycle + 4;
    paced.pace          = pace;
    paced.weight_origin = origin;
    paced.score_origin  = origin + longint'(pace * real'(LINE_PIXELS + 8));
    rate_begin_beat = score_total + LINE_PIXELS * paced.beats_per_pixel();
    rate_end_beat   = score_total + paced.score_beats() - 1;
    send(paced);
    send(burst);
    wait_frame(paced, 20000);
    $display("FIGURE power_from_ns %0.3f", rate_begin_ns);
    $display("FIGURE power_to_ns %0.3f", rate_end_ns);
    rate = real'(rate_end_beat - rate_begin_beat) / real'(paced.beats_per_pixel())
         / ((rate_end_ns - rate_begin_ns) / 1000.0);
    note($sformatf("paced input: %0.2f strip pixels per us, %0.1f frames/s",
                   rate, rate * 1.0e6 / FRAME_STRIP_PIXELS));

    // The burst frame's output starts at least 32 pixels after the paced one ends
    interval_on = 1;
    interval_epoch++;
    wait_frame(burst, 20000);
    note($sformatf("%0d issue intervals checked in the burst frame", interval_checks));
    if (interval_checks < burst.outputs() - 1)
      fail($sformatf("only %0d issue intervals checked at D = 32", interval_checks));
    interval_on = 0;
  endtask

  task automatic run_idle();
    sga_frame earlier;
    sga_frame later;
    longint   beats;
    watchdog_ns = 30000.0;
    start_up();
    configure(1, 2);
    earlier = image_frame("idle_before", 0, 1, 1, 2, 32'h300);
    later   = image_frame("idle_after", 1, 1, 1, 2, 32'h301);
    send(earlier);
    wait_frame(earlier, 10000);
    repeat (100) @(negedge clk);

    beats       = sb.beats_checked;
    idle_window = 1;
    $display("FIGURE power_from_ns %0.3f", $realtime);
    repeat (2000) @(negedge clk);
    $display("FIGURE power_to_ns %0.3f", $realtime);
    idle_window = 0;
    if (sb.beats_checked != beats || disp_valid !== 1'b0)
      fail("output during the idle window");
    if (cost_ready !== 1'b1 || weight_ready !== 1'b1)
      note("input links not ready while idle");

    send(later);
    wait_frame(later, 10000);
  endtask

  task automatic run_stalls();
    sga_frame frames [3];
    watchdog_ns = 60000.0;
    start_up();
    configure(1, 2);
    link_garbage = 1;
    frames[0] = image_frame("stalls_0", 0, 0, 1, 2, 32'h400 + run_seed);
    frames[1] = image_frame("stalls_1", 1, 1, 1, 2, 32'h410 + run_seed);
    frames[2] = image_frame("stalls_2", 2, 0, 1, 2, 32'h420 + run_seed);
    frames[0].score_gap = 30;  frames[0].weight_gap = 30;  frames[0].ready_chance = 70;
    frames[1].score_gap = 55;  frames[1].weight_gap = 10;  frames[1].ready_chance = 35;
    frames[2].score_gap = 10;  frames[2].weight_gap = 60;  frames[2].ready_chance = 90;
    foreach (frames[i])
      send(frames[i]);
    foreach (frames[i])
      wait_frame(frames[i], 30000);
    link_garbage = 0;
  endtask

  task automatic run_dchange();
    sga_frame frames [3];
    watchdog_ns = 30000.0;
    start_up();
    configure(1, 2);
    frames[0] = image_frame("dchange_64", 0, 0, 1, 2, 32'h500);
    frames[1] = image_frame("dchange_32", 1, 1, 1, 2, 32'h501);
    frames[2] = image_frame("dchange_64b", 2, 0, 1, 2, 32'h502);
    foreach (frames[i])
      send(frames[i]);
    foreach (frames[i])
      wait_frame(frames[i], 15000);
    wait_register(REG_FRAME_COUNT, 32'd3, 32'hFFFF, "FRAME_COUNT after three frames");
  endtask

  task automatic run_core_reset();
    sga_frame cut;
    sga_frame next;
    sga_frame frames [3];
    real      phases [3];
    int       targets [3];
    watchdog_ns = 100000.0;
    start_up();
    configure(1, 2);
    phases  = '{0.15, 0.5, 0.85};
    targets = '{0, 400, 1000};

    // Pulses at three phases, each followed by an exact frame
    for (int pulse = 0; pulse < 3; pulse++) begin
      cut  = image_frame($sformatf("reset_cut_%0d", pulse), 2 * pulse, 1, 1, 2, 32'h600 + pulse);
      cut.mode = MODE_PREFIX;
      send(cut);
      if (targets[pulse] == 0)
        while (weight_total == 0 || weight_current != cut || weight_next < 500)
          @(negedge clk);
      else
        wait_output(cut, targets[pulse], 10000);

      if (pulse == 2) begin
        // The written size must survive the core reset
        configure(2, 1);
        next = image_frame("reset_next_2", 2 * pulse + 1, 1, 2, 1, 32'h610 + pulse);
      end else begin
        next = image_frame($sformatf("reset_next_%0d", pulse), 2 * pulse + 1, 1, 1, 2,
                           32'h610 + pulse);
      end
      core_reset_pulse(phases[pulse], 6, next);
      wait_frame(next, 10000);
      wait_register(REG_FRAME_COUNT, 32'd1, 32'hFFFF, "FRAME_COUNT counts from the core reset");
    end

    // A reset with a frame open and no first beat after it, so the core stays
    // idle and the first snapshot after the release is the first with BUSY 0
    cut = image_frame("reset_cut_idle", 3, 1, 1, 2, 32'h603);
    cut.mode = MODE_PREFIX;
    send(cut);
    wait_output(cut, 400, 10000);
    core_reset_pulse(0.5, 6, null, 1);
    reg_expect(REG_FRAME_COUNT, 32'd0, 32'hFFFF, "FRAME_COUNT after a core reset");

    // Reset in the last line of N with the first weight line of N+1 taken
    configure(1, 2);
    reg_write(REG_IRQ_STATUS, 32'hF);
    frames[0] = image_frame("case1_n", 2, 0, 1, 2, 32'h620);
    frames[1] = image_frame("case1_n1", 3, 1, 1, 2, 32'h621);
    frames[2] = image_frame("case1_n2", 0, 1, 1, 2, 32'h622);
    frames[0].mode = MODE_PREFIX;
    frames[1].mode = MODE_ABSENT;
    foreach (frames[i])
      send(frames[i]);
    while (!(weight_current == frames[1] && weight_next >= LINE_PIXELS * WEIGHT_BEATS))
      @(negedge clk);
    if (score_current != frames[0]
        || score_next < (frames[0].pixels() - LINE_PIXELS) * frames[0].beats_per_pixel())
      fail($sformatf("review case 1 not reached: score link at beat %0d of frame %s",
                     score_next, (score_current != null) ? score_current.name : "none"));
    core_reset_pulse(0.5, 6, null);
    wait_frame(frames[2], 20000);
    wait_register(REG_IRQ_STATUS, IRQ_FRAME_DROPPED, IRQ_FRAME_DROPPED,
                  "FRAME_DROPPED after review case 1");
    wait_register(REG_FRAME_COUNT, 32'd1, 32'hFFFF, "FRAME_COUNT after review case 1");

    // test_mode bypasses the synchronizer, so the links drop at the first edge
    test_mode = 1'b1;
    cut  = image_frame("reset_test_mode_cut", 1, 1, 1, 2, 32'h630);
    next = image_frame("reset_test_mode_next", 2, 1, 1, 2, 32'h631);
    cut.mode = MODE_PREFIX;
    send(cut);
    wait_output(cut, 400, 10000);
    core_reset_pulse(0.5, 6, next);
    wait_frame(next, 10000);
    test_mode = 1'b0;
    wait_register(REG_FRAME_COUNT, 32'd1, 32'hFFFF, "FRAME_COUNT after the test_mode reset");

    // An idle reset of six edges comes first, so that the one-edge pulses
    // start from the state of a fresh start. After a complete frame the flops
    // that a pulse can miss may already hold their reset values, which hides
    // the miss.
    core_reset_pulse(0.5, 6, null);
    one_edge_idle_resets();
    one_edge_held_resets();
    config_done_core_resets();
  endtask

  // hresetn falls 0.4 of a period after an edge E0 and rises five edges
  // later. A transfer given is driven for E2, so that its data phase is still
  // open when the port stage acts at E3.
  task automatic fabric_reset_pulse(sga_ahb_transfer cut);
    @(posedge hclk);
    #(0.4 * FABRIC_PERIOD);
    hresetn           = 1'b0;
    fabric_fall_cycle = fabric_cycle;
    fabric_watch      = 1;
    note($sformatf("hresetn low%s", (test_mode === 1'b1) ? " in test_mode" : ""));
    if (cut != null) begin
      @(posedge hclk);
      #0.1;
      ahb_queue.push_back(cut);
    end
    repeat (6) @(negedge hclk);
    #0.3;
    hresetn      = 1'b1;
    fabric_watch = 0;
    fall_open();
    if (cut != null) begin
      ahb_wait(cut);
      if (cut.error || cut.rdata !== 32'd0)
        fail($sformatf("fabric reset: %s cut at E3 ended with %s and hrdata %h, expected OKAY and 0",
                       cut.describe(), cut.error ? "ERROR" : "OKAY", cut.rdata));
    end
    repeat (6) @(negedge hclk);
  endtask

  task automatic run_fab_reset();
    sga_frame        current;
    sga_frame        later;
    sga_ahb_transfer first;
    sga_ahb_transfer enable;
    logic [31:0]     value;
    logic [31:0]     status;
    logic [31:0]     enable_bits;
    watchdog_ns = 30000.0;
    start_up();
    configure(1, 2);
    reg_write(REG_IRQ_ENABLE, 32'h6);
    current = image_frame("fab_current", 0, 1, 1, 2, 32'h700);
    send(current);
    wait_output(current, 400, 10000);

    // hresetn alone, with a write in the first cycle after its release
    @(posedge hclk);
    #(0.4 * FABRIC_PERIOD);
    hresetn           = 1'b0;
    fabric_fall_cycle = fabric_cycle;
    fabric_watch      = 1;
    repeat (6) @(negedge hclk);
    #0.2;
    first = transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_IRQ_ENABLE, 32'h1);
    ahb_queue.push_back(first);
    @(negedge hclk);
    #0.3;
    hresetn      = 1'b1;
    fabric_watch = 0;
    fall_open();
    ahb_wait(first);
    expect_response(first, 0, -1, "write in the first cycle after hresetn");
    note($sformatf("first write after hresetn took %0d wait states", first.waits));

    // CONFIG_DONE is judged against CONFIG_BUSY by the fall window
    reg_expect(REG_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "IRQ_ENABLE written after hresetn");
    reg_expect(REG_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after hresetn");
    reg_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF, "FRAME_SIZE after hresetn");
    reg_expect(REG_IRQ_STATUS, 32'h0, ~IRQ_CONFIG_DONE, "IRQ_STATUS after hresetn");
    if (irq !== 1'b0)
      fail("irq set after hresetn");

    // The reset send sets CONFIG_DONE, which raises no irq with IRQ_ENABLE 1
    wait_configured();
    reg_expect(REG_IRQ_STATUS, done_bit(), 32'hFFFF_FFFF, "IRQ_STATUS once the reset send has completed");
    void'(fall_close(0, 0, "reset send with IRQ_ENABLE written in the first cycle"));

    // The frame in progress keeps its own configuration
    wait_frame(current, 10000);
    wait_register(REG_IRQ_STATUS, IRQ_FRAME_DONE, IRQ_FRAME_DONE, "FRAME_DONE after the frame");
    repeat (4) @(negedge hclk);
    if (irq !== 1'b1)
      fail("irq not set by FRAME_DONE with IRQ_ENABLE bit 0");
    reg_write(REG_IRQ_STATUS, IRQ_FRAME_DONE);
    repeat (4) @(negedge hclk);
    if (irq !== 1'b0)
      fail("irq still set after FRAME_DONE was cleared");

    // The next frame takes the reset size of 8 pairs by 720 lines, so three
    // lines of pair 0 are sent and their output checked
    wait_configured();
    later = image_frame("fab_reset_size", 1, 1, 1, 3, 32'h701);
    later.mode    = MODE_PREFIX;
    later.minimum = later.output_beats();
    send(later);
    wait_output(later, later.minimum, 10000);
    repeat (50) @(negedge clk);
    wait_register(REG_STATUS, 32'h21 | (32'd1 << 2) | 32'h2, 32'h3F,
                  "STATUS with the reset-size frame in progress");
    reg_expect(REG_FRAME_COUNT, 32'd1, 32'hFFFF, "FRAME_COUNT with the reset-size frame open");

    // An ERROR response and a read still open at E3 end there with OKAY and 0.
    // IRQ_ENABLE bit 4 written after the first release, before the reset
    // send completes, lets its fall raise irq. Written before the second
    // reset, it is cleared, and the fall raises none until it is written
    // again.
    reg_write(REG_IRQ_ENABLE, 32'h5);
    fabric_reset_pulse(transfer(1, HTRANS_NONSEQ, 0, HSIZE_BYTE, REG_ID, 32'h0));
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a reset that cut an ERROR");
    enable = transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_IRQ_ENABLE, IRQ_CONFIG_DONE);
    ahb_queue.push_back(enable);
    ahb_wait(enable);
    reg_expect(REG_STATUS, 32'h1 << STATUS_CONFIG_BUSY, 32'h1 << STATUS_CONFIG_BUSY,
               "CONFIG_BUSY when IRQ_ENABLE bit 4 is written after hresetn");
    wait_configured();
    repeat (4) @(negedge hclk);
    void'(fall_close(1, enable.taken_edge + 2, "reset send with IRQ_ENABLE bit 4 written after hresetn"));
    reg_expect(REG_IRQ_STATUS, done_bit(), 32'hFFFF_FFFF, "IRQ_STATUS after the reset send");

    reg_write(REG_IRQ_ENABLE, 32'h15);
    fabric_reset_pulse(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD, REG_ID, 32'h0));
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a reset that cut a read");
    wait_configured();
    repeat (4) @(negedge hclk);
    void'(fall_close(0, 0, "reset send with IRQ_ENABLE bit 4 written before hresetn"));
    status = done_bit();
    enable_bits = 32'h0;
    irq_step(REG_IRQ_ENABLE, IRQ_CONFIG_DONE, status, enable_bits, "IRQ_ENABLE bit 4 written after the reset send");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // test_mode bypasses the synchronizer, so hreadyout is 1 from E1
    reg_write(REG_IRQ_ENABLE, 32'h5);
    test_mode = 1'b1;
    fabric_reset_pulse(null);
    test_mode = 1'b0;
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a test_mode reset");
    reg_expect(REG_ID, id_value, 32'hFFFF_FFFF, "ID after a test_mode reset");
    wait_register(REG_STATUS, 32'h21 | (32'd1 << 2) | 32'h2, 32'h3F,
                  "STATUS after the fabric resets, with the core frame still open");
    reg_expect(REG_IRQ_STATUS, done_bit(), 32'hFFFF_FFFF, "IRQ_STATUS after the test_mode reset");
    void'(fall_close(0, 0, "reset send after the test_mode reset"));

    scan_shift_then_reset();
  endtask

  // IRQ_STATUS written on every edge while an event arrives, so that the
  // event meets a clear. Returns the number of cycles with irq high.
  task automatic clear_burst(logic [31:0] bits, int count, output int irq_cycles);
    sga_ahb_transfer list [$];
    irq_cycles = 0;
    for (int i = 0; i < count; i++)
      list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_IRQ_STATUS, bits));
    foreach (list[i])
      ahb_queue.push_back(list[i]);
    while (!list[count - 1].done) begin
      @(negedge hclk);
      if (irq === 1'b1)
        irq_cycles++;
    end
    repeat (4) begin
      @(negedge hclk);
      if (irq === 1'b1)
        irq_cycles++;
    end
    foreach (list[i])
      expect_response(list[i], 0, 0, "IRQ_STATUS writes back to back");
  endtask

  task automatic run_regs();
    sga_ahb_transfer list [$];
    sga_ahb_transfer t;
    sga_frame        frame;
    sga_frame        held;
    logic [31:0]     value;
    int              pulses;
    watchdog_ns = 30000.0;
    start_up_core_first();

    // Identification and reset values
    reg_expect(REG_ID, id_value, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL reset value");
    reg_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF, "FRAME_SIZE reset value");
    // CONFIG_DONE may already be set by the reset send here, which the fall
    // window judges against the STATUS reads
    reg_expect(REG_IRQ_STATUS, 32'h0, ~IRQ_CONFIG_DONE, "IRQ_STATUS reset value");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    reg_expect(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT reset value");
    wait_configured();
    reg_expect(REG_STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS once configured");
    reg_expect(REG_IRQ_STATUS, done_bit(), 32'hFFFF_FFFF, "IRQ_STATUS once the reset send has completed");
    void'(fall_close(0, 0, "reset send at start-up"));
    if (irq !== 1'b0)
      fail("irq set after reset");

    // Back-to-back writes and reads, and unused bits
    list = {};
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_FRAME_SIZE, 32'hFFFF_FFFF));
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_IRQ_ENABLE, 32'hFFFF_FFFF));
    list.push_back(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD, REG_FRAME_SIZE, 32'h0));
    list.push_back(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD, REG_IRQ_ENABLE, 32'h0));
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_CONTROL, 32'hFFFF_FFFF));
    list.push_back(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD, REG_CONTROL, 32'h0));
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_IRQ_ENABLE, 32'h0000_0005));
    list.push_back(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD, REG_IRQ_ENABLE, 32'h0));
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_FRAME_SIZE, 32'h0000_0000));
    list.push_back(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD, REG_FRAME_SIZE, 32'h0));
    list.push_back(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD, REG_ID, 32'h0));
    ahb_run(list);
    expect_response(list[0], 0, 0, "write FRAME_SIZE");
    expect_response(list[1], 0, 0, "write IRQ_ENABLE back to back");
    expect_response(list[2], 0, 2, "read FRAME_SIZE after a write");
    expect_data(list[2], 32'h03FF_0007, "FRAME_SIZE unused bits");
    expect_response(list[3], 0, 1, "read IRQ_ENABLE after a read");
    expect_data(list[3], irq_bits, "IRQ_ENABLE unused bits");
    expect_response(list[4], 0, 0, "write CONTROL after a read");
    expect_response(list[5], 0, 2, "read CONTROL directly after its write");
    expect_data(list[5], 32'h0000_0001, "CONTROL unused bits");
    expect_response(list[6], 0, 0, "write IRQ_ENABLE");
    expect_response(list[7], 0, 2, "read IRQ_ENABLE directly after its write");
    expect_data(list[7], 32'h0000_0005, "IRQ_ENABLE read after write");
    expect_response(list[8], 0, 0, "write FRAME_SIZE");
    expect_response(list[9], 0, 2, "read FRAME_SIZE directly after its write");
    expect_data(list[9], 32'h0000_0000, "FRAME_SIZE read after write");
    expect_response(list[10], 0, 1, "read ID after a read");
    expect_data(list[10], id_value, "ID back to back");

    // IDLE, BUSY and hsel low take no wait state and have no effect
    list = {};
    list.push_back(transfer(1, HTRANS_IDLE, 1, HSIZE_WORD, REG_IRQ_ENABLE, 32'h0000_000A));
    list.push_back(transfer(1, HTRANS_BUSY, 1, HSIZE_WORD, REG_IRQ_ENABLE, 32'h0000_000A));
    list.push_back(transfer(0, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_IRQ_ENABLE, 32'h0000_000A));
    list.push_back(transfer(1, HTRANS_IDLE, 0, HSIZE_WORD, REG_ID, 32'h0));
    list.push_back(transfer(0, HTRANS_NONSEQ, 0, HSIZE_WORD, REG_ID, 32'h0));
    ahb_run(list);
    foreach (list[i])
      expect_response(list[i], 0, 0, "IDLE, BUSY or hsel low");
    reg_expect(REG_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE after IDLE, BUSY and hsel low");

    // Wrong size, unaligned and unmapped transfers get ERROR and have no effect
    list = {};
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_BYTE,   REG_IRQ_ENABLE, 32'h0000_000A));
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_HALF,   REG_IRQ_ENABLE, 32'h0000_000A));
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_DOUBLE, REG_IRQ_ENABLE, 32'h0000_000A));
    list.push_back(transfer(1, HTRANS_NONSEQ, 0, HSIZE_BYTE,   REG_ID, 32'h0));
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD,   REG_IRQ_ENABLE + 12'h1, 32'h0000_000A));
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD,   REG_IRQ_ENABLE + 12'h2, 32'h0000_000A));
    list.push_back(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD,   REG_ID + 12'h3, 32'h0));
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD,   12'h01C, 32'h0000_000A));
    list.push_back(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD,   12'h020, 32'h0));
    list.push_back(transfer(1, HTRANS_SEQ,    1, HSIZE_WORD,   12'h100, 32'h0000_000A));
    list.push_back(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD,   12'hFFC, 32'h0));
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD,   12'h814, 32'h0000_000A));
    ahb_run(list);
    foreach (list[i])
      expect_response(list[i], 1, 0, "ERROR response");
    reg_expect(REG_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE after refused writes");

    // SEQ to a mapped register is a normal transfer
    list = {};
    list.push_back(transfer(1, HTRANS_SEQ, 1, HSIZE_WORD, REG_IRQ_ENABLE, 32'h0000_0004));
    list.push_back(transfer(1, HTRANS_SEQ, 0, HSIZE_WORD, REG_IRQ_ENABLE, 32'h0));
    ahb_run(list);
    expect_response(list[0], 0, 0, "SEQ write");
    expect_response(list[1], 0, 2, "SEQ read after write");
    expect_data(list[1], 32'h0000_0004, "SEQ read after write");

    // Writes to read-only registers are ignored
    list = {};
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_ID, 32'h0));
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_STATUS, 32'hFFFF_FFFF));
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_FRAME_COUNT, 32'h0000_1234));
    ahb_run(list);
    foreach (list[i])
      expect_response(list[i], 0, 0, "write to a read-only register");
    reg_expect(REG_ID, id_value, 32'hFFFF_FFFF, "ID after a write");
    reg_expect(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after a write");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // FRAME_DONE, FRAME_COUNT, STATUS and irq around one frame
    configure(1, 1);
    reg_expect(REG_FRAME_SIZE, 32'h0000_0000, 32'hFFFF_FFFF, "FRAME_SIZE of one pair and line");
    frame = image_frame("regs_frame", 2, 1, 1, 1, 32'h800);
    send(frame);
    wait_frame(frame, 10000);
    wait_register(REG_IRQ_STATUS, IRQ_FRAME_DONE | done_bit(), 32'h1F, "FRAME_DONE alone after a frame");
    wait_register(REG_FRAME_COUNT, 32'd1, 32'hFFFF_FFFF, "FRAME_COUNT after a frame");
    reg_expect(REG_STATUS, 32'h20 | (32'd2 << 2) | 32'h2, 32'hFFFF_FFFF, "STATUS after a D 32 frame");
    repeat (4) @(negedge hclk);
    if (irq !== 1'b0)
      fail("irq set with IRQ_ENABLE 0");
    reg_write(REG_IRQ_ENABLE, IRQ_FRAME_DONE);
    repeat (4) @(negedge hclk);
    if (irq !== 1'b1)
      fail("irq not set once IRQ_ENABLE bit 0 is written");
    reg_write(REG_IRQ_STATUS, 32'hE);
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME_DONE | done_bit(), 32'hFFFF_FFFF,
               "IRQ_STATUS after writing ones to clear bits");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME_DONE | done_bit(), 32'hFFFF_FFFF, "IRQ_STATUS after writing zero");
    repeat (4) @(negedge hclk);
    if (irq !== 1'b1)
      fail("irq dropped without a clear");
    reg_write(REG_IRQ_STATUS, IRQ_FRAME_DONE);
    reg_expect(REG_IRQ_STATUS, done_bit(), 32'hFFFF_FFFF, "IRQ_STATUS after the clear");
    repeat (4) @(negedge hclk);
    if (irq !== 1'b0)
      fail("irq still set after the clear");

    // A second frame raises irq by itself
    frame = image_frame("regs_frame_2", 3, 0, 1, 1, 32'h801);
    send(frame);
    wait_frame(frame, 10000);
    wait_register(REG_FRAME_COUNT, 32'd2, 32'hFFFF_FFFF, "FRAME_COUNT after two frames");
    repeat (6) @(negedge hclk);
    if (irq !== 1'b1)
      fail("irq not raised by FRAME_DONE");
    reg_expect(REG_STATUS, 32'h20 | (32'd3 << 2), 32'hFFFF_FFFF, "STATUS after a D 64 frame");
    reg_write(REG_IRQ_STATUS, 32'hF);

    // FRAME_DONE arrives 12.2 to 47.2 ns after the last beat, inside a burst of
    // clears. Meeting a clear of its own bit it stays set for that edge, which
    // shows as irq. Meeting a clear of another bit it stays set.
    frame = image_frame("regs_clear_same", 0, 1, 1, 1, 32'h803);
    send(frame);
    wait_frame(frame, 10000);
    if (irq !== 1'b0)
      fail("irq set before the clear burst");
    clear_burst(IRQ_FRAME_DONE, 40, pulses);
    note($sformatf("irq high for %0d cycles in the clear burst", pulses));
    if (pulses == 0)
      fail("FRAME_DONE lost when its event met a write-one-to-clear of the same bit");
    reg_expect(REG_IRQ_STATUS, done_bit(), 32'hFFFF_FFFF, "IRQ_STATUS after the clear burst");
    wait_register(REG_FRAME_COUNT, 32'd3, 32'hFFFF_FFFF, "FRAME_COUNT after the clear burst");
    frame = image_frame("regs_clear_other", 1, 1, 1, 1, 32'h804);
    send(frame);
    wait_frame(frame, 10000);
    clear_burst(IRQ_SCORE_FRAMING | IRQ_CONFIG_DONE, 40, pulses);
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'hFFFF_FFFF,
               "FRAME_DONE after a burst of clears of SCORE_FRAMING and CONFIG_DONE");
    if (irq !== 1'b1)
      fail("irq not set by FRAME_DONE during clears of another bit");
    reg_write(REG_IRQ_STATUS, 32'hF);

    // ENABLE 0 holds a new frame at the links until ENABLE returns
    reg_write(REG_CONTROL, 32'h0);
    wait_configured();
    frame = image_frame("regs_enable", 0, 1, 1, 1, 32'h802);
    send(frame);
    repeat (300) @(negedge clk);
    if (score_current != frame || score_next != 0 || weight_current != frame || weight_next != 0
        || score_taken || weight_taken)
      fail($sformatf("beats accepted with ENABLE 0: %0d score and %0d weight beats",
                     score_next, weight_next));
    reg_write(REG_CONTROL, 32'h1);
    wait_configured();
    wait_frame(frame, 10000);

    // ENABLE 0 written during a frame lets it finish on both links, and the
    // next frame waits until ENABLE returns. The scores are paced at one
    // pixel per 14 cycles, so the score link is ready for every beat of the
    // last pixel and the next frame's first beat follows it directly.
    frame = image_frame("regs_enable_open", 1, 1, 1, 1, 32'h805);
    held  = image_frame("regs_enable_held", 2, 0, 1, 1, 32'h806);
    frame.pace         = 14.0;
    frame.score_origin = cycle;
    send(frame);
    while (weight_current != frame || weight_next < 100)
      @(negedge clk);
    reg_write(REG_CONTROL, 32'h0);
    wait_configured();
    if (weight_current != frame || score_current != frame || score_next == 0)
      fail("ENABLE 0 reached the core after the frame had left a link");
    reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL with ENABLE 0");
    send(held);
    wait_frame(frame, 10000);
    repeat (300) @(negedge clk);
    if (score_current != held || score_next != 0 || weight_current != held || weight_next != 0
        || score_taken || weight_taken)
      fail($sformatf("beats of the next frame accepted with ENABLE 0: %0d score and %0d weight beats",
                     score_next, weight_next));
    reg_expect(REG_STATUS, 32'h20 | (32'd1 << 2) | 32'h2, 32'hFFFF_FFFF,
               "STATUS with ENABLE 0 after the frame");
    reg_write(REG_CONTROL, 32'h1);
    wait_configured();
    wait_frame(held, 10000);
    wait_register(REG_FRAME_COUNT, 32'd7, 32'hFFFF_FFFF, "FRAME_COUNT after the ENABLE frames");

    // CONFIG_DONE
    config_done_bits();
    config_done_edges();
    config_done_clears();
  endtask

  task automatic run_framing();
    sga_frame frames [4];
    watchdog_ns = 800000.0;
    start_up();
    configure(1, 2);

    // cost_first off count inside line 1, in the middle of a pixel
    frames[0] = image_frame("framing_score_cut", 0, 1, 1, 2, 32'h900);
    frames[1] = image_frame("framing_score_next", 1, 1, 1, 2, 32'h901);
    frames[0].mode         = MODE_PREFIX;
    frames[0].whole_pixels = 1;
    frames[0].score_limit  = (LINE_PIXELS + 60) * frames[0].beats_per_pixel() + 2;
    send(frames[0]);
    send(frames[1]);
    wait_frame(frames[1], 15000);
    if (frames[0].received == 0)
      fail("framing: the cut frame left no output");
    wait_register(REG_IRQ_STATUS, IRQ_SCORE_FRAMING | IRQ_FRAME_DONE,
                  IRQ_SCORE_FRAMING | IRQ_FRAME_DONE, "SCORE_FRAMING after cost_first off count");
    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_WEIGHT_FRAMING, "no WEIGHT_FRAMING for a score cut");
    reg_write(REG_IRQ_STATUS, 32'hF);

    // weight_first off count inside line 1, which drops the paired score frame
    frames[2] = image_frame("framing_weight_cut", 2, 1, 1, 2, 32'h902);
    frames[3] = image_frame("framing_weight_next", 3, 1, 1, 2, 32'h903);
    frames[2].mode         = MODE_PREFIX;
    frames[2].whole_pixels = 1;
    frames[2].weight_limit = (LINE_PIXELS + 60) * WEIGHT_BEATS + 2;
    send(frames[2]);
    send(frames[3]);
    wait_frame(frames[3], 15000);
    if (frames[2].received == 0)
      fail("framing: the frame paired with the cut weights left no output");
    wait_register(REG_IRQ_STATUS, IRQ_WEIGHT_FRAMING | IRQ_FRAME_DROPPED | IRQ_FRAME_DONE,
                  IRQ_WEIGHT_FRAMING | IRQ_FRAME_DROPPED | IRQ_FRAME_DONE,
                  "WEIGHT_FRAMING and FRAME_DROPPED after weight_first off count");
    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_SCORE_FRAMING, "no SCORE_FRAMING for a weight cut");
    wait_register(REG_FRAME_COUNT, 32'd2, 32'hFFFF, "FRAME_COUNT counts complete frames only");
    reg_write(REG_IRQ_STATUS, 32'hF);

    // A score frame cut in line 0 restarts with its own number. The cut
    // abandons its weight frame, so the restart meets the next weight frame,
    // one number ahead, and is dropped. It is long enough to reach output
    // pixels, so a restart paired by mistake would be seen. The next score
    // frame then pairs with that weight frame.
    frames[0] = image_frame("framing_repeat_cut", 0, 1, 1, 2, 32'h904);
    frames[1] = image_frame("framing_repeat", 0, 1, 1, 2, 32'h905);
    frames[2] = image_frame("framing_ahead", 1, 1, 1, 2, 32'h906);
    frames[0].mode         = MODE_PREFIX;
    frames[0].whole_pixels = 1;
    frames[0].score_limit  = 100 * frames[0].beats_per_pixel() + 1;
    frames[1].mode         = MODE_ABSENT;
    frames[1].score_limit  = 40 * frames[1].beats_per_pixel();
    for (int i = 0; i < 3; i++) begin
      sb.expect_frame(frames[i]);
      score_queue.push_back(frames[i]);
    end
    weight_queue.push_back(frames[0]);
    weight_queue.push_back(frames[2]);
    wait_frame(frames[2], 20000);
    wait_register(REG_IRQ_STATUS, IRQ_SCORE_FRAMING | IRQ_FRAME_DROPPED | IRQ_FRAME_DONE,
                  32'hF, "SCORE_FRAMING and FRAME_DROPPED after a repeated number and scores ahead");
    wait_register(REG_FRAME_COUNT, 32'd3, 32'hFFFF, "FRAME_COUNT after the repeated number");
    reg_write(REG_IRQ_STATUS, 32'hF);

    // A D = 64 score frame cut in its last line by the next number, once the
    // next weight frame's first line is complete. The rest of the cut frame's
    // weights are abandoned and the next frame pairs with its own.
    frames[0] = image_frame("framing_last_line_cut", 2, 0, 1, 2, 32'h907);
    frames[1] = image_frame("framing_after_line_cut", 3, 0, 1, 2, 32'h908);
    frames[0].mode         = MODE_PREFIX;
    frames[0].whole_pixels = 1;
    frames[0].minimum      = LINE_OUTPUTS * frames[0].beats_per_pixel();
    frames[0].score_limit  = (LINE_PIXELS + 150) * frames[0].beats_per_pixel() + 3;
    send(frames[0]);
    send(frames[1]);
    wait_frame(frames[1], 20000);
    wait_register(REG_IRQ_STATUS, IRQ_SCORE_FRAMING | IRQ_FRAME_DONE,
                  IRQ_SCORE_FRAMING | IRQ_WEIGHT_FRAMING | IRQ_FRAME_DONE,
                  "SCORE_FRAMING after a cut in the last line");
    reg_write(REG_IRQ_STATUS, 32'hF);

    // The same one pixel short of its end. The next frame's first beat
    // follows after a pause, so the cut frame's last record and the next
    // frame's first weight word are both in the reader's window when the
    // rest of the cut frame's weights is abandoned.
    frames[2] = image_frame("framing_last_pixel_cut", 0, 0, 1, 2, 32'h909);
    frames[3] = image_frame("framing_after_pixel_cut", 1, 0, 1, 2, 32'h90A);
    frames[2].mode         = MODE_PREFIX;
    frames[2].whole_pixels = 1;
    frames[2].minimum      = LINE_OUTPUTS * frames[2].beats_per_pixel();
    frames[2].score_limit  = (frames[2].pixels() - 1) * frames[2].beats_per_pixel();
    frames[3].score_wait   = 60;
    send(frames[2]);
    send(frames[3]);
    wait_frame(frames[3], 20000);
    wait_register(REG_IRQ_STATUS, IRQ_SCORE_FRAMING | IRQ_FRAME_DONE,
                  IRQ_SCORE_FRAMING | IRQ_WEIGHT_FRAMING | IRQ_FRAME_DONE,
                  "SCORE_FRAMING after a cut before the last pixel");
    reg_write(REG_IRQ_STATUS, 32'hF);

    // The next weight frame cut in its first line while the reader is still in
    // the frame before it. The score frame of the cut number then meets the
    // weights one number ahead and is dropped.
    frames[0] = image_frame("framing_before_early_cut", 2, 0, 1, 2, 32'h90B);
    frames[1] = image_frame("framing_early_weight_cut", 3, 0, 1, 2, 32'h90C);
    frames[2] = image_frame("framing_after_early_cut", 0, 0, 1, 2, 32'h90D);
    frames[1].mode         = MODE_ABSENT;
    frames[1].weight_limit = 300;
    for (int i = 0; i < 3; i++)
      send(frames[i]);
    wait_frame(frames[0], 20000);
    wait_frame(frames[2], 20000);
    wait_register(REG_IRQ_STATUS, IRQ_WEIGHT_FRAMING | IRQ_FRAME_DROPPED | IRQ_FRAME_DONE, 32'hF,
                  "WEIGHT_FRAMING and FRAME_DROPPED after a cut ahead of the reader");
    wait_register(REG_FRAME_COUNT, 32'd7, 32'hFFFF, "FRAME_COUNT after the framing cases");
    reg_write(REG_IRQ_STATUS, 32'hF);

    // A score frame of one pixel, cut by a D = 32 frame of the next number
    // while that pixel waits behind the last pixel of the frame before. The
    // new frame must be paired by its own number and D.
    frames[0] = image_frame("framing_before_short", 1, 0, 1, 2, 32'h90E);
    frames[1] = image_frame("framing_short_cut", 2, 0, 1, 2, 32'h90F);
    frames[2] = image_frame("framing_after_short", 3, 1, 1, 2, 32'h910);
    frames[1].mode        = MODE_ABSENT;
    frames[1].score_limit = frames[1].beats_per_pixel();
    for (int i = 0; i < 3; i++)
      send(frames[i]);
    wait_frame(frames[0], 20000);
    wait_frame(frames[2], 20000);
    wait_register(REG_IRQ_STATUS, IRQ_SCORE_FRAMING | IRQ_FRAME_DONE,
                  IRQ_SCORE_FRAMING | IRQ_WEIGHT_FRAMING | IRQ_FRAME_DONE,
                  "SCORE_FRAMING after a one-pixel frame");
    wait_register(REG_FRAME_COUNT, 32'd9, 32'hFFFF, "FRAME_COUNT after the one-pixel frame");

    // Weight frame stopped in line 1
    weights_stopped_in_line_1(32'd9);

    // Paired score frames cut by a number two ahead: after 100 pixels at
    // D = 64 and D = 32, and at D = 32 while the first pixel waits for its
    // partner
    score_cut_two_ahead("framing_skip_64", 2, 0, 100, 0, 32'd10, 32'h920);
    score_cut_two_ahead("framing_skip_32", 2, 1, 100, 0, 32'd16, 32'h930);
    score_cut_two_ahead("framing_skip_wait", 2, 1, 1, 10, 32'd22, 32'h940);

    // Weight frames cut while word 0 of their line 0 is read
    weight_cuts_in_read(32'd28);

    // Score frames cut by a number two ahead before they pair: inside the
    // first pixel, and with the first pixel complete and the second begun
    score_cut_unpaired("framing_unpaired_32", 1, 1, 1, 32'd29, 32'h960);
    score_cut_unpaired("framing_unpaired_32_pixel", 2, 1, 6, 32'd35, 32'h970);
    score_cut_unpaired("framing_unpaired_64", 3, 0, 7, 32'd41, 32'h980);
    score_cut_unpaired("framing_unpaired_64_pixel", 0, 0, 13, 32'd47, 32'h990);

    // Score frames cut inside their first pixel while the last pixel of the
    // frame before waits in the pair wait or for output credits
    score_cut_behind_last(32'd53);

    // The last pixel of a D = 32 frame left alone in its pair wait by a cut
    // inside the next frame's first pixel, and by a cut of the next weight
    // frame
    score_cut_in_wait(32'd63);
    weight_cut_in_wait(32'd65);

    // Restarts of the next weight frame at the last score beat of a waiting
    // pixel, and several restarts while a frame is in issue
    weight_cut_at_last_beat(32'd67);
    weight_restarts_in_frame("framing_restarts_32", 2, 1, 32'd74, 32'hA70);
    weight_restarts_in_frame("framing_restarts_64", 0, 0, 32'd76, 32'hA80);

    // Two score frames cut one after the other before they pair, inside or
    // behind their first pixels, with the frame after them lost and not
    wait_weights_sent(20000);
    configure(1, 2);
    score_cuts_in_turn("framing_cuts_lost_32", 2, 1, 6, 7, 1, 32'd78, 32'hA90);
    score_cuts_in_turn("framing_cuts_lost_64", 3, 0, 6, 7, 1, 32'd84, 32'hAA0);
    score_cuts_in_turn("framing_cuts_32", 0, 1, 2, 6, 0, 32'd90, 32'hAB0);
  endtask

  task automatic run_columns();
    sga_frame edge_frame;
    sga_frame image;
    int       pair, line, strip, index;
    watchdog_ns = 40000.0;
    start_up();
    configure(2, 2);

    edge_frame = new("columns_left_edge", 0, 0, 2, 2);
    edge_frame.fill_left_edge();
    edge_frame.compute();
    for (int op = 0; op < LINE_OUTPUTS; op++) begin
      edge_frame.locate(op, pair, line, strip, index);
      if (sga_frame::column(strip, index) == 0)
        for (int d = 0; d < edge_frame.depth; d++)
          if (edge_frame.result[op * MAX_DEPTH + d] != 10)
            fail($sformatf("reference: frame column 0 on line 0 is %0d at disparity %0d, expected 10",
                           edge_frame.result[op * MAX_DEPTH + d], d));
    end
    column_frame = edge_frame;
    column_limit = 40;
    image = image_frame("columns_image", 1, 1, 2, 2, 32'hA00);
    send(edge_frame);
    send(image);
    wait_frame(edge_frame, 15000);
    wait_frame(image, 10000);
  endtask

  // Cases of the reference model, checked against this testbench's reference
  // and then sent to the design, whose output is compared with the model's
  logic [63:0] case_cost   [0:9215];
  logic [31:0] case_weight [0:5759];
  logic [63:0] case_disp   [0:7679];

  task automatic run_cases();
    string    names  [6];
    int       pairs  [6];
    int       lines  [6];
    bit       nears  [6];
    int       numbers[6];
    sga_frame frames [6];
    int       differ;
    int       current_pairs;
    int       current_lines;
    watchdog_ns = 120000.0;

    names   = '{"random_d64", "random_d32", "two_pairs", "boundary", "left_edge", "saturation"};
    pairs   = '{1, 1, 2, 1, 1, 1};
    lines   = '{4, 4, 3, 4, 3, 3};
    nears   = '{0, 1, 0, 0, 0, 0};
    numbers = '{0, 1, 2, 3, 0, 1};

    if (product(255, 255) != 4065)
      fail($sformatf("reference: T(255, 255) is %0d, expected 4065", product(255, 255)));

    for (int c = 0; c < 6; c++) begin
      sga_frame frame;
      string    base;
      frame = new(names[c], numbers[c], nears[c], pairs[c], lines[c]);
      base  = {"tests/cases/", names[c]};
      foreach (case_cost[i])
        case_cost[i] = 64'hDEAD_0000_0000_BEEF;
      foreach (case_weight[i])
        case_weight[i] = 32'hDEAD_BEEF;
      foreach (case_disp[i])
        case_disp[i] = 64'hDEAD_0000_0000_BEEF;
      $readmemh({base, ".cost.hex"}, case_cost, 0, frame.score_beats() - 1);
      $readmemh({base, ".weight.hex"}, case_weight, 0, frame.weight_beats() - 1);
      $readmemh({base, ".disp.hex"}, case_disp, 0, frame.output_beats() - 1);
      if (case_cost[frame.score_beats() - 1] === 64'hDEAD_0000_0000_BEEF
          || case_weight[frame.weight_beats() - 1] === 32'hDEAD_BEEF
          || case_disp[frame.output_beats() - 1] === 64'hDEAD_0000_0000_BEEF)
        fail($sformatf("case %s: a hex file is shorter than its geometry", names[c]));
      for (int beat = 0; beat < frame.score_beats(); beat++)
        frame.set_score_beat(beat, case_cost[beat]);
      for (int beat = 0; beat < frame.weight_beats(); beat++)
        frame.set_weight_beat(beat, case_weight[beat]);
      frame.compute();

      differ = 0;
      for (int beat = 0; beat < frame.output_beats(); beat++) begin
        logic [63:0] mine;
        mine = frame.output_beat(beat);
        if (mine !== case_disp[beat]) begin
          differ++;
          if (differ <= 4)
            for (int k = 0; k < 8; k++)
              if (mine[8*k +: 8] !== case_disp[beat][8*k +: 8])
                note($sformatf("REFERENCES DIFFER %s: testbench %0d, model %0d",
                               frame.describe(beat, 8 * (beat % frame.beats_per_pixel()) + k),
                               mine[8*k +: 8], case_disp[beat][8*k +: 8]));
        end
        frame.set_output_beat(beat, case_disp[beat]);
      end
      if (differ > 0)
        fail($sformatf("case %s: testbench reference and model differ in %0d of %0d beats",
                       names[c], differ, frame.output_beats()));
      else
        note($sformatf("case %s: testbench reference equals the model in all %0d beats",
                       names[c], frame.output_beats()));
      frame.stall_seed = 32'hB00 + c;
      frames[c] = frame;
    end

    // Back to back where the size allows, reconfigured between sizes
    start_up();
    current_pairs = 0;
    current_lines = 0;
    for (int c = 0; c < 6; c++) begin
      if (pairs[c] != current_pairs || lines[c] != current_lines) begin
        wait_weights_sent(40000);
        configure(pairs[c], lines[c]);
        current_pairs = pairs[c];
        current_lines = lines[c];
      end
      if (names[c] == "left_edge") begin
        column_frame = frames[c];
        column_limit = 40;
      end
      send(frames[c]);
    end
    foreach (frames[c])
      wait_frame(frames[c], 40000);
    wait_register(REG_FRAME_COUNT, 32'd6, 32'hFFFF, "FRAME_COUNT after the cases");
  endtask

  // Holds the score link in front of a pixel of the frame until the pixel
  // before has started issue and left the engines, so that the pixel waits
  // alone once released
  task automatic hold_pixel(sga_frame frame, int pixel);
    int guard;
    score_gate_frame = frame;
    score_gate_pixel = pixel;
    guard = 0;
    while (frame.first_slot < 0 || pixel_start.size() < frame.first_slot + pixel
           || pixel_start[frame.first_slot + pixel - 1] < 0) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("frame %s: pixel %0d not reached", frame.name, pixel - 1));
        return;
      end
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic release_pixel(sga_frame frame, int pixel);
    score_gate_pixel = -1;
    while (pixel_done.size() <= frame.first_slot + pixel)
      @(negedge clk);
  endtask

  function automatic void expect_kind(sga_frame frame, int pixel, int kind, string what);
    int slot;
    slot = frame.first_slot + pixel;
    if (frame.first_slot < 0 || slot >= pixel_kind.size() || pixel_kind[slot] != kind)
      fail($sformatf("%s: pixel %0d of frame %s is %s, expected %s", what, pixel, frame.name,
                     (frame.first_slot < 0 || slot >= pixel_kind.size()) ? "not output"
                     : kind_name(pixel_kind[slot]), kind_name(kind)));
  endfunction

  // A pixel complete while the pixel before was in issue and then held by the
  // output credits past the end of that issue, with no pixel behind it, must
  // start as soon as the credits return. disp_ready is 0 from the start of a
  // D = 32 frame whose weights come ahead of its scores, and the score link
  // is held in front of the pixel behind the one that the credits stop.
  task automatic credit_wait();
    localparam int SETTLE  = 100;
    localparam int RELEASE = 80;
    localparam int MARGIN  = 4;
    sga_frame frame;
    int       beats;
    int       held;
    int       pixel;
    int       slot;
    int       held_beats;
    int       guard;
    longint   start;
    longint   ready;
    longint   first_edge;
    longint   limit;
    frame = image_frame("pairwait_credit", 3, 1, 1, 1, 32'hC07);
    frame.score_wait = LINE_PIXELS * WEIGHT_BEATS + 40;
    beats = frame.beats_per_pixel();

    // The two beats that fill the output register return their credits
    held  = (OUTPUT_CREDITS + 2 - START_CREDITS) / beats + 1;
    pixel = 2 * WARM_UP + held;
    score_gate_frame = frame;
    score_gate_pixel = pixel + 1;
    edge_watch = frame;
    watch_edges.delete();
    output_stall = 1;
    send(frame);

    // Score pixels up to the held one
    guard = 0;
    while (frame.first_slot < 0) begin
      @(negedge clk);
      if (++guard > 20000) begin
        fail($sformatf("credit wait: no score pixel of frame %s taken", frame.name));
        return;
      end
    end
    if (weight_current != null || weight_queue.size() > 0)
      fail($sformatf("credit wait: weights of frame %s incomplete at its first score pixel", frame.name));
    while (pixel_done.size() <= frame.first_slot + pixel) begin
      @(negedge clk);
      if (++guard > 20000) begin
        fail($sformatf("credit wait: pixel %0d of frame %s not taken", pixel, frame.name));
        return;
      end
    end
    slot = frame.first_slot + pixel;

    // Starts by the start rule, from the last score beats. Every pixel after
    // the first must be ready while the one before is in issue.
    start = pixel_done[frame.first_slot] + 2 + PAIR_WAIT;
    if (pixel_done[frame.first_slot + 1] + 2 < start)
      start = pixel_done[frame.first_slot + 1] + 2;
    for (int p = 1; p <= pixel; p++) begin
      ready = pixel_done[frame.first_slot + p] + 2;
      if (ready > start + frame.interval()) begin
        fail($sformatf("credit wait: pixel %0d ready at %0d, after the issue of the pixel before (%0d to %0d)",
                       p, ready, start, start + frame.interval()));
        break;
      end
      if (p < pixel)
        start += frame.interval();
    end

    // Output released
    repeat (SETTLE) @(negedge clk);
    if (frame.received != 0)
      fail($sformatf("credit wait: %0d output beats with disp_ready at 0", frame.received));
    output_stall = 0;
    held_beats = held * beats - frame.received;
    guard = 0;
    while (watch_edges.size() <= held * beats) begin
      @(negedge clk);
      if (++guard > 2000) begin
        fail($sformatf("credit wait: output pixel %0d of frame %s not seen", held, frame.name));
        return;
      end
    end
    if (ready_rise <= start + frame.interval())
      fail($sformatf("credit wait: disp_ready rose at %0d, inside the issue of the pixel before (%0d to %0d)",
                     ready_rise, start, start + frame.interval()));

    // First beat of the held pixel directly behind the held beats
    first_edge = watch_edges[held * beats];
    limit      = ready_rise + held_beats + MARGIN;
    note($sformatf("credit wait: pixel %0d ready at %0d, the pixel before in issue from %0d, disp_ready 1 from %0d behind %0d beats, first output beat at %0d",
                   pixel, ready, start, ready_rise, held_beats, first_edge));
    if (first_edge > limit)
      fail($sformatf("credit wait: %s came %0d edges after disp_ready rose behind %0d held beats, at most %0d allowed",
                     frame.describe(held * beats, 0), first_edge - ready_rise, held_beats,
                     limit - ready_rise));

    // Pixel behind released after any pair wait would have ended
    while (cycle < ready_rise + RELEASE)
      @(negedge clk);
    score_gate_pixel = -1;
    wait_frame(frame, 20000);
    if (pixel_done[slot + 1] + 2 <= ready_rise + held_beats + PAIR_WAIT)
      fail($sformatf("credit wait: pixel %0d ready at %0d, inside the held pixel's pair wait",
                     pixel + 1, pixel_done[slot + 1] + 2));
    edge_watch = null;
  endtask

  task automatic run_pairwait();
    localparam int PIXEL = 100;
    sga_frame        mixed;
    sga_frame        closing;
    sga_frame        opening;
    sga_frame        held;
    sga_frame        fabric;
    sga_frame        cut;
    sga_frame        after;
    sga_ahb_transfer write;
    longint          held_at;
    longint          load;
    int              last;
    watchdog_ns = 100000.0;
    start_up();
    configure(1, 2);

    // Two lines of lone and paired pixels. The weight link pauses in line 1's
    // weights while pixel 40 waits, until the score link is held in front of
    // line 1 for the missing weights.
    mixed = image_frame("pairwait_mixed", 0, 1, 1, 2, 32'hC00);
    pace_units(mixed);
    last = mixed.pixels() - 1;
    mixed.pixel_gap[40]   = UNIT_GAP;
    mixed.pixel_gap[41]   = UNIT_GAP;
    mixed.pixel_gap[last] = UNIT_GAP;
    send(mixed);
    while (mixed.first_slot < 0 || pixel_done.size() <= mixed.first_slot + 40)
      @(negedge clk);
    if (weight_current != mixed || weight_next <= LINE_PIXELS * WEIGHT_BEATS
        || weight_next >= 2 * LINE_PIXELS * WEIGHT_BEATS)
      fail($sformatf("weight pause not inside line 1's weights: weight beat %0d", weight_next));
    weight_pause = 1;
    while (!(score_current == mixed && score_next >= (LINE_PIXELS + 2) * mixed.beats_per_pixel()))
      @(negedge clk);
    held_at = score_total;
    repeat (200) @(negedge clk);
    if (score_total != held_at)
      fail("score link not held while line 1's weights are incomplete");
    weight_pause = 0;
    wait_frame(mixed, 30000);
    expect_kind(mixed, 40, KIND_LONE, "pixel waiting at the weight pause");
    expect_kind(mixed, last, KIND_LONE, "last pixel of a frame with nothing behind it");

    // The last pixel of a frame pairs with the next frame's first pixel
    wait_weights_sent(20000);
    configure(1, 1);
    closing = image_frame("pairwait_closing", 1, 1, 1, 1, 32'hC01);
    opening = image_frame("pairwait_opening", 2, 1, 1, 1, 32'hC02);
    pace_units(closing);
    pace_units(opening);
    last = closing.pixels() - 1;
    closing.pixel_gap[last] = UNIT_GAP;
    opening.pixel_gap[0]    = 9;
    send(closing);
    send(opening);

    // ENABLE written to 0 so that it reaches the core (about 11 edges after
    // the address phase) while pixel PIXEL of the next frame waits alone.
    // The frame ends, and its last pixel issues alone, because the link
    // takes no first beat of the frame behind it.
    opening.pixel_gap[PIXEL + 1] = UNIT_GAP;
    opening.pixel_gap[last]      = UNIT_GAP;
    hold_pixel(opening, PIXEL);
    expect_kind(closing, last, KIND_PAIRED, "last pixel with the next frame's first behind it");
    write = transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_CONTROL, 32'h0);
    ahb_queue.push_back(write);
    release_pixel(opening, PIXEL);
    ahb_wait(write);
    load = write.taken_cycle + 11 - pixel_done[opening.first_slot + PIXEL];
    note($sformatf("ENABLE 0 taken %0d edges after the waiting pixel's last score beat", load - 11));
    if (load < 5 || load > PAIR_WAIT - 4)
      fail($sformatf("ENABLE 0 not placed inside the pair wait (%0d edges after the last beat)", load));
    wait_configured();
    held = image_frame("pairwait_held", 3, 0, 1, 1, 32'hC03);
    pace_units(held);
    send(held);
    wait_frame(opening, 20000);
    expect_kind(opening, PIXEL, KIND_LONE, "pixel waiting while ENABLE falls");
    expect_kind(opening, last, KIND_LONE, "last pixel with ENABLE 0");
    repeat (300) @(negedge clk);
    if (score_current != held || score_next != 0 || weight_current != held || weight_next != 0
        || score_taken || weight_taken)
      fail($sformatf("beats of the next frame accepted with ENABLE 0: %0d score and %0d weight beats",
                     score_next, weight_next));
    reg_write(REG_CONTROL, 32'h1);
    wait_configured();
    wait_frame(held, 20000);

    // hresetn alone while a pixel waits: the frame is exact and the pixel
    // keeps its wait
    fabric = image_frame("pairwait_fabric", 0, 1, 1, 1, 32'hC04);
    pace_units(fabric);
    fabric.pixel_gap[PIXEL + 1] = UNIT_GAP;
    send(fabric);
    hold_pixel(fabric, PIXEL);
    release_pixel(fabric, PIXEL);
    fabric_reset_pulse(null);
    wait_frame(fabric, 20000);
    expect_kind(fabric, PIXEL, KIND_LONE, "pixel waiting through a fabric reset");
    configure(1, 1);

    // rst_n alone while a pixel waits: the pixel is lost, the output stops
    // after the pixel before, and the next frame is exact
    cut   = image_frame("pairwait_core_cut", 1, 1, 1, 1, 32'hC05);
    after = image_frame("pairwait_after_reset", 2, 1, 1, 1, 32'hC06);
    pace_units(cut);
    pace_units(after);
    cut.mode         = MODE_PREFIX;
    cut.whole_pixels = 1;
    cut.minimum      = (PIXEL - 2 * WARM_UP) * cut.beats_per_pixel();
    cut.pixel_gap[PIXEL + 1] = UNIT_GAP;
    send(cut);
    hold_pixel(cut, PIXEL);
    release_pixel(cut, PIXEL);
    core_reset_pulse(0.5, 6, after);
    if (cut.received != cut.minimum)
      fail($sformatf("core reset: frame %s left %0d output beats, expected %0d up to the waiting pixel",
                     cut.name, cut.received, cut.minimum));
    wait_frame(after, 20000);
    credit_wait();

    note($sformatf("latency checks at D = 32: %0d alone, %0d first of a pair, %0d behind, %0d bound only",
                   latency_counts[1][KIND_LONE], latency_counts[1][KIND_PAIRED],
                   latency_counts[1][KIND_BEHIND], latency_counts[1][KIND_BOUND]));
    note($sformatf("latency checks at D = 64: %0d alone, %0d behind, %0d bound only",
                   latency_counts[0][KIND_LONE], latency_counts[0][KIND_BEHIND],
                   latency_counts[0][KIND_BOUND]));
    if (latency_counts[1][KIND_LONE] < 100 || latency_counts[1][KIND_PAIRED] < 100
        || latency_counts[1][KIND_BEHIND] < 100 || latency_counts[0][KIND_LONE] < 50
        || latency_counts[0][KIND_BEHIND] < 20)
      fail("too few latency checks of a kind");
  endtask

  // D = 32 frames back to back, each frame's weights offered with its scores,
  // so that line 1's weights are written while line 0 issues. The score
  // source pauses before a few of its beats in the first frames, which puts
  // pixels on both sides of the end of an issue, and the last frames come at
  // the full score rate.
  task automatic run_lanes();
    localparam int PAUSED = 12;
    localparam int STEADY = 2;
    sga_frame frames [PAUSED + STEADY];
    watchdog_ns = 80000.0;
    start_up();
    configure(1, 2);
    foreach (frames[i]) begin
      frames[i] = image_frame($sformatf("lanes_%0d", i), i, 1, 1, 2, 32'hE00 + i);
      frames[i].timed = 1;
      if (i < PAUSED) begin
        frames[i].stall_seed    = mix(run_seed, 32'hE00 + i);
        frames[i].pause_chance  = 5;
        frames[i].pause_longest = 20;
      end
      send(frames[i]);
    end
    foreach (frames[i])
      wait_frame(frames[i], 20000);

    note($sformatf("latency checks at D = 32 and G = %0d: %0d alone, %0d first of a pair, %0d behind, %0d bound only",
                   frames[0].interval(), latency_counts[1][KIND_LONE], latency_counts[1][KIND_PAIRED],
                   latency_counts[1][KIND_BEHIND], latency_counts[1][KIND_BOUND]));
    if (latency_counts[1][KIND_LONE] < 20 || latency_counts[1][KIND_PAIRED] < 20
        || latency_counts[1][KIND_BEHIND] < 1000)
      fail("too few latency checks of a kind");
  endtask

  // ===========================================================================
  // Phases of the core_reset and framing runs
  // ===========================================================================

  // One-edge pulse with the next frame offered from E3. Every output beat
  // after the pulse must belong to that frame, and it must be exact.
  task automatic short_pulse(sga_frame next);
    longint beats_before;
    beats_before = disp_total;
    core_reset_pulse(0.5, 1, next);
    wait_frame(next, 10000);
    if (disp_total - beats_before != next.output_beats())
      fail($sformatf("core reset: %0d output beats after the pulse, expected the %0d of frame %s",
                     disp_total - beats_before, next.output_beats(), next.name));
  endtask

  task automatic one_edge_idle_resets();
    localparam int HOLDS [2] = '{34, 100};
    sga_frame cut;
    sga_frame next;
    first_watch = 1;

    // The score link stops in front of a pixel, and the pulse comes once the
    // pixels before it have left the output, so the merge unit is idle
    for (int pulse = 0; pulse < 2; pulse++) begin
      cut  = image_frame($sformatf("short_cut_%0d", pulse), 2 * pulse, pulse == 0, 1, 2,
                         32'hD00 + pulse);
      next = image_frame($sformatf("short_next_%0d", pulse), 2 * pulse + 1, pulse == 0, 1, 2,
                         32'hD10 + pulse);
      cut.mode         = MODE_PREFIX;
      cut.whole_pixels = 1;
      cut.minimum      = (HOLDS[pulse] - 2 * WARM_UP) * cut.beats_per_pixel();
      score_gate_frame = cut;
      score_gate_pixel = HOLDS[pulse];
      send(cut);
      wait_output(cut, cut.minimum, 10000);
      repeat (10) @(negedge clk);
      if (disp_valid !== 1'b0 || cut.received != cut.minimum)
        fail($sformatf("short reset: output not idle before the pulse, %0d of %0d beats, disp_valid %b",
                       cut.received, cut.minimum, disp_valid));
      short_pulse(next);
      score_gate_pixel = -1;
      wait_register(REG_FRAME_COUNT, 32'd1, 32'hFFFF, "FRAME_COUNT after a one-edge core reset");
    end
    first_watch = 0;
  endtask

  task automatic one_edge_held_resets();
    sga_frame cut;
    sga_frame next;
    longint   taken;
    first_watch = 1;

    // disp_ready held low from the start, so the frame's first beat stays in
    // the output register and the FIFO fills until the issue stops
    cut  = image_frame("held_first", 0, 0, 1, 2, 32'hD20);
    next = image_frame("held_first_next", 1, 0, 1, 2, 32'hD21);
    cut.mode     = MODE_ABSENT;
    output_stall = 1;
    send(cut);
    while (disp_valid !== 1'b1)
      @(negedge clk);
    repeat (300) @(negedge clk);
    if (disp_first !== 1'b1)
      fail("held reset: the held beat is not the frame's first");
    taken = score_total;
    repeat (100) @(negedge clk);
    if (score_total != taken)
      fail("held reset: score link still taking beats with the output held");
    short_pulse(next);
    wait_register(REG_FRAME_COUNT, 32'd1, 32'hFFFF, "FRAME_COUNT after the held reset");

    // The same inside a D = 32 frame, with later beats held
    cut  = image_frame("held_later", 2, 1, 1, 2, 32'hD22);
    next = image_frame("held_later_next", 3, 1, 1, 2, 32'hD23);
    cut.mode = MODE_PREFIX;
    send(cut);
    wait_output(cut, 200, 10000);
    output_stall = 1;
    repeat (400) @(negedge clk);
    if (disp_valid !== 1'b1)
      fail("held reset: no beat held in the output register");
    short_pulse(next);
    wait_register(REG_FRAME_COUNT, 32'd1, 32'hFFFF, "FRAME_COUNT after the second held reset");
    first_watch = 0;
  endtask

  // The weights of the first frame stop in line 1, so its scores wait there
  // until the next frame's first weight beat abandons the weight frame. The
  // score frame is then dropped after line 0, and the next frame pairs.
  task automatic weights_stopped_in_line_1(logic [31:0] frames_before);
    localparam int WEIGHT_STOP = 1000;
    sga_frame stopped;
    sga_frame next;
    longint   weights_before;
    reg_write(REG_IRQ_STATUS, 32'hF);
    stopped = image_frame("dropped_stopped", 0, 1, 1, 2, 32'hD30);
    next    = image_frame("dropped_next", 1, 1, 1, 2, 32'hD31);
    stopped.mode         = MODE_PREFIX;
    stopped.whole_pixels = 1;
    stopped.minimum      = LINE_OUTPUTS * stopped.beats_per_pixel();
    stopped.weight_limit = WEIGHT_STOP;
    weights_before = weight_total;
    send(stopped);
    while (weight_total - weights_before < WEIGHT_STOP)
      @(negedge clk);
    repeat (3000) @(negedge clk);
    if (stopped.received != stopped.minimum || score_current != stopped)
      fail($sformatf("dropped: %0d output beats of line 0 before the next frame, expected %0d with the scores held",
                     stopped.received, stopped.minimum));
    send(next);
    wait_frame(next, 10000);
    if (stopped.received != stopped.minimum)
      fail($sformatf("dropped: frame %s left %0d output beats, expected the %0d of line 0",
                     stopped.name, stopped.received, stopped.minimum));
    wait_register(REG_IRQ_STATUS, IRQ_WEIGHT_FRAMING | IRQ_FRAME_DROPPED | IRQ_FRAME_DONE, 32'hF,
                  "WEIGHT_FRAMING and FRAME_DROPPED after the weights stopped in line 1");
    wait_register(REG_FRAME_COUNT, frames_before + 1, 32'hFFFF, "FRAME_COUNT after the dropped frame");
  endtask

  // Weight frames cut by the first beat of the next one right after line 0,
  // the cut beat 1 to READ_CUTS edges behind line 0's last beat. The reader
  // takes word 0 of a full line a few edges after its last beat, so one of
  // the cuts meets that read in flight. No score frame is offered until the
  // complete frame behind the cuts has started, and that frame must be exact.
  task automatic weight_cuts_in_read(logic [31:0] frames_before);
    localparam int READ_CUTS = 8;
    sga_frame cuts [READ_CUTS];
    sga_frame next;
    reg_write(REG_IRQ_STATUS, 32'hF);
    foreach (cuts[i]) begin
      cuts[i] = image_frame($sformatf("framing_read_cut_%0d", i), i, 1, 1, 2, 32'h950 + i);
      cuts[i].weight_limit = LINE_PIXELS * WEIGHT_BEATS + i;
      weight_queue.push_back(cuts[i]);
    end
    next = image_frame("framing_after_read_cuts", READ_CUTS, 1, 1, 2, 32'h95F);
    weight_queue.push_back(next);
    while (weight_current != next)
      @(negedge clk);
    sb.expect_frame(next);
    score_queue.push_back(next);
    wait_frame(next, 10000);
    wait_register(REG_IRQ_STATUS, IRQ_WEIGHT_FRAMING | IRQ_FRAME_DONE, 32'hF,
                  "WEIGHT_FRAMING after the weight cuts in line 0's read");
    wait_register(REG_FRAME_COUNT, frames_before + 1, 32'hFFFF, "FRAME_COUNT after the weight cuts");
  endtask

  // Reads IRQ_STATUS until one of the bits is set, at most polls times
  task automatic poll_irq_status(logic [31:0] bits, int polls, output logic [31:0] status);
    for (int poll = 0; poll < polls; poll++) begin
      reg_read(REG_IRQ_STATUS, status);
      if ((status & bits) != 0)
        return;
    end
  endtask

  // The weight link sends frames n to n + 7 complete, and the score link
  // frame n cut after cut_pixels pixels by the first beat of frame n + 2,
  // then frames n + 3 to n + 7. The cut frame's weights go with it, weight
  // frame n + 1 meets score frame n + 2 with delta 3 and is abandoned, and
  // every later score frame pairs with its own weights. With cut_gap the cut
  // beat follows the cut frame's last beat after that many cycles.
  task automatic score_cut_two_ahead(string name, int number, bit near, int cut_pixels,
                                     int cut_gap, logic [31:0] frames_before, int unsigned key);
    localparam int FRAMES = 8;
    sga_frame    frames [FRAMES];
    logic [31:0] status;
    longint      weights_before;
    longint      wait_edges;
    reg_write(REG_IRQ_STATUS, 32'hF);
    weights_before = weight_total;
    foreach (frames[i])
      frames[i] = image_frame($sformatf("%s_%0d", name, i), number + i, near, 1, 2, key + i);

    // Cut frame, whose first pixel waits alone when it is the only one
    frames[0].mode         = (cut_pixels > 2 * WARM_UP) ? MODE_PREFIX : MODE_ABSENT;
    frames[0].whole_pixels = 1;
    frames[0].score_limit  = cut_pixels * frames[0].beats_per_pixel();
    if (cut_pixels == 1)
      frames[0].score_wait = LINE_PIXELS * WEIGHT_BEATS + 200;
    frames[2].score_wait = cut_gap;

    foreach (frames[i]) begin
      weight_queue.push_back(frames[i]);
      if (i != 1) begin
        sb.expect_frame(frames[i]);
        score_queue.push_back(frames[i]);
      end
    end

    // A lone first pixel must have its line's weights and be cut inside its
    // pair wait
    if (cut_pixels == 1) begin
      while (frames[0].first_slot < 0)
        @(negedge clk);
      if (weight_total - weights_before < LINE_PIXELS * WEIGHT_BEATS)
        fail($sformatf("%s: %0d weight beats taken before the first pixel, line 0 incomplete", name,
                       weight_total - weights_before));
    end
    while (!(score_current == frames[2] && score_next > 0))
      @(negedge clk);
    if (cut_pixels == 1) begin
      wait_edges = cycle - pixel_done[frames[0].first_slot];
      note($sformatf("%s: cut beat taken %0d edges after the first pixel's last beat", name, wait_edges));
      if (wait_edges < 4 || wait_edges > PAIR_WAIT - 4)
        fail($sformatf("%s: cut beat not inside the first pixel's pair wait", name));
    end

    // The abandon of the cut frame's own weights sets no FRAME_DROPPED. Weight
    // frame n + 1 meets the new score frame only once its first line is
    // complete, about 1,000 cycles after the cut.
    poll_irq_status(IRQ_SCORE_FRAMING, 200, status);
    if ((status & 32'hF) !== IRQ_SCORE_FRAMING)
      fail($sformatf("%s: IRQ_STATUS %h after the cut, expected SCORE_FRAMING alone", name, status));
    reg_write(REG_IRQ_STATUS, IRQ_SCORE_FRAMING);
    poll_irq_status(IRQ_FRAME_DROPPED, 2000, status);
    if ((status & 32'hF) !== IRQ_FRAME_DROPPED)
      fail($sformatf("%s: IRQ_STATUS %h, expected FRAME_DROPPED alone for the weight frame skipped by the scores",
                     name, status));
    reg_write(REG_IRQ_STATUS, IRQ_FRAME_DROPPED);

    for (int i = 2; i < FRAMES; i++)
      wait_frame(frames[i], 20000);
    if (frames[0].mode == MODE_PREFIX && (frames[0].received == 0 || frames[0].complete))
      fail($sformatf("%s: the cut frame left %0d output beats", name, frames[0].received));
    wait_register(REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'hF,
                  $sformatf("%s: FRAME_DONE alone after the frames behind the cut", name));
    wait_register(REG_FRAME_COUNT, frames_before + FRAMES - 2, 32'hFFFF,
                  $sformatf("%s: FRAME_COUNT after the frames behind the cut", name));
  endtask

  // Score frame n cut after cut_beats beats by the first beat of frame n + 2
  // before it has paired. The weight link is held until the cut is taken, so
  // that frame n has no complete line of weights to pair with. Weight frame
  // n then goes with the cut frame, weight frame n + 1 meets score frame
  // n + 2 with delta 3 and is abandoned, and score frames n + 2 to n + 7
  // pair with their own weights.
  task automatic score_cut_unpaired(string name, int number, bit near, int cut_beats,
                                    logic [31:0] frames_before, int unsigned key);
    localparam int FRAMES = 8;
    sga_frame    frames [FRAMES];
    logic [31:0] status;
    longint      weights_before;
    longint      weights_seen;
    longint      skipped_line;
    wait_weights_sent(20000);
    reg_write(REG_IRQ_STATUS, 32'hF);
    weights_before = weight_total;
    foreach (frames[i])
      frames[i] = image_frame($sformatf("%s_%0d", name, i), number + i, near, 1, 2, key + i);
    frames[0].mode        = MODE_ABSENT;
    frames[0].score_limit = cut_beats;

    weight_pause = 1;
    foreach (frames[i]) begin
      weight_queue.push_back(frames[i]);
      if (i != 1) begin
        sb.expect_frame(frames[i]);
        score_queue.push_back(frames[i]);
      end
    end

    // Cut taken with no weight beat sent
    while (!(score_current == frames[2] && score_next > 0))
      @(negedge clk);
    note($sformatf("%s: cut after %0d score beats, %0s", name, cut_beats,
                   (frames[0].first_slot >= 0) ? "the first pixel complete" : "inside the first pixel"));
    if (weight_total != weights_before)
      fail($sformatf("%s: %0d weight beats taken before the cut", name, weight_total - weights_before));
    if ((frames[0].first_slot >= 0) != (cut_beats > frames[0].beats_per_pixel()))
      fail($sformatf("%s: first pixel %0s at the cut after %0d beats", name,
                     (frames[0].first_slot >= 0) ? "complete" : "incomplete", cut_beats));
    weight_pause = 0;

    // The abandon of weight frame n sets no FRAME_DROPPED. FRAME_DROPPED
    // comes only when weight frame n + 1's first line is complete, behind
    // all of weight frame n.
    poll_irq_status(IRQ_SCORE_FRAMING, 200, status);
    if ((status & 32'hF) !== IRQ_SCORE_FRAMING)
      fail($sformatf("%s: IRQ_STATUS %h after the cut, expected SCORE_FRAMING alone", name, status));
    reg_write(REG_IRQ_STATUS, IRQ_SCORE_FRAMING);
    poll_irq_status(IRQ_FRAME_DROPPED, 3000, status);
    weights_seen = weight_total - weights_before;
    skipped_line = frames[0].weight_beats() + LINE_PIXELS * WEIGHT_BEATS;
    if ((status & 32'hF) !== IRQ_FRAME_DROPPED)
      fail($sformatf("%s: IRQ_STATUS %h, expected FRAME_DROPPED alone for weight frame n + 1",
                     name, status));
    else if (weights_seen < skipped_line)
      fail($sformatf("%s: FRAME_DROPPED after %0d weight beats, before line 0 of weight frame n + 1 was complete (%0d)",
                     name, weights_seen, skipped_line));
    reg_write(REG_IRQ_STATUS, IRQ_FRAME_DROPPED);

    for (int i = 2; i < FRAMES; i++)
      wait_frame(frames[i], 20000);
    wait_register(REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'hF,
                  $sformatf("%s: FRAME_DONE alone after the frames behind the cut", name));
    wait_register(REG_FRAME_COUNT, frames_before + FRAMES - 2, 32'hFFFF,
                  $sformatf("%s: FRAME_COUNT after the frames behind the cut", name));
  endtask

  // Frames of 1 pair by 1 line, counted from 1 and numbered count mod 4. An
  // off-count first beat inside the first pixel of a frame abandons that
  // frame alone. The last pixel of the frame before, waiting in the pair
  // wait or for output credits, must still be output, and the weight frame
  // of the cut frame goes with it.
  task automatic score_cut_behind_last(logic [31:0] frames_before);
    localparam int FRAMES     = 12;
    localparam int LAST_PAUSE = 60;
    localparam int CUT_BEATS  = 3;
    localparam int SPACING    = 20000;
    localparam int HELD       = 3;
    localparam int CUT_WAIT   = 20;
    localparam int STALL      = 200;
    sga_frame frames [FRAMES + 1];
    longint   begin_cycle;
    int       last;
    int       before_held;
    int       guard;
    wait_weights_sent(20000);
    configure(1, 1);
    reg_write(REG_IRQ_STATUS, 32'hF);
    for (int count = 1; count <= FRAMES; count++)
      frames[count] = image_frame($sformatf("framing_flush_%0d", count), count, count == 1, 1, 1,
                                  32'hA10 + count);
    last = frames[1].pixels() - 1;

    // Frame 1 at D = 32, paused before its last pixel so that the pixel finds
    // the engines idle, then frame 2 cut after 3 beats by frame 3
    frames[1].pixel_gap       = new[frames[1].pixels()];
    frames[1].pixel_gap[last] = LAST_PAUSE;
    frames[2].mode            = MODE_ABSENT;
    frames[2].score_limit     = CUT_BEATS;
    for (int count = 1; count <= 4; count++)
      send(frames[count]);
    while (!(score_current == frames[3] && score_next > 0))
      @(negedge clk);
    note($sformatf("framing_flush: cut beat taken %0d edges after the last score beat of %s",
                   cycle - pixel_done[frames[1].first_slot + last], frames[1].name));
    if (cycle - pixel_done[frames[1].first_slot + last] > PAIR_WAIT - 4)
      fail("framing_flush: cut beat not inside the last pixel's pair wait");
    if (frames[1].received != (last - 2 * WARM_UP) * frames[1].beats_per_pixel())
      fail($sformatf("framing_flush: %0d output beats of %s at the cut, expected all but the last pixel's",
                     frames[1].received, frames[1].name));

    wait_frame(frames[1], 2000);
    wait_register(REG_IRQ_STATUS, IRQ_SCORE_FRAMING | IRQ_FRAME_DONE, 32'hF,
                  "framing_flush: SCORE_FRAMING and FRAME_DONE after the frame before the cut");
    wait_register(REG_FRAME_COUNT, frames_before + 1, 32'hFFFF,
                  "framing_flush: FRAME_COUNT after the frame before the cut");
    reg_write(REG_IRQ_STATUS, 32'hF);
    wait_frame(frames[3], 20000);
    wait_frame(frames[4], 20000);
    wait_register(REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'hF,
                  "framing_flush: FRAME_DONE alone after frames 3 and 4");
    wait_register(REG_FRAME_COUNT, frames_before + 3, 32'hFFFF,
                  "framing_flush: FRAME_COUNT after frames 3 and 4");
    reg_write(REG_IRQ_STATUS, 32'hF);

    // Frames 5 to 9 apart, each with its weights
    for (int count = 5; count <= 9; count++) begin
      begin_cycle = cycle;
      send(frames[count]);
      wait_frame(frames[count], SPACING);
      while (cycle < begin_cycle + SPACING)
        @(negedge clk);
    end
    wait_register(REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'hF,
                  "framing_flush: FRAME_DONE alone after frames 5 to 9");
    wait_register(REG_FRAME_COUNT, frames_before + 8, 32'hFFFF,
                  "framing_flush: FRAME_COUNT after frames 5 to 9");
    reg_write(REG_IRQ_STATUS, 32'hF);

    // Frame 10 at D = 64 with its last pixel held by the output credits. The
    // score link stops in front of pixel 188 until the output is empty, and
    // disp_ready then falls, so that pixels 188 to 190 fill the FIFO.
    frames[11].mode        = MODE_ABSENT;
    frames[11].score_limit = CUT_BEATS;
    frames[11].score_wait  = CUT_WAIT;
    before_held = (last - HELD - 2 * WARM_UP) * frames[10].beats_per_pixel();
    score_gate_frame = frames[10];
    score_gate_pixel = last - HELD;
    for (int count = 10; count <= FRAMES; count++)
      send(frames[count]);
    wait_output(frames[10], before_held, 20000);
    repeat (40) @(negedge clk);
    if (disp_valid !== 1'b0 || frames[10].received != before_held)
      fail($sformatf("framing_flush: output of %s not empty in front of pixel %0d (%0d beats)",
                     frames[10].name, last - HELD, frames[10].received));
    output_stall     = 1;
    score_gate_pixel = -1;
    guard = 0;
    while (!(score_current == frames[12] && score_next > 0)) begin
      @(negedge clk);
      if (++guard > 2000) begin
        fail("framing_flush: cut beat not taken with disp_ready at 0");
        break;
      end
    end
    if (frames[10].received != before_held)
      fail($sformatf("framing_flush: %s at %0d output beats with disp_ready at 0, expected %0d",
                     frames[10].name, frames[10].received, before_held));
    repeat (STALL) @(negedge clk);
    output_stall = 0;
    wait_frame(frames[10], 2000);
    wait_frame(frames[12], 20000);
    wait_register(REG_IRQ_STATUS, IRQ_SCORE_FRAMING | IRQ_FRAME_DONE, 32'hF,
                  "framing_flush: SCORE_FRAMING and FRAME_DONE after the cut behind the held pixel");
    wait_register(REG_FRAME_COUNT, frames_before + 10, 32'hFFFF,
                  "framing_flush: FRAME_COUNT after the cut behind the held pixel");
  endtask

  // First output beat of a frame's last pixel against the bound of a pixel
  // alone at D = 32. The frame must be edge_watch from its first output beat.
  function automatic void check_last_latency(sga_frame frame, string name);
    int     beat;
    longint latency;
    beat = frame.output_beats() - frame.beats_per_pixel();
    if (watch_edges.size() != frame.output_beats() || frame.first_slot < 0) begin
      fail($sformatf("%s: last pixel of %s not seen, %0d of %0d output beats", name, frame.name,
                     watch_edges.size(), frame.output_beats()));
      return;
    end
    latency = watch_edges[beat] - pixel_done[frame.first_slot + frame.pixels() - 1];
    note($sformatf("%s: last pixel of %s output %0d cycles after its last score beat", name,
                   frame.name, latency));
    if (latency > PIXEL_LATENCY + PAIR_WAIT)
      fail($sformatf("latency: %s came %0d cycles after its last score beat, at most %0d allowed",
                     frame.describe(beat, 0), latency, PIXEL_LATENCY + PAIR_WAIT));
  endfunction

  // Frames of 1 pair by 1 line. The last pixel of a D = 32 frame finds the
  // engines idle, and the next frame is cut after 3 beats by a third one,
  // whose first pixel then pauses for 60 cycles. The waiting pixel starts
  // alone, and the cut frame's weights go with it.
  task automatic score_cut_in_wait(logic [31:0] frames_before);
    localparam int LAST_PAUSE = 60;
    localparam int CUT_BEATS  = 3;
    localparam int NEXT_PAUSE = 60;
    sga_frame waiting, cut, next;
    int       last;
    longint   cut_edges;
    wait_weights_sent(20000);
    reg_write(REG_IRQ_STATUS, 32'hF);
    waiting = image_frame("framing_cut_wait_before", 1, 1, 1, 1, 32'hA30);
    cut     = image_frame("framing_cut_wait_cut", 2, 0, 1, 1, 32'hA31);
    next    = image_frame("framing_cut_wait_next", 3, 0, 1, 1, 32'hA32);
    last = waiting.pixels() - 1;
    waiting.pixel_gap       = new[waiting.pixels()];
    waiting.pixel_gap[last] = LAST_PAUSE;
    cut.mode                = MODE_ABSENT;
    cut.score_limit         = CUT_BEATS;
    edge_watch = waiting;
    watch_edges.delete();
    send(waiting);
    send(cut);
    send(next);

    // Pause inside the first pixel of the cutting frame
    while (!(score_current == next && score_next > 0))
      @(negedge clk);
    score_resume = cycle + NEXT_PAUSE;
    cut_edges = cycle - pixel_done[waiting.first_slot + last];
    note($sformatf("framing_cut_wait: cut beat taken %0d edges after the last score beat of %s",
                   cut_edges, waiting.name));
    if (cut_edges > PAIR_WAIT - 4)
      fail("framing_cut_wait: cut beat not inside the last pixel's pair wait");

    wait_frame(waiting, 2000);
    check_last_latency(waiting, "framing_cut_wait");
    edge_watch = null;
    wait_frame(next, 20000);
    wait_register(REG_IRQ_STATUS, IRQ_SCORE_FRAMING | IRQ_FRAME_DONE, 32'hF,
                  "framing_cut_wait: SCORE_FRAMING and FRAME_DONE after the cut");
    wait_register(REG_FRAME_COUNT, frames_before + 2, 32'hFFFF,
                  "framing_cut_wait: FRAME_COUNT after the cut");
  endtask

  // Frames of 1 pair by 1 line at D = 32. The next weight frame stops after
  // 300 beats, and the next one's first beat cuts it while the last pixel of
  // the frame in issue waits alone with its weights complete. The score frame
  // of the cut weights follows 100 cycles after that pixel, meets the cutting
  // frame's weights (delta 1) and is dropped, and the cutting frame pairs.
  task automatic weight_cut_in_wait(logic [31:0] frames_before);
    localparam int LAST_PAUSE  = 60;
    localparam int LATER_BEATS = 300;
    localparam int CUT_DELAY   = 8;
    localparam int SCORE_DELAY = 100;
    sga_frame waiting, later, next;
    int       last;
    int       guard;
    longint   cut_edges;
    wait_weights_sent(20000);
    reg_write(REG_IRQ_STATUS, 32'hF);
    waiting = image_frame("framing_weight_wait_before", 0, 1, 1, 1, 32'hA40);
    later   = image_frame("framing_weight_wait_cut", 1, 1, 1, 1, 32'hA41);
    next    = image_frame("framing_weight_wait_next", 2, 1, 1, 1, 32'hA42);
    last = waiting.pixels() - 1;
    waiting.pixel_gap       = new[waiting.pixels()];
    waiting.pixel_gap[last] = LAST_PAUSE;
    later.mode              = MODE_ABSENT;
    later.weight_limit      = LATER_BEATS;
    later.score_wait        = SCORE_DELAY;
    edge_watch = waiting;
    watch_edges.delete();
    sb.expect_frame(waiting);
    sb.expect_frame(later);
    sb.expect_frame(next);
    score_queue.push_back(waiting);
    score_queue.push_back(later);
    score_queue.push_back(next);
    weight_queue.push_back(waiting);
    weight_queue.push_back(later);

    // Cut beat held into the pair wait
    wait_weights_sent(20000);
    weight_pause = 1;
    weight_queue.push_back(next);
    while (waiting.first_slot < 0 || pixel_done.size() <= waiting.first_slot + last)
      @(negedge clk);
    repeat (CUT_DELAY) @(negedge clk);
    weight_pause = 0;
    guard = 0;
    while (!(weight_current == next && weight_next > 0)) begin
      @(negedge clk);
      if (++guard > 100) begin
        fail("framing_weight_wait: cut beat not taken");
        break;
      end
    end
    cut_edges = cycle - pixel_done[waiting.first_slot + last];
    note($sformatf("framing_weight_wait: cut beat taken %0d edges after the last score beat of %s",
                   cut_edges, waiting.name));
    if (cut_edges < 4 || cut_edges > PAIR_WAIT - 4)
      fail("framing_weight_wait: cut beat not inside the last pixel's pair wait");
    if (score_current != later || score_next != 0)
      fail("framing_weight_wait: score frame of the cut weights begun before the cut");

    wait_frame(waiting, 2000);
    check_last_latency(waiting, "framing_weight_wait");
    edge_watch = null;
    wait_frame(next, 20000);
    wait_register(REG_IRQ_STATUS, IRQ_WEIGHT_FRAMING | IRQ_FRAME_DROPPED | IRQ_FRAME_DONE, 32'hF,
                  "framing_weight_wait: WEIGHT_FRAMING, FRAME_DROPPED and FRAME_DONE after the cut");
    wait_register(REG_FRAME_COUNT, frames_before + 2, 32'hFFFF,
                  "framing_weight_wait: FRAME_COUNT after the cut");
  endtask

  // Frames of 1 pair by 1 line at D = 32, one for each cut and one more. The
  // score link holds pixel WAIT_PIXEL of each frame until 60 cycles after the
  // pixel before, so that it finds the engines idle, and sends the pixel
  // behind it 80 cycles after it, so that it must start alone after the full
  // wait. Meanwhile the next weight frame stops after 300 beats, and its
  // restart transfers at the cut's offset from the held pixel's last score
  // beat. The next frame's scores pair with the restarted weights.
  task automatic weight_cut_at_last_beat(logic [31:0] frames_before);
    localparam int CUTS              = 6;
    localparam int CUT_OFFSET [CUTS] = '{-3, -2, -1, 0, 1, 2};
    localparam int WAIT_PIXEL        = 100;
    localparam int IDLE_PAUSE        = 60;
    localparam int NEXT_GAP          = 80;
    localparam int STOPPED_BEATS     = 300;
    sga_frame frames [CUTS + 1];
    sga_frame paced;
    sga_frame stopped;
    int       beats;
    int       output_beat;
    int       score_step;
    int       weight_step;
    int       guard;
    longint   last_edge;
    longint   cut_edge;
    longint   wait_end;
    longint   latency;
    longint   allowed;
    string    offset;
    wait_weights_sent(20000);
    reg_write(REG_IRQ_STATUS, 32'hF);
    // Set through a plain handle, because Verilator left the gaps empty when
    // they were sized through frames[i]
    foreach (frames[i]) begin
      paced = image_frame($sformatf("framing_restart_wait_%0d", i), 3 + i, 1, 1, 1, 32'hA50 + i);
      paced.pixel_gap = new[paced.pixels()];
      paced.pixel_gap[WAIT_PIXEL + 1] = NEXT_GAP;
      frames[i] = paced;
    end
    beats       = frames[0].beats_per_pixel();
    output_beat = (WAIT_PIXEL - 2 * WARM_UP) * beats;
    if (frames[0].pixel_gap.size() != frames[0].pixels())
      fail("framing_restart_wait: score pixel gaps not set");
    weight_queue.push_back(frames[0]);

    for (int i = 0; i < CUTS; i++) begin
      edge_watch = frames[i];
      watch_edges.delete();
      score_gate_frame = frames[i];
      score_gate_pixel = WAIT_PIXEL;
      sb.expect_frame(frames[i]);
      score_queue.push_back(frames[i]);

      // Next weight frame begun, its restart held
      stopped = image_frame($sformatf("framing_restart_wait_stopped_%0d", i), 4 + i, 1, 1, 1,
                            32'hA60 + i);
      stopped.weight_limit = STOPPED_BEATS;
      weight_queue.push_back(stopped);
      wait_weights_sent(20000);
      weight_pause      = 1;
      weight_first_edge = -1;
      weight_queue.push_back(frames[i + 1]);

      // Score link idle in front of the held pixel
      guard = 0;
      while (!(score_current == frames[i] && score_next == WAIT_PIXEL * beats
               && frames[i].first_slot >= 0
               && cycle >= pixel_done[frames[i].first_slot + WAIT_PIXEL - 1] + IDLE_PAUSE)) begin
        @(negedge clk);
        if (++guard > 20000) begin
          fail($sformatf("%s: score link not held in front of pixel %0d", frames[i].name, WAIT_PIXEL));
          break;
        end
      end

      // The drivers act at the falling edge, so a release at rising edge t
      // gives the score beats at t + 1 to t + beats and the restart at t + 1
      score_step  = (CUT_OFFSET[i] + beats - 1 < 0) ? 1 - beats - CUT_OFFSET[i] : 0;
      weight_step = score_step + CUT_OFFSET[i] + beats - 1;
      for (int step = 0; step <= score_step || step <= weight_step; step++) begin
        @(posedge clk);
        if (step == score_step)
          score_gate_pixel = -1;
        if (step == weight_step)
          weight_pause = 0;
      end

      guard = 0;
      while (weight_first_edge < 0 || pixel_done.size() <= frames[i].first_slot + WAIT_PIXEL) begin
        @(negedge clk);
        if (++guard > 200) begin
          fail($sformatf("%s: restart or held pixel not taken", frames[i].name));
          break;
        end
      end
      last_edge = pixel_done[frames[i].first_slot + WAIT_PIXEL];
      cut_edge  = weight_first_edge;
      offset = $sformatf("E %0s %0d", (cut_edge < last_edge) ? "-" : "+",
                         (cut_edge < last_edge) ? last_edge - cut_edge : cut_edge - last_edge);
      note($sformatf("framing_restart_wait: restart of weight frame %0d taken at %0s, E the last score beat of pixel %0d of %s",
                     frames[i + 1].number, offset, WAIT_PIXEL, frames[i].name));
      if (cut_edge - last_edge != CUT_OFFSET[i])
        fail($sformatf("%s: restart taken at %0s, expected %0d edges from the held pixel's last score beat E",
                       frames[i].name, offset, CUT_OFFSET[i]));

      // A wait that ends in the cycle of the cut or the one after it may end
      // up to two cycles late. The cycle of the cut is taken as the edge of
      // the restart beat or one of the two behind it.
      wait_frame(frames[i], 5000);
      if (pixel_done[frames[i].first_slot + WAIT_PIXEL + 1] - last_edge <= IDLE_PAUSE)
        fail($sformatf("%s: pixel %0d followed the held pixel after %0d cycles", frames[i].name,
                       WAIT_PIXEL + 1, pixel_done[frames[i].first_slot + WAIT_PIXEL + 1] - last_edge));
      if (watch_edges.size() <= output_beat) begin
        fail($sformatf("%s: held pixel not output", frames[i].name));
      end else begin
        latency  = watch_edges[output_beat] - last_edge;
        wait_end = last_edge + 2 + PAIR_WAIT;
        allowed  = PIXEL_LATENCY + PAIR_WAIT;
        if (wait_end >= cut_edge && wait_end <= cut_edge + 3)
          allowed += 2;
        note($sformatf("framing_restart_wait: held pixel of %s output %0d cycles after its last score beat",
                       frames[i].name, latency));
        if (latency < PIXEL_LATENCY + PAIR_WAIT || latency > allowed)
          fail($sformatf("latency: %s came %0d cycles after its last score beat E, expected %0s with the restart at %0s",
                         frames[i].describe(output_beat, 0), latency,
                         (allowed > PIXEL_LATENCY + PAIR_WAIT)
                           ? $sformatf("%0d to %0d", PIXEL_LATENCY + PAIR_WAIT, allowed)
                           : $sformatf("%0d", allowed), offset));
      end
    end
    edge_watch       = null;
    score_gate_frame = null;
    score_gate_pixel = -1;

    sb.expect_frame(frames[CUTS]);
    score_queue.push_back(frames[CUTS]);
    wait_frame(frames[CUTS], 20000);
    wait_register(REG_IRQ_STATUS, IRQ_WEIGHT_FRAMING | IRQ_FRAME_DONE, 32'hF,
                  "framing_restart_wait: WEIGHT_FRAMING and FRAME_DONE alone after the restarts");
    wait_register(REG_FRAME_COUNT, frames_before + CUTS + 1, 32'hFFFF,
                  "framing_restart_wait: FRAME_COUNT after the restarts");
  endtask

  // Frames of 1 pair by 1 line. Frame n runs with its weights complete and
  // its scores held after 40 pixels, while the weight link begins frame
  // n + 1, restarts it five times a few beats in and then sends it complete.
  // No score frame has paired with weight frame n + 1, so the restarts
  // abandon only that weight frame. Frame n runs on and frame n + 1 pairs
  // with its complete copy.
  task automatic weight_restarts_in_frame(string name, int number, bit near,
                                          logic [31:0] frames_before, int unsigned key);
    localparam int HELD_PIXEL  = 40;
    localparam int BEGUN_BEATS = 100;
    localparam int STARTS      = 6;
    sga_frame running;
    sga_frame next;
    sga_frame begun [STARTS];
    int       held_beats;
    int       firsts_before;
    int       guard;
    wait_weights_sent(20000);
    reg_write(REG_IRQ_STATUS, 32'hF);
    running = image_frame($sformatf("%s_running", name), number, near, 1, 1, key);
    next    = image_frame($sformatf("%s_next", name), number + 1, near, 1, 1, key + 1);
    foreach (begun[i]) begin
      begun[i] = image_frame($sformatf("%s_begun_%0d", name, i), number + 1, near, 1, 1,
                             key + 2 + i);
      begun[i].weight_limit = (i == 0) ? BEGUN_BEATS : 2 + i;
    end
    held_beats = (HELD_PIXEL - 2 * WARM_UP) * running.beats_per_pixel();

    // Frame n paired and in issue
    score_gate_frame = running;
    score_gate_pixel = HELD_PIXEL;
    sb.expect_frame(running);
    sb.expect_frame(next);
    score_queue.push_back(running);
    weight_queue.push_back(running);
    wait_weights_sent(20000);
    weight_pause = 1;
    wait_output(running, held_beats, 20000);

    // One start and five restarts of frame n + 1, then the complete frame
    firsts_before = weight_firsts;
    foreach (begun[i])
      weight_queue.push_back(begun[i]);
    weight_queue.push_back(next);
    weight_pause = 0;
    guard = 0;
    while (!(weight_current == next && weight_next > 0)) begin
      @(negedge clk);
      if (++guard > 5000) begin
        fail($sformatf("%s: complete weight frame n + 1 not begun", name));
        break;
      end
    end
    note($sformatf("%s: weight frame n + 1 restarted %0d times with %0d output beats of frame n out",
                   name, weight_firsts - firsts_before - 1, running.received));
    if (weight_firsts - firsts_before != STARTS + 1)
      fail($sformatf("%s: %0d first weight beats for frame n + 1, expected %0d", name,
                     weight_firsts - firsts_before, STARTS + 1));
    if (score_current != running || running.received != held_beats)
      fail($sformatf("%s: %0d output beats of frame n at the last restart, expected %0d with its scores held",
                     name, running.received, held_beats));

    score_gate_frame = null;
    score_gate_pixel = -1;
    score_queue.push_back(next);
    wait_frame(running, 5000);
    wait_frame(next, 20000);
    wait_register(REG_IRQ_STATUS, IRQ_WEIGHT_FRAMING | IRQ_FRAME_DONE, 32'hF,
                  $sformatf("%s: WEIGHT_FRAMING and FRAME_DONE alone after the restarts", name));
    wait_register(REG_FRAME_COUNT, frames_before + 2, 32'hFFFF,
                  $sformatf("%s: FRAME_COUNT after the restarts", name));
  endtask

  // Score frames n and n + 1 cut one after the other before either has
  // paired, after first_beats and second_beats beats, with the weight link
  // held until the second cut is taken. The weight link then sends weight
  // frames n on, complete. Weight frames n and n + 1 go with the cut frames
  // in turn, without FRAME_DROPPED. With lost set, score frame n + 2 is lost
  // whole, the second cut is the first beat of frame n + 3, and that frame
  // meets weight frame n + 2 (delta 3), which is abandoned with
  // FRAME_DROPPED. Without it, frame n + 2 follows and pairs with its own
  // weights. Six complete score frames follow the cuts.
  task automatic score_cuts_in_turn(string name, int number, bit near, int first_beats,
                                    int second_beats, bit lost, logic [31:0] frames_before,
                                    int unsigned key);
    localparam int FOLLOWING       = 6;
    localparam int SNAPSHOT_CYCLES = 100;
    sga_frame    frames [$];
    logic [31:0] status;
    int          resume;
    longint      weights_before;
    longint      weights_seen;
    longint      skipped_line;
    wait_weights_sent(20000);
    reg_write(REG_IRQ_STATUS, 32'hF);
    weights_before = weight_total;
    resume = lost ? 3 : 2;
    for (int i = 0; i < resume + FOLLOWING; i++)
      frames.push_back(image_frame($sformatf("%s_%0d", name, i), number + i, near, 1, 2, key + i));
    frames[0].mode        = MODE_ABSENT;
    frames[0].score_limit = first_beats;
    frames[1].mode        = MODE_ABSENT;
    frames[1].score_limit = second_beats;

    weight_pause = 1;
    foreach (frames[i]) begin
      weight_queue.push_back(frames[i]);
      if (i != 2 || !lost) begin
        sb.expect_frame(frames[i]);
        score_queue.push_back(frames[i]);
      end
    end

    // Both cuts taken with no weight beat sent
    while (!(score_current == frames[resume] && score_next > 0))
      @(negedge clk);
    note($sformatf("%s: cuts after %0d and %0d score beats, first pixels %0s and %0s", name,
                   first_beats, second_beats,
                   (frames[0].first_slot >= 0) ? "complete" : "incomplete",
                   (frames[1].first_slot >= 0) ? "complete" : "incomplete"));
    if (weight_total != weights_before)
      fail($sformatf("%s: %0d weight beats taken before the second cut", name,
                     weight_total - weights_before));
    for (int i = 0; i < 2; i++)
      if ((frames[i].first_slot >= 0) != (frames[i].score_limit > frames[i].beats_per_pixel()))
        fail($sformatf("%s: first pixel of cut frame %0d %0s after %0d beats", name, i,
                       (frames[i].first_slot >= 0) ? "complete" : "incomplete",
                       frames[i].score_limit));
    weight_pause = 0;

    // The two cuts can cross in different snapshots, so both are left time
    // to arrive before SCORE_FRAMING is cleared
    repeat (SNAPSHOT_CYCLES) @(negedge clk);
    poll_irq_status(IRQ_SCORE_FRAMING, 200, status);
    if ((status & 32'hF) !== IRQ_SCORE_FRAMING)
      fail($sformatf("%s: IRQ_STATUS %h after the cuts, expected SCORE_FRAMING alone", name, status));
    reg_write(REG_IRQ_STATUS, IRQ_SCORE_FRAMING);

    // The abandon of weight frames n and n + 1 sets no FRAME_DROPPED. With a
    // frame lost it comes only once line 0 of weight frame n + 2 is
    // complete, behind both whole frames.
    if (lost) begin
      poll_irq_status(IRQ_FRAME_DROPPED, 6000, status);
      weights_seen = weight_total - weights_before;
      skipped_line = 2 * frames[0].weight_beats() + LINE_PIXELS * WEIGHT_BEATS;
      note($sformatf("%s: IRQ_STATUS %h after %0d weight beats", name, status, weights_seen));
      if ((status & 32'hF) !== IRQ_FRAME_DROPPED)
        fail($sformatf("%s: IRQ_STATUS %h, expected FRAME_DROPPED alone for weight frame n + 2",
                       name, status));
      else if (weights_seen < skipped_line)
        fail($sformatf("%s: FRAME_DROPPED after %0d weight beats, before line 0 of weight frame n + 2 was complete (%0d)",
                       name, weights_seen, skipped_line));
      reg_write(REG_IRQ_STATUS, IRQ_FRAME_DROPPED);
    end else begin
      wait_frame(frames[resume], 20000);
      reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_FRAME_DROPPED,
                 $sformatf("%s: no FRAME_DROPPED once frame n + 2 has paired", name));
    end

    for (int i = resume; i < frames.size(); i++)
      wait_frame(frames[i], 20000);
    wait_register(REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'hF,
                  $sformatf("%s: FRAME_DONE alone after the frames behind the cuts", name));
    wait_register(REG_FRAME_COUNT, frames_before + FOLLOWING, 32'hFFFF,
                  $sformatf("%s: FRAME_COUNT after the frames behind the cuts", name));
  endtask

  // ===========================================================================
  // CONFIG_DONE
  // ===========================================================================

  // One write to IRQ_STATUS or IRQ_ENABLE, checked against the registers that
  // it must leave. irq keeps its old value after edge A + 2 and takes the new
  // one at A + 3.
  task automatic irq_step(logic [11:0] address, logic [31:0] data, inout logic [31:0] status,
                          inout logic [31:0] enable, input string what);
    sga_ahb_transfer t;
    logic            old_irq;
    logic            new_irq;
    old_irq = |(status & enable);
    if (address == REG_IRQ_STATUS)
      status = status & ~data;
    else
      enable = data & irq_bits;
    new_irq = |(status & enable);

    t = transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, address, data);
    ahb_queue.push_back(t);
    ahb_wait(t);
    while (fabric_cycle < t.taken_edge + 2)
      @(negedge hclk);
    if (fabric_cycle == t.taken_edge + 2 && irq !== old_irq)
      fail($sformatf("%s: irq %b two edges after the write, expected %b", what, irq, old_irq));
    @(negedge hclk);
    if (irq !== new_irq)
      fail($sformatf("%s: irq %b three edges after the write, expected %b", what, irq, new_irq));
    reg_expect(REG_IRQ_STATUS, status, 32'hFFFF_FFFF, what);
    reg_expect(REG_IRQ_ENABLE, enable, 32'hFFFF_FFFF, what);
  endtask

  // IRQ_STATUS cleared and CONFIG_DONE alone enabled, with no send in flight
  task automatic arm_config_done(string what);
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_write(REG_IRQ_ENABLE, IRQ_CONFIG_DONE);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_IRQ_ENABLE, done_bit(), 32'hFFFF_FFFF, what);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq %b with IRQ_STATUS clear", what, irq));
  endtask

  // Back-to-back polls of STATUS (series 0) or IRQ_STATUS (series 1) behind
  // a write to CONTROL, starting 0 to 5 cycles after it. The delay of the
  // handshake depends on the phase of clk, which follows the cycles between
  // sends, so a random pause before each write keeps the two phases of the
  // polls against the fall from following the start. A series ends once it
  // has met both phases twice. The first STATUS poll with CONFIG_BUSY 0 returns
  // at edge R, with the fall at R - 2 or R - 1, so irq rises at R - 1 or R.
  // The first IRQ_STATUS poll with CONFIG_DONE gives irq at R - 2 or R - 1.
  task automatic config_done_edges();
    localparam int POLLS = 20;
    int        phases [2][2];
    sga_random random;
    phases = '{'{0, 0}, '{0, 0}};
    random = new(run_seed ^ 32'h00C0_DE00);
    for (int series = 0; series < 2; series++) begin
      for (int send = 0;
           send < 16 && (send < 6 || has_config_done && (phases[series][0] < 2 || phases[series][1] < 2));
           send++) begin
        sga_ahb_transfer list [$];
        string           what;
        longint          fall;
        longint          rise;
        int              first;
        int              bit_index;
        int              offset;
        offset = send % 6;
        what = $sformatf("CONFIG_DONE against %s polls from %0d cycles after the write",
                         (series == 0) ? "STATUS" : "IRQ_STATUS", offset);
        bit_index = (series == 0) ? STATUS_CONFIG_BUSY : 4;
        arm_config_done(what);
        repeat (random.below(8)) @(negedge hclk);
        fall_open();
        list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_CONTROL, 32'h1));
        for (int i = 0; i < offset; i++)
          list.push_back(transfer(0, HTRANS_IDLE, 0, HSIZE_WORD, REG_ID, 32'h0));
        for (int i = 0; i < POLLS; i++)
          list.push_back(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD,
                                  (series == 0) ? REG_STATUS : REG_IRQ_STATUS, 32'h0));
        ahb_run(list);
        wait_configured();
        fall = fall_close(1, 0, what);
        if (series == 0 && list[offset + 1].rdata[STATUS_CONFIG_BUSY] !== 1'b1)
          fail($sformatf("%s: the first read behind the write shows CONFIG_BUSY %b", what,
                         list[offset + 1].rdata[STATUS_CONFIG_BUSY]));
        reg_expect(REG_IRQ_STATUS, done_bit(), 32'hFFFF_FFFF, what);
        if (!has_config_done || fall < 0)
          continue;

        first = -1;
        for (int i = offset + 1; i < list.size() && first < 0; i++)
          if (list[i].rdata[bit_index] === (series == 0 ? 1'b0 : 1'b1))
            first = i;
        if (first <= offset + 1) begin
          fail($sformatf("%s: %s", what, (first < 0) ? "no poll saw the change"
                                                     : "the first poll already saw the change"));
          continue;
        end
        rise = fall_irq_edge - (list[first].finish + 1) + ((series == 0) ? 1 : 2);
        if (rise < 0 || rise > 1)
          fail($sformatf("%s: irq rose at edge %0d, %0d edges after the first poll that showed the change returned",
                         what, fall_irq_edge, fall_irq_edge - list[first].finish - 1));
        else
          phases[series][rise]++;
      end
    end

    if (has_config_done) begin
      note($sformatf("CONFIG_DONE phases: STATUS %0d and %0d, IRQ_STATUS %0d and %0d",
                     phases[0][0], phases[0][1], phases[1][0], phases[1][1]));
      foreach (phases[series, rise])
        if (phases[series][rise] == 0)
          fail($sformatf("CONFIG_DONE: no fall met the %s polls at phase %0d",
                         (series == 0) ? "STATUS" : "IRQ_STATUS", rise));
    end
  endtask

  // A send under IRQ_STATUS writes on every edge, so that the set of
  // CONFIG_DONE meets a clear. Counts the cycles with irq high.
  task automatic send_under_clears(logic [31:0] bits, string what, output int irq_cycles);
    localparam int COUNT = 40;
    sga_ahb_transfer list [$];
    longint          rise;
    irq_cycles = 0;
    rise       = -1;
    list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_CONTROL, 32'h1));
    for (int i = 0; i < COUNT; i++)
      list.push_back(transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_IRQ_STATUS, bits));
    foreach (list[i])
      ahb_queue.push_back(list[i]);
    while (!list[COUNT].done) begin
      @(negedge hclk);
      if (irq === 1'b1) begin
        irq_cycles++;
        if (rise < 0)
          rise = fabric_cycle;
      end
    end
    repeat (4) begin
      @(negedge hclk);
      if (irq === 1'b1)
        irq_cycles++;
    end
    foreach (list[i])
      expect_response(list[i], 0, 0, what);
    if (rise >= 0 && (rise - 1 < list[1].taken_edge + 2 || rise - 1 > list[COUNT].taken_edge + 2))
      fail($sformatf("%s: CONFIG_DONE set at edge %0d, outside the clears at edges %0d to %0d",
                     what, rise - 1, list[1].taken_edge + 2, list[COUNT].taken_edge + 2));
  endtask

  task automatic config_done_clears();
    int cycles;

    // A clear of its own bit at the edge of the set leaves it set for that
    // edge, which irq shows for exactly one cycle
    arm_config_done("CONFIG_DONE under clears of its own bit");
    send_under_clears(IRQ_CONFIG_DONE, "CONFIG_DONE under clears of its own bit", cycles);
    note($sformatf("irq high for %0d cycles under clears of CONFIG_DONE", cycles));
    if (cycles != (has_config_done ? 1 : 0))
      fail($sformatf("CONFIG_DONE under clears of its own bit: irq high for %0d cycles, expected %0d",
                     cycles, has_config_done ? 1 : 0));
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the clears of CONFIG_DONE");
    reg_expect(REG_STATUS, 32'h0, 32'h1 << STATUS_CONFIG_BUSY, "CONFIG_BUSY after the clears of CONFIG_DONE");

    // Clears of the other bits leave it set
    arm_config_done("CONFIG_DONE under clears of bits 3:0");
    send_under_clears(IRQ_EVENTS, "CONFIG_DONE under clears of bits 3:0", cycles);
    if (irq !== (has_config_done ? 1'b1 : 1'b0) || (has_config_done && cycles < 20))
      fail($sformatf("CONFIG_DONE under clears of bits 3:0: irq %b, high for %0d cycles", irq, cycles));
    reg_expect(REG_IRQ_STATUS, done_bit(), 32'hFFFF_FFFF, "IRQ_STATUS after the clears of bits 3:0");
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Bit 4 written with the others, read back, and passed to irq alone or
  // masked. FRAME_DONE is set and enabled from the frames before.
  task automatic config_done_bits();
    logic [31:0] status;
    logic [31:0] enable;
    status = IRQ_FRAME_DONE | done_bit();
    enable = IRQ_FRAME_DONE;
    reg_expect(REG_IRQ_STATUS, status, 32'hFFFF_FFFF, "IRQ_STATUS before the bit 4 writes");
    reg_expect(REG_IRQ_ENABLE, enable, 32'hFFFF_FFFF, "IRQ_ENABLE before the bit 4 writes");
    irq_step(REG_IRQ_ENABLE, 32'h0, status, enable, "IRQ_ENABLE cleared with FRAME_DONE and CONFIG_DONE set");
    irq_step(REG_IRQ_ENABLE, IRQ_CONFIG_DONE, status, enable, "irq from CONFIG_DONE alone");
    irq_step(REG_IRQ_ENABLE, 32'h0000_000E, status, enable, "CONFIG_DONE masked in IRQ_ENABLE");
    irq_step(REG_IRQ_STATUS, IRQ_EVENTS, status, enable, "clear of bits 3:0 beside CONFIG_DONE");
    irq_step(REG_IRQ_ENABLE, 32'hFFFF_FFFF, status, enable, "IRQ_ENABLE written with every bit");
    irq_step(REG_IRQ_STATUS, 32'hFFFF_FFEF, status, enable, "IRQ_STATUS written with every bit but 4");
    irq_step(REG_IRQ_STATUS, 32'h0000_001F, status, enable, "clear of CONFIG_DONE with bits 3:0");
    irq_step(REG_IRQ_STATUS, IRQ_CONFIG_DONE, status, enable, "clear of CONFIG_DONE when clear");
    irq_step(REG_IRQ_ENABLE, 32'h0, status, enable, "IRQ_ENABLE cleared");
  endtask

  // Waits for irq to rise and then reads STATUS back to back. CONFIG_BUSY
  // must read 0, and STATUS, which lags the core by up to 45 ns, must show
  // CONFIGURED from 18 edges after the set of CONFIG_DONE on.
  bit done_status_busy = 0;

  task automatic status_at_done(string what);
    sga_ahb_transfer list [$];
    longint          set_edge;
    int              guard;
    bit              configured;
    done_status_busy = 1;
    guard = 0;
    while (irq !== 1'b1 && guard < 2000) begin
      @(negedge hclk);
      guard++;
    end
    if (irq !== 1'b1) begin
      fail($sformatf("%s: irq did not rise", what));
      done_status_busy = 0;
      return;
    end
    set_edge = fabric_cycle - 1;
    for (int i = 0; i < 12; i++)
      list.push_back(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD, REG_STATUS, 32'h0));
    ahb_run(list);
    configured = 0;
    foreach (list[i]) begin
      if (!configured && list[i].rdata[STATUS_CONFIGURED] === 1'b1)
        note($sformatf("%s: STATUS %h at %0d edges after the set of CONFIG_DONE, %h at %0d", what,
                       list[0].rdata, list[0].taken_edge - set_edge, list[i].rdata,
                       list[i].taken_edge - set_edge));
      if (list[i].rdata[STATUS_CONFIG_BUSY] !== 1'b0
          || configured && list[i].rdata[STATUS_CONFIGURED] !== 1'b1
          || list[i].taken_edge - set_edge >= 18 && list[i].rdata[STATUS_CONFIGURED] !== 1'b1) begin
        fail($sformatf("%s: STATUS %h %0d edges after the set of CONFIG_DONE, expected CONFIG_BUSY 0%s",
                       what, list[i].rdata, list[i].taken_edge - set_edge,
                       (configured || list[i].taken_edge - set_edge >= 18) ? " and CONFIGURED 1" : ""));
        break;
      end
      configured = configured | (list[i].rdata[STATUS_CONFIGURED] === 1'b1);
    end
    done_status_busy = 0;
  endtask

  // Polls STATUS from before a core reset until CONFIG_BUSY rises for the
  // resend, and opens the fall window there
  bit resend_busy = 0;

  task automatic resend_window(string what);
    logic [31:0] status;
    resend_busy = 1;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_CONFIG_BUSY] === 1'b1) begin
        fall_open();
        resend_busy = 0;
        return;
      end
    end
    fail($sformatf("%s: CONFIG_BUSY not raised for the resend", what));
    resend_busy = 0;
  endtask

  // First set of a core reset in the last cycles of a send. IRQ_STATUS is
  // polled until the set, which is cleared at its irq. CONFIG_BUSY must then
  // read 1 for the resend, and a second window holds the second fall.
  bit     late_busy       = 0;
  longint late_first_fall = -1;

  task automatic late_reset_sets(string what);
    sga_ahb_transfer clear;
    logic [31:0]     value;
    bit              busy;
    int              guard;
    late_busy       = 1;
    late_first_fall = -1;

    // First fall
    value = 32'h0;
    for (int poll = 0; poll < 40 && value[4] !== 1'b1; poll++)
      reg_read(REG_IRQ_STATUS, value);
    guard = 0;
    while (irq !== 1'b1 && guard < 20) begin
      @(negedge hclk);
      guard++;
    end
    late_first_fall = fall_close(1, 0, {what, ", first fall"});

    // Cleared at the first irq
    clear = transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_IRQ_STATUS, IRQ_CONFIG_DONE);
    ahb_queue.push_back(clear);
    ahb_wait(clear);
    while (fabric_cycle < clear.taken_edge + 3)
      @(negedge hclk);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq %b three edges after the clear at the first irq", what, irq));
    fall_open();

    // Resend
    busy = 0;
    for (int poll = 0; poll < 20 && !busy && fall_irq_rises == 0; poll++) begin
      reg_read(REG_STATUS, value);
      busy = (value[STATUS_CONFIG_BUSY] === 1'b1);
    end
    if (!busy)
      fail($sformatf("%s: CONFIG_BUSY did not rise again after the first set", what));

    status_at_done({what, ", second fall"});
    late_busy = 0;
  endtask

  // A core reset during a send keeps CONFIG_BUSY at 1 until the core holds
  // the configuration again, so CONFIG_DONE is set once. rst_n falls 1, 4 and
  // 7 edges after the write to FRAME_SIZE, around the core's load. At 8 and 9
  // edges the reset reaches the fabric only after the send has completed, so
  // CONFIG_BUSY falls, rises for the resend and falls again, and CONFIG_DONE
  // is set at both falls. A reset after the fall raises CONFIG_BUSY for the
  // resend, which sets it again.
  task automatic config_done_core_resets();
    localparam int DELAYS [6] = '{1, 4, 7, 8, 9, -1};
    sga_ahb_transfer write;
    sga_frame        frame;
    logic [31:0]     size;
    logic [31:0]     status;
    logic [31:0]     enable;
    string           what;
    bit              late;
    bit              two_sets;
    longint          fall;
    int              guard;
    foreach (DELAYS[i]) begin
      what = (DELAYS[i] >= 0) ? $sformatf("core reset %0d edges after a write to FRAME_SIZE", DELAYS[i])
                              : "core reset after the fall of CONFIG_BUSY";
      late     = (DELAYS[i] >= 8);
      two_sets = late && has_config_done;

      // The late resets alternate the size, so that the next frame shows it
      size = (DELAYS[i] == 8) ? 32'h0000_0001 : 32'h0001_0000;
      arm_config_done(what);
      fall_open();
      write = transfer(1, HTRANS_NONSEQ, 1, HSIZE_WORD, REG_FRAME_SIZE, size);
      ahb_queue.push_back(write);
      ahb_wait(write);

      if (DELAYS[i] < 0) begin
        wait_configured();
        repeat (4) @(negedge hclk);
        void'(fall_close(1, 0, {what, ", first fall"}));
        status = done_bit();
        enable = done_bit();
        irq_step(REG_IRQ_STATUS, IRQ_CONFIG_DONE, status, enable, {what, ", cleared before it"});
        fork
          resend_window(what);
        join_none
        repeat (4) @(negedge hclk);
      end else begin
        if (two_sets)
          fork
            late_reset_sets(what);
          join_none
        while (fabric_cycle < write.taken_edge + DELAYS[i])
          @(negedge hclk);
        if (fall_irq_rises != 0)
          fail($sformatf("%s: CONFIG_DONE already set when rst_n falls", what));
      end

      if (has_config_done && !two_sets)
        fork
          status_at_done(what);
        join_none
      core_reset_pulse(0.5, 6, null);
      wait_configured();
      guard = 0;
      while ((done_status_busy || resend_busy || late_busy) && guard < 4000) begin
        @(negedge hclk);
        guard++;
      end
      repeat (8) @(negedge hclk);
      if (two_sets) begin
        fall = fall_close(1, 0, {what, ", second fall"});
        if (late_first_fall >= 0 && fall >= 0)
          note($sformatf("%s: CONFIG_BUSY fell at A + %0d and A + %0d, write taken at A", what,
                         late_first_fall - write.taken_edge, fall - write.taken_edge));
      end else begin
        void'(fall_close(1, 0, what));
      end

      // Cleared, it stays clear
      status = done_bit();
      enable = done_bit();
      reg_expect(REG_IRQ_STATUS, status, 32'hFFFF_FFFF, what);
      irq_step(REG_IRQ_STATUS, IRQ_CONFIG_DONE, status, enable, {what, ", cleared"});
      for (int edge_count = 0; edge_count < 200; edge_count++) begin
        @(negedge hclk);
        if (irq !== 1'b0) begin
          fail($sformatf("%s: irq %b %0d edges after CONFIG_DONE was cleared", what, irq, edge_count));
          break;
        end
      end
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", still clear"});

      // Written size in the next frame
      if (late) begin
        frame = image_frame($sformatf("late_reset_%0d", DELAYS[i]), 0, 1, 32'(size[2:0]) + 1,
                            32'(size[25:16]) + 1, 32'hE00 + DELAYS[i]);
        send(frame);
        wait_frame(frame, 10000);
        wait_register(REG_FRAME_COUNT, 32'd1, 32'hFFFF, {what, ", FRAME_COUNT after the next frame"});
      end
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Shift with random scan_in and irq high going in, then the functional
  // mode and a fabric reset, from whose E4 on irq must be 0. The RTL has no
  // chains, so there the shift only opens the clock gates. The core is reset
  // after the fabric, because a shift leaves chain data in its flops, and
  // CONFIG_DONE must then work.
  task automatic scan_shift_then_reset();
    localparam int SHIFT_CYCLES = 200;
    sga_random random;
    random = new(run_seed ^ 32'h0005_CA2E);
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    repeat (4) @(negedge hclk);
    if (has_config_done && irq !== 1'b1)
      fail("scan: irq not high before the shift");

    // Shift
    ahb_checks  = 0;
    link_checks = 0;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    note("shift mode");
    repeat (SHIFT_CYCLES) begin
      @(negedge hclk);
      scan_in = 16'(random.next());
    end
    @(negedge hclk);
    scan_en = 1'b0;
    scan_in = 16'd0;
    @(negedge hclk);
    test_mode = 1'b0;
    repeat (2) @(negedge hclk);

    // Fabric reset, with irq watched from E4 on
    @(posedge hclk);
    #(0.4 * FABRIC_PERIOD);
    hresetn           = 1'b0;
    fabric_fall_cycle = fabric_cycle;
    fabric_watch      = 1;
    irq_quiet         = 1;
    irq_quiet_failed  = 0;
    note("hresetn low after the shift");
    repeat (6) @(negedge hclk);
    #0.3;
    hresetn      = 1'b1;
    fabric_watch = 0;
    repeat (6) @(negedge hclk);
    ahb_checks = 1;
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after the shift and hresetn");

    // Core reset, then CONFIG_DONE as a driver uses it
    core_reset_pulse(0.5, 6, null);
    link_checks = 1;
    wait_configured();
    repeat (8) @(negedge hclk);
    irq_quiet = 0;
    reg_expect(REG_IRQ_STATUS, done_bit(), IRQ_CONFIG_DONE, "CONFIG_DONE after the resets that follow the shift");
    arm_config_done("CONFIG_DONE after the shift");
    fall_open();
    reg_write(REG_CONTROL, 32'h1);
    wait_configured();
    repeat (4) @(negedge hclk);
    void'(fall_close(1, 0, "CONFIG_DONE after the shift"));
    reg_expect(REG_IRQ_STATUS, done_bit(), 32'hFFFF_FFFF, "IRQ_STATUS after a send that follows the shift");
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // ===========================================================================
  // Main and watchdog
  // ===========================================================================

  function automatic bit is_hex_byte(string text);
    if (text.len() != 2)
      return 0;
    for (int i = 0; i < 2; i++)
      if (!(text[i] inside {["0":"9"], ["a":"f"], ["A":"F"]}))
        return 0;
    return 1;
  endfunction

  initial begin : main
    string revision_text;
    sb = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    if ($value$plusargs("revision=%s", revision_text)) begin
      if (is_hex_byte(revision_text))
        id_value[7:0] = 8'(revision_text.atohex());
      else
        fail($sformatf("+revision=%s is not two hex digits", revision_text));
    end
    has_config_done = (id_value[7:0] != REVISION_NO_DONE);
    irq_bits        = has_config_done ? (IRQ_EVENTS | IRQ_CONFIG_DONE) : IRQ_EVENTS;
    build_products();
    note($sformatf("run %s, seed %0d, core period %0.3f ns, LANES %0d, ID %h",
                   test_name, run_seed, core_period, LANES, id_value));

    if (error_count == 0)
      case (test_name)
        "workload":   run_workload();
        "nearfield":  run_nearfield();
        "idle":       run_idle();
        "stalls":     run_stalls();
        "dchange":    run_dchange();
        "core_reset": run_core_reset();
        "fab_reset":  run_fab_reset();
        "regs":       run_regs();
        "framing":    run_framing();
        "columns":    run_columns();
        "cases":      run_cases();
        "pairwait":   run_pairwait();
        "lanes":      run_lanes();
        default:      fail($sformatf("unknown run %s", test_name));
      endcase

    sb.finish();
    $display("BENCH beats accepted: %0d score, %0d weight, %0d output", score_total,
             weight_total, disp_total);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin : watchdog
    while ($realtime < watchdog_ns)
      #100.0;
    $display("%12.3f ns  ERROR watchdog expired in run %s", $realtime, test_name);
    sb.finish();
    $display("BENCH FAIL");
    $finish;
  end

endmodule
