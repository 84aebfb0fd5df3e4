// -----------------------------------------------------------------------------
// sga_dir_upper.sv    Upper-left, up or upper-right direction engine
// -----------------------------------------------------------------------------

module sga_dir_upper
  import sga_pkg::*;
#(
  parameter  int LANES  = 6,
  parameter  int DIR    = 1,
  localparam int GROUPS = (64 + LANES - 1) / LANES
) (
  input  logic                clk,
  input  logic                rst_logic_n,
  input  logic                scan_en,
  input  logic                unit_en,

  input  logic                iss_valid,
  input  logic                iss_first,
  input  logic                iss_last,
  input  logic [GROUPS-1:0]   iss_group,
  input  logic [LANES-1:0]    iss_active,
  input  logic [LANES+1:0]    iss_neighbour,
  input  logic [8*LANES-1:0]  iss_score,
  input  logic                iss_strip,
  input  logic [3:0]          iss_miss,
  input  logic [5:0]          iss_tag,
  input  logic [39:0]         iss_weight,

  input  logic [127:0]        prev_word,
  input  logic [7:0]          prev_word_load,
  input  logic [15:0]         prev_max,
  input  logic [1:0]          prev_max_done,

  output logic                res_valid,
  output logic [2*GROUPS-1:0] res_block,
  output logic [8*LANES-1:0]  res_data
);

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_clk;

  // The enable comes registered from the sequencer, so the logic stage's
  // reset also opens the gate directly.
  sga_icg u_gate_unit (
    .clk     (clk),
    .en      (unit_en | ~rst_logic_n),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [1023:0]      store;
  logic               l0_start;
  logic               l0_strip;
  logic               l0_miss;

  sga_dir_core #(
    .LANES    (LANES),
    .MISS_BIT (DIR)
  ) u_core (
    .clk           (unit_clk),
    .rst_logic_n   (rst_logic_n),
    .scan_en       (scan_en),
    .iss_valid     (iss_valid),
    .iss_first     (iss_first),
    .iss_last      (iss_last),
    .iss_group     (iss_group),
    .iss_active    (iss_active),
    .iss_neighbour (iss_neighbour),
    .iss_score     (iss_score),
    .iss_strip     (iss_strip),
    .iss_miss      (iss_miss),
    .iss_tag       (iss_tag),
    .iss_weight    (iss_weight),
    .prev_store    (store),
    .prev_max      (prev_max),
    .res_next      (),
    .res_valid     (res_valid),
    .res_first     (),
    .res_last      (),
    .res_strip     (),
    .res_active    (),
    .res_tag       (),
    .res_block     (res_block),
    .res_data      (res_data),
    .l0_start      (l0_start),
    .l0_strip      (l0_strip),
    .l0_miss       (l0_miss)
  );

  // ---------------------------------------------------------------------------
  // Previous-line store
  // ---------------------------------------------------------------------------

  // The store loads at most four words a pixel, so it hangs on a root gate of
  // its own rather than under the unit gate, which stays open for the drain.
  logic store_clk;

  sga_icg u_gate_store (
    .clk     (clk),
    .en      (|prev_word_load),
    .test_en (scan_en),
    .gclk    (store_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_strip
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic word_clk;

      sga_icg u_gate_word (
        .clk     (store_clk),
        .en      (prev_word_load[4*s+w]),
        .test_en (scan_en),
        .gclk    (word_clk)
      );

      logic [127:0] word_q;

      always_ff @(posedge word_clk) begin
        word_q <= prev_word;
      end

      assign store[(s*4 + w)*128 +: 128] = word_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checks start once the reset has been seen at two edges in a row. The
  // state is random before that, and the unit gate opens one edge late.
  // Both flags are two-state, so that every simulator starts them at 0.
  bit reset_low;
  bit reset_seen;

  always_ff @(posedge clk) begin
    reset_low <= ~rst_logic_n;
    if (reset_low && !rst_logic_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_logic_n && l0_start && !l0_miss) begin
      assert (prev_max_done[l0_strip]);
    end
  end

endmodule
