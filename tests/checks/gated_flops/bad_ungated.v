// -----------------------------------------------------------------------------
// bad_ungated.v    Seven of ten flops gated, one gate tied open
// -----------------------------------------------------------------------------

module tiny (clk, en, scan_en, d, q);
  input clk;
  input en;
  input scan_en;
  input [9:0] d;
  output [9:0] q;
  wire gclk;
  wire open_gclk;
  wire high;
  wire [9:0] qn;

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));

  // Enable tied high: this gate passes every edge
  TIEHIx1_ASAP7_75t_L u_tie (.H(high));
  ICGx1_ASAP7_75t_L u_open_gate (.CLK(clk), .ENA(high), .SE(scan_en), .GCLK(open_gclk));

  DFFHQNx1_ASAP7_75t_L \flop[0] (.CLK(gclk), .D(d[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_L \flop[1] (.CLK(gclk), .D(d[1]), .QN(qn[1]));
  DFFHQNx1_ASAP7_75t_L \flop[2] (.CLK(gclk), .D(d[2]), .QN(qn[2]));
  DFFHQNx1_ASAP7_75t_L \flop[3] (.CLK(gclk), .D(d[3]), .QN(qn[3]));
  DFFHQNx1_ASAP7_75t_L \flop[4] (.CLK(gclk), .D(d[4]), .QN(qn[4]));
  DFFHQNx1_ASAP7_75t_L \flop[5] (.CLK(gclk), .D(d[5]), .QN(qn[5]));
  DFFHQNx1_ASAP7_75t_L \flop[6] (.CLK(gclk), .D(d[6]), .QN(qn[6]));
  DFFHQNx1_ASAP7_75t_L \flop[7] (.CLK(open_gclk), .D(d[7]), .QN(qn[7]));
  DFFHQNx1_ASAP7_75t_L \flop[8] (.CLK(open_gclk), .D(d[8]), .QN(qn[8]));

  // Ungated
  DFFHQNx1_ASAP7_75t_L \flop[9] (.CLK(clk), .D(d[9]), .QN(qn[9]));

  assign q = qn;
endmodule
