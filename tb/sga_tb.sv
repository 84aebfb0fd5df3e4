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

  orpharion_sga dut (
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

  function automatic bit core_in_window();
    if (!core_watch)
      return 0;
    if (rst_n === 1'b0)
      return (cycle - core_fall_cycle) >= reset_low_edge();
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
  longint      rate_begin_cycle    = 0;
  longint      rate_end_cycle      = 0;
  real         rate_begin_ns       = 0.0;
  real         rate_end_ns         = 0.0;
  sga_random   score_random        = new(1);

  always @(negedge clk) begin : score_driver
    bit offer;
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
      score_random  = new(score_current.stall_seed);
      score_resume  = cycle + score_current.score_wait;
    end

    if (score_holding) begin
      offer = 1;
    end else if (score_current == null) begin
      offer = 0;
    end else begin
      offer = !score_random.percent(score_current.score_gap) && cycle >= score_resume;
      if (score_current.pace > 0.0
          && real'(cycle - score_current.score_origin)
             < score_current.pace * real'(score_next / score_current.beats_per_pixel()))
        offer = 0;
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
    if (weight_taken)
      weight_total++;
  end

  // ===========================================================================
  // Output link monitor
  // ===========================================================================

  sga_random   ready_random        = new(3);
  sga_frame    ready_frame         = null;
  bit          disp_hold           = 0;
  logic [67:0] disp_held           = '0;
  longint      disp_total          = 0;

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
    disp_ready = ready_random.percent(chance);

    if (disp_valid === 1'b1 && disp_ready && link_checks) begin
      if (idle_window)
        fail("output beat during the idle window");
      frame = sb.accept(disp_first, disp_frame, disp_near, disp_data, cycle + 1, beat);
      disp_total++;
      if (frame != null) begin
        check_interval(frame, beat);
        check_column(frame, beat);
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
    if (link_checks && !core_watch
        && (cost_ready !== 1'b0 && cost_ready !== 1'b1 || weight_ready !== 1'b0 && weight_ready !== 1'b1))
      fail($sformatf("cost_ready %b weight_ready %b", cost_ready, weight_ready));
  end

  always @(negedge hclk) begin : fabric_reset_check
    if (fabric_watch && hresetn === 1'b0 && fabric_cycle - fabric_fall_cycle >= reset_low_edge()) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0)
        fail($sformatf("fabric reset: hreadyout %b hresp %b hrdata %h, %0d edges after hresetn fell",
                       hreadyout, hresp, hrdata, fabric_cycle - fabric_fall_cycle));
    end
  end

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
      if (ahb_data != null && ahb_data.write)
        hwdata = ahb_data.wdata;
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
  // 13.5 ns, so no STATUS read returned within 16 edges of the release can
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

  // Both inputs paced at one strip pixel per 12.8 cycles (60 frames/s), the
  // weights one line and a few pixels ahead, then a D = 32 burst at full rate
  task automatic run_nearfield();
    localparam real PACE = 12.8;
    sga_frame paced;
    sga_frame burst;
    longint   origin;
    real      begin_ns;
    watchdog_ns = 40000.0;
    start_up();
    configure(1, 3);
    paced = image_frame("nearfield_paced", 0, 1, 1, 3, 32'h200);
    burst = image_frame("nearfield_burst", 1, 1, 1, 3, 32'h201);
    origin              = cycle + 4;
    paced.pace          = PACE;
    paced.weight_origin = origin;
    paced.score_origin  = origin + longint'(PACE * real'(LINE_PIXELS + 8));
    rate_begin_beat = score_total + LINE_PIXELS * paced.beats_per_pixel();
    rate_end_beat   = score_total + paced.score_beats() - 1;
    send(paced);
    send(burst);
    wait_frame(paced, 20000);
    $display("FIGURE power_from_ns %0.3f", rate_begin_ns);
    $display("FIGURE power_to_ns %0.3f", rate_end_ns);
    note($sformatf("paced input: %0.2f strip pixels per us",
                   real'(rate_end_beat - rate_begin_beat) / 4.0
                   / ((rate_end_ns - rate_begin_ns) / 1000.0)));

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
    watchdog_ns = 60000.0;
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
    logic [31:0]     value;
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
    ahb_wait(first);
    expect_response(first, 0, -1, "write in the first cycle after hresetn");
    note($sformatf("first write after hresetn took %0d wait states", first.waits));

    reg_expect(REG_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "IRQ_ENABLE written after hresetn");
    reg_expect(REG_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after hresetn");
    reg_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF, "FRAME_SIZE after hresetn");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after hresetn");
    if (irq !== 1'b0)
      fail("irq set after hresetn");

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

    // An ERROR response and a read still open at E3 end there with OKAY and 0
    reg_write(REG_IRQ_ENABLE, 32'h5);
    fabric_reset_pulse(transfer(1, HTRANS_NONSEQ, 0, HSIZE_BYTE, REG_ID, 32'h0));
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a reset that cut an ERROR");
    reg_write(REG_IRQ_ENABLE, 32'h5);
    fabric_reset_pulse(transfer(1, HTRANS_NONSEQ, 0, HSIZE_WORD, REG_ID, 32'h0));
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a reset that cut a read");

    // test_mode bypasses the synchronizer, so hreadyout is 1 from E1
    reg_write(REG_IRQ_ENABLE, 32'h5);
    test_mode = 1'b1;
    fabric_reset_pulse(null);
    test_mode = 1'b0;
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a test_mode reset");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a test_mode reset");
    wait_register(REG_STATUS, 32'h21 | (32'd1 << 2) | 32'h2, 32'h3F,
                  "STATUS after the fabric resets, with the core frame still open");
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
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL reset value");
    reg_expect(REG_FRAME_SIZE, FRAME_SIZE_RESET, 32'hFFFF_FFFF, "FRAME_SIZE reset value");
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
    reg_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
    reg_expect(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT reset value");
    wait_configured();
    reg_expect(REG_STATUS, 32'h20, 32'hFFFF_FFFF, "STATUS once configured");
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
    expect_data(list[3], 32'h0000_000F, "IRQ_ENABLE unused bits");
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
    expect_data(list[10], ID_VALUE, "ID back to back");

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
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_expect(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after a write");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // FRAME_DONE, FRAME_COUNT, STATUS and irq around one frame
    configure(1, 1);
    reg_expect(REG_FRAME_SIZE, 32'h0000_0000, 32'hFFFF_FFFF, "FRAME_SIZE of one pair and line");
    frame = image_frame("regs_frame", 2, 1, 1, 1, 32'h800);
    send(frame);
    wait_frame(frame, 10000);
    wait_register(REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'hF, "FRAME_DONE alone after a frame");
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
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after writing ones to clear bits");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after writing zero");
    repeat (4) @(negedge hclk);
    if (irq !== 1'b1)
      fail("irq dropped without a clear");
    reg_write(REG_IRQ_STATUS, IRQ_FRAME_DONE);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the clear");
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

    // FRAME_DONE arrives 13.5 to 45 ns after the last beat, inside a burst of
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
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after the clear burst");
    wait_register(REG_FRAME_COUNT, 32'd3, 32'hFFFF_FFFF, "FRAME_COUNT after the clear burst");
    frame = image_frame("regs_clear_other", 1, 1, 1, 1, 32'h804);
    send(frame);
    wait_frame(frame, 10000);
    clear_burst(IRQ_SCORE_FRAMING, 40, pulses);
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME_DONE, 32'hFFFF_FFFF,
               "FRAME_DONE after a burst of clears of SCORE_FRAMING");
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
  endtask

  task automatic run_framing();
    sga_frame frames [4];
    watchdog_ns = 100000.0;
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

    // A score frame cut in line 0 restarts with its own number, whose weight
    // frame has its first line used, so the restart is dropped. It is long
    // enough to reach output pixels, so a restart paired by mistake would be
    // seen. Then the next score frame arrives one number ahead of the
    // weights held, which are abandoned.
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

  // ===========================================================================
  // Main and watchdog
  // ===========================================================================

  initial begin : main
    sb = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", run_seed));
    build_products();
    note($sformatf("run %s, seed %0d, core period %0.3f ns, LANES %0d",
                   test_name, run_seed, core_period, LANES));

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
