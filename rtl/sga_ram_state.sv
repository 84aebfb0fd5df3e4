// -----------------------------------------------------------------------------
// sga_ram_state.sv    256x128 state RAM wrapper
// -----------------------------------------------------------------------------

module sga_ram_state (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Shift data must never reach the array
  logic macro_ce;

  assign macro_ce = ce & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
