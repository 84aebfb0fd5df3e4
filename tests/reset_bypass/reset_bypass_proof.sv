// -----------------------------------------------------------------------------
// reset_bypass_proof.sv    Reset outputs in test mode, formal harness
// -----------------------------------------------------------------------------

module reset_bypass_proof (
  input logic clk,
  input logic rst_in_n,
  input logic test_mode
);

  logic rst_port_n;
  logic rst_logic_n;

  sga_reset_sync u_sync (
    .clk         (clk),
    .rst_in_n    (rst_in_n),
    .test_mode   (test_mode),
    .rst_port_n  (rst_port_n),
    .rst_logic_n (rst_logic_n)
  );

  // In test mode both outputs follow the pin, whatever the stages hold
  always_comb begin
    if (test_mode) begin
      assert (rst_port_n == rst_in_n);
      assert (rst_logic_n == rst_in_n);
    end
  end

endmodule
