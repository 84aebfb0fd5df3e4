// -----------------------------------------------------------------------------
// sga_pkg.sv    Constants and arithmetic of the aggregation core
// -----------------------------------------------------------------------------

package sga_pkg;

  // ---------------------------------------------------------------------------
  // Geometry
  // ---------------------------------------------------------------------------

  localparam int STRIP_PIXELS  = 96;
  localparam int WARMUP_PIXELS = 16;
  localparam int LINE_PIXELS   = 192;
  localparam int LINE_WORDS    = 120;
  localparam int WEIGHT_BEATS  = 5;

  // ---------------------------------------------------------------------------
  // Output buffering and pipeline drain
  // ---------------------------------------------------------------------------

  localparam int FIFO_DEPTH      = 24;
  localparam int FIFO_COUNT_BITS = 5;
  localparam int DRAIN_CYCLES  = 14;
  localparam int ENGINE_DRAIN  = 6;
  localparam int PAIR_WAIT     = 24;

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  localparam int SUM_WIDTH     = 15;
  localparam int PRODUCT_ROWS  = 9;

  function automatic int group_count(input int lanes, input int disparities);
    return (disparities + lanes - 1) / lanes;
  endfunction

  // Partial-product rows of the truncated product s*w/256 in units of 1/16.
  // Row j keeps the columns of weight 1/16 and up of s*w[j]*2^j. The four
  // products of the 1/32 column are counted at weight 1/16; they sit in the
  // free low bits of rows 5 to 7 and in a row of their own.
  function automatic logic [PRODUCT_ROWS*SUM_WIDTH-1:0] product_rows(
    input logic [7:0] s,
    input logic [7:0] w
  );
    logic [PRODUCT_ROWS*SUM_WIDTH-1:0] rows;
    rows = '0;
    for (int j = 0; j < 5; j++) begin
      rows[j*SUM_WIDTH +: SUM_WIDTH] = w[j] ? SUM_WIDTH'(s >> (4 - j)) : '0;
    end
    for (int j = 5; j < 8; j++) begin
      rows[j*SUM_WIDTH +: SUM_WIDTH] = w[j] ? (SUM_WIDTH'(s) << (j - 4)) : '0;
    end
    rows[5*SUM_WIDTH] = s[3] & w[0];
    rows[6*SUM_WIDTH] = s[2] & w[1];
    rows[7*SUM_WIDTH] = s[1] & w[2];
    rows[8*SUM_WIDTH] = s[0] & w[3];
    return rows;
  endfunction

  function automatic logic [7:0] max8(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

endpackage
