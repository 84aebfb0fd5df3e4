// -----------------------------------------------------------------------------
// links_cfg_pair.sv    Configuration link pairs under the specified clocks
// -----------------------------------------------------------------------------

module links_cfg_pair (
  input logic       pick_core,
  input logic       rst_core_n,
  input logic       rst_fabric_n,
  input logic       control_enable,
  input logic [2:0] pairs_m1,
  input logic [9:0] lines_m1,
  input logic       queue,
  input logic       snapshot_taken
);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Each step moves one clock. At 1.176 ns and 2.5 ns every hclk period holds
  // two or three rising clk edges, whatever the phase, so the steps are held
  // to that rule and cover every phase of the two clocks.
  logic       clk;
  logic       hclk;
  logic [1:0] core_edges;
  logic       fabric_started;
  logic       core_full;
  logic       core_short;
  logic       move_core;

  assign core_full  = !clk && (core_edges == 2'd3);
  assign core_short = !hclk && (core_edges < 2'd2) && fabric_started;
  assign move_core  = core_full ? 1'b0 : (core_short ? 1'b1 : pick_core);

  always @($global_clock) begin
    if (move_core) begin
      clk <= !clk;
      if (!clk)
        core_edges <= core_edges + 2'd1;
    end else begin
      hclk <= !hclk;
      if (!hclk) begin
        core_edges     <= 2'd0;
        fabric_started <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Reference and changed pairs
  // ===========================================================================

  logic       gold_request;
  logic       gold_acknowledge;
  logic       gold_busy;
  logic       gold_valid;
  logic       gold_enable;
  logic [2:0] gold_pairs;
  logic [9:0] gold_lines;
  logic       gold_sent_enable;
  logic [2:0] gold_sent_pairs;
  logic [9:0] gold_sent_lines;

  logic       gate_request;
  logic       gate_acknowledge;
  logic       gate_busy;
  logic       gate_valid;
  logic       gate_enable;
  logic [2:0] gate_pairs;
  logic [9:0] gate_lines;
  logic       gate_sent_enable;
  logic [2:0] gate_sent_pairs;
  logic [9:0] gate_sent_lines;

  sga_cfg_send u_gold_send (
    .hclk            (hclk),
    .rst_n           (rst_fabric_n),
    .scan_en         (1'b0),
    .control_enable  (control_enable),
    .pairs_m1        (pairs_m1),
    .lines_m1        (lines_m1),
    .queue           (queue),
    .request         (gold_request),
    .acknowledge     (gold_acknowledge),
    .core_configured (gold_valid),
    .sent_enable     (gold_sent_enable),
    .sent_pairs_m1   (gold_sent_pairs),
    .sent_lines_m1   (gold_sent_lines),
    .busy            (gold_busy)
  );

  sga_cfg_receive u_gold_receive (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (1'b0),
    .request        (gold_request),
    .acknowledge    (gold_acknowledge),
    .sent_enable    (gold_sent_enable),
    .sent_pairs_m1  (gold_sent_pairs),
    .sent_lines_m1  (gold_sent_lines),
    .snapshot_taken (snapshot_taken),
    .cfg_valid      (gold_valid),
    .cfg_enable     (gold_enable),
    .cfg_pairs_m1   (gold_pairs),
    .cfg_lines_m1   (gold_lines)
  );

  sga_cfg_send u_gate_send (
    .hclk            (hclk),
    .rst_n           (rst_fabric_n),
    .scan_en         (1'b0),
    .control_enable  (control_enable),
    .pairs_m1        (pairs_m1),
    .lines_m1        (lines_m1),
    .queue           (queue),
    .request         (gate_request),
    .acknowledge     (gate_acknowledge),
    .core_configured (gate_valid),
    .sent_enable     (gate_sent_enable),
    .sent_pairs_m1   (gate_sent_pairs),
    .sent_lines_m1   (gate_sent_lines),
    .busy            (gate_busy)
  );

  sga_cfg_receive_changed u_gate_receive (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (1'b0),
    .request        (gate_request),
    .acknowledge    (gate_acknowledge),
    .sent_enable    (gate_sent_enable),
    .sent_pairs_m1  (gate_sent_pairs),
    .sent_lines_m1  (gate_sent_lines),
    .snapshot_taken (snapshot_taken),
    .cfg_valid      (gate_valid),
    .cfg_enable     (gate_enable),
    .cfg_pairs_m1   (gate_pairs),
    .cfg_lines_m1   (gate_lines)
  );

  always @*
    assert ({gold_request, gold_acknowledge, gold_busy, gold_valid, gold_enable, gold_pairs,
             gold_lines, gold_sent_enable, gold_sent_pairs, gold_sent_lines}
            == {gate_request, gate_acknowledge, gate_busy, gate_valid, gate_enable, gate_pairs,
                gate_lines, gate_sent_enable, gate_sent_pairs, gate_sent_lines});

endmodule
