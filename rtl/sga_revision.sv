// -----------------------------------------------------------------------------
// sga_revision.sv    Metal-programmable revision field of the ID register
// -----------------------------------------------------------------------------

module sga_revision #(
  parameter logic [7:0] REVISION = 8'h41
) (
  output logic [7:0] revision
);

  // Every bit has a tie-high and a tie-low cell, both kept through synthesis
  // and layout, and takes its value from one of them. A new revision moves a
  // bit's wire to the other cell, so it needs new metal and vias only.
  logic [7:0] high;
  logic [7:0] low;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* dont_touch = "true" *)
    TIEHIx1_ASAP7_75t_L u_high (
      .H (high[bit_index])
    );

    (* dont_touch = "true" *)
    TIELOx1_ASAP7_75t_L u_low (
      .L (low[bit_index])
    );

    assign revision[bit_index] = REVISION[bit_index] ? high[bit_index] : low[bit_index];
  end

endmodule
