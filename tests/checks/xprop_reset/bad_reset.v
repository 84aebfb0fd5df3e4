// -----------------------------------------------------------------------------
// bad_reset.v    irq comes from a flop that no reset reaches
// -----------------------------------------------------------------------------

module tiny_reset (clk, rst_n, hclk, hresetn, cost_valid, weight_valid, hsel, hready, hwdata,
    cost_ready, weight_ready, disp_valid, disp_first, hreadyout, hresp, irq);
  input clk;
  input rst_n;
  input hclk;
  input hresetn;
  input cost_valid;
  input weight_valid;
  input hsel;
  input hready;
  input [31:0] hwdata;
  output cost_ready;
  output weight_ready;
  output disp_valid;
  output disp_first;
  output hreadyout;
  output hresp;
  output irq;
  wire core_stage1_n, core_sync_n, fab_stage1_n, fab_sync_n;

  // Reset synchronizers
  DFFHQNx1_ASAP7_75t_L core_stage1 (.CLK(clk), .D(rst_n), .QN(core_stage1_n));
  DFFHQNx1_ASAP7_75t_L core_stage2 (.CLK(clk), .D(core_stage1_n), .QN(core_sync_n));
  DFFHQNx1_ASAP7_75t_L fab_stage1 (.CLK(hclk), .D(hresetn), .QN(fab_stage1_n));
  DFFHQNx1_ASAP7_75t_L fab_stage2 (.CLK(hclk), .D(fab_stage1_n), .QN(fab_sync_n));

  // Output flops, cleared by the synchronized reset
  wire cost_ready_d, cost_ready_qn;
  AND2x2_ASAP7_75t_L cost_ready_clear (.A(core_sync_n), .B(cost_valid), .Y(cost_ready_d));
  DFFHQNx1_ASAP7_75t_L cost_ready_q (.CLK(clk), .D(cost_ready_d), .QN(cost_ready_qn));
  INVx1_ASAP7_75t_L cost_ready_out (.A(cost_ready_qn), .Y(cost_ready));
  wire weight_ready_d, weight_ready_qn;
  AND2x2_ASAP7_75t_L weight_ready_clear (.A(core_sync_n), .B(weight_valid), .Y(weight_ready_d));
  DFFHQNx1_ASAP7_75t_L weight_ready_q (.CLK(clk), .D(weight_ready_d), .QN(weight_ready_qn));
  INVx1_ASAP7_75t_L weight_ready_out (.A(weight_ready_qn), .Y(weight_ready));
  wire disp_valid_d, disp_valid_qn;
  AND2x2_ASAP7_75t_L disp_valid_clear (.A(core_sync_n), .B(cost_valid), .Y(disp_valid_d));
  DFFHQNx1_ASAP7_75t_L disp_valid_q (.CLK(clk), .D(disp_valid_d), .QN(disp_valid_qn));
  INVx1_ASAP7_75t_L disp_valid_out (.A(disp_valid_qn), .Y(disp_valid));
  wire disp_first_d, disp_first_qn;
  AND2x2_ASAP7_75t_L disp_first_clear (.A(core_sync_n), .B(weight_valid), .Y(disp_first_d));
  DFFHQNx1_ASAP7_75t_L disp_first_q (.CLK(clk), .D(disp_first_d), .QN(disp_first_qn));
  INVx1_ASAP7_75t_L disp_first_out (.A(disp_first_qn), .Y(disp_first));
  wire hreadyout_d, hreadyout_qn;
  AND2x2_ASAP7_75t_L hreadyout_clear (.A(fab_sync_n), .B(hready), .Y(hreadyout_d));
  DFFHQNx1_ASAP7_75t_L hreadyout_q (.CLK(hclk), .D(hreadyout_d), .QN(hreadyout_qn));
  INVx1_ASAP7_75t_L hreadyout_out (.A(hreadyout_qn), .Y(hreadyout));
  wire hresp_d, hresp_qn;
  AND2x2_ASAP7_75t_L hresp_clear (.A(fab_sync_n), .B(hsel), .Y(hresp_d));
  DFFHQNx1_ASAP7_75t_L hresp_q (.CLK(hclk), .D(hresp_d), .QN(hresp_qn));
  INVx1_ASAP7_75t_L hresp_out (.A(hresp_qn), .Y(hresp));
  wire irq_d, irq_qn;
  // No reset: the flop only holds its own value
  INVx1_ASAP7_75t_L irq_hold (.A(irq_qn), .Y(irq_d));
  DFFHQNx1_ASAP7_75t_L irq_q (.CLK(hclk), .D(irq_d), .QN(irq_qn));
  INVx1_ASAP7_75t_L irq_out (.A(irq_qn), .Y(irq));
endmodule
