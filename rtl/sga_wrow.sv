// -----------------------------------------------------------------------------
// sga_wrow.sv    Weight input, weight RAM and per-pixel weights
// -----------------------------------------------------------------------------

module sga_wrow
  import sga_pkg::*;
(
  input  logic         clk,
  input  logic         rst_port_n,
  input  logic         rst_logic_n,
  input  logic         scan_en,

  input  logic         weight_valid,
  output logic         weight_ready,
  input  logic         weight_first,
  input  logic [1:0]   weight_frame,
  input  logic [31:0]  weight_data,

  input  logic         cfg_valid,
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_pairs_m1,
  input  logic [9:0]   cfg_lines_m1,

  output logic         rec_valid,
  output logic [1:0]   rec_epoch,
  output logic         rec_first,
  output logic [1:0]   rec_frame,
  output logic [2:0]   rec_pairs_m1,
  output logic [9:0]   rec_lines_m1,
  input  logic         seq_start,
  input  logic         seq_running,
  input  logic [1:0]   seq_run_epoch,
  input  logic         seq_abandon,
  input  logic [1:0]   seq_abandon_epoch,
  output logic         wrow_abandon,
  output logic         wrow_dropping,
  output logic [1:0]   wrow_abandon_epoch,

  output logic [159:0] wgt_data,
  output logic         ev_weight_framing
);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_en;
  logic unit_clk;
  logic unit_busy;
  logic ready_next;

  always_ff @(posedge clk) begin
    unit_en <= ~rst_port_n | ~rst_logic_n | weight_ready | (cfg_valid & cfg_enable) | unit_busy;
  end

  // In test mode both reset stages follow the port, a cycle ahead of the
  // registered enable, so the logic stage also opens the gate directly.
  sga_icg u_gate_unit (
    .clk     (clk),
    .en      (unit_en | ~rst_logic_n),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Weight link pins
  // ---------------------------------------------------------------------------

  logic        pin_valid;
  logic        ready_prev;
  logic        pin_first;
  logic [1:0]  pin_frame;
  logic [31:0] pin_data;
  logic        pin_beat;
  logic        pin_clk;

  sga_icg u_gate_pin (
    .clk     (unit_clk),
    .en      (weight_ready),
    .test_en (scan_en),
    .gclk    (pin_clk)
  );

  always_ff @(posedge unit_clk) begin
    pin_valid  <= weight_valid;
    ready_prev <= weight_ready;
  end

  always_ff @(posedge pin_clk) begin
    pin_first <= weight_first;
    pin_frame <= weight_frame;
    pin_data  <= weight_data;
  end

  assign pin_beat = pin_valid & ready_prev;

  // ---------------------------------------------------------------------------
  // Line halves and frame tables
  // ---------------------------------------------------------------------------

  // Half h of the RAM holds one line of 120 words. Epochs number the weight
  // frames so that a frame can be dropped without touching its neighbours.
  logic [3:0]  half_state;
  logic [3:0]  half_epoch;
  logic [1:0]  half_first;
  logic [7:0]  frame_table;
  logic [51:0] geometry_table;

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------

  logic        w_frame;
  logic [1:0]  w_epoch;
  logic [2:0]  w_beat;
  logic [6:0]  w_word;
  logic [9:0]  w_line;
  logic [2:0]  w_pair;
  logic        w_half;
  logic [2:0]  w_pairs_m1;
  logic [9:0]  w_lines_m1;

  logic        w_frame_n;
  logic [1:0]  w_epoch_n;
  logic [2:0]  w_beat_n;
  logic [6:0]  w_word_n;
  logic [9:0]  w_line_n;
  logic [2:0]  w_pair_n;
  logic        w_half_n;
  logic [2:0]  w_pairs_m1_n;
  logic [9:0]  w_lines_m1_n;
  logic        accept;
  logic        start;
  logic        framing;
  logic        claim;
  logic        claim_first;
  logic [7:0]  place;
  logic        word_done;
  logic        line_done;
  logic [7:0]  place_addr;
  logic        drop_valid;
  logic [1:0]  drop_epoch;
  logic [3:0]  epoch_used;
  logic [1:0]  epoch_free;

  always_comb begin
    w_frame_n    = w_frame;
    w_epoch_n    = w_epoch;
    w_beat_n     = w_beat;
    w_word_n     = w_word;
    w_line_n     = w_line;
    w_pair_n     = w_pair;
    w_half_n     = w_half;
    w_pairs_m1_n = w_pairs_m1;
    w_lines_m1_n = w_lines_m1;
    accept       = 1'b0;
    start        = 1'b0;
    framing      = 1'b0;
    claim        = 1'b0;
    claim_first  = 1'b0;
    place        = '0;
    word_done    = 1'b0;
    line_done    = 1'b0;
    place_addr   = '0;

    // The sequencer drops the weight frame of the oldest record
    if (seq_abandon && w_frame && (w_epoch == seq_abandon_epoch)) begin
      w_frame_n = 1'b0;
      w_beat_n  = 3'd0;
      w_word_n  = 7'd0;
    end

    if (pin_beat) begin
      if (pin_first) begin
        framing      = w_frame;
        accept       = 1'b1;
        start        = 1'b1;
        w_frame_n    = 1'b1;
        w_epoch_n    = epoch_free;
        w_beat_n     = 3'd0;
        w_word_n     = 7'd0;
        w_line_n     = 10'd0;
        w_pair_n     = 3'd0;
        w_pairs_m1_n = cfg_pairs_m1;
        w_lines_m1_n = cfg_lines_m1;
      end else if (w_frame_n) begin
        accept = 1'b1;
      end
    end

    if (accept) begin
      place[w_beat_n] = 1'b1;
      place_addr      = {w_half_n, w_word_n};
      if ((w_beat_n == 3'd0) && (w_word_n == 7'd0)) begin
        claim       = 1'b1;
        claim_first = (w_line_n == 10'd0) && (w_pair_n == 3'd0);
      end
      if (w_beat_n == 3'd7) begin
        w_beat_n  = 3'd0;
        word_done = 1'b1;
        if (w_word_n == 7'(LINE_WORDS - 1)) begin
          w_word_n  = 7'd0;
          line_done = 1'b1;
          w_half_n  = ~w_half_n;
          if ((w_line_n == w_lines_m1_n) && (w_pair_n == w_pairs_m1_n)) begin
            w_frame_n = 1'b0;
          end else if (w_line_n == w_lines_m1_n) begin
            w_line_n = 10'd0;
            w_pair_n = w_pair_n + 3'd1;
          end else begin
            w_line_n = w_line_n + 10'd1;
          end
        end else begin
          w_word_n = w_word_n + 7'd1;
        end
      end else begin
        w_beat_n = w_beat_n + 3'd1;
      end
    end
  end

  // A frame abandoned by a first beat off count, or by the sequencer
  assign drop_valid    = (pin_beat & pin_first & w_frame) | seq_abandon;
  assign wrow_dropping = pin_beat & pin_first & w_frame;
  assign drop_epoch = (pin_beat & pin_first & w_frame) ? w_epoch : seq_abandon_epoch;

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      w_frame    <= 1'b0;
      w_epoch    <= 2'd0;
      w_beat     <= 3'd0;
      w_word     <= 7'd0;
      w_line     <= 10'd0;
      w_pair     <= 3'd0;
      w_half     <= 1'b0;
      w_pairs_m1 <= 3'd0;
      w_lines_m1 <= 10'd0;
    end else begin
      w_frame    <= w_frame_n;
      w_epoch    <= w_epoch_n;
      w_beat     <= w_beat_n;
      w_word     <= w_word_n;
      w_line     <= w_line_n;
      w_pair     <= w_pair_n;
      w_half     <= w_half_n;
      w_pairs_m1 <= w_pairs_m1_n;
      w_lines_m1 <= w_lines_m1_n;
    end
  end

  // Fields are written through loops with constant indices. A variable
  // part-select write becomes a partly out-of-range select in a flat
  // netlist, which a two-state simulator reads as zero.
  always_ff @(posedge unit_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (start && (w_epoch_n == 2'(e))) begin
        frame_table[2*e +: 2]     <= pin_frame;
        geometry_table[13*e +: 13] <= {cfg_pairs_m1, cfg_lines_m1};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word assembly
  // ---------------------------------------------------------------------------

  // The RAM write register doubles as the assembly register. Its word is
  // written in the cycle after the eighth beat lands, and the next word's
  // first beat can land at the end of that same cycle.
  logic [7:0]   store_place;
  logic [31:0]  store_data;
  logic         store_word;
  logic         store_line;
  logic [7:0]   store_addr;
  logic         store_clk;
  logic [255:0] ram_wdata;

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      store_place <= '0;
      store_word  <= 1'b0;
      store_line  <= 1'b0;
    end else begin
      store_place <= place;
      store_word  <= word_done;
      store_line  <= line_done;
    end
  end

  sga_icg u_gate_store (
    .clk     (unit_clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= pin_data;
    store_addr <= place_addr;
  end

  for (genvar b = 0; b < 8; b++) begin : g_beat
    logic beat_clk;

    sga_icg u_gate_beat (
      .clk     (unit_clk),
      .en      (store_place[b]),
      .test_en (scan_en),
      .gclk    (beat_clk)
    );

    logic [31:0] beat_q;

    always_ff @(posedge beat_clk) begin
      beat_q <= store_data;
    end

    assign ram_wdata[32*b +: 32] = beat_q;
  end

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------

  logic        r_half;
  logic [6:0]  r_word;
  logic [1:0]  slot_valid;
  logic [1:0]  slot_busy;
  logic [3:0]  slot_epoch;
  logic [1:0]  slot_first;
  logic        fill_slot;
  logic [3:0]  head;
  logic [7:0]  record_count;
  logic        rd1_valid;
  logic        rd1_slot;
  logic [1:0]  rd1_epoch;
  logic        rd1_first;
  logic        rd2_valid;
  logic        rd2_slot;
  logic [1:0]  rd2_epoch;
  logic        rd2_first;
  logic        do_read;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [255:0] ram_rdata;

  // The write of an assembled word has the port; reads wait for a free cycle.
  // A slot can be read into in the cycle that a pixel start frees it, since
  // the start takes its record from the window at the end of that cycle and
  // the read's word lands two cycles later. The record behind a start is
  // then ready a cycle early, which leaves room for one write at G = 5.
  logic slot_free;
  logic slot_leaving;

  assign do_read = (half_state[2*r_half +: 2] == FULL) & slot_free & ~store_word & ~drop_valid;

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= store_word | do_read;
      ram_we <= store_word;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (store_word) begin
      ram_addr <= store_addr;
    end else if (do_read) begin
      ram_addr <= {r_half, r_word};
    end
  end

  sga_ram_weight u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // Window of two words; a record is five beats from the head
  logic [511:0] window;
  logic [2:0]   head_beat;
  logic         head_slot;
  logic [3:0]   head_n;
  logic         head_leaves;

  assign head_slot   = head[3];
  assign head_beat   = head[2:0];
  assign head_n      = head + 4'd5;
  assign head_leaves = (head_beat >= 3'd3);

  assign slot_leaving = seq_start & head_leaves & (head_slot == fill_slot);
  assign slot_free    = ~slot_busy[fill_slot] | slot_leaving;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic slot_clk;

    sga_icg u_gate_slot (
      .clk     (unit_clk),
      .en      (rd2_valid & (rd2_slot == 1'(s))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    logic [255:0] word_q;

    always_ff @(posedge slot_clk) begin
      word_q <= ram_rdata;
    end

    assign window[256*s +: 256] = word_q;
  end

  // Frame dropped: halves and window words of its epoch go
  logic [1:0] half_drop;
  logic [1:0] slot_drop;
  logic       rd1_drop;
  logic       rd2_drop;
  logic       keep_head;
  logic       keep_other;
  logic       reader_hit;
  logic       other_slot;
  logic       other_half;

  assign other_slot   = ~head_slot;
  assign other_half   = ~r_half;
  assign rd1_drop     = drop_valid & rd1_valid & (rd1_epoch == drop_epoch);
  assign rd2_drop     = drop_valid & rd2_valid & (rd2_epoch == drop_epoch);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_drop[h] = drop_valid & (half_state[2*h +: 2] != EMPTY) & (half_epoch[2*h +: 2] == drop_epoch);
      slot_drop[h] = (drop_valid & slot_valid[h] & (slot_epoch[2*h +: 2] == drop_epoch))
                   | (rd1_drop & (rd1_slot == 1'(h)))
                   | (rd2_drop & (rd2_slot == 1'(h)));
    end
  end

  assign keep_head  = slot_busy[head_slot] & ~slot_drop[head_slot];

  // Next head, also as a one-hot select for the record multiplexer
  logic [3:0]  head_next;
  logic [15:0] head_select;

  always_comb begin
    head_next = head;
    if (seq_start) begin
      head_next = head_n;
    end
    if (reader_hit && !keep_head) begin
      head_next = keep_other ? {other_slot, 3'd0} : 4'd0;
    end
  end
  assign keep_other = slot_busy[other_slot] & ~slot_drop[other_slot];
  assign reader_hit = (|slot_drop) | half_drop[r_half];

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      half_state   <= '0;
      r_half       <= 1'b0;
      r_word       <= 7'd0;
      slot_valid   <= 2'b00;
      slot_busy    <= 2'b00;
      fill_slot    <= 1'b0;
      head         <= 4'd0;
      head_select  <= 16'd1;
      record_count <= 8'd0;
      rd1_valid    <= 1'b0;
      rd2_valid    <= 1'b0;
    end else begin
      rd1_valid <= do_read;
      rd2_valid <= rd1_valid & ~rd1_drop;

      // Writer claims and completes halves
      for (int h = 0; h < 2; h++) begin
        if (claim && (w_half_n == 1'(h))) begin
          half_state[2*h +: 2] <= FILLING;
        end
        if (store_line && (store_addr[7] == 1'(h))) begin
          half_state[2*h +: 2] <= FULL;
        end
      end

      // Reader
      if (do_read) begin
        slot_busy[fill_slot] <= 1'b1;
        fill_slot            <= ~fill_slot;
        if (r_word == 7'(LINE_WORDS - 1)) begin
          r_word <= 7'd0;
          r_half <= ~r_half;
          for (int h = 0; h < 2; h++) begin
            if (r_half == 1'(h)) begin
              half_state[2*h +: 2] <= EMPTY;
            end
          end
        end else begin
          r_word <= r_word + 7'd1;
        end
      end
      if (rd2_valid) begin
        slot_valid[rd2_slot] <= 1'b1;
      end
      head        <= head_next;
      head_select <= 16'(1) << head_next;
      if (seq_start) begin
        record_count <= (record_count == 8'(LINE_PIXELS - 1)) ? 8'd0 : record_count + 8'd1;
        if (head_leaves) begin
          slot_valid[head_slot] <= 1'b0;
          if (!slot_leaving || !do_read) begin
            slot_busy[head_slot] <= 1'b0;
          end
        end
      end

      if (drop_valid) begin
        for (int h = 0; h < 2; h++) begin
          if (half_drop[h]) begin
            half_state[2*h +: 2] <= EMPTY;
          end
          if (slot_drop[h]) begin
            slot_valid[h] <= 1'b0;
            slot_busy[h]  <= 1'b0;
          end
        end
        if (rd1_drop) begin
          rd2_valid <= 1'b0;
        end
        if (reader_hit) begin
          if (keep_head) begin
            if (!keep_other) begin
              fill_slot <= other_slot;
            end
          end else if (keep_other) begin
            fill_slot    <= head_slot;
            record_count <= 8'd0;
          end else begin
            fill_slot    <= 1'b0;
            record_count <= 8'd0;
          end
        end
        if (half_drop[r_half]) begin
          r_word <= 7'd0;
          if ((half_state[2*other_half +: 2] != EMPTY) && !half_drop[other_half]) begin
            r_half <= other_half;
          end else begin
            r_half <= w_half_n;
          end
        end
        // The writer restarts the line it was filling
        for (int h = 0; h < 2; h++) begin
          if (start && framing && (w_half_n == 1'(h))) begin
            half_state[2*h +: 2] <= FILLING;
          end
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (claim && (w_half_n == 1'(h))) begin
        half_epoch[2*h +: 2] <= w_epoch_n;
        half_first[h]        <= claim_first;
      end
    end
    if (do_read) begin
      rd1_slot  <= fill_slot;
      rd1_epoch <= half_epoch[2*r_half +: 2];
      rd1_first <= half_first[r_half];
    end
    rd2_slot  <= rd1_slot;
    rd2_epoch <= rd1_epoch;
    rd2_first <= rd1_first;
    for (int h = 0; h < 2; h++) begin
      if (rd2_valid && (rd2_slot == 1'(h))) begin
        slot_epoch[2*h +: 2] <= rd2_epoch;
        slot_first[h]        <= rd2_first;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Epoch of a new weight frame
  // ---------------------------------------------------------------------------

  // Epochs still held by the writer's last frame, a half, a word read or in
  // the window, the record and the sequencer's running frame. At most three
  // frames hold epochs when a frame starts, so one of the three after the
  // writer's is free. Reusing a held one would let a drop of the new frame
  // take the older frame's halves and records with it.
  always_comb begin
    epoch_used = '0;
    epoch_used[w_epoch] = 1'b1;
    for (int h = 0; h < 2; h++) begin
      if (half_state[2*h +: 2] != EMPTY) begin
        epoch_used[half_epoch[2*h +: 2]] = 1'b1;
      end
      if (slot_valid[h]) begin
        epoch_used[slot_epoch[2*h +: 2]] = 1'b1;
      end
    end
    if (rd1_valid) begin
      epoch_used[rd1_epoch] = 1'b1;
    end
    if (rd2_valid) begin
      epoch_used[rd2_epoch] = 1'b1;
    end
    if (rec_valid) begin
      epoch_used[rec_epoch] = 1'b1;
    end
    if (seq_running) begin
      epoch_used[seq_run_epoch] = 1'b1;
    end
  end

  always_comb begin
    if (!epoch_used[2'(w_epoch + 2'd1)]) begin
      epoch_free = w_epoch + 2'd1;
    end else if (!epoch_used[2'(w_epoch + 2'd2)]) begin
      epoch_free = w_epoch + 2'd2;
    end else begin
      epoch_free = w_epoch + 2'd3;
    end
  end

  // ---------------------------------------------------------------------------
  // Record to the sequencer
  // ---------------------------------------------------------------------------

  // The record fields are registered from the state after this edge, so
  // that the pairing decision in the sequencer starts at flops.
  logic        rec_valid_n;
  logic [1:0]  rec_epoch_n;
  logic        rec_first_n;
  logic [1:0]  rec_frame_n;
  logic [12:0] rec_geometry_n;

  always_comb begin
    logic [1:0]  valid_after;
    logic [3:0]  epoch_after;
    logic [1:0]  first_after;
    logic [3:0]  head_after;
    logic [7:0]  count_after;
    logic [7:0]  frames_after;
    logic [51:0] geometry_after;
    valid_after    = slot_valid;
    epoch_after    = slot_epoch;
    first_after    = slot_first;
    head_after     = head;
    count_after    = record_count;
    frames_after   = frame_table;
    geometry_after = geometry_table;
    for (int h = 0; h < 2; h++) begin
      if (rd2_valid && (rd2_slot == 1'(h))) begin
        valid_after[h]         = 1'b1;
        epoch_after[2*h +: 2]  = rd2_epoch;
        first_after[h]         = rd2_first;
      end
    end
    if (seq_start) begin
      head_after  = head_n;
      count_after = (record_count == 8'(LINE_PIXELS - 1)) ? 8'd0 : record_count + 8'd1;
      if (head_leaves) begin
        valid_after[head_slot] = 1'b0;
      end
    end
    for (int e = 0; e < 4; e++) begin
      if (start && (w_epoch_n == 2'(e))) begin
        frames_after[2*e +: 2]     = pin_frame;
        geometry_after[13*e +: 13] = {cfg_pairs_m1, cfg_lines_m1};
      end
    end
    rec_valid_n    = valid_after[head_after[3]] & ((head_after[2:0] <= 3'd3) | valid_after[!head_after[3]]);
    rec_epoch_n    = epoch_after[2*head_after[3] +: 2];
    rec_first_n    = first_after[head_after[3]] & (count_after == 8'd0);
    rec_frame_n    = frames_after[2*rec_epoch_n +: 2];
    rec_geometry_n = geometry_after[13*rec_epoch_n +: 13];
    if (drop_valid) begin
      rec_valid_n = 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= rec_valid_n;
    end
  end

  always_ff @(posedge unit_clk) begin
    rec_epoch    <= rec_epoch_n;
    rec_first    <= rec_first_n;
    rec_frame    <= rec_frame_n;
    rec_pairs_m1 <= rec_geometry_n[12:10];
    rec_lines_m1 <= rec_geometry_n[9:0];
  end

  // ---------------------------------------------------------------------------
  // Pixel weights
  // ---------------------------------------------------------------------------

  logic [159:0] record;
  logic         weight_clk;

  always_comb begin
    record = '0;
    for (int k = 0; k < WEIGHT_BEATS; k++) begin
      for (int h = 0; h < 16; h++) begin
        record[32*k +: 32] = record[32*k +: 32] | ({32{head_select[h]}} & window[32*((h + k) % 16) +: 32]);
      end
    end
  end

  sga_icg u_gate_weight (
    .clk     (unit_clk),
    .en      (seq_start),
    .test_en (scan_en),
    .gclk    (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    wgt_data <= record;
  end

  // ---------------------------------------------------------------------------
  // Link ready and events
  // ---------------------------------------------------------------------------

  // Room for the beat that may transfer now and one more after it. A line
  // start needs its half free. Room is judged without the effect of a dropped
  // frame, and a cycle that drops one keeps the link stopped instead.
  logic       grow;
  logic       grow_line_end;
  logic       room_half;
  logic [6:0] room_word;
  logic [2:0] room_beat;
  logic       room_frame;
  logic [3:0] room_state;
  logic       room_start;
  logic       room_other;
  logic       room;

  assign grow          = pin_beat & (pin_first ? ~w_frame : w_frame);
  assign grow_line_end = (w_beat == 3'd7) & (w_word == 7'(LINE_WORDS - 1));
  assign room_half     = (grow & grow_line_end) ? ~w_half : w_half;
  assign room_word     = grow ? ((w_beat == 3'd7) ? (grow_line_end ? 7'd0 : w_word + 7'd1) : w_word) : w_word;
  assign room_beat     = grow ? w_beat + 3'd1 : w_beat;
  assign room_frame    = w_frame | (pin_beat & pin_first);
  assign room_other    = ~room_half;
  assign room_start    = ~room_frame | ((room_beat == 3'd0) & (room_word == 7'd0));

  always_comb begin
    room_state = half_state;
    for (int h = 0; h < 2; h++) begin
      if (grow && (w_beat == 3'd0) && (w_word == 7'd0) && (w_half == 1'(h))) begin
        room_state[2*h +: 2] = FILLING;
      end
      if (store_line && (store_addr[7] == 1'(h))) begin
        room_state[2*h +: 2] = FULL;
      end
    end
    for (int h = 0; h < 2; h++) begin
      if ((half_state[2*h +: 2] == FULL) && (r_half == 1'(h)) && (r_word == 7'(LINE_WORDS - 1)) && slot_free && !store_word) begin
        room_state[2*h +: 2] = EMPTY;
      end
    end
  end

  assign room       = room_start ? (room_state[2*room_half +: 2] == EMPTY)
                    : ((room_word != 7'(LINE_WORDS - 1)) | (room_beat != 3'd7) | (room_state[2*room_other +: 2] == EMPTY));

  // weight_ready is a flop, so the beat after a frame's last beat would be
  // taken before ENABLE is looked at. When the beat that may transfer now can
  // end the frame, the link stays open only if a new frame may start.
  logic end_now;
  logic end_next;
  logic ending_next;

  assign end_now     = w_frame & (w_beat == 3'd7) & (w_word == 7'(LINE_WORDS - 1))
                     & (w_line == w_lines_m1) & (w_pair == w_pairs_m1);
  assign end_next    = w_frame & (w_beat == 3'd6) & (w_word == 7'(LINE_WORDS - 1))
                     & (w_line == w_lines_m1) & (w_pair == w_pairs_m1);
  assign ending_next = weight_ready & (pin_beat ? (~pin_first & end_next) : end_now);
  assign ready_next  = rst_logic_n & room & ~framing & ~seq_abandon
                     & ((w_frame_n & ~ending_next) | (cfg_valid & cfg_enable));

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      weight_ready <= 1'b0;
    end else begin
      weight_ready <= ready_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      ev_weight_framing  <= 1'b0;
      wrow_abandon       <= 1'b0;
      wrow_abandon_epoch <= 2'd0;
    end else begin
      ev_weight_framing  <= framing;
      wrow_abandon       <= framing;
      wrow_abandon_epoch <= w_epoch;
    end
  end

  assign unit_busy = pin_valid | (store_place != '0) | store_word | ram_ce | rd1_valid | rd2_valid
                   | w_frame | do_read | rec_valid | seq_start | seq_abandon
                   | (half_state != '0);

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
      if (seq_start) begin
        assert (rec_valid);
      end
      if (start) begin
        assert (!epoch_used[w_epoch_n]);
      end
      if (claim && !(start && framing)) begin
        assert (half_state[2*w_half_n +: 2] == EMPTY);
      end
    end
  end

endmodule
