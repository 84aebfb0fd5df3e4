// -----------------------------------------------------------------------------
// sga_status_send.sv    Core-side status snapshot sender
// -----------------------------------------------------------------------------

module sga_status_send (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        st_busy,
  input  logic        st_near,
  input  logic [1:0]  st_frame,
  input  logic        configured,
  input  logic        ev_frame_done,
  input  logic        ev_score_framing,
  input  logic        ev_weight_framing,
  input  logic        ev_frame_dropped,

  output logic        request,
  input  logic        acknowledge,
  output logic        held_busy,
  output logic        held_near,
  output logic [1:0]  held_frame,
  output logic        held_configured,
  output logic [15:0] held_frame_count,
  output logic [3:0]  held_events,
  output logic        snapshot_taken
);

  // ---------------------------------------------------------------------------
  // Event inputs
  // ---------------------------------------------------------------------------

  logic [3:0] event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {ev_frame_dropped, ev_weight_framing, ev_score_framing, ev_frame_done};
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  logic       acknowledge_sync;
  logic       request_q;
  logic       load_q;
  logic [3:0] guard_q;
  logic       guard_done;
  logic       load;
  logic       release_request;

  sga_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // After the request falls (or after a reset) the held snapshot stays frozen
  // for sixteen cycles, so a receiver that still sees the old request through
  // its synchronizer, or a late acknowledge, never meets changing data.
  assign guard_done      = &guard_q;
  assign load            = ~request_q & ~load_q & ~acknowledge_sync & guard_done;
  assign release_request = request_q & acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q    <= 1'b0;
      request_q <= 1'b0;
      guard_q   <= '0;
    end else begin
      load_q <= load;

      if (load_q) begin
        request_q <= 1'b1;
      end else if (release_request) begin
        request_q <= 1'b0;
      end

      if (release_request) begin
        guard_q <= '0;
      end else if (~request_q & ~load_q & ~guard_done) begin
        guard_q <= guard_q + 4'd1;
      end
    end
  end

  assign request = request_q;

  // Set by the first snapshot after a reset
  logic taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else if (load) begin
      taken_q <= 1'b1;
    end
  end

  assign snapshot_taken = taken_q;

  // ---------------------------------------------------------------------------
  // Frame counter
  // ---------------------------------------------------------------------------

  logic        count_clk;
  logic        count_enable;
  logic [15:0] frame_count_q;

  assign count_enable = event_q[0] | ~rst_n;

  sga_icg u_count_gate (
    .clk     (clk),
    .en      (count_enable),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      frame_count_q <= '0;
    end else begin
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Event accumulator
  // ---------------------------------------------------------------------------

  // A snapshot takes the events up to the cycle before its load, and the
  // events of the load cycle start the next accumulation.
  logic       accumulate_clk;
  logic       accumulate_enable;
  logic [3:0] accumulated_q;

  assign accumulate_enable = load | (|event_q) | ~rst_n;

  sga_icg u_accumulate_gate (
    .clk     (clk),
    .en      (accumulate_enable),
    .test_en (scan_en),
    .gclk    (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (!rst_n) begin
      accumulated_q <= '0;
    end else if (load) begin
      accumulated_q <= event_q;
    end else begin
      accumulated_q <= accumulated_q | event_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Held snapshot
  // ---------------------------------------------------------------------------

  // No reset, so that a reset never changes the data under a request that
  // the receiver may still be sampling.
  logic held_clk;

  sga_icg u_held_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_busy        <= st_busy;
    held_near        <= st_near;
    held_frame       <= st_frame;
    held_configured  <= configured;
    held_frame_count <= frame_count_q;
    held_events      <= accumulated_q;
  end

endmodule
