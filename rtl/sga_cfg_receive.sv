// -----------------------------------------------------------------------------
// sga_cfg_receive.sv    Core-side configuration receiver
// -----------------------------------------------------------------------------

module sga_cfg_receive (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       request,
  output logic       acknowledge,
  input  logic       sent_enable,
  input  logic [2:0] sent_pairs_m1,
  input  logic [9:0] sent_lines_m1,
  input  logic       snapshot_taken,

  output logic       cfg_valid,
  output logic       cfg_enable,
  output logic [2:0] cfg_pairs_m1,
  output logic [9:0] cfg_lines_m1
);

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic acknowledge_q;
  logic accept;
  logic load;

  sga_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // A request is served only after the first status snapshot since the
  // reset, so that this snapshot shows the core not configured. A send that
  // arrives earlier waits with its request high.
  assign accept = request_sync & snapshot_taken;
  assign load   = accept & ~acknowledge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= accept;
    end
  end

  assign acknowledge = acknowledge_q;

  // ---------------------------------------------------------------------------
  // Pending configuration
  // ---------------------------------------------------------------------------

  // The sent words cross here, qualified by the synchronized request
  logic config_clk;
  logic config_enable;

  assign config_enable = load | ~rst_n;

  sga_icg u_config_gate (
    .clk     (clk),
    .en      (config_enable),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_valid    <= 1'b0;
      cfg_enable   <= 1'b1;
      cfg_pairs_m1 <= 3'd7;
      cfg_lines_m1 <= 10'd719;
    end else begin
      cfg_valid    <= 1'b1;
      cfg_enable   <= sent_enable;
      cfg_pairs_m1 <= sent_pairs_m1;
      cfg_lines_m1 <= sent_lines_m1;
    end
  end

endmodule
