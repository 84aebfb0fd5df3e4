// -----------------------------------------------------------------------------
// order_tb.sv    Cut frame followed by a paired one, D = 32
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module order_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int SCORE_BEATS_PER_PIXEL = 4;
  localparam int WEIGHT_BEATS_PER_PIXEL = 5;
  localparam int LINE_PIXELS = 192;
  localparam int LINE_OUTPUTS = 160;

  int lines = 2;
  int cut   = 1000;
  int score_cut = -1;
  int gap   = 3000;
  int seed  = 1;

  int pixels;
  int second_outputs;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  always #0.588 clk = ~clk;

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        cost_valid   = 1'b0;
  logic        cost_first   = 1'b0;
  logic [1:0]  cost_frame   = 2'd0;
  logic [63:0] cost_data    = 64'd0;
  logic        weight_valid = 1'b0;
  logic        weight_first = 1'b0;
  logic [1:0]  weight_frame = 2'd0;
  logic [31:0] weight_data  = 32'd0;
  logic        hsel         = 1'b0;
  logic        hwrite       = 1'b0;
  logic [11:0] haddr        = 12'd0;
  logic [1:0]  htrans       = 2'd0;
  logic [31:0] hwdata       = 32'd0;

  wire         cost_ready;
  wire         weight_ready;
  wire         disp_valid;
  wire         disp_first;
  wire  [1:0]  disp_frame;
  wire         disp_near;
  wire  [63:0] disp_data;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  wire  [15:0] scan_out;

  orpharion_sga dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cost_valid   (cost_valid),
    .cost_ready   (cost_ready),
    .cost_first   (cost_first),
    .cost_frame   (cost_frame),
    .cost_near    (1'b1),
    .cost_data    (cost_data),
    .weight_valid (weight_valid),
    .weight_ready (weight_ready),
    .weight_first (weight_first),
    .weight_frame (weight_frame),
    .weight_data  (weight_data),
    .disp_valid   (disp_valid),
    .disp_ready   (1'b1),
    .disp_first   (disp_first),
    .disp_frame   (disp_frame),
    .disp_near    (disp_near),
    .disp_data    (disp_data),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .hwrite       (hwrite),
    .hready       (hreadyout),
    .haddr        (haddr),
    .htrans       (htrans),
    .hsize        (3'b010),
    .hwdata       (hwdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Links
  // ===========================================================================

  task automatic send_scores(int frame, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      cost_valid = 1'b1;
      cost_first = (beat == 0);
      cost_frame = 2'(frame);
      cost_data  = {$urandom, $urandom};
      do @(posedge clk); while (cost_ready !== 1'b1);
    end
    @(negedge clk);
    cost_valid = 1'b0;
  endtask

  task automatic send_weights(int frame, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      weight_valid = 1'b1;
      weight_first = (beat == 0);
      weight_frame = 2'(frame);
      weight_data  = $urandom;
      do @(posedge clk); while (weight_ready !== 1'b1);
    end
    @(negedge clk);
    weight_valid = 1'b0;
  endtask

  // Output beats of the second frame
  int second_beats = 0;
  int other_beats  = 0;

  always @(posedge clk) begin
    if (disp_valid === 1'b1) begin
      if (disp_frame == 2'd1)
        second_beats++;
      else
        other_beats++;
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    void'($value$plusargs("lines=%d", lines));
    void'($value$plusargs("cut=%d", cut));
    void'($value$plusargs("score_cut=%d", score_cut));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pixels         = lines * LINE_PIXELS;
    second_outputs = lines * LINE_OUTPUTS * SCORE_BEATS_PER_PIXEL;

    repeat (8) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    // PAIRS 1 and the chosen LINES
    repeat (20) @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr  = 12'h008;
    do @(negedge hclk); while (hreadyout !== 1'b1);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = 32'(lines - 1) << 16;
    wait (dut.cfg_valid === 1'b1 && dut.cfg_lines_m1 === 10'(lines - 1) && dut.cfg_pairs_m1 === 3'd0);

    // The first frame's weights stop at beat cut (its scores at score_cut,
    // if given), and the second frame follows gap cycles later. A cut of 0
    // sends the second frame alone.
    if (score_cut < 0)
      score_cut = pixels * SCORE_BEATS_PER_PIXEL;
    fork
      begin
        if (cut > 0) begin
          send_scores(0, score_cut);
          repeat (gap) @(posedge clk);
        end
        send_scores(1, pixels * SCORE_BEATS_PER_PIXEL);
      end
      begin
        if (cut > 0) begin
          send_weights(0, cut);
          repeat (gap) @(posedge clk);
        end
        send_weights(1, pixels * WEIGHT_BEATS_PER_PIXEL);
      end
    join_any

    fork
      wait (second_beats == second_outputs);
      repeat (400000) @(posedge clk);
    join_any
    repeat (200) @(posedge clk);

    $display("second frame: %0d of %0d output beats, %0d beats of the first frame",
             second_beats, second_outputs, other_beats);
    if (second_beats == second_outputs)
      $display("ORDER RUN PASS");
    else
      $error("ORDER RUN FAIL");
    $finish;
  end

endmodule
