// -----------------------------------------------------------------------------
// sga_dir_left.sv    Left direction engine with its own pixel store
// -----------------------------------------------------------------------------

module sga_dir_left
  import sga_pkg::*;
#(
  parameter  int LANES  = 6,
  localparam int GROUPS = (64 + LANES - 1) / LANES
) (
  input  logic               clk,
  input  logic               rst_logic_n,
  input  logic               scan_en,
  input  logic               unit_en,

  input  logic               iss_valid,
  input  logic               iss_first,
  input  logic               iss_last,
  input  logic [GROUPS-1:0]  iss_group,
  input  logic [LANES-1:0]   iss_active,
  input  logic [LANES+1:0]   iss_neighbour,
  input  logic [8*LANES-1:0] iss_score,
  input  logic               iss_strip,
  input  logic [3:0]         iss_miss,
  input  logic [5:0]         iss_tag,
  input  logic [39:0]        iss_weight,

  output logic               res_next,
  output logic               res_valid,
  output logic               res_first,
  output logic               res_last,
  output logic [LANES-1:0]   res_active,
  output logic [5:0]         res_tag,
  output logic [8*LANES-1:0] res_data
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

  logic [1023:0]       store;
  logic [15:0]         max_strip;
  logic                res_strip;
  logic [2*GROUPS-1:0] res_block;
  logic                l0_start;
  logic                l0_strip;
  logic                l0_miss;

  sga_dir_core #(
    .LANES    (LANES),
    .MISS_BIT (0)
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
    .prev_max      (max_strip),
    .res_next      (res_next),
    .res_valid     (res_valid),
    .res_first     (res_first),
    .res_last      (res_last),
    .res_strip     (res_strip),
    .res_active    (res_active),
    .res_tag       (res_tag),
    .res_block     (res_block),
    .res_data      (res_data),
    .l0_start      (l0_start),
    .l0_strip      (l0_strip),
    .l0_miss       (l0_miss)
  );

  // ---------------------------------------------------------------------------
  // Store clock
  // ---------------------------------------------------------------------------

  // The pixel store and the maximum take results in 7 of every 13 cycles of
  // a near-field pixel, so they hang on a root gate of their own, which the
  // unit gate's 14-cycle drain would otherwise hold open.
  logic [1:0] gm_load;
  logic       store_clk;

  sga_icg u_gate_store (
    .clk     (clk),
    .en      (~rst_logic_n | res_valid | (|gm_load)),
    .test_en (scan_en),
    .gclk    (store_clk)
  );

  // ---------------------------------------------------------------------------
  // Pixel store
  // ---------------------------------------------------------------------------

  // Byte g*LANES+k of a strip is written by lane k in group g, so every byte
  // has one fixed source and the store needs no input multiplexer.
  for (genvar s = 0; s < 2; s++) begin : g_strip
    for (genvar g = 0; g < GROUPS; g++) begin : g_block
      localparam int FIRST = g * LANES;
      localparam int BYTES = (FIRST + LANES > 64) ? 64 - FIRST : LANES;

      logic block_clk;

      sga_icg u_gate_block (
        .clk     (store_clk),
        .en      (res_block[s*GROUPS+g]),
        .test_en (scan_en),
        .gclk    (block_clk)
      );

      logic [8*BYTES-1:0] block_q;

      always_ff @(posedge block_clk) begin
        block_q <= res_data[8*BYTES-1:0];
      end

      assign store[(s*64 + FIRST)*8 +: 8*BYTES] = block_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel maximum
  // ---------------------------------------------------------------------------

  // The group maximum is split over two cycles: each half of the lanes is
  // reduced before the register, and the two halves meet the running
  // maximum after it. M is final in the same cycle as with one tree.
  localparam int LOW  = (LANES + 1) / 2;
  localparam int HIGH = LANES - LOW;

  logic [7:0] lane_value [LANES];
  logic [7:0] low_max;
  logic [7:0] high_max;
  logic       gm_first;
  logic       gm_last;
  logic       gm_clk;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_value[k] = res_active[k] ? res_data[8*k +: 8] : 8'd0;
    end
  end

  // Balanced trees with the lanes as leaves of a heap, node i taking nodes
  // 2i+1 and 2i+2
  logic [8*(2*LOW-1)-1:0]  low_node;
  logic [8*(2*HIGH-1)-1:0] high_node;

  always_comb begin
    for (int k = 0; k < LOW; k++) begin
      low_node[8*(LOW - 1 + k) +: 8] = lane_value[k];
    end
    for (int i = LOW - 2; i >= 0; i--) begin
      low_node[8*i +: 8] = max8(low_node[8*(2*i + 1) +: 8], low_node[8*(2*i + 2) +: 8]);
    end
    for (int k = 0; k < HIGH; k++) begin
      high_node[8*(HIGH - 1 + k) +: 8] = lane_value[LOW + k];
    end
    for (int i = HIGH - 2; i >= 0; i--) begin
      high_node[8*i +: 8] = max8(high_node[8*(2*i + 1) +: 8], high_node[8*(2*i + 2) +: 8]);
    end
  end

  assign low_max  = low_node[7:0];
  assign high_max = high_node[7:0];

  sga_icg u_gate_group_max (
    .clk     (store_clk),
    .en      (res_valid),
    .test_en (scan_en),
    .gclk    (gm_clk)
  );

  logic [7:0] gm_low;
  logic [7:0] gm_high;

  always_ff @(posedge gm_clk) begin
    gm_low   <= low_max;
    gm_high  <= high_max;
    gm_first <= res_first;
    gm_last  <= res_last;
  end

  always_ff @(posedge store_clk) begin
    if (!rst_logic_n) begin
      gm_load <= '0;
    end else begin
      gm_load <= res_valid ? (res_strip ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  logic [7:0] gm_value;

  assign gm_value = max8(gm_low, gm_high);

  // The running maximum of each strip becomes M of its pixel with the last
  // group and is held until the next pixel of that strip restarts it.
  for (genvar s = 0; s < 2; s++) begin : g_max
    logic max_clk;

    sga_icg u_gate_max (
      .clk     (store_clk),
      .en      (gm_load[s]),
      .test_en (scan_en),
      .gclk    (max_clk)
    );

    logic [7:0] max_q;

    always_ff @(posedge max_clk) begin
      max_q <= max8(gm_first ? 8'd0 : max_q, gm_value);
    end

    assign max_strip[8*s +: 8] = max_q;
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

  // M of a strip is complete before the next pixel of that strip uses it
  logic [1:0] max_done;

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      max_done <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (gm_load[s]) begin
          max_done[s] <= gm_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_logic_n && l0_start && !l0_miss) begin
      assert (max_done[l0_strip]);
    end
  end

endmodule
