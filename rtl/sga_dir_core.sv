// -----------------------------------------------------------------------------
// sga_dir_core.sv    Lanes, operand select and tags of one direction
// -----------------------------------------------------------------------------

module sga_dir_core
  import sga_pkg::*;
#(
  parameter  int LANES    = 6,
  parameter  int MISS_BIT = 0,
  localparam int GROUPS   = (64 + LANES - 1) / LANES
) (
  input  logic                clk,
  input  logic                rst_logic_n,
  input  logic                scan_en,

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

  input  logic [1023:0]       prev_store,
  input  logic [15:0]         prev_max,

  output logic                res_next,
  output logic                res_valid,
  output logic                res_first,
  output logic                res_last,
  output logic                res_strip,
  output logic [LANES-1:0]    res_active,
  output logic [5:0]          res_tag,
  output logic [2*GROUPS-1:0] res_block,
  output logic [8*LANES-1:0]  res_data,

  output logic                l0_start,
  output logic                l0_strip,
  output logic                l0_miss
);

  localparam int NEIGHBOURS = LANES + 2;

  // ---------------------------------------------------------------------------
  // Broadcast register
  // ---------------------------------------------------------------------------

  logic                b_valid;
  logic [LANES-1:0]    b_load;
  logic                b_weight_load;
  logic                b_first;
  logic                b_last;
  logic                b_strip;
  logic                b_miss;
  logic [GROUPS-1:0]   b_group;
  logic [2*GROUPS-1:0] b_select;
  logic [LANES-1:0]    b_active;
  logic [LANES+1:0]    b_mask;
  logic [8*LANES-1:0]  b_score;
  logic [5:0]          b_tag;
  logic [39:0]         b_weight;

  logic b_clk;
  logic b_weight_clk;
  logic control_clk;
  logic l0_valid;
  logic l1_valid;
  logic l2_valid;

  sga_icg u_gate_broadcast (
    .clk     (clk),
    .en      (iss_valid),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  sga_icg u_gate_weight (
    .clk     (clk),
    .en      (iss_valid & iss_first),
    .test_en (scan_en),
    .gclk    (b_weight_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_logic_n) begin
      b_valid       <= 1'b0;
      b_load        <= '0;
      b_weight_load <= 1'b0;
    end else begin
      b_valid       <= iss_valid;
      b_load        <= iss_valid ? iss_active : '0;
      b_weight_load <= iss_valid & iss_first;
    end
  end

  always_ff @(posedge b_clk) begin
    b_first  <= iss_first;
    b_last   <= iss_last;
    b_strip  <= iss_strip;
    b_miss   <= iss_miss[MISS_BIT];
    b_group  <= iss_group;
    b_select <= iss_strip ? {iss_group, GROUPS'(0)} : {GROUPS'(0), iss_group};
    b_active <= iss_active;
    b_mask   <= iss_miss[MISS_BIT] ? '0 : iss_neighbour;
    b_score  <= iss_score;
    b_tag    <= iss_tag;
  end

  always_ff @(posedge b_weight_clk) begin
    b_weight <= iss_weight;
  end

  // ---------------------------------------------------------------------------
  // Previous-pixel operands
  // ---------------------------------------------------------------------------

  // Place u of group g holds disparity g*LANES-1+u of the previous pixel.
  // Places outside 0..63, missing pixels and disparities past D read 0.
  logic [8*NEIGHBOURS-1:0] neighbour;

  always_comb begin
    neighbour = '0;
    for (int u = 0; u < NEIGHBOURS; u++) begin
      for (int s = 0; s < 2; s++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if ((g*LANES - 1 + u >= 0) && (g*LANES - 1 + u < 64)) begin
            neighbour[8*u +: 8] = neighbour[8*u +: 8]
                                | ({8{b_select[s*GROUPS+g]}} & prev_store[(s*64 + g*LANES - 1 + u)*8 +: 8]);
          end
        end
      end
      neighbour[8*u +: 8] = neighbour[8*u +: 8] & {8{b_mask[u]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Tag pipeline
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]    l0_load;
  logic                l0_max_load;
  logic                l0_first;
  logic                l0_last;
  logic [GROUPS-1:0]   l0_group;
  logic [LANES-1:0]    l0_active;
  logic [5:0]          l0_tag;

  logic [LANES-1:0]    l1_load;
  logic                l1_first;
  logic                l1_last;
  logic                l1_strip;
  logic [GROUPS-1:0]   l1_group;
  logic [LANES-1:0]    l1_active;
  logic [5:0]          l1_tag;

  logic [LANES-1:0]    l2_load;
  logic                l2_first;
  logic                l2_last;
  logic                l2_strip;
  logic [GROUPS-1:0]   l2_group;
  logic [LANES-1:0]    l2_active;
  logic [5:0]          l2_tag;

  logic l0_tag_clk;
  logic l1_tag_clk;
  logic l2_tag_clk;
  logic l3_tag_clk;

  sga_icg u_gate_tag_l0 (
    .clk     (clk),
    .en      (b_valid),
    .test_en (scan_en),
    .gclk    (l0_tag_clk)
  );

  sga_icg u_gate_tag_l1 (
    .clk     (clk),
    .en      (l0_valid),
    .test_en (scan_en),
    .gclk    (l1_tag_clk)
  );

  sga_icg u_gate_tag_l2 (
    .clk     (clk),
    .en      (l1_valid),
    .test_en (scan_en),
    .gclk    (l2_tag_clk)
  );

  sga_icg u_gate_tag_l3 (
    .clk     (clk),
    .en      (l2_valid),
    .test_en (scan_en),
    .gclk    (l3_tag_clk)
  );

  // The valid and load flops change only while a group is in flight. Behind
  // a gate of their own they need no delay stages in the unit's tree to meet
  // the fine gates' latency.
  sga_icg u_gate_control (
    .clk     (clk),
    .en      (~rst_logic_n | iss_valid | b_valid | l0_valid | l1_valid | l2_valid | res_valid),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_logic_n) begin
      l0_valid    <= 1'b0;
      l0_load     <= '0;
      l0_max_load <= 1'b0;
      l1_valid    <= 1'b0;
      l1_load     <= '0;
      l2_valid    <= 1'b0;
      l2_load     <= '0;
      res_valid   <= 1'b0;
      res_block   <= '0;
    end else begin
      l0_valid    <= b_valid;
      l0_load     <= b_load;
      l0_max_load <= b_valid & b_first;
      l1_valid    <= l0_valid;
      l1_load     <= l0_load;
      l2_valid    <= l1_valid;
      l2_load     <= l1_load;
      res_valid   <= l2_valid;
      res_block   <= l2_valid ? (l2_strip ? {l2_group, GROUPS'(0)} : {GROUPS'(0), l2_group}) : '0;
    end
  end

  always_ff @(posedge l0_tag_clk) begin
    l0_first  <= b_first;
    l0_last   <= b_last;
    l0_strip  <= b_strip;
    l0_miss   <= b_miss;
    l0_group  <= b_group;
    l0_active <= b_active;
    l0_tag    <= b_tag;
  end

  always_ff @(posedge l1_tag_clk) begin
    l1_first  <= l0_first;
    l1_last   <= l0_last;
    l1_strip  <= l0_strip;
    l1_group  <= l0_group;
    l1_active <= l0_active;
    l1_tag    <= l0_tag;
  end

  always_ff @(posedge l2_tag_clk) begin
    l2_first  <= l1_first;
    l2_last   <= l1_last;
    l2_strip  <= l1_strip;
    l2_group  <= l1_group;
    l2_active <= l1_active;
    l2_tag    <= l1_tag;
  end

  always_ff @(posedge l3_tag_clk) begin
    res_first  <= l2_first;
    res_last   <= l2_last;
    res_strip  <= l2_strip;
    res_active <= l2_active;
    res_tag    <= l2_tag;
  end

  assign l0_start = l0_valid & l0_first;
  assign res_next = l2_valid;

  // ---------------------------------------------------------------------------
  // Shared maximum term
  // ---------------------------------------------------------------------------

  // Formed once per pixel while its first group is in L0, and added on the
  // L1 to L2 step of every group of the pixel. It carries the rounding 8 and
  // stays in carry-save form, because the maximum of an upward direction
  // settles only one cycle before this product is taken.
  logic [7:0]                            max_value;
  logic [(PRODUCT_ROWS+1)*SUM_WIDTH-1:0] max_rows;
  logic [SUM_WIDTH-1:0]                  tree_sum;
  logic [SUM_WIDTH-1:0]                  tree_carry;
  logic [SUM_WIDTH-1:0]                  max_sum;
  logic [SUM_WIDTH-1:0]                  max_carry;
  logic                                  max_clk;

  assign max_value = l0_strip ? prev_max[15:8] : prev_max[7:0];
  assign max_rows  = {SUM_WIDTH'(8), product_rows(max_value, b_weight[39:32])};

  sga_csa_tree #(
    .COUNT (PRODUCT_ROWS + 1),
    .WIDTH (SUM_WIDTH)
  ) u_max_tree (
    .addends (max_rows),
    .sum     (tree_sum),
    .carry   (tree_carry)
  );

  sga_icg u_gate_max (
    .clk     (clk),
    .en      (l0_max_load),
    .test_en (scan_en),
    .gclk    (max_clk)
  );

  always_ff @(posedge max_clk) begin
    max_sum   <= l0_miss ? SUM_WIDTH'(8) : tree_sum;
    max_carry <= l0_miss ? '0 : tree_carry;
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    sga_lane u_lane (
      .clk        (clk),
      .scan_en    (scan_en),
      .load_en    (b_load[k]),
      .weight_en  (b_weight_load),
      .l1_en      (l0_load[k]),
      .l2_en      (l1_load[k]),
      .l3_en      (l2_load[k]),
      .score      (b_score[8*k +: 8]),
      .prev_below (neighbour[8*k +: 8]),
      .prev_same  (neighbour[8*(k+1) +: 8]),
      .prev_above (neighbour[8*(k+2) +: 8]),
      .weight     (b_weight[31:0]),
      .max_sum    (max_sum),
      .max_carry  (max_carry),
      .result     (res_data[8*k +: 8])
    );
  end

endmodule
