// -----------------------------------------------------------------------------
// orpharion_sga.sv    Semi-global cost aggregation block
// -----------------------------------------------------------------------------

module orpharion_sga #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cost_valid,
  output logic        cost_ready,
  input  logic        cost_first,
  input  logic [1:0]  cost_frame,
  input  logic        cost_near,
  input  logic [63:0] cost_data,

  input  logic        weight_valid,
  output logic        weight_ready,
  input  logic        weight_first,
  input  logic [1:0]  weight_frame,
  input  logic [31:0] weight_data,

  output logic        disp_valid,
  input  logic        disp_ready,
  output logic        disp_first,
  output logic [1:0]  disp_frame,
  output logic        disp_near,
  output logic [63:0] disp_data,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int GROUPS = (64 + LANES - 1) / LANES;

  // Chains are stitched after placement
  assign scan_out = 16'h0000;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst_port_n;
  logic rst_logic_n;
  logic hrst_port_n;
  logic hrst_logic_n;

  sga_reset_sync u_rst_core (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_port_n  (rst_port_n),
    .rst_logic_n (rst_logic_n)
  );

  sga_reset_sync u_rst_fab (
    .clk         (hclk),
    .rst_in_n    (hresetn),
    .test_mode   (test_mode),
    .rst_port_n  (hrst_port_n),
    .rst_logic_n (hrst_logic_n)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic       cfg_valid;
  logic       cfg_enable;
  logic [2:0] cfg_pairs_m1;
  logic [9:0] cfg_lines_m1;
  logic       st_busy;
  logic       st_near;
  logic [1:0] st_frame;
  logic       ev_frame_done;
  logic       ev_score_framing;
  logic       ev_weight_framing;
  logic       ev_frame_dropped;

  sga_regs u_regs (
    .hclk              (hclk),
    .hrst_port_n       (hrst_port_n),
    .hrst_logic_n      (hrst_logic_n),
    .hsel              (hsel),
    .hwrite            (hwrite),
    .hready            (hready),
    .haddr             (haddr),
    .htrans            (htrans),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .irq               (irq),
    .clk               (clk),
    .rst_logic_n       (rst_logic_n),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_pairs_m1      (cfg_pairs_m1),
    .cfg_lines_m1      (cfg_lines_m1),
    .st_busy           (st_busy),
    .st_near           (st_near),
    .st_frame          (st_frame),
    .ev_frame_done     (ev_frame_done),
    .ev_score_framing  (ev_score_framing),
    .ev_weight_framing (ev_weight_framing),
    .ev_frame_dropped  (ev_frame_dropped),
    .scan_en           (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Sequencer and weight rows
  // ---------------------------------------------------------------------------

  logic                rec_valid;
  logic [1:0]          rec_epoch;
  logic                rec_first;
  logic [1:0]          rec_frame;
  logic [2:0]          rec_pairs_m1;
  logic [9:0]          rec_lines_m1;
  logic                seq_start;
  logic                seq_running;
  logic [1:0]          seq_run_epoch;
  logic                seq_abandon;
  logic [1:0]          seq_abandon_epoch;
  logic                wrow_abandon;
  logic                wrow_dropping;
  logic [1:0]          wrow_abandon_epoch;
  logic [159:0]        wgt_data;

  logic                iss_valid;
  logic                iss_first;
  logic                iss_last;
  logic [GROUPS-1:0]   iss_group;
  logic [LANES-1:0]    iss_active;
  logic [LANES+1:0]    iss_neighbour;
  logic [8*LANES-1:0]  iss_score;
  logic                iss_strip;
  logic [3:0]          iss_miss;
  logic [5:0]          iss_tag;

  logic                st_start;
  logic                st_cur_strip;
  logic [6:0]          st_cur_index;
  logic                st_cur_near;
  logic                st_cur_write;
  logic                st_cur_parity;
  logic                st_next_strip;
  logic [6:0]          st_next_index;
  logic                st_next_near;
  logic [2:0]          st_next_read;
  logic                st_next_parity;

  logic                credit_return;
  logic                merge_busy;
  logic                pipe_en;
  logic                engine_en;

  sga_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                (clk),
    .rst_port_n         (rst_port_n),
    .rst_logic_n        (rst_logic_n),
    .scan_en            (scan_en),
    .cost_valid         (cost_valid),
    .cost_ready         (cost_ready),
    .cost_first         (cost_first),
    .cost_frame         (cost_frame),
    .cost_near          (cost_near),
    .cost_data          (cost_data),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .rec_valid          (rec_valid),
    .rec_epoch          (rec_epoch),
    .rec_first          (rec_first),
    .rec_frame          (rec_frame),
    .rec_pairs_m1       (rec_pairs_m1),
    .rec_lines_m1       (rec_lines_m1),
    .seq_start          (seq_start),
    .seq_running        (seq_running),
    .seq_run_epoch      (seq_run_epoch),
    .seq_abandon        (seq_abandon),
    .seq_abandon_epoch  (seq_abandon_epoch),
    .wrow_abandon       (wrow_abandon),
    .wrow_dropping      (wrow_dropping),
    .wrow_abandon_epoch (wrow_abandon_epoch),
    .iss_valid          (iss_valid),
    .iss_first          (iss_first),
    .iss_last           (iss_last),
    .iss_group          (iss_group),
    .iss_active         (iss_active),
    .iss_neighbour      (iss_neighbour),
    .iss_score          (iss_score),
    .iss_strip          (iss_strip),
    .iss_miss           (iss_miss),
    .iss_tag            (iss_tag),
    .st_start           (st_start),
    .st_cur_strip       (st_cur_strip),
    .st_cur_index       (st_cur_index),
    .st_cur_near        (st_cur_near),
    .st_cur_write       (st_cur_write),
    .st_cur_parity      (st_cur_parity),
    .st_next_strip      (st_next_strip),
    .st_next_index      (st_next_index),
    .st_next_near       (st_next_near),
    .st_next_read       (st_next_read),
    .st_next_parity     (st_next_parity),
    .credit_return      (credit_return),
    .merge_busy         (merge_busy),
    .pipe_en            (pipe_en),
    .engine_en          (engine_en),
    .st_busy            (st_busy),
    .st_near            (st_near),
    .st_frame           (st_frame),
    .ev_score_framing   (ev_score_framing),
    .ev_frame_dropped   (ev_frame_dropped)
  );

  sga_wrow u_wrow (
    .clk                (clk),
    .rst_port_n         (rst_port_n),
    .rst_logic_n        (rst_logic_n),
    .scan_en            (scan_en),
    .weight_valid       (weight_valid),
    .weight_ready       (weight_ready),
    .weight_first       (weight_first),
    .weight_frame       (weight_frame),
    .weight_data        (weight_data),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_pairs_m1       (cfg_pairs_m1),
    .cfg_lines_m1       (cfg_lines_m1),
    .rec_valid          (rec_valid),
    .rec_epoch          (rec_epoch),
    .rec_first          (rec_first),
    .rec_frame          (rec_frame),
    .rec_pairs_m1       (rec_pairs_m1),
    .rec_lines_m1       (rec_lines_m1),
    .seq_start          (seq_start),
    .seq_running        (seq_running),
    .seq_run_epoch      (seq_run_epoch),
    .seq_abandon        (seq_abandon),
    .seq_abandon_epoch  (seq_abandon_epoch),
    .wrow_abandon       (wrow_abandon),
    .wrow_dropping      (wrow_dropping),
    .wrow_abandon_epoch (wrow_abandon_epoch),
    .wgt_data           (wgt_data),
    .ev_weight_framing  (ev_weight_framing)
  );

  // ---------------------------------------------------------------------------
  // Direction engines
  // ---------------------------------------------------------------------------

  logic                  left_next;
  logic                  left_valid;
  logic                  left_first;
  logic                  left_last;
  logic [LANES-1:0]      left_active;
  logic [5:0]            left_tag;
  logic [8*LANES-1:0]    left_data;

  logic [2:0]            upper_valid;
  logic [3*2*GROUPS-1:0] upper_block;
  logic [3*8*LANES-1:0]  upper_data;
  logic [3*128-1:0]      prev_word;
  logic [3*8-1:0]        prev_word_load;
  logic [3*16-1:0]       prev_max;
  logic [3*2-1:0]        prev_max_done;

  sga_dir_left #(
    .LANES (LANES)
  ) u_dir_left (
    .clk           (clk),
    .rst_logic_n   (rst_logic_n),
    .scan_en       (scan_en),
    .unit_en       (engine_en),
    .iss_valid     (iss_valid),
    .iss_first     (iss_first),
    .iss_last      (iss_last),
    .iss_group     (iss_group),
    .iss_active    (iss_active),
    .iss_neighbour (iss_neighbour),
    .iss_score     (iss_score),
    .iss_strip     (iss_strip),
    .iss_miss      (iss_miss),
    .iss_tag       (iss_tag),
    .iss_weight    (wgt_data[39:0]),
    .res_next      (left_next),
    .res_valid     (left_valid),
    .res_first     (left_first),
    .res_last      (left_last),
    .res_active    (left_active),
    .res_tag       (left_tag),
    .res_data      (left_data)
  );

  sga_dir_upper #(
    .LANES (LANES),
    .DIR   (1)
  ) u_dir_upleft (
    .clk            (clk),
    .rst_logic_n    (rst_logic_n),
    .scan_en        (scan_en),
    .unit_en        (engine_en),
    .iss_valid      (iss_valid),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_group      (iss_group),
    .iss_active     (iss_active),
    .iss_neighbour  (iss_neighbour),
    .iss_score      (iss_score),
    .iss_strip      (iss_strip),
    .iss_miss       (iss_miss),
    .iss_tag        (iss_tag),
    .iss_weight     (wgt_data[79:40]),
    .prev_word      (prev_word[0 +: 128]),
    .prev_word_load (prev_word_load[0 +: 8]),
    .prev_max       (prev_max[0 +: 16]),
    .prev_max_done  (prev_max_done[0 +: 2]),
    .res_valid      (upper_valid[0]),
    .res_block      (upper_block[0 +: 2*GROUPS]),
    .res_data       (upper_data[0 +: 8*LANES])
  );

  sga_dir_upper #(
    .LANES (LANES),
    .DIR   (2)
  ) u_dir_up (
    .clk            (clk),
    .rst_logic_n    (rst_logic_n),
    .scan_en        (scan_en),
    .unit_en        (engine_en),
    .iss_valid      (iss_valid),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_group      (iss_group),
    .iss_active     (iss_active),
    .iss_neighbour  (iss_neighbour),
    .iss_score      (iss_score),
    .iss_strip      (iss_strip),
    .iss_miss       (iss_miss),
    .iss_tag        (iss_tag),
    .iss_weight     (wgt_data[119:80]),
    .prev_word      (prev_word[128 +: 128]),
    .prev_word_load (prev_word_load[8 +: 8]),
    .prev_max       (prev_max[16 +: 16]),
    .prev_max_done  (prev_max_done[2 +: 2]),
    .res_valid      (upper_valid[1]),
    .res_block      (upper_block[2*GROUPS +: 2*GROUPS]),
    .res_data       (upper_data[8*LANES +: 8*LANES])
  );

  sga_dir_upper #(
    .LANES (LANES),
    .DIR   (3)
  ) u_dir_upright (
    .clk            (clk),
    .rst_logic_n    (rst_logic_n),
    .scan_en        (scan_en),
    .unit_en        (engine_en),
    .iss_valid      (iss_valid),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_group      (iss_group),
    .iss_active     (iss_active),
    .iss_neighbour  (iss_neighbour),
    .iss_score      (iss_score),
    .iss_strip      (iss_strip),
    .iss_miss       (iss_miss),
    .iss_tag        (iss_tag),
    .iss_weight     (wgt_data[159:120]),
    .prev_word      (prev_word[256 +: 128]),
    .prev_word_load (prev_word_load[16 +: 8]),
    .prev_max       (prev_max[32 +: 16]),
    .prev_max_done  (prev_max_done[4 +: 2]),
    .res_valid      (upper_valid[2]),
    .res_block      (upper_block[4*GROUPS +: 2*GROUPS]),
    .res_data       (upper_data[16*LANES +: 8*LANES])
  );

  // ---------------------------------------------------------------------------
  // Previous-line state
  // ---------------------------------------------------------------------------

  sga_state #(
    .LANES (LANES)
  ) u_state (
    .clk            (clk),
    .rst_logic_n    (rst_logic_n),
    .scan_en        (scan_en),
    .unit_en        (pipe_en),
    .st_start       (st_start),
    .st_cur_strip   (st_cur_strip),
    .st_cur_index   (st_cur_index),
    .st_cur_near    (st_cur_near),
    .st_cur_write   (st_cur_write),
    .st_cur_parity  (st_cur_parity),
    .st_next_strip  (st_next_strip),
    .st_next_index  (st_next_index),
    .st_next_near   (st_next_near),
    .st_next_read   (st_next_read),
    .st_next_parity (st_next_parity),
    .res_valid      (|upper_valid),
    .res_block      (upper_block),
    .res_data       (upper_data),
    .prev_word      (prev_word),
    .prev_word_load (prev_word_load),
    .prev_max       (prev_max),
    .prev_max_done  (prev_max_done)
  );

  // ---------------------------------------------------------------------------
  // Merge and output
  // ---------------------------------------------------------------------------

  sga_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk           (clk),
    .rst_port_n    (rst_port_n),
    .rst_logic_n   (rst_logic_n),
    .scan_en       (scan_en),
    .res_next      (left_next),
    .res_valid     ({upper_valid, left_valid}),
    .res_data      ({upper_data, left_data}),
    .res_active    (left_active),
    .res_first     (left_first),
    .res_last      (left_last),
    .res_tag       (left_tag),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_first    (disp_first),
    .disp_frame    (disp_frame),
    .disp_near     (disp_near),
    .disp_data     (disp_data),
    .credit_return (credit_return),
    .merge_busy    (merge_busy),
    .ev_frame_done (ev_frame_done)
  );

endmodule
