// -----------------------------------------------------------------------------
// sga_state.sv    Previous-line state of the three upward directions
// -----------------------------------------------------------------------------

module sga_state
  import sga_pkg::*;
#(
  parameter  int LANES  = 6,
  localparam int GROUPS = (64 + LANES - 1) / LANES
) (
  input  logic                  clk,
  input  logic                  rst_logic_n,
  input  logic                  scan_en,
  input  logic                  unit_en,

  input  logic                  st_start,
  input  logic                  st_cur_strip,
  input  logic [6:0]            st_cur_index,
  input  logic                  st_cur_near,
  input  logic                  st_cur_write,
  input  logic                  st_cur_parity,
  input  logic                  st_next_strip,
  input  logic [6:0]            st_next_index,
  input  logic                  st_next_near,
  input  logic [2:0]            st_next_read,
  input  logic                  st_next_parity,

  input  logic                  res_valid,
  input  logic [3*2*GROUPS-1:0] res_block,
  input  logic [3*8*LANES-1:0]  res_data,

  output logic [3*128-1:0]      prev_word,
  output logic [3*8-1:0]        prev_word_load,
  output logic [3*16-1:0]       prev_max,
  output logic [3*2-1:0]        prev_max_done
);

  // Direction index 0 upper-left, 1 up, 2 upper-right
  localparam int TOKENS = 8;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_clk;

  // The enable comes registered from the sequencer, so the logic stage's
  // reset also opens the gate directly.
  sga_icg u_gate_unit (
    .clk     (clk),
    .en      (unit_en | ~rst_logic_n),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Access windows
  // ---------------------------------------------------------------------------

  // Every pixel start opens a window. It reads the previous-line pixel of the
  // next pixel and writes the new pixel issued before the current one. Window
  // slot k loads the macro registers at the edge ending cycle start+k.
  //   D 64: reads in slots 1-4, writes in slots 5-8
  //   D 32: reads in slots 2-3, writes in slots 5-6
  // The write of pixel m thus follows the read of pixel m+2 of the same
  // strip, which upper-left needs because that read wants the old contents of
  // the slot that pixel m writes.
  logic                  window_parity;
  logic                  last_valid;
  logic                  last_write;
  logic                  last_near;
  logic                  last_strip;
  logic [6:0]            last_index;
  logic                  last_parity;

  logic [1:0]            write_valid;
  logic [1:0]            write_strip;
  logic [2*7-1:0]        write_index;
  logic [1:0]            write_parity;

  logic [3*8-1:0]        read_slot;
  logic [2:0]            read_enable;
  logic                  read_strip;
  logic                  read_near;

  logic [TOKENS-1:0]     read_token;
  logic [2*TOKENS-1:0]   read_token_word;
  logic [TOKENS-1:0]     write_token;
  logic [2*TOKENS-1:0]   write_token_word;
  logic [TOKENS-1:0]     write_token_parity;

  logic [7:0]            next_base;
  logic [TOKENS-1:0]     read_inject;
  logic [2*TOKENS-1:0]   read_inject_word;
  logic [TOKENS-1:0]     write_inject;
  logic [2*TOKENS-1:0]   write_inject_word;

  assign next_base = (st_next_strip ? 8'd96 : 8'd0) + 8'(st_next_index);

  always_comb begin
    read_inject       = '0;
    read_inject_word  = '0;
    write_inject      = '0;
    write_inject_word = '0;
    if (st_start && (st_next_read != 3'b000)) begin
      if (st_next_near) begin
        for (int w = 0; w < 2; w++) begin
          read_inject[1 + w]              = 1'b1;
          read_inject_word[2*(1 + w) +: 2] = 2'(w);
        end
      end else begin
        for (int w = 0; w < 4; w++) begin
          read_inject[w]              = 1'b1;
          read_inject_word[2*w +: 2]  = 2'(w);
        end
      end
    end
    if (st_start && last_valid && last_write) begin
      if (last_near) begin
        for (int w = 0; w < 2; w++) begin
          write_inject[4 + w]              = 1'b1;
          write_inject_word[2*(4 + w) +: 2] = 2'(w);
        end
      end else begin
        for (int w = 0; w < 4; w++) begin
          write_inject[4 + w]              = 1'b1;
          write_inject_word[2*(4 + w) +: 2] = 2'(w);
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      window_parity      <= 1'b0;
      last_valid         <= 1'b0;
      write_valid        <= 2'b00;
      read_enable        <= 3'b000;
      read_token         <= '0;
      write_token        <= '0;
    end else begin
      read_token  <= (read_token >> 1) | read_inject;
      write_token <= (write_token >> 1) | write_inject;
      if (st_start) begin
        window_parity              <= ~window_parity;
        last_valid                 <= 1'b1;
        write_valid[window_parity] <= last_valid & last_write;
        read_enable                <= st_next_read;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    read_token_word    <= (read_token_word >> 2) | read_inject_word;
    write_token_word   <= (write_token_word >> 2) | write_inject_word;
    write_token_parity <= (write_token_parity >> 1) | (st_start ? {TOKENS{window_parity}} & write_inject : '0);
  end

  logic window_clk;

  sga_icg u_gate_window (
    .clk     (unit_clk),
    .en      (st_start),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    last_write                     <= st_cur_write;
    last_near                      <= st_cur_near;
    last_strip                     <= st_cur_strip;
    last_index                     <= st_cur_index;
    last_parity                    <= st_cur_parity;
    // Constant indices only, as a variable part-select write becomes a
    // partly out-of-range select in a flat netlist
    for (int p = 0; p < 2; p++) begin
      if (window_parity == 1'(p)) begin
        write_strip[p]        <= last_strip;
        write_index[7*p +: 7] <= last_index;
        write_parity[p]       <= last_parity;
      end
    end
    read_strip                     <= st_next_strip;
    read_near                      <= st_next_near;
    read_slot[0 +: 8]              <= next_base - 8'd1;
    read_slot[8 +: 8]              <= next_base;
    read_slot[16 +: 8]             <= next_base + 8'd1;
  end

  // ---------------------------------------------------------------------------
  // Write buffers
  // ---------------------------------------------------------------------------

  logic [3*512-1:0] write_buffer;

  // The buffers take results in 6 of every 13 cycles of a near-field pixel,
  // so they hang on a root gate of their own rather than under the unit
  // gate, which stays open for the drain.
  logic buffer_clk;

  sga_icg u_gate_buffer (
    .clk     (clk),
    .en      (res_valid),
    .test_en (scan_en),
    .gclk    (buffer_clk)
  );

  for (genvar d = 0; d < 3; d++) begin : g_buffer
    for (genvar g = 0; g < GROUPS; g++) begin : g_block
      localparam int FIRST = g * LANES;
      localparam int BYTES = (FIRST + LANES > 64) ? 64 - FIRST : LANES;

      logic block_clk;

      sga_icg u_gate_block (
        .clk     (buffer_clk),
        .en      (res_block[d*2*GROUPS + g] | res_block[d*2*GROUPS + GROUPS + g]),
        .test_en (scan_en),
        .gclk    (block_clk)
      );

      logic [8*BYTES-1:0] block_q;

      always_ff @(posedge block_clk) begin
        block_q <= res_data[d*8*LANES +: 8*BYTES];
      end

      assign write_buffer[(d*64 + FIRST)*8 +: 8*BYTES] = block_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro registers
  // ---------------------------------------------------------------------------

  logic [7:0]       write_slot;
  logic [1:0]       write_word;
  logic [1:0]       read_word;
  logic             do_read;
  logic             do_write;

  assign do_read    = read_token[0];
  assign do_write   = write_token[0] & write_valid[write_token_parity[0]];
  assign read_word  = read_token_word[1:0];
  assign write_word = write_token_word[1:0];
  assign write_slot = (write_strip[write_token_parity[0]] ? 8'd96 : 8'd0)
                    + 8'(write_index[7*write_token_parity[0] +: 7]);

  logic [3*3-1:0]   ram_ce;
  logic [2:0]       ram_we;
  logic [3*8-1:0]   ram_addr;
  logic [3*128-1:0] ram_wdata;
  logic [3*3*128-1:0] ram_rdata;

  logic wdata_clk;

  sga_icg u_gate_wdata (
    .clk     (unit_clk),
    .en      (do_write),
    .test_en (scan_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      ram_ce <= '0;
      ram_we <= '0;
    end else begin
      for (int d = 0; d < 3; d++) begin
        ram_ce[3*d +: 3] <= 3'b000;
        ram_we[d]        <= 1'b0;
        if (do_write) begin
          ram_ce[3*d +: 3] <= 3'(1 << write_slot[7:6]);
          ram_we[d]        <= 1'b1;
        end else if (do_read && read_enable[d]) begin
          ram_ce[3*d +: 3] <= 3'(1 << read_slot[8*d + 6 +: 2]);
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int d = 0; d < 3; d++) begin
      if (do_write) begin
        ram_addr[8*d +: 8] <= {write_slot[5:0], write_word};
      end else if (do_read) begin
        ram_addr[8*d +: 8] <= {read_slot[8*d +: 6], read_word};
      end
    end
  end

  always_ff @(posedge wdata_clk) begin
    for (int d = 0; d < 3; d++) begin
      ram_wdata[128*d +: 128] <= write_buffer[d*512 + 128*write_word +: 128];
    end
  end

  // ---------------------------------------------------------------------------
  // State macros
  // ---------------------------------------------------------------------------

  sga_ram_state u_ram_ul0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[0]),
    .we      (ram_we[0]),
    .addr    (ram_addr[0 +: 8]),
    .wdata   (ram_wdata[0 +: 128]),
    .rdata   (ram_rdata[0 +: 128])
  );

  sga_ram_state u_ram_ul1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[1]),
    .we      (ram_we[0]),
    .addr    (ram_addr[0 +: 8]),
    .wdata   (ram_wdata[0 +: 128]),
    .rdata   (ram_rdata[128 +: 128])
  );

  sga_ram_state u_ram_ul2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[2]),
    .we      (ram_we[0]),
    .addr    (ram_addr[0 +: 8]),
    .wdata   (ram_wdata[0 +: 128]),
    .rdata   (ram_rdata[256 +: 128])
  );

  sga_ram_state u_ram_up0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[3]),
    .we      (ram_we[1]),
    .addr    (ram_addr[8 +: 8]),
    .wdata   (ram_wdata[128 +: 128]),
    .rdata   (ram_rdata[384 +: 128])
  );

  sga_ram_state u_ram_up1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[4]),
    .we      (ram_we[1]),
    .addr    (ram_addr[8 +: 8]),
    .wdata   (ram_wdata[128 +: 128]),
    .rdata   (ram_rdata[512 +: 128])
  );

  sga_ram_state u_ram_up2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[5]),
    .we      (ram_we[1]),
    .addr    (ram_addr[8 +: 8]),
    .wdata   (ram_wdata[128 +: 128]),
    .rdata   (ram_rdata[640 +: 128])
  );

  sga_ram_state u_ram_ur0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[6]),
    .we      (ram_we[2]),
    .addr    (ram_addr[16 +: 8]),
    .wdata   (ram_wdata[256 +: 128]),
    .rdata   (ram_rdata[768 +: 128])
  );

  sga_ram_state u_ram_ur1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[7]),
    .we      (ram_we[2]),
    .addr    (ram_addr[16 +: 8]),
    .wdata   (ram_wdata[256 +: 128]),
    .rdata   (ram_rdata[896 +: 128])
  );

  sga_ram_state u_ram_ur2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce[8]),
    .we      (ram_we[2]),
    .addr    (ram_addr[16 +: 8]),
    .wdata   (ram_wdata[256 +: 128]),
    .rdata   (ram_rdata[1024 +: 128])
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Stage 1 is the cycle the macro registers hold the read, stage 2 the cycle
  // the macro drives its output.
  logic             rd1_valid;
  logic [2:0]       rd1_enable;
  logic [1:0]       rd1_word;
  logic             rd1_strip;
  logic             rd1_near;
  logic [3*2-1:0]   rd1_ram;
  logic             rd2_valid;
  logic [2:0]       rd2_enable;
  logic [1:0]       rd2_word;
  logic             rd2_strip;
  logic             rd2_near;
  logic [3*2-1:0]   rd2_ram;

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      rd1_valid <= 1'b0;
      rd2_valid <= 1'b0;
    end else begin
      rd1_valid <= do_read & ~do_write;
      rd2_valid <= rd1_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    rd1_enable <= read_enable;
    rd1_word   <= read_word;
    rd1_strip  <= read_strip;
    rd1_near   <= read_near;
    for (int d = 0; d < 3; d++) begin
      rd1_ram[2*d +: 2] <= read_slot[8*d + 6 +: 2];
    end
    rd2_enable <= rd1_enable;
    rd2_word   <= rd1_word;
    rd2_strip  <= rd1_strip;
    rd2_near   <= rd1_near;
    rd2_ram    <= rd1_ram;
  end

  logic [2:0]     word_valid;
  logic [1:0]     word_index;
  logic           word_strip;
  logic           word_near;
  logic [3*8-1:0] word_load;

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      word_valid <= 3'b000;
      word_load  <= '0;
    end else begin
      for (int d = 0; d < 3; d++) begin
        word_valid[d]       <= rd2_valid & rd2_enable[d];
        word_load[8*d +: 8] <= (rd2_valid & rd2_enable[d]) ? 8'(1 << {rd2_strip, rd2_word}) : 8'h00;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    word_index <= rd2_word;
    word_strip <= rd2_strip;
    word_near  <= rd2_near;
  end

  logic [3*128-1:0] read_data;

  for (genvar d = 0; d < 3; d++) begin : g_read
    logic read_clk;
    logic [127:0] selected;

    assign selected = (rd2_ram[2*d +: 2] == 2'd0) ? ram_rdata[(3*d+0)*128 +: 128]
                    : (rd2_ram[2*d +: 2] == 2'd1) ? ram_rdata[(3*d+1)*128 +: 128]
                    :                               ram_rdata[(3*d+2)*128 +: 128];

    sga_icg u_gate_read (
      .clk     (unit_clk),
      .en      (rd2_valid & rd2_enable[d]),
      .test_en (scan_en),
      .gclk    (read_clk)
    );

    logic [127:0] data_q;

    always_ff @(posedge read_clk) begin
      data_q <= selected;
    end

    assign read_data[128*d +: 128] = data_q;
  end

  assign prev_word      = read_data;
  assign prev_word_load = word_load;

  // ---------------------------------------------------------------------------
  // Maximum of the previous-line pixel
  // ---------------------------------------------------------------------------

  logic [2:0]      part_valid;
  logic            part_first;
  logic            part_last;
  logic            part_strip;
  logic [3*32-1:0] part_max;

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      part_valid <= 3'b000;
    end else begin
      part_valid <= word_valid;
    end
  end

  logic part_clk;

  sga_icg u_gate_part (
    .clk     (unit_clk),
    .en      (|word_valid),
    .test_en (scan_en),
    .gclk    (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part_first <= (word_index == 2'd0);
    part_last  <= (word_index == (word_near ? 2'd1 : 2'd3));
    part_strip <= word_strip;
    for (int d = 0; d < 3; d++) begin
      for (int q = 0; q < 4; q++) begin
        part_max[32*d + 8*q +: 8] <= max8(max8(read_data[128*d + 32*q      +: 8], read_data[128*d + 32*q + 8  +: 8]),
                                          max8(read_data[128*d + 32*q + 16 +: 8], read_data[128*d + 32*q + 24 +: 8]));
      end
    end
  end

  for (genvar d = 0; d < 3; d++) begin : g_max
    for (genvar s = 0; s < 2; s++) begin : g_strip
      logic       max_clk;
      logic       max_load;
      logic [7:0] word_max;

      assign max_load = part_valid[d] & (part_strip == 1'(s));
      assign word_max = max8(max8(part_max[32*d      +: 8], part_max[32*d + 8  +: 8]),
                             max8(part_max[32*d + 16 +: 8], part_max[32*d + 24 +: 8]));

      sga_icg u_gate_max (
        .clk     (unit_clk),
        .en      (max_load),
        .test_en (scan_en),
        .gclk    (max_clk)
      );

      logic [7:0] max_q;
      logic       done_q;

      always_ff @(posedge max_clk) begin
        max_q <= max8(part_first ? 8'd0 : max_q, word_max);
      end

      always_ff @(posedge unit_clk) begin
        if (!rst_logic_n) begin
          done_q <= 1'b0;
        end else if (max_load) begin
          done_q <= part_last;
        end
      end

      assign prev_max[16*d + 8*s +: 8] = max_q;
      assign prev_max_done[2*d + s]    = done_q;
    end
  end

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

  // A read and a write never share a slot
  always_ff @(posedge clk) begin
    if (reset_seen && rst_logic_n) begin
      assert (!(read_token[0] && write_token[0]));
    end
  end

  // No write may overtake a read of the same words that is still to come.
  // The reader of slot (s, i) in direction d is pixel (s, i - d + 1) of the
  // writer's line, and its read is done with the last word of the window
  // that opened it. Each line gets a number of its own, from the read of its
  // first pixel, or from its first window if it reads nothing (a first
  // line). A write is checked only in a window of its own line: once a
  // later line or frame has started, no reader of the writer's line is left.
  logic     line_start;
  logic     next_start;
  logic     no_read;
  logic [7:0] line_new;

  bit       line_reads;
  bit [7:0] line_count;
  bit [7:0] line_now;
  bit [7:0] read_line;
  bit [6:0] read_index;
  bit [1:0] write_reads;
  bit [7:0] write_line [2];
  bit [7:0] done_line [2];
  bit [6:0] done_index [2];

  assign line_start = ~st_cur_strip & (st_cur_index == 7'd0);
  assign next_start = ~st_next_strip & (st_next_index == 7'd0);
  assign no_read    = (st_next_read == 3'b000);
  assign line_new   = ~line_start ? line_now : no_read ? line_count + 8'd1 : line_count;

  always_ff @(posedge unit_clk) begin
    if (st_start) begin
      line_now                   <= line_new;
      write_line[window_parity]  <= line_now;
      write_reads[window_parity] <= line_reads;
      read_index                 <= st_next_index;
      if (line_start) begin
        line_reads <= ~no_read;
      end
      if (line_start && no_read) begin
        line_count <= line_count + 8'd1;
      end
      if (next_start && !no_read) begin
        line_count <= line_count + 8'd1;
        read_line  <= line_count + 8'd1;
      end else begin
        read_line  <= line_new;
      end
    end
    if (do_read && !do_write && read_word == (read_near ? 2'd1 : 2'd3)) begin
      done_line[read_strip]  <= read_line;
      done_index[read_strip] <= read_index;
    end
  end

  // The slot is taken from the address written
  logic       w_strip;
  logic [6:0] w_index;
  logic [7:0] w_line;
  logic [7:0] w_ahead;

  assign w_strip = (write_slot >= 8'(STRIP_PIXELS));
  assign w_index = 7'(write_slot - (w_strip ? 8'(STRIP_PIXELS) : 8'd0));
  assign w_line  = write_line[write_token_parity[0]];
  assign w_ahead = done_line[w_strip] - w_line;

  for (genvar d = 0; d < 3; d++) begin : g_order
    localparam int STEP = d - 1;

    logic signed [8:0] reader;

    assign reader = signed'({2'b00, w_index}) - 9'(STEP);

    always_ff @(posedge clk) begin
      if (reset_seen && rst_logic_n && do_write && write_reads[write_token_parity[0]] && w_line == line_now
          && reader >= 0 && reader < 9'(STRIP_PIXELS)) begin
        assert ((w_ahead == 8'd0) ? (signed'({2'b00, done_index[w_strip]}) >= reader) : (w_ahead < 8'd128))
          else $error("write order: slot %0d word %0d written ahead of its reader in direction %0d",
                      write_slot, write_word, d);
      end
    end
  end

endmodule
