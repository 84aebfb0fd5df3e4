// -----------------------------------------------------------------------------
// sga_ref_pkg.sv    Testbench reference arithmetic and reporting
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package sga_ref_pkg;

  // ---------------------------------------------------------------------------
  // Design constants
  // ---------------------------------------------------------------------------

  // Lane count, from which the issue interval G = ceil(D / LANES) is taken.
  // The default build overrides no parameter and assumes the design's own
  // LANES of 6. SGA_TB_LANES builds the bench for another lane count and
  // passes it to the design as well.
`ifdef SGA_TB_LANES
  localparam int LANES          = `SGA_TB_LANES;
`else
  localparam int LANES          = 6;
`endif

  localparam int STRIP_WIDTH    = 96;
  localparam int STRIP_STEP     = 80;
  localparam int WARM_UP        = 16;
  localparam int OUTPUT_WIDTH   = STRIP_WIDTH - WARM_UP;
  localparam int LINE_PIXELS    = 2 * STRIP_WIDTH;
  localparam int LINE_OUTPUTS   = 2 * OUTPUT_WIDTH;
  localparam int WEIGHT_BEATS   = 5;
  localparam int WEIGHT_BYTES   = 20;
  localparam int MAX_DEPTH      = 64;
  localparam int DIRECTIONS     = 4;

  // Near-field pair wait, and the cycles from a pixel's last score beat to
  // its first output beat when it starts at once
  localparam int PAIR_WAIT      = 24;
  localparam int PIXEL_LATENCY  = 14;

  // Output credits of the sequencer, one per entry of the output FIFO, and
  // the credits that an output pixel needs before it starts
  localparam int OUTPUT_CREDITS = 24;
  localparam int START_CREDITS  = 8;

  localparam int DIR_LEFT       = 0;
  localparam int DIR_UPLEFT     = 1;
  localparam int DIR_UP         = 2;
  localparam int DIR_UPRIGHT    = 3;

  // Register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_FRAME_SIZE  = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h018;

  localparam logic [23:0] ID_PREFIX        = 24'h53_4741;
  localparam logic [7:0]  REVISION_DEFAULT = 8'h41;
  localparam logic [7:0]  REVISION_NO_DONE = 8'h01;
  localparam logic [31:0] CONTROL_RESET    = 32'h0000_0001;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h02CF_0007;

  localparam int STATUS_BUSY        = 0;
  localparam int STATUS_NEAR        = 1;
  localparam int STATUS_CONFIG_BUSY = 4;
  localparam int STATUS_CONFIGURED  = 5;

  localparam logic [31:0] IRQ_FRAME_DONE     = 32'h1;
  localparam logic [31:0] IRQ_SCORE_FRAMING  = 32'h2;
  localparam logic [31:0] IRQ_WEIGHT_FRAMING = 32'h4;
  localparam logic [31:0] IRQ_FRAME_DROPPED  = 32'h8;
  localparam logic [31:0] IRQ_CONFIG_DONE    = 32'h10;
  localparam logic [31:0] IRQ_EVENTS         = 32'hF;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  int error_count = 0;
  int error_limit = 12;

  function automatic void note(string message);
    $display("%12.3f ns  %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("%12.3f ns  ERROR %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("%12.3f ns  stopping after %0d errors", $realtime, error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Truncated product
  // ---------------------------------------------------------------------------

  // T(s, W) in units of 2^-4, tabulated once from the partial-product columns
  shortint unsigned product_table [65536];
  bit               product_built = 0;

  function automatic int truncated_product(int score, int weight);
    int sum = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (score[i] && weight[j]) begin
          if (i + j >= 4)
            sum += 1 << (i + j - 4);
          else if (i + j == 3)
            sum += 1;
        end
      end
    end
    return sum;
  endfunction

  function automatic void build_products();
    if (product_built)
      return;
    for (int score = 0; score < 256; score++)
      for (int weight = 0; weight < 256; weight++)
        product_table[score * 256 + weight] = shortint'(truncated_product(score, weight));
    product_built = 1;
  endfunction

  function automatic int product(int score, int weight);
    return int'(product_table[(score & 255) * 256 + (weight & 255)]);
  endfunction

  // One direction result from the current score and the previous pixel's
  // three neighbours and maximum (missing operands passed as 0)
  function automatic int direction_result(int score, int below, int centre, int above,
                                          int maximum, int w0, int w1, int w2, int w3, int w4);
    int sum;
    int rounded;
    sum = product(score, w0) + product(below, w1) + product(centre, w2)
        + product(above, w3) + product(maximum, w4);
    rounded = (sum + 8) >> 4;
    return (rounded > 255) ? 255 : rounded;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus hashing and random numbers
  // ---------------------------------------------------------------------------

  function automatic int unsigned mix(int unsigned state, int unsigned value);
    int unsigned h;
    h = state ^ (value * 32'h9E37_79B1);
    h = h ^ (h >> 16);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic int unsigned hash4(int unsigned seed, int a, int b, int c);
    return mix(mix(mix(seed, a), b), c);
  endfunction

  // Own generator, so that stimulus does not depend on the simulator's seeding
  class sga_random;
    int unsigned state;

    function new(int unsigned seed);
      state = mix(seed, 32'h5EED_0001) | 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % unsigned'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

endpackage
