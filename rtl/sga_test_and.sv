// -----------------------------------------------------------------------------
// sga_test_and.sv    Test-mode gate of a reset bypass
// -----------------------------------------------------------------------------

module sga_test_and (
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_test_n
);

  // A library cell, kept through synthesis, so that test_mode = 0 holds its
  // output at 0 and the reset pin ends here outside test mode.
  AND2x2_ASAP7_75t_L u_cell (
    .A (test_mode),
    .B (rst_in_n),
    .Y (rst_test_n)
  );

endmodule
