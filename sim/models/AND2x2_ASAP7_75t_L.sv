// -----------------------------------------------------------------------------
// AND2x2_ASAP7_75t_L.sv    Behavioural model of the two-input AND cell
// -----------------------------------------------------------------------------

module AND2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

endmodule
