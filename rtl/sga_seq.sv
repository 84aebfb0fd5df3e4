// -----------------------------------------------------------------------------
// sga_seq.sv    Score input, frame pairing and pixel issue
// -----------------------------------------------------------------------------

module sga_seq
  import sga_pkg::*;
#(
  parameter  int LANES    = 6,
  localparam int GROUPS   = (64 + LANES - 1) / LANES,
  localparam int GROUPS32 = (32 + LANES - 1) / LANES
) (
  input  logic                 clk,
  input  logic                 rst_port_n,
  input  logic                 rst_logic_n,
  input  logic                 scan_en,

  input  logic                 cost_valid,
  output logic                 cost_ready,
  input  logic                 cost_first,
  input  logic [1:0]           cost_frame,
  input  logic                 cost_near,
  input  logic [63:0]          cost_data,

  input  logic                 cfg_valid,
  input  logic                 cfg_enable,

  input  logic                 rec_valid,
  input  logic [1:0]           rec_epoch,
  input  logic                 rec_first,
  input  logic [1:0]           rec_frame,
  input  logic [2:0]           rec_pairs_m1,
  input  logic [9:0]           rec_lines_m1,
  output logic                 seq_start,
  output logic                 seq_running,
  output logic [1:0]           seq_run_epoch,
  output logic                 seq_abandon,
  output logic [1:0]           seq_abandon_epoch,
  input  logic                 wrow_abandon,
  input  logic                 wrow_dropping,
  input  logic [1:0]           wrow_abandon_epoch,

  output logic                 iss_valid,
  output logic                 iss_first,
  output logic                 iss_last,
  output logic [GROUPS-1:0]    iss_group,
  output logic [LANES-1:0]     iss_active,
  output logic [LANES+1:0]     iss_neighbour,
  output logic [8*LANES-1:0]   iss_score,
  output logic                 iss_strip,
  output logic [3:0]           iss_miss,
  output logic [5:0]           iss_tag,

  output logic                 st_start,
  output logic                 st_cur_strip,
  output logic [6:0]           st_cur_index,
  output logic                 st_cur_near,
  output logic                 st_cur_write,
  output logic                 st_cur_parity,
  output logic                 st_next_strip,
  output logic [6:0]           st_next_index,
  output logic                 st_next_near,
  output logic [2:0]           st_next_read,
  output logic                 st_next_parity,

  input  logic                 credit_return,
  input  logic                 merge_busy,
  output logic                 pipe_en,
  output logic                 engine_en,

  output logic                 st_busy,
  output logic                 st_near,
  output logic [1:0]           st_frame,
  output logic                 ev_score_framing,
  output logic                 ev_frame_dropped
);

  localparam logic [1:0] WAIT_FRAME = 2'd0;
  localparam logic [1:0] RUN        = 2'd1;
  localparam logic [1:0] HOLD       = 2'd2;

  localparam logic [6:0] FIRST_NEW  = 7'(WARMUP_PIXELS);
  localparam logic [6:0] LAST_INDEX = 7'(STRIP_PIXELS - 1);

  // ---------------------------------------------------------------------------
  // Constant tables
  // ---------------------------------------------------------------------------

  function automatic logic [LANES-1:0] active_mask(input int g, input logic near);
    logic [LANES-1:0] mask;
    for (int k = 0; k < LANES; k++) begin
      mask[k] = (g*LANES + k) < (near ? 32 : 64);
    end
    return mask;
  endfunction

  function automatic logic [LANES+1:0] neighbour_mask(input int g, input logic near);
    logic [LANES+1:0] mask;
    for (int u = 0; u < LANES + 2; u++) begin
      mask[u] = (g*LANES - 1 + u >= 0) && (g*LANES - 1 + u < (near ? 32 : 64));
    end
    return mask;
  endfunction

  // Beats of the issued pixel whose bytes every group up to g has read
  function automatic logic [3:0] beats_read(input logic [3:0] g);
    int done;
    done = ((int'(g) + 1) * LANES) / 8;
    return 4'((done > 8) ? 8 : done);
  endfunction

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_en;
  logic unit_clk;
  logic unit_busy;
  logic ready_next;

  always_ff @(posedge clk) begin
    unit_en <= ~rst_port_n | ~rst_logic_n | cost_ready | (cfg_valid & cfg_enable) | unit_busy;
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
  // Score link pins
  // ---------------------------------------------------------------------------

  logic        pin_valid;
  logic        ready_prev;
  logic        pin_first;
  logic [1:0]  pin_frame;
  logic        pin_near;
  logic [63:0] pin_data;
  logic        pin_beat;
  logic        pin_clk;

  sga_icg u_gate_pin (
    .clk     (unit_clk),
    .en      (cost_ready),
    .test_en (scan_en),
    .gclk    (pin_clk)
  );

  always_ff @(posedge unit_clk) begin
    pin_valid  <= cost_valid;
    ready_prev <= cost_ready;
  end

  always_ff @(posedge pin_clk) begin
    pin_first <= cost_first;
    pin_frame <= cost_frame;
    pin_near  <= cost_near;
    pin_data  <= cost_data;
  end

  assign pin_beat = pin_valid & ready_prev;

  // ---------------------------------------------------------------------------
  // Pixel issue state
  // ---------------------------------------------------------------------------

  logic [1:0]          state;
  logic [1:0]          hold_count;
  logic [1:0]          issue_ptr;
  logic                issuing;
  logic [3:0]          freed;
  logic                first_pending;
  logic [1:0]          run_epoch;
  logic                run_near;
  logic [1:0]          run_frame;
  logic [2:0]          run_pairs_m1;
  logic [9:0]          run_lines_m1;
  logic [6:0]          count_index;
  logic                count_strip;
  logic [9:0]          count_line;
  logic [2:0]          count_pair;
  logic                count_parity;
  logic [FIFO_COUNT_BITS-1:0] credit;
  logic                credit_ok;

  logic                sel_valid;
  logic                sel_first;
  logic                sel_last;
  logic [3:0]          sel_count;
  logic [GROUPS-1:0]   sel_group;
  logic [2*GROUPS-1:0] sel_select;
  logic                sel_near;
  logic                sel_strip;
  logic [3:0]          sel_miss;
  logic [5:0]          sel_tag;

  // ---------------------------------------------------------------------------
  // Score input buffer state
  // ---------------------------------------------------------------------------

  logic                in_frame;
  logic [1:0]          write_ptr;
  logic [2:0]          write_beat;
  logic                in_near;
  logic [1:0]          in_frame_number;
  logic [7:0]          in_pixel;
  logic [9:0]          in_line;
  logic [2:0]          in_pair;
  logic [1:0]          entry_first;
  logic [1:0]          entry_near;
  logic [3:0]          entry_frame;
  logic [1:0]          frame_base;
  logic                base_held;

  // ---------------------------------------------------------------------------
  // Issue decisions
  // ---------------------------------------------------------------------------

  logic [1:0] next_ptr;
  logic       next_ready;
  logic       next_first;
  logic [1:0] next_frame;
  logic       pace_ok;
  logic       pixel_out;
  logic [3:0] pixel_beats;
  logic       weight_drop;
  logic [1:0] delta;
  logic       pair_eval;
  logic       pair_ok;
  logic       pair_abandon;
  logic       pair_skip;
  logic       pair_pass;
  logic       pair_decide;
  logic       pair_drop;
  logic       drop_now;
  logic       drop_pending;
  logic       go;
  logic       go_ready;
  logic       start_ready;
  logic       flush_hold;
  logic       flush_after;
  logic       wait_ready;
  logic       pair_hold;
  logic [1:0] pixels_ready;
  logic [4:0] pair_wait;
  logic       restart;
  logic       restart_abandon;
  logic       restart_hold;
  logic       in_paired;
  logic       skip_valid;
  logic       skip_more;
  logic       skip_push;
  logic [1:0] skip_count;
  logic [5:0] skip_frame;
  logic       behind;
  logic       new_frame;
  logic       strip0;
  logic       frame_last;
  logic [1:0] issue_ptr_next;
  logic       issuing_next;
  logic [3:0] freed_next;

  assign next_ptr    = issuing ? issue_ptr + 2'd1 : issue_ptr;
  assign next_ready  = (write_ptr != next_ptr);
  assign next_first  = entry_first[next_ptr[0]];
  assign next_frame  = entry_frame[2*next_ptr[0] +: 2];
  assign pace_ok     = ~sel_valid | sel_last;
  assign pixel_out   = (count_index >= FIRST_NEW);
  assign pixel_beats = run_near ? 4'd4 : 4'd8;
  assign weight_drop = (state == RUN) & wrow_abandon & (wrow_abandon_epoch == run_epoch);

  // Pairing: frame numbers are compared mod 4 once a weight record is there.
  // The record taken by a pixel starting now still shows the previous frame.
  assign delta        = rec_frame - next_frame;
  assign pair_eval    = (state == WAIT_FRAME) & next_ready & next_first & rec_valid & ~drop_pending & ~st_start
                      & ~restart;
  // Score frames abandoned before their pairing decision still take their
  // weight frames, oldest first: the next weight frame goes with the oldest
  // kept number when it has that number and its first line is unused, without
  // FRAME_DROPPED, as for a paired cut. Either way that number is dropped,
  // and the score frame pairs only once no kept number is left.
  assign skip_valid   = (skip_count != 2'd0);
  assign skip_more    = (skip_count > 2'd1);
  assign pair_skip    = pair_eval & skip_valid & rec_first & (rec_frame == skip_frame[1:0]);
  assign pair_pass    = pair_eval & skip_valid & ~pair_skip & skip_more;
  assign pair_decide  = pair_eval & ~pair_skip & ~pair_pass;
  assign pair_ok      = pair_decide & (delta == 2'd0) & rec_first;
  assign pair_abandon = pair_decide & (delta == 2'd3);
  assign pair_drop    = pair_decide & ~pair_ok & ~pair_abandon;
  assign drop_now     = pair_drop | weight_drop;

  // No pixel starts and no frame pairs in a cycle that flushes the buffer,
  // so that the flush point follows from the issue registers alone and a
  // flushed pixel never pairs. A restart that flushes back to its frame's
  // first entry leaves the pixels ahead of it alone, so one of them may
  // start. No pixel starts while the weight side drops a frame, which could
  // move the record before it is taken.
  assign restart   = pin_beat & pin_first & in_frame;
  assign restart_abandon = restart & in_paired;
  assign skip_push       = restart & ~in_paired;
  assign restart_hold    = restart & ~(base_held & (frame_base != next_ptr));
  assign flush_hold  = weight_drop | restart_hold | drop_pending | wrow_dropping;
  assign start_ready = (state == RUN) & next_ready & (~next_first | first_pending) & rec_valid
                     & (credit_ok | ~pixel_out) & pace_ok;
  assign go_ready    = start_ready & ~flush_hold;

  // A weight-link cut also takes the record away for the cycle after it
  assign wait_ready  = start_ready | flush_after;
  assign go          = go_ready & ~pair_hold;

  // In near field a lone pixel waits for the next one, up to PAIR_WAIT
  // cycles, so that two pixels pass the engines back to back and their unit
  // gates close for the rest of the two pixels' time. A pixel that was
  // complete while another was in issue (behind) never waits, even when its
  // start comes after that issue has ended.
  assign pixels_ready = write_ptr - next_ptr;
  assign pair_hold    = run_near & ~sel_valid & ~behind & (pixels_ready == 2'd1) & (pair_wait != 5'(PAIR_WAIT));
  assign new_frame = (state == RUN) & ~first_pending & next_ready & next_first;

  assign strip0     = (count_pair == 3'd0) & ~count_strip;
  assign frame_last = (count_pair == run_pairs_m1) & (count_line == run_lines_m1) & count_strip
                    & (count_index == LAST_INDEX);

  always_comb begin
    issue_ptr_next = issue_ptr;
    issuing_next   = issuing;
    freed_next     = freed;
    if (go) begin
      issue_ptr_next = next_ptr;
      issuing_next   = 1'b1;
      freed_next     = 4'd0;
    end else if (sel_valid && sel_last) begin
      issue_ptr_next = issue_ptr + 2'd1;
      issuing_next   = 1'b0;
      freed_next     = 4'd0;
    end else if (sel_valid) begin
      freed_next = beats_read(sel_count);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat placement
  // ---------------------------------------------------------------------------

  logic [1:0]  flush_ptr;
  logic [1:0]  start_ptr;
  logic        in_frame_n;
  logic [1:0]  write_ptr_n;
  logic [2:0]  write_beat_n;
  logic        in_near_n;
  logic [1:0]  in_frame_number_n;
  logic [7:0]  in_pixel_n;
  logic [9:0]  in_line_n;
  logic [2:0]  in_pair_n;
  logic        accept;
  logic        start;
  logic        framing;
  logic [15:0] place;

  assign flush_ptr = issuing ? issue_ptr + 2'd1 : issue_ptr;

  always_comb begin
    in_frame_n        = in_frame;
    write_ptr_n       = write_ptr;
    write_beat_n      = write_beat;
    in_near_n         = in_near;
    in_frame_number_n = in_frame_number;
    in_pixel_n        = in_pixel;
    in_line_n         = in_line;
    in_pair_n         = in_pair;
    accept            = 1'b0;
    start             = 1'b0;
    framing           = 1'b0;
    place             = '0;
    start_ptr         = frame_base;

    if (drop_pending) begin
      write_ptr_n  = flush_ptr;
      write_beat_n = 3'd0;
      in_frame_n   = 1'b0;
    end

    if (pin_beat) begin
      if (pin_first) begin
        // A first beat inside a frame abandons that frame alone. While its
        // first pixel has not issued, the pixels ahead of it belong to the
        // frame before (waiting in the pair wait or for credits) and stay.
        if (in_frame) begin
          framing      = 1'b1;
          write_ptr_n  = base_held ? frame_base : flush_ptr;
          write_beat_n = 3'd0;
        end
        accept            = 1'b1;
        start             = 1'b1;
        start_ptr         = write_ptr_n;
        in_frame_n        = 1'b1;
        in_near_n         = pin_near;
        in_frame_number_n = pin_frame;
        in_pixel_n        = 8'd0;
        in_line_n         = 10'd0;
        in_pair_n         = 3'd0;
      end else if (in_frame_n) begin
        accept = 1'b1;
      end
    end

    if (accept) begin
      place[{write_ptr_n[0], write_beat_n}] = 1'b1;
      if (write_beat_n == (in_near_n ? 3'd3 : 3'd7)) begin
        write_ptr_n  = write_ptr_n + 2'd1;
        write_beat_n = 3'd0;
        if (in_pixel_n == 8'd191) begin
          in_pixel_n = 8'd0;
          if ((in_line_n == run_lines_m1) && (in_pair_n == run_pairs_m1)) begin
            in_frame_n = 1'b0;
          end else if (in_line_n == run_lines_m1) begin
            in_line_n = 10'd0;
            in_pair_n = in_pair_n + 3'd1;
          end else begin
            in_line_n = in_line_n + 10'd1;
          end
        end else begin
          in_pixel_n = in_pixel_n + 8'd1;
        end
      end else begin
        write_beat_n = write_beat_n + 3'd1;
      end
    end
  end

  // Room for the beat that may transfer now and one more after it
  // Room is judged from the issue state before this edge and the write place
  // without a flush; a cycle with a flush keeps the link stopped instead.
  // A pixel written behind the one being issued may fill a beat once the
  // groups that read it have passed: the beat that may transfer now lands
  // two cycles on, the one after it three. It never takes its last beat
  // unless the issue ends before that beat is placed, because a near-field
  // pixel behind a far one would otherwise complete first and overrun the
  // two entries.
  logic       ending;
  logic [3:0] group_limit;
  logic [3:0] ahead_first;
  logic [3:0] ahead_second;
  logic       grow;
  logic       grow_near;
  logic       grow_last;
  logic [1:0] room_ptr;
  logic [2:0] room_beat;
  logic [1:0] fill;
  logic [3:0] pixel_size;
  logic [3:0] beats_left;
  logic       room;

  assign group_limit  = sel_near ? 4'(GROUPS32) : 4'(GROUPS);
  assign ending       = sel_valid & (sel_count + 4'd3 >= group_limit);
  assign ahead_first  = (~sel_valid | (sel_count + 4'd3 >= group_limit)) ? 4'd8 : beats_read(sel_count + 4'd2);
  assign ahead_second = (~sel_valid | (sel_count + 4'd4 >= group_limit)) ? 4'd8 : beats_read(sel_count + 4'd3);

  assign grow       = pin_beat & (pin_first ? ~in_frame : in_frame);
  assign grow_near  = (pin_beat & pin_first) ? pin_near : in_near;
  assign grow_last  = (write_beat == (grow_near ? 3'd3 : 3'd7));
  assign room_ptr   = (grow & grow_last) ? write_ptr + 2'd1 : write_ptr;
  assign room_beat  = grow ? (grow_last ? 3'd0 : write_beat + 3'd1) : write_beat;
  assign fill       = room_ptr - issue_ptr;
  assign pixel_size = (in_frame | (pin_beat & pin_first)) ? (grow_near ? 4'd4 : 4'd8) : 4'd4;
  assign beats_left = pixel_size - 4'(room_beat);
  assign room       = (fill == 2'd0)
                    | ((fill == 2'd1) & ((beats_left >= 4'd2) | (issuing & (ahead_second >= 4'd1))))
                    | ((fill == 2'd2) & issuing
                       & (ahead_first >= 4'(room_beat) + 4'd1) & (ahead_second >= 4'(room_beat) + 4'd2)
                       & ((beats_left >= 4'd3) | ((beats_left == 4'd2) & ending)));

  // cost_ready is a flop, so the beat after a frame's last beat would be
  // taken before ENABLE is looked at. When the beat that may transfer now can
  // end the frame, the link stays open only if a new frame may start.
  logic end_now;
  logic end_next;
  logic ending_next;

  assign end_now     = in_frame & (write_beat == (in_near ? 3'd3 : 3'd7)) & (in_pixel == 8'd191)
                     & (in_line == run_lines_m1) & (in_pair == run_pairs_m1);
  assign end_next    = in_frame & (write_beat == (in_near ? 3'd2 : 3'd6)) & (in_pixel == 8'd191)
                     & (in_line == run_lines_m1) & (in_pair == run_pairs_m1);
  assign ending_next = cost_ready & (pin_beat ? (~pin_first & end_next) : end_now);
  assign ready_next  = rst_logic_n & room & ~framing & ~drop_pending
                     & ((in_frame_n & ~ending_next) | (cfg_valid & cfg_enable));

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      cost_ready <= 1'b0;
    end else begin
      cost_ready <= ready_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      in_frame        <= 1'b0;
      write_ptr       <= 2'd0;
      write_beat      <= 3'd0;
      in_near         <= 1'b0;
      in_frame_number <= 2'd0;
      in_pixel        <= 8'd0;
      in_line         <= 10'd0;
      in_pair         <= 3'd0;
      entry_first     <= 2'b00;
      frame_base      <= 2'd0;
      base_held       <= 1'b0;
    end else begin
      in_frame        <= in_frame_n;
      write_ptr       <= write_ptr_n;
      write_beat      <= write_beat_n;
      in_near         <= in_near_n;
      in_frame_number <= in_frame_number_n;
      in_pixel        <= in_pixel_n;
      in_line         <= in_line_n;
      in_pair         <= in_pair_n;
      if (accept && (place[7:0] == 8'h01 || place[15:8] == 8'h01)) begin
        entry_first[place[8]] <= start;
      end

      // Entry of the link frame's first pixel, held until that pixel issues
      if (start) begin
        frame_base <= start_ptr;
        base_held  <= 1'b1;
      end else if (drop_pending || (go && (next_ptr == frame_base))) begin
        base_held  <= 1'b0;
      end
    end
  end

  // Fields are written through loops with constant indices. A variable
  // part-select write becomes a partly out-of-range select in a flat
  // netlist, which a two-state simulator reads as zero.
  always_ff @(posedge unit_clk) begin
    for (int e = 0; e < 2; e++) begin
      if (accept && (place[7:0] == 8'h01 || place[15:8] == 8'h01) && (place[8] == 1'(e))) begin
        entry_near[e]         <= in_near_n;
        entry_frame[2*e +: 2] <= in_frame_number_n;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Score buffer
  // ---------------------------------------------------------------------------

  // Two pixels of 64 bytes. A beat reaches its entry one cycle after it is
  // placed, through a register that carries the one-hot place as gate enable.
  logic [15:0]   store_place;
  logic [63:0]   store_data;
  logic [1023:0] buffer;
  logic          store_clk;

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      store_place <= '0;
    end else begin
      store_place <= place;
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
  end

  for (genvar b = 0; b < 16; b++) begin : g_beat
    logic beat_clk;

    sga_icg u_gate_beat (
      .clk     (unit_clk),
      .en      (store_place[b]),
      .test_en (scan_en),
      .gclk    (beat_clk)
    );

    logic [63:0] beat_q;

    always_ff @(posedge beat_clk) begin
      beat_q <= store_data;
    end

    assign buffer[64*b +: 64] = beat_q;
  end

  // ---------------------------------------------------------------------------
  // Frame pairing and pixel counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      state         <= WAIT_FRAME;
      hold_count    <= 2'd0;
      issue_ptr     <= 2'd0;
      issuing       <= 1'b0;
      freed         <= 4'd0;
      first_pending <= 1'b0;
      count_index   <= 7'd0;
      count_strip   <= 1'b0;
      count_line    <= 10'd0;
      count_pair    <= 3'd0;
      count_parity  <= 1'b0;
      seq_abandon   <= 1'b0;
      drop_pending  <= 1'b0;
      flush_after   <= 1'b0;
      pair_wait     <= 5'd0;
      in_paired     <= 1'b0;
      skip_count    <= 2'd0;
      behind        <= 1'b0;
    end else begin
      drop_pending <= drop_now;
      flush_after  <= flush_hold;
      // A cycle that holds the starts for a flush or a drop, and the cycle
      // after it, leave a waiting pixel's count running, and a pixel that
      // would have started then starts next, so that a cut behind a pixel
      // costs it no time. With no pixel in the buffer the count stays at 0.
      if (go) begin
        pair_wait <= 5'd0;
      end else if (wait_ready && pair_hold) begin
        pair_wait <= pair_wait + 5'd1;
      end else if (wait_ready && next_ready && (flush_hold || flush_after)) begin
        pair_wait <= 5'(PAIR_WAIT);
      end else begin
        pair_wait <= 5'd0;
      end
      issue_ptr   <= issue_ptr_next;
      issuing     <= issuing_next;
      freed       <= freed_next;
      // The weight frame of an abandoned score frame goes with it
      seq_abandon <= pair_abandon | pair_skip | restart_abandon;
      // The score frame on the link has been paired: set when its first
      // pixel pairs, cleared by the first beat of the next frame
      if (start) begin
        in_paired <= 1'b0;
      end else if (pair_ok) begin
        in_paired <= 1'b1;
      end
      // Numbers of score frames abandoned before they paired, oldest first.
      // A fourth such cut before one pairing decision lies beyond the
      // pairing range and is not kept.
      if (skip_push && (skip_count != 2'd3)) begin
        skip_count <= skip_count + 2'd1;
      end else if (pair_eval && skip_valid) begin
        skip_count <= skip_count - 2'd1;
      end
      // The next pixel is complete and was complete while a pixel was in issue
      behind <= ~go & next_ready & (behind | sel_valid);

      case (state)
        WAIT_FRAME: begin
          if (pair_ok) begin
            state         <= RUN;
            first_pending <= 1'b1;
            count_index   <= 7'd0;
            count_strip   <= 1'b0;
            count_line    <= 10'd0;
            count_pair    <= 3'd0;
            count_parity  <= ~count_parity;
          end else if (pair_abandon || pair_skip) begin
            state      <= HOLD;
            hold_count <= 2'd2;
          end
        end
        HOLD: begin
          hold_count <= hold_count - 2'd1;
          if (hold_count == 2'd1) begin
            state <= WAIT_FRAME;
          end
        end
        default: begin
          // A restart before the paired frame's first pixel starts flushes
          // that pixel, so the new frame must be paired by its own first beat
          if (weight_drop || new_frame || (go && frame_last) || (restart && first_pending)) begin
            state <= WAIT_FRAME;
          end
        end
      endcase

      if (go) begin
        first_pending <= 1'b0;
        count_strip   <= ~count_strip;
        if (count_strip) begin
          if (count_index == LAST_INDEX) begin
            count_index  <= 7'd0;
            count_parity <= ~count_parity;
            if (count_line == run_lines_m1) begin
              count_line <= 10'd0;
              count_pair <= (count_pair == run_pairs_m1) ? 3'd0 : count_pair + 3'd1;
            end else begin
              count_line <= count_line + 10'd1;
            end
          end else begin
            count_index <= count_index + 7'd1;
          end
        end
      end
    end
  end

  // Frame of the score link as paired with its weights
  always_ff @(posedge unit_clk) begin
    if (pair_ok) begin
      run_epoch    <= rec_epoch;
      run_near     <= entry_near[next_ptr[0]];
      run_frame    <= next_frame;
      run_pairs_m1 <= rec_pairs_m1;
      run_lines_m1 <= rec_lines_m1;
    end
    if (pair_abandon || pair_skip) begin
      seq_abandon_epoch <= rec_epoch;
    end else if (restart_abandon) begin
      seq_abandon_epoch <= run_epoch;
    end
    if (skip_push) begin
      for (int k = 0; k < 3; k++) begin
        if (skip_count == 2'(k)) begin
          skip_frame[2*k +: 2] <= in_frame_number;
        end
      end
    end else if (pair_eval && skip_valid) begin
      skip_frame <= {2'd0, skip_frame[5:2]};
    end
  end

  // ---------------------------------------------------------------------------
  // Group sequencing
  // ---------------------------------------------------------------------------

  logic [6:0] next_index;
  logic       next_strip;
  logic [9:0] next_line;
  logic [2:0] next_pair;
  logic       next_parity;
  logic       line_wrap;
  logic       next_strip0;

  assign line_wrap   = count_strip & (count_index == LAST_INDEX);
  assign next_strip  = ~count_strip;
  assign next_index  = line_wrap ? 7'd0 : (count_strip ? count_index + 7'd1 : count_index);
  assign next_line   = line_wrap ? ((count_line == run_lines_m1) ? 10'd0 : count_line + 10'd1) : count_line;
  assign next_pair   = (line_wrap && count_line == run_lines_m1)
                     ? ((count_pair == run_pairs_m1) ? 3'd0 : count_pair + 3'd1) : count_pair;
  assign next_parity = line_wrap ? ~count_parity : count_parity;
  assign next_strip0 = (next_pair == 3'd0) & ~next_strip;

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      sel_valid <= 1'b0;
      st_start  <= 1'b0;
    end else begin
      st_start <= go;
      if (go) begin
        sel_valid <= 1'b1;
      end else if (sel_last) begin
        sel_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (go) begin
      sel_first  <= 1'b1;
      sel_last   <= 1'b0;
      sel_count  <= 4'd0;
      sel_group  <= GROUPS'(1);
      sel_select <= next_ptr[0] ? {GROUPS'(1), GROUPS'(0)} : {GROUPS'(0), GROUPS'(1)};
      sel_near   <= run_near;
      sel_strip  <= count_strip;
      sel_miss[0] <= (count_index == 7'd0) | (strip0 & (count_index == FIRST_NEW));
      sel_miss[1] <= (count_index == 7'd0) | (strip0 & (count_index == FIRST_NEW)) | (count_line == 10'd0);
      sel_miss[2] <= (count_line == 10'd0);
      sel_miss[3] <= (count_index == LAST_INDEX) | (count_line == 10'd0);
      sel_tag[0]  <= pixel_out;
      sel_tag[1]  <= strip0 & (count_line == 10'd0) & (count_index == FIRST_NEW);
      sel_tag[2]  <= frame_last;
      sel_tag[4:3] <= run_frame;
      sel_tag[5]  <= run_near;

      st_cur_strip   <= count_strip;
      st_cur_index   <= count_index;
      st_cur_near    <= run_near;
      st_cur_write   <= (count_line != run_lines_m1);
      st_cur_parity  <= count_parity;
      st_next_strip  <= next_strip;
      st_next_index  <= next_index;
      st_next_near   <= run_near;
      st_next_parity <= next_parity;
      st_next_read[0] <= (next_line != 10'd0) & (next_index != 7'd0) & ~(next_strip0 & (next_index == FIRST_NEW));
      st_next_read[1] <= (next_line != 10'd0);
      st_next_read[2] <= (next_line != 10'd0) & (next_index != LAST_INDEX);
    end else if (sel_valid) begin
      sel_first  <= 1'b0;
      sel_last   <= (sel_count + 4'd2 == (sel_near ? 4'(GROUPS32) : 4'(GROUPS)));
      sel_count  <= sel_count + 4'd1;
      sel_group  <= {sel_group[GROUPS-2:0], 1'b0};
      sel_select <= {sel_select[2*GROUPS-2:0], 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  logic [8*LANES-1:0] score_select;
  logic [LANES-1:0]   active_select;
  logic [LANES+1:0]   neighbour_select;
  logic               issue_clk;

  always_comb begin
    score_select     = '0;
    active_select    = '0;
    neighbour_select = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int e = 0; e < 2; e++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (g*LANES + k < 64) begin
            score_select[8*k +: 8] = score_select[8*k +: 8]
                                   | ({8{sel_select[e*GROUPS+g]}} & buffer[(e*64 + g*LANES + k)*8 +: 8]);
          end
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (sel_group[g]) begin
        active_select    = active_select | active_mask(g, sel_near);
        neighbour_select = neighbour_select | neighbour_mask(g, sel_near);
      end
    end
  end

  sga_icg u_gate_issue (
    .clk     (unit_clk),
    .en      (sel_valid),
    .test_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= sel_valid;
    end
  end

  always_ff @(posedge issue_clk) begin
    iss_first     <= sel_first;
    iss_last      <= sel_last;
    iss_group     <= sel_group;
    iss_active    <= active_select;
    iss_neighbour <= neighbour_select;
    iss_score     <= score_select;
    iss_strip     <= sel_strip;
    iss_miss      <= sel_miss;
    iss_tag       <= sel_tag;
  end

  assign seq_start     = st_start;
  assign seq_running   = (state == RUN);
  assign seq_run_epoch = run_epoch;

  // ---------------------------------------------------------------------------
  // Output credit and pipeline enable
  // ---------------------------------------------------------------------------

  // A credit is one beat of the output buffer. An output pixel takes D/8 at
  // issue and the buffer returns one per beat that leaves it.
  // Both outcomes are formed ahead of the start decision, which selects one
  logic [FIFO_COUNT_BITS-1:0] credit_plus;
  logic [FIFO_COUNT_BITS-1:0] credit_taken;
  logic                       take_credit;
  logic [4:0]                 drain;
  logic [2:0]                 engine_drain;

  assign credit_plus  = credit + FIFO_COUNT_BITS'(credit_return);
  assign credit_taken = credit_plus - FIFO_COUNT_BITS'(pixel_beats);
  assign take_credit  = go & pixel_out;

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      credit    <= FIFO_COUNT_BITS'(FIFO_DEPTH);
      credit_ok <= 1'b1;
      drain        <= 5'd0;
      engine_drain <= 3'd0;
    end else begin
      credit    <= take_credit ? credit_taken : credit_plus;
      credit_ok <= take_credit ? (credit_plus >= FIFO_COUNT_BITS'(8) + FIFO_COUNT_BITS'(pixel_beats))
                               : (credit_plus >= FIFO_COUNT_BITS'(8));
      drain        <= sel_valid ? 5'(DRAIN_CYCLES) : ((drain != 5'd0) ? drain - 5'd1 : 5'd0);
      engine_drain <= sel_valid ? 3'(ENGINE_DRAIN) : ((engine_drain != 3'd0) ? engine_drain - 3'd1 : 3'd0);
    end
  end

  // The engines' last flops change 7 edges after the last group leaves the
  // issue register. The state unit's windows run longer and keep the full
  // drain.
  always_ff @(posedge clk) begin
    pipe_en   <= ~rst_logic_n | go | sel_valid | iss_valid | (drain != 5'd0);
    engine_en <= ~rst_logic_n | go | sel_valid | iss_valid | (engine_drain != 3'd0);
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  assign unit_busy = pin_valid | (store_place != '0) | in_frame | (state != WAIT_FRAME)
                   | (write_ptr != issue_ptr) | issuing | sel_valid | iss_valid
                   | (credit != FIFO_COUNT_BITS'(FIFO_DEPTH)) | (drain != 5'd0) | rec_valid | wrow_abandon;

  always_ff @(posedge unit_clk) begin
    if (!rst_logic_n) begin
      st_busy          <= 1'b0;
      st_near          <= 1'b0;
      st_frame         <= 2'd0;
      ev_score_framing <= 1'b0;
      ev_frame_dropped <= 1'b0;
    end else begin
      st_busy          <= in_frame | (state != WAIT_FRAME) | (write_ptr != issue_ptr) | issuing
                        | sel_valid | iss_valid | (credit != FIFO_COUNT_BITS'(FIFO_DEPTH)) | merge_busy;
      ev_score_framing <= framing;
      ev_frame_dropped <= drop_now | pair_abandon;
      if (start) begin
        st_near  <= pin_near;
        st_frame <= pin_frame;
      end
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

  // Pixels of a strip follow each other every G cycles unless a condition
  // outside the sequencer holds them: a lost cycle fails here.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_logic_n) begin
      if ((state == RUN) && pace_ok && next_ready && rec_valid && !weight_drop && !restart && !drop_pending && !wrow_dropping
          && (!next_first || first_pending) && (credit_ok || !pixel_out) && !pair_hold) begin
        assert (go);
      end
      if (pair_hold) begin
        assert (run_near && pair_wait < 5'(PAIR_WAIT));
      end
      if (go) begin
        assert (rec_epoch == run_epoch);
      end
      assert (!(go && sel_valid && !sel_last));
      if (base_held) begin
        assert (2'(frame_base - flush_ptr) <= 2'(write_ptr - flush_ptr));
      end
      assert (2'(write_ptr - issue_ptr) != 2'd3);
    end
  end

endmodule
