// -----------------------------------------------------------------------------
// sga_reset_sync.sv    Reset synchronizer for assertion and release
// -----------------------------------------------------------------------------

module sga_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_port_n,
  output logic rst_logic_n
);

  // The two stages have no reset of their own, so both edges of rst_in_n
  // are synchronous to clk and the clock must run for a reset to take effect.
  logic stage1_n;
  logic stage2_n;
  logic logic_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  always_ff @(posedge clk) begin
    logic_n <= stage2_n;
  end

  // Scan bypass. The pin passes only through the kept gate, which a
  // constant test_mode of 0 closes, so that outside test mode the pin
  // reaches the first stage alone.
  logic rst_test_n;

  sga_test_and u_bypass (
    .test_mode  (test_mode),
    .rst_in_n   (rst_in_n),
    .rst_test_n (rst_test_n)
  );

  assign rst_port_n  = rst_test_n | (~test_mode & stage2_n);
  assign rst_logic_n = rst_test_n | (~test_mode & logic_n);

endmodule
