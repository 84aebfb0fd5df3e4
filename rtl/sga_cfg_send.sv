// -----------------------------------------------------------------------------
// sga_cfg_send.sv    Fabric-side configuration sender
// -----------------------------------------------------------------------------

module sga_cfg_send (
  input  logic       hclk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       control_enable,
  input  logic [2:0] pairs_m1,
  input  logic [9:0] lines_m1,
  input  logic       queue,

  output logic       request,
  input  logic       acknowledge,
  input  logic       core_configured,
  output logic       sent_enable,
  output logic [2:0] sent_pairs_m1,
  output logic [9:0] sent_lines_m1,

  output logic       busy
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  logic acknowledge_sync;
  logic configured_sync;

  sga_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sga_sync u_configured_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_configured),
    .q     (configured_sync)
  );

  // ---------------------------------------------------------------------------
  // Send queue
  // ---------------------------------------------------------------------------

  // The reset value of one sends the reset configuration once after a fabric
  // reset. A write during a handshake sets it again for one more send.
  logic       pending_q;
  logic       launch_q;
  logic       request_q;
  logic [2:0] guard_q;
  logic       guard_done;
  logic       launch;
  logic       release_request;

  // After the request falls (or after a reset) nothing is loaded for eight
  // cycles, so a request still inside the core's synchronizer, or a late
  // acknowledge, never meets changing data or starts a false completion.
  assign guard_done      = &guard_q;
  assign launch          = ~request_q & ~launch_q & ~acknowledge_sync & guard_done & (pending_q | ~configured_sync);
  assign release_request = request_q & acknowledge_sync;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      pending_q <= 1'b1;
      launch_q  <= 1'b0;
      request_q <= 1'b0;
      guard_q   <= '0;
    end else begin
      pending_q <= queue | (pending_q & ~launch);
      launch_q  <= launch;

      if (launch_q) begin
        request_q <= 1'b1;
      end else if (release_request) begin
        request_q <= 1'b0;
      end

      if (release_request) begin
        guard_q <= '0;
      end else if (~request_q & ~launch_q & ~guard_done) begin
        guard_q <= guard_q + 3'd1;
      end
    end
  end

  assign request = request_q;
  assign busy    = pending_q | ~configured_sync | launch_q | request_q | acknowledge_sync;

  // ---------------------------------------------------------------------------
  // Send buffer
  // ---------------------------------------------------------------------------

  // No reset, so that a fabric reset never changes the data under a request
  // that the core may still be sampling.
  logic buffer_clk;

  sga_icg u_buffer_gate (
    .clk     (hclk),
    .en      (launch),
    .test_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    sent_enable   <= control_enable;
    sent_pairs_m1 <= pairs_m1;
    sent_lines_m1 <= lines_m1;
  end

endmodule
