// -----------------------------------------------------------------------------
// links_run_near.sv    Run near flag loaded every cycle, compared where read
// -----------------------------------------------------------------------------

module links_run_near (
  input logic       unit_clk,
  input logic       go_ready,
  input logic       run_near,
  input logic [1:0] entry_near,
  input logic [1:0] next_ptr
);

  // Copy of run_near as the changed design loads it
  logic loaded_every_cycle;

  always_ff @(posedge unit_clk)
    loaded_every_cycle <= entry_near[next_ptr[0]];

  // run_near is read only through go, pair_wait and the credit taken at go,
  // all of which are gated by go_ready
  always_comb
    if (go_ready)
      assert (loaded_every_cycle == run_near);

endmodule

bind sga_seq links_run_near u_links_probe (.*);
