// -----------------------------------------------------------------------------
// sga_lane.sv    One disparity lane of a direction engine
// -----------------------------------------------------------------------------

module sga_lane
  import sga_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load_en,
  input  logic        weight_en,
  input  logic        l1_en,
  input  logic        l2_en,
  input  logic        l3_en,
  input  logic [7:0]  score,
  input  logic [7:0]  prev_below,
  input  logic [7:0]  prev_same,
  input  logic [7:0]  prev_above,
  input  logic [31:0] weight,
  input  logic [SUM_WIDTH-1:0] max_sum,
  input  logic [SUM_WIDTH-1:0] max_carry,
  output logic [7:0]  result
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic l0_clk;
  logic weight_clk;
  logic l1_clk;
  logic l2_clk;
  logic l3_clk;

  sga_icg u_gate_l0 (
    .clk     (clk),
    .en      (load_en),
    .test_en (scan_en),
    .gclk    (l0_clk)
  );

  sga_icg u_gate_weight (
    .clk     (clk),
    .en      (weight_en),
    .test_en (scan_en),
    .gclk    (weight_clk)
  );

  sga_icg u_gate_l1 (
    .clk     (clk),
    .en      (l1_en),
    .test_en (scan_en),
    .gclk    (l1_clk)
  );

  sga_icg u_gate_l2 (
    .clk     (clk),
    .en      (l2_en),
    .test_en (scan_en),
    .gclk    (l2_clk)
  );

  sga_icg u_gate_l3 (
    .clk     (clk),
    .en      (l3_en),
    .test_en (scan_en),
    .gclk    (l3_clk)
  );

  // ---------------------------------------------------------------------------
  // L0 operands
  // ---------------------------------------------------------------------------

  logic [7:0]  op_score;
  logic [7:0]  op_below;
  logic [7:0]  op_same;
  logic [7:0]  op_above;
  logic [31:0] op_weight;

  always_ff @(posedge l0_clk) begin
    op_score <= score;
    op_below <= prev_below;
    op_same  <= prev_same;
    op_above <= prev_above;
  end

  always_ff @(posedge weight_clk) begin
    op_weight <= weight;
  end

  // ---------------------------------------------------------------------------
  // L1 truncated products in carry-save form
  // ---------------------------------------------------------------------------

  localparam int ADDENDS = 4 * PRODUCT_ROWS;

  logic [ADDENDS*SUM_WIDTH-1:0] rows;
  logic [SUM_WIDTH-1:0]         csa_sum;
  logic [SUM_WIDTH-1:0]         csa_carry;

  assign rows = {product_rows(op_above, op_weight[31:24]),
                 product_rows(op_same,  op_weight[23:16]),
                 product_rows(op_below, op_weight[15:8]),
                 product_rows(op_score, op_weight[7:0])};

  sga_csa_tree #(
    .COUNT (ADDENDS),
    .WIDTH (SUM_WIDTH)
  ) u_tree (
    .addends (rows),
    .sum     (csa_sum),
    .carry   (csa_carry)
  );

  logic [SUM_WIDTH-1:0] l1_sum;
  logic [SUM_WIDTH-1:0] l1_carry;

  always_ff @(posedge l1_clk) begin
    l1_sum   <= csa_sum;
    l1_carry <= csa_carry;
  end

  // ---------------------------------------------------------------------------
  // L2 sum with the shared maximum term
  // ---------------------------------------------------------------------------

  logic [SUM_WIDTH-1:0] l2_total;

  always_ff @(posedge l2_clk) begin
    l2_total <= l1_sum + l1_carry + max_sum + max_carry;
  end

  // ---------------------------------------------------------------------------
  // L3 round and saturate
  // ---------------------------------------------------------------------------

  // The rounding constant is already in the maximum term
  always_ff @(posedge l3_clk) begin
    result <= (|l2_total[SUM_WIDTH-1:12]) ? 8'hff : l2_total[11:4];
  end

endmodule
