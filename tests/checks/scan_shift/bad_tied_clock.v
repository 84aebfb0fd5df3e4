// -----------------------------------------------------------------------------
// bad_tied_clock.v    A scan flop with a tied clock beside a spare
// -----------------------------------------------------------------------------

module tiny_scan (clk, hclk, rst_n, hresetn, en, scan_en, test_mode, d, q, scan_in, scan_out);
  input clk;
  input hclk;
  input rst_n;
  input hresetn;
  input en;
  input scan_en;
  input test_mode;
  input [8:0] d;
  output [8:0] q;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire gclk;
  wire scan_en_buffered;
  wire si_0, si_1, si_2;
  wire link_inverted;
  wire [8:0] qn;

  BUFx4_ASAP7_75t_L scan_en_buffer (.A(scan_en), .Y(scan_en_buffered));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(en), .SE(scan_en_buffered), .GCLK(gclk));

  // Chain 0: core clock, behind the gate, one inverter in the path
  BUFx2_ASAP7_75t_L scan_in_0_buffer (.A(scan_in[0]), .Y(si_0));
  SDFHx1_ASAP7_75t_L f0 (.CLK(gclk), .D(d[0]), .SE(scan_en_buffered), .SI(si_0), .QN(qn[0]));
  SDFHx1_ASAP7_75t_L f1 (.CLK(gclk), .D(d[1]), .SE(scan_en_buffered), .SI(qn[0]), .QN(qn[1]));
  INVx1_ASAP7_75t_L link_inverter (.A(qn[1]), .Y(link_inverted));
  SDFHx2_ASAP7_75t_SL f2 (.CLK(gclk), .D(d[2]), .SE(scan_en_buffered), .SI(link_inverted), .QN(qn[2]));
  SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(d[3]), .SE(scan_en_buffered), .SI(qn[2]), .QN(qn[3]));
  BUFx2_ASAP7_75t_L scan_out_0_buffer (.A(qn[3]), .Y(scan_out[0]));

  // Chain 1: core clock
  BUFx2_ASAP7_75t_L scan_in_1_buffer (.A(scan_in[1]), .Y(si_1));
  SDFHx1_ASAP7_75t_L f4 (.CLK(clk), .D(d[4]), .SE(scan_en), .SI(si_1), .QN(qn[4]));
  SDFHx1_ASAP7_75t_L f5 (.CLK(clk), .D(d[5]), .SE(scan_en), .SI(qn[4]), .QN(qn[5]));
  SDFHx1_ASAP7_75t_L f6 (.CLK(gclk), .D(d[6]), .SE(scan_en), .SI(qn[5]), .QN(qn[6]));
  BUFx2_ASAP7_75t_L scan_out_1_buffer (.A(qn[6]), .Y(scan_out[1]));

  // Chain 2: fabric clock
  BUFx2_ASAP7_75t_L scan_in_2_buffer (.A(scan_in[2]), .Y(si_2));
  SDFHx1_ASAP7_75t_L f7 (.CLK(hclk), .D(d[7]), .SE(scan_en), .SI(si_2), .QN(qn[7]));
  SDFHx1_ASAP7_75t_L f8 (.CLK(hclk), .D(d[8]), .SE(scan_en), .SI(qn[7]), .QN(qn[8]));
  BUFx2_ASAP7_75t_L scan_out_2_buffer (.A(qn[8]), .Y(scan_out[2]));

  // Spare group: every input of its flop is held by the group's own tie
  wire spare_g000_low;
  TIELOx1_ASAP7_75t_L spare_g000_tie (.L(spare_g000_low));
  SDFHx1_ASAP7_75t_L spare_g000_sdfh_1 (.CLK(spare_g000_low), .D(spare_g000_low), .SE(spare_g000_low),
                                        .SI(spare_g000_low), .QN());

  // Scan flop with a tied clock that is no spare, and on no chain
  wire tied_low;
  TIELOx1_ASAP7_75t_L u_tie (.L(tied_low));
  SDFHx1_ASAP7_75t_L f9 (.CLK(tied_low), .D(d[0]), .SE(scan_en), .SI(tied_low), .QN());

  assign q = qn;
endmodule
