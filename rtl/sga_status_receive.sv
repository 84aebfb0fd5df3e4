// -----------------------------------------------------------------------------
// sga_status_receive.sv    Fabric-side status snapshot receiver
// -----------------------------------------------------------------------------

module sga_status_receive (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  output logic        acknowledge,
  input  logic        held_busy,
  input  logic        held_near,
  input  logic [1:0]  held_frame,
  input  logic        held_configured,
  input  logic [15:0] held_frame_count,
  input  logic [3:0]  held_events,

  output logic        status_busy,
  output logic        status_near,
  output logic [1:0]  status_frame,
  output logic        status_configured,
  output logic [15:0] status_frame_count,
  output logic [3:0]  new_events,
  output logic        events_valid
);

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic request_sync;
  logic acknowledge_q;
  logic load;

  sga_sync u_request_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign load = request_sync & ~acknowledge_q;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
      events_valid  <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
      events_valid  <= load;
    end
  end

  assign acknowledge = acknowledge_q;

  // ---------------------------------------------------------------------------
  // Snapshot capture
  // ---------------------------------------------------------------------------

  // The held data crosses here, qualified by the synchronized request
  logic snapshot_clk;
  logic snapshot_enable;

  assign snapshot_enable = load | ~rst_n;

  sga_icg u_snapshot_gate (
    .clk     (hclk),
    .en      (snapshot_enable),
    .test_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      status_busy        <= 1'b0;
      status_near        <= 1'b0;
      status_frame       <= '0;
      status_configured  <= 1'b0;
      status_frame_count <= '0;
      new_events         <= '0;
    end else begin
      status_busy        <= held_busy;
      status_near        <= held_near;
      status_frame       <= held_frame;
      status_configured  <= held_configured;
      status_frame_count <= held_frame_count;
      new_events         <= held_events;
    end
  end

endmodule
