// -----------------------------------------------------------------------------
// good_spare.v    Nine of ten flops gated, and one spare flop
// -----------------------------------------------------------------------------

module gate_wrapper (clk, en, test_en, gclk);
  input clk;
  input en;
  input test_en;
  output gclk;
  ICGx1_ASAP7_75t_L u_cell (.CLK(clk), .ENA(en), .SE(test_en), .GCLK(gclk));
endmodule

module tiny (clk, en, scan_en, d, q);
  input clk;
  input en;
  input scan_en;
  input [9:0] d;
  output [9:0] q;
  wire gclk;
  wire gclk_buffered;
  wire clk_alias;
  wire [9:0] qn;

  assign clk_alias = clk;

  gate_wrapper u_gate (.clk(clk_alias), .en(en), .test_en(scan_en), .gclk(gclk));
  BUFx2_ASAP7_75t_L clock_buffer (.A(gclk), .Y(gclk_buffered));

  DFFHQNx1_ASAP7_75t_L \flop[0]  (.CLK(gclk_buffered), .D(d[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_L \flop[1]  (.CLK(gclk_buffered), .D(d[1]), .QN(qn[1]));
  DFFHQNx1_ASAP7_75t_L \flop[2]  (.CLK(gclk_buffered), .D(d[2]), .QN(qn[2]));
  DFFHQNx1_ASAP7_75t_L \flop[3]  (.CLK(gclk_buffered), .D(d[3]), .QN(qn[3]));
  SDFHx1_ASAP7_75t_L   \flop[4]  (.CLK(gclk), .D(d[4]), .SE(scan_en), .SI(qn[3]), .QN(qn[4]));
  SDFHx1_ASAP7_75t_L   \flop[5]  (.CLK(gclk), .D(d[5]), .SE(scan_en), .SI(qn[4]), .QN(qn[5]));
  DFFHQNx1_ASAP7_75t_L \flop[6]  (.CLK(gclk), .D(d[6]), .QN(qn[6]));
  DFFHQNx1_ASAP7_75t_L \flop[7]  (.CLK(gclk), .D(d[7]), .QN(qn[7]));
  DHLx1_ASAP7_75t_L    \latch[8] (.CLK(gclk), .D(d[8]), .Q(qn[8]));

  // Synchronizer stage, clocked free
  DFFHQNx1_ASAP7_75t_L \sync[9]  (.CLK(clk), .D(d[9]), .QN(qn[9]));

  // Spare group: its flop's clock and inputs are held by the group's own tie
  wire spare_g000_low;
  TIELOx1_ASAP7_75t_L spare_g000_tie (.L(spare_g000_low));
  SDFHx1_ASAP7_75t_L  spare_g000_sdfh_1 (.CLK(spare_g000_low), .D(spare_g000_low), .SE(spare_g000_low),
                                         .SI(spare_g000_low), .QN());

  assign q = qn;
endmodule
