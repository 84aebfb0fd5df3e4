// -----------------------------------------------------------------------------
// sga_merge.sv    Direction maximum, beat packing and output link
// -----------------------------------------------------------------------------

module sga_merge
  import sga_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_port_n,
  input  logic                 rst_logic_n,
  input  logic                 scan_en,
  input  logic                 res_next,
  input  logic [3:0]           res_valid,
  input  logic [4*8*LANES-1:0] res_data,
  input  logic [LANES-1:0]     res_active,
  input  logic                 res_first,
  input  logic                 res_last,
  input  logic [5:0]           res_tag,

  output logic                 disp_valid,
  input  logic                 disp_ready,
  output logic                 disp_first,
  output logic [1:0]           disp_frame,
  output logic                 disp_near,
  output logic [63:0]          disp_data,

  output logic                 credit_return,
  output logic                 merge_busy,
  output logic                 ev_frame_done
);

  // Tag fields
  localparam int TAG_OUT   = 0;
  localparam int TAG_FIRST = 1;
  localparam int TAG_LAST  = 2;
  localparam int TAG_FRAME = 3;
  localparam int TAG_NEAR  = 5;

  // Beat fields
  localparam int BEAT_WIDTH = 69;
  localparam int BEAT_FIRST = 64;
  localparam int BEAT_LAST  = 65;
  localparam int BEAT_FRAME = 66;
  localparam int BEAT_NEAR  = 68;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_en;
  logic unit_clk;
  logic fifo_nonempty;
  logic out_valid;
  logic skid_valid;
  logic pack_valid;
  logic mx_valid;

  // The gate opens on res_next, one edge ahead of the first result. Every
  // later step is caused by a term that was already in the enable at the edge
  // before, so the registered enable is never late.
  always_ff @(posedge clk) begin
    unit_en <= ~rst_port_n | ~rst_logic_n | res_next | (|res_valid) | fifo_nonempty | out_valid
             | skid_valid | pack_valid | mx_valid | credit_return;
  end

  // The port-stage flops are reset one edge before the registered enable
  // sees the reset, so the port stage also opens the gate directly.
  sga_icg u_gate_unit (
    .clk     (clk),
    .en      (unit_en | ~rst_port_n),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // The control and output flops change only while a beat is on its way.
  // Behind a gate of their own they need no delay stages in the unit's tree
  // to meet the fine gates' latency.
  logic control_clk;

  sga_icg u_gate_control (
    .clk     (unit_clk),
    .en      (~rst_port_n | ~rst_logic_n | res_valid[0] | mx_valid | pack_valid | fifo_nonempty
              | out_valid | skid_valid | credit_return | ev_frame_done),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  // ---------------------------------------------------------------------------
  // Maximum over directions
  // ---------------------------------------------------------------------------

  logic [8*LANES-1:0] mx_data;
  logic [3:0]         mx_count;
  logic               mx_first_beat;
  logic               mx_last_beat;
  logic [1:0]         mx_frame;
  logic               mx_near;
  logic               mx_take;
  logic               mx_clk;

  logic [3:0]         active_count;

  assign mx_take = res_valid[0] & res_tag[TAG_OUT];

  always_comb begin
    active_count = '0;
    for (int k = 0; k < LANES; k++) begin
      active_count = active_count + 4'(res_active[k]);
    end
  end

  sga_icg u_gate_max (
    .clk     (unit_clk),
    .en      (mx_take),
    .test_en (scan_en),
    .gclk    (mx_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_logic_n) begin
      mx_valid <= 1'b0;
    end else begin
      mx_valid <= mx_take;
    end
  end

  always_ff @(posedge mx_clk) begin
    for (int k = 0; k < LANES; k++) begin
      mx_data[8*k +: 8] <= max8(max8(res_data[(0*LANES + k)*8 +: 8], res_data[(1*LANES + k)*8 +: 8]),
                                max8(res_data[(2*LANES + k)*8 +: 8], res_data[(3*LANES + k)*8 +: 8]));
    end
    mx_count      <= active_count;
    mx_first_beat <= res_first & res_tag[TAG_FIRST];
    mx_last_beat  <= res_last & res_tag[TAG_LAST];
    mx_frame      <= res_tag[TAG_FRAME +: 2];
    mx_near       <= res_tag[TAG_NEAR];
  end

  // ---------------------------------------------------------------------------
  // Beat packing
  // ---------------------------------------------------------------------------

  // Up to seven bytes wait for the next group. A pixel holds a multiple of
  // eight disparities, so nothing is left over at its end.
  localparam int HOLD = 7;

  logic [8*HOLD-1:0]      hold_data;
  logic [2:0]             hold_count;
  logic                   first_pending;
  logic [8*(HOLD+LANES)-1:0] joined;
  logic [4:0]             joined_count;
  logic                   emit;

  always_comb begin
    joined = '0;
    for (int b = 0; b < HOLD; b++) begin
      if (3'(b) < hold_count) begin
        joined[8*b +: 8] = hold_data[8*b +: 8];
      end
    end
    for (int c = 0; c <= HOLD; c++) begin
      if (hold_count == 3'(c)) begin
        for (int k = 0; k < LANES; k++) begin
          joined[8*(c + k) +: 8] = mx_data[8*k +: 8];
        end
      end
    end
  end

  assign joined_count = 5'(hold_count) + 5'(mx_count);
  assign emit         = mx_valid & (joined_count >= 5'd8);

  logic [BEAT_WIDTH-1:0]  pack_beat;
  logic [FIFO_DEPTH-1:0]  pack_load;
  logic [FIFO_DEPTH-1:0]  write_select;
  logic                   pack_clk;

  always_ff @(posedge control_clk) begin
    if (!rst_logic_n) begin
      hold_count    <= 3'd0;
      first_pending <= 1'b0;
      pack_valid    <= 1'b0;
      pack_load     <= '0;
      write_select  <= FIFO_DEPTH'(1);
    end else begin
      pack_valid <= emit;
      pack_load  <= emit ? write_select : '0;
      if (emit) begin
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
      end
      if (mx_valid) begin
        hold_count    <= emit ? 3'(joined_count - 5'd8) : 3'(joined_count);
        first_pending <= (first_pending | mx_first_beat) & ~emit;
      end
    end
  end

  logic hold_clk;

  sga_icg u_gate_hold (
    .clk     (unit_clk),
    .en      (mx_valid),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int b = 0; b < HOLD; b++) begin
      hold_data[8*b +: 8] <= emit ? joined[8*(b + 8) +: 8] : joined[8*b +: 8];
    end
  end

  sga_icg u_gate_pack (
    .clk     (unit_clk),
    .en      (emit),
    .test_en (scan_en),
    .gclk    (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_beat[63:0]                   <= joined[63:0];
    pack_beat[BEAT_FIRST]             <= first_pending | mx_first_beat;
    pack_beat[BEAT_LAST]              <= mx_last_beat;
    pack_beat[BEAT_FRAME +: 2]        <= mx_frame;
    pack_beat[BEAT_NEAR]              <= mx_near;
  end

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  logic [FIFO_DEPTH*BEAT_WIDTH-1:0] fifo;
  logic [FIFO_DEPTH-1:0]            read_select;
  logic [FIFO_COUNT_BITS-1:0]       fifo_count;
  logic [BEAT_WIDTH-1:0]            fifo_head;
  logic                             pop;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic entry_clk;

    sga_icg u_gate_entry (
      .clk     (unit_clk),
      .en      (pack_load[e]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [BEAT_WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= pack_beat;
    end

    assign fifo[BEAT_WIDTH*e +: BEAT_WIDTH] = entry_q;
  end

  always_comb begin
    fifo_head = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      fifo_head = fifo_head | ({BEAT_WIDTH{read_select[e]}} & fifo[BEAT_WIDTH*e +: BEAT_WIDTH]);
    end
  end

  // The buffer feeds the output register whenever its second entry is free,
  // so no decision of the buffer waits for disp_ready.
  assign fifo_nonempty = (fifo_count != '0);
  assign pop           = fifo_nonempty & ~skid_valid;

  always_ff @(posedge control_clk) begin
    if (!rst_logic_n) begin
      fifo_count    <= '0;
      read_select   <= FIFO_DEPTH'(1);
      credit_return <= 1'b0;
    end else begin
      fifo_count    <= fifo_count + pack_valid - pop;
      credit_return <= pop;
      if (pop) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // Two entries: out drives the pins, skid catches the beat popped in a cycle
  // in which out is held. disp_ready only steers these two.
  logic [BEAT_WIDTH-1:0] out_beat;
  logic [BEAT_WIDTH-1:0] skid_beat;
  logic                  out_free;
  logic                  out_load;

  assign out_free = ~out_valid | disp_ready;
  assign out_load = out_free & (skid_valid | pop);

  // disp_valid has a flop of its own, so that the pin does not carry the
  // load of the output register's enables. Both reset stages clear the
  // output: after a reset of one edge the port stage rises before the
  // buffer is reset, and a held beat would be loaded again.
  logic port_valid;

  always_ff @(posedge control_clk) begin
    if (!rst_port_n || !rst_logic_n) begin
      out_valid  <= 1'b0;
      port_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid | pop;
      port_valid <= skid_valid | pop;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!rst_logic_n) begin
      skid_valid    <= 1'b0;
      ev_frame_done <= 1'b0;
    end else begin
      skid_valid    <= out_free ? 1'b0 : (skid_valid | pop);
      ev_frame_done <= out_valid & disp_ready & out_beat[BEAT_LAST];
    end
  end

  // The register loads only real beats, so that no unwritten FIFO entry
  // reaches the pins. The first flag is a control output and is reset.
  always_ff @(posedge control_clk) begin
    if (out_load) begin
      out_beat <= skid_valid ? skid_beat : fifo_head;
    end
    if (!rst_port_n || !rst_logic_n) begin
      out_beat[BEAT_FIRST] <= 1'b0;
    end
    if (!out_free && !skid_valid) begin
      skid_beat <= fifo_head;
    end
  end

  assign disp_valid = port_valid;
  assign disp_data  = out_beat[63:0];
  assign disp_first = out_beat[BEAT_FIRST];
  assign disp_frame = out_beat[BEAT_FRAME +: 2];
  assign disp_near  = out_beat[BEAT_NEAR];

  assign merge_busy = fifo_nonempty | out_valid | skid_valid | pack_valid | mx_valid;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Checks start once the reset has been seen at two edges in a row. The
  // state is random before that, and the unit gate opens one edge late.
  // Both flags are two-state, so that every simulator starts them at 0.
  bit reset_low;
  bit reset_seen;

  always_ff @(posedge clk) begin
    reset_low <= ~rst_logic_n;
    if (reset_low && !rst_logic_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_logic_n) begin
      assert (!(pack_valid && fifo_count == FIFO_COUNT_BITS'(FIFO_DEPTH) && !pop));
      assert (res_valid == 4'b0000 || res_valid == 4'b1111);
      if (mx_valid && mx_last_beat) begin
        assert (emit && joined_count == 5'd8);
      end
    end
  end

endmodule
