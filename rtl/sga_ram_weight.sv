// -----------------------------------------------------------------------------
// sga_ram_weight.sv    256x256 weight RAM wrapper
// -----------------------------------------------------------------------------

module sga_ram_weight (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Shift data must never reach the array
  logic macro_ce;

  assign macro_ce = ce & ~scan_en;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
