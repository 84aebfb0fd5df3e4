// -----------------------------------------------------------------------------
// links_weight_reads.sv    No weight RAM word read twice between writes
// -----------------------------------------------------------------------------

// The array is left out, so that its read data is free
module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
endmodule

module links_weight_reads (
  input logic       clk,
  input logic       macro_ce,
  input logic       we,
  input logic [7:0] addr,
  input logic [7:0] pick
);

  // One address, chosen freely at the first edge, stands for every address
  logic [7:0] watched;
  logic       armed;
  logic       read_last;
  logic       hit;

  assign hit = armed & macro_ce & (addr == watched);

  always_ff @(posedge clk) begin
    if (!armed) begin
      watched <= pick;
      armed   <= 1'b1;
    end
    if (hit)
      read_last <= ~we;
  end

  always_comb
    if (hit && !we)
      assert (!read_last);

endmodule

// pick is left open, so that the proof script makes it a free input
bind sga_ram_weight links_weight_reads u_links_probe (.clk, .macro_ce, .we, .addr, .pick());
