// -----------------------------------------------------------------------------
// sga_regs.sv    AHB-Lite register bank and clock-domain crossings
// -----------------------------------------------------------------------------

module sga_regs (
  input  logic        hclk,
  input  logic        hrst_port_n,
  input  logic        hrst_logic_n,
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

  input  logic        clk,
  input  logic        rst_logic_n,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [2:0]  cfg_pairs_m1,
  output logic [9:0]  cfg_lines_m1,
  input  logic        st_busy,
  input  logic        st_near,
  input  logic [1:0]  st_frame,
  input  logic        ev_frame_done,
  input  logic        ev_score_framing,
  input  logic        ev_weight_framing,
  input  logic        ev_frame_dropped,

  input  logic        scan_en
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [2:0]  WORD_ID          = 3'd0;
  localparam logic [2:0]  WORD_CONTROL     = 3'd1;
  localparam logic [2:0]  WORD_FRAME_SIZE  = 3'd2;
  localparam logic [2:0]  WORD_STATUS      = 3'd3;
  localparam logic [2:0]  WORD_IRQ_STATUS  = 3'd4;
  localparam logic [2:0]  WORD_IRQ_ENABLE  = 3'd5;
  localparam logic [2:0]  WORD_FRAME_COUNT = 3'd6;

  localparam logic [23:0] ID_PART          = 24'h53_4741;
  localparam logic [2:0]  PAIRS_M1_RESET   = 3'd7;
  localparam logic [9:0]  LINES_M1_RESET   = 10'd719;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  logic       hreadyout_q;
  logic       hresp_q;
  logic       hold_q;
  logic       held_at_port_reset_q;
  logic       read_wait_first_q;
  logic       read_wait_q;
  logic       read_last_q;
  logic       error_first_q;
  logic       write_data_q;

  logic       take;
  logic       legal;

  assign take  = hreadyout_q & hsel & hready & htrans[1];
  assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (haddr[11:5] == 7'd0) & (haddr[4:2] != 3'd7);

  // Capture flops have no reset, so that a transfer in the first cycle after
  // hresetn rises is kept while the synchronized reset is still asserted.
  logic       capture_clk;
  logic [2:0] word_q;
  logic       write_q;
  logic       legal_q;

  sga_icg u_capture_gate (
    .clk     (hclk),
    .en      (hreadyout_q),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word_q  <= haddr[4:2];
    write_q <= hwrite;
    legal_q <= legal;
  end

  // ---------------------------------------------------------------------------
  // Data phase control
  // ---------------------------------------------------------------------------

  // A transfer is performed when it is taken with both reset stages released,
  // or when a held transfer sees them released. A hold begun while the port
  // reset is asserted survives one more port-reset edge only, which covers
  // the two edges of a release and drops a transfer seen in mid-reset.
  logic out_of_reset;
  logic perform;
  logic perform_legal;
  logic perform_write;
  logic hold_next;
  logic error_first_next;
  logic write_data_next;
  logic read_wait_first_next;
  logic read_wait_next;

  assign out_of_reset         = hrst_port_n & hrst_logic_n;
  assign perform              = (take | hold_q) & out_of_reset;
  assign perform_legal        = hreadyout_q ? legal : legal_q;
  assign perform_write        = hreadyout_q ? hwrite : write_q;
  assign hold_next            = (take & ~out_of_reset) | (hold_q & ~out_of_reset & (hrst_port_n | held_at_port_reset_q));
  assign error_first_next     = perform & ~perform_legal;
  assign write_data_next      = perform & perform_legal & perform_write;
  assign read_wait_first_next = perform & perform_legal & ~perform_write & write_data_q;
  assign read_wait_next       = (perform & perform_legal & ~perform_write & ~write_data_q) | (read_wait_first_q & hrst_port_n);

  // The hold and hreadyout must outlive the port reset for a transfer taken
  // at the release, so they have no reset term of their own.
  always_ff @(posedge hclk) begin
    hold_q               <= hold_next;
    held_at_port_reset_q <= take & ~hrst_port_n;
    hreadyout_q          <= ~(hold_next | error_first_next | read_wait_first_next | read_wait_next);
  end

  always_ff @(posedge hclk) begin
    if (!hrst_port_n) begin
      error_first_q     <= 1'b0;
      write_data_q      <= 1'b0;
      read_wait_first_q <= 1'b0;
      read_wait_q       <= 1'b0;
      read_last_q       <= 1'b0;
      hresp_q           <= 1'b0;
    end else begin
      error_first_q     <= error_first_next;
      write_data_q      <= write_data_next;
      read_wait_first_q <= read_wait_first_next;
      read_wait_q       <= read_wait_next;
      read_last_q       <= read_wait_q;
      hresp_q           <= error_first_next | error_first_q;
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------

  logic       write_data_clk;
  logic [9:0] wdata_high_q;
  logic [4:0] wdata_low_q;
  logic       write_control_q;
  logic       write_frame_size_q;
  logic       write_irq_status_q;
  logic       write_irq_enable_q;

  sga_icg u_wdata_gate (
    .clk     (hclk),
    .en      (write_data_q),
    .test_en (scan_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    wdata_high_q <= hwdata[25:16];
    wdata_low_q  <= hwdata[4:0];
  end

  // Word enables, registered so that they can open the word clock gates
  always_ff @(posedge hclk) begin
    write_control_q    <= write_data_q & hrst_logic_n & (word_q == WORD_CONTROL);
    write_frame_size_q <= write_data_q & hrst_logic_n & (word_q == WORD_FRAME_SIZE);
    write_irq_status_q <= write_data_q & hrst_logic_n & (word_q == WORD_IRQ_STATUS);
    write_irq_enable_q <= write_data_q & hrst_logic_n & (word_q == WORD_IRQ_ENABLE);
  end

  // ---------------------------------------------------------------------------
  // CONTROL
  // ---------------------------------------------------------------------------

  logic control_clk;
  logic control_enable_q;

  sga_icg u_control_gate (
    .clk     (hclk),
    .en      (write_control_q | ~hrst_logic_n),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!hrst_logic_n) begin
      control_enable_q <= 1'b1;
    end else begin
      control_enable_q <= wdata_low_q[0];
    end
  end

  // ---------------------------------------------------------------------------
  // FRAME_SIZE
  // ---------------------------------------------------------------------------

  logic       frame_size_clk;
  logic [2:0] pairs_m1_q;
  logic [9:0] lines_m1_q;

  sga_icg u_frame_size_gate (
    .clk     (hclk),
    .en      (write_frame_size_q | ~hrst_logic_n),
    .test_en (scan_en),
    .gclk    (frame_size_clk)
  );

  always_ff @(posedge frame_size_clk) begin
    if (!hrst_logic_n) begin
      pairs_m1_q <= PAIRS_M1_RESET;
      lines_m1_q <= LINES_M1_RESET;
    end else begin
      pairs_m1_q <= wdata_low_q[2:0];
      lines_m1_q <= wdata_high_q;
    end
  end

  // ---------------------------------------------------------------------------
  // IRQ_ENABLE
  // ---------------------------------------------------------------------------

  logic       irq_enable_clk;
  logic [4:0] irq_enable_q;

  sga_icg u_irq_enable_gate (
    .clk     (hclk),
    .en      (write_irq_enable_q | ~hrst_logic_n),
    .test_en (scan_en),
    .gclk    (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!hrst_logic_n) begin
      irq_enable_q <= '0;
    end else begin
      irq_enable_q <= wdata_low_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Status from the core
  // ---------------------------------------------------------------------------

  logic        status_request;
  logic        status_acknowledge;
  logic        held_busy;
  logic        held_near;
  logic [1:0]  held_frame;
  logic        held_configured;
  logic [15:0] held_frame_count;
  logic [3:0]  held_events;
  logic        snapshot_taken;

  logic        status_busy;
  logic        status_near;
  logic [1:0]  status_frame;
  logic        status_configured;
  logic [15:0] status_frame_count;
  logic [3:0]  new_events;
  logic        events_valid;

  sga_status_send u_status_send (
    .clk               (clk),
    .rst_n             (rst_logic_n),
    .scan_en           (scan_en),
    .st_busy           (st_busy),
    .st_near           (st_near),
    .st_frame          (st_frame),
    .configured        (cfg_valid),
    .ev_frame_done     (ev_frame_done),
    .ev_score_framing  (ev_score_framing),
    .ev_weight_framing (ev_weight_framing),
    .ev_frame_dropped  (ev_frame_dropped),
    .request           (status_request),
    .acknowledge       (status_acknowledge),
    .held_busy         (held_busy),
    .held_near         (held_near),
    .held_frame        (held_frame),
    .held_configured   (held_configured),
    .held_frame_count  (held_frame_count),
    .held_events       (held_events),
    .snapshot_taken    (snapshot_taken)
  );

  sga_status_receive u_status_receive (
    .hclk               (hclk),
    .rst_n              (hrst_logic_n),
    .scan_en            (scan_en),
    .request            (status_request),
    .acknowledge        (status_acknowledge),
    .held_busy          (held_busy),
    .held_near          (held_near),
    .held_frame         (held_frame),
    .held_configured    (held_configured),
    .held_frame_count   (held_frame_count),
    .held_events        (held_events),
    .status_busy        (status_busy),
    .status_near        (status_near),
    .status_frame       (status_frame),
    .status_configured  (status_configured),
    .status_frame_count (status_frame_count),
    .new_events         (new_events),
    .events_valid       (events_valid)
  );

  // ---------------------------------------------------------------------------
  // IRQ_STATUS
  // ---------------------------------------------------------------------------

  // An event arriving with a write-one-to-clear of the same bit leaves it set
  logic       irq_status_clk;
  logic [3:0] irq_status_q;
  logic [3:0] irq_clear;
  logic [3:0] irq_set;

  assign irq_clear = write_irq_status_q ? wdata_low_q[3:0] : 4'd0;
  assign irq_set   = events_valid ? new_events : 4'd0;

  sga_icg u_irq_status_gate (
    .clk     (hclk),
    .en      (write_irq_status_q | events_valid | ~hrst_logic_n),
    .test_en (scan_en),
    .gclk    (irq_status_clk)
  );

  always_ff @(posedge irq_status_clk) begin
    if (!hrst_logic_n) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
    end
  end

  // CONFIG_DONE (bit 4) is set at the edge after CONFIG_BUSY has fallen,
  // from the previous cycle's CONFIG_BUSY. Both flops run on the ungated
  // clock, since the event opens no clock gate; the edge detector has no
  // reset term, because a fabric reset holds CONFIG_BUSY at 1.
  logic config_busy_q;
  logic config_done;
  logic irq_config_done_q;

  assign config_done = config_busy_q & ~config_busy;

  always_ff @(posedge hclk) begin
    config_busy_q <= config_busy;
  end

  always_ff @(posedge hclk) begin
    if (!hrst_logic_n) begin
      irq_config_done_q <= 1'b0;
    end else begin
      irq_config_done_q <= (irq_config_done_q & ~(write_irq_status_q & wdata_low_q[4])) | config_done;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_logic_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |({irq_config_done_q, irq_status_q} & irq_enable_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration to the core
  // ---------------------------------------------------------------------------

  logic       config_request;
  logic       config_acknowledge;
  logic       config_busy;
  logic       sent_enable;
  logic [2:0] sent_pairs_m1;
  logic [9:0] sent_lines_m1;

  sga_cfg_send u_cfg_send (
    .hclk            (hclk),
    .rst_n           (hrst_logic_n),
    .scan_en         (scan_en),
    .control_enable  (control_enable_q),
    .pairs_m1        (pairs_m1_q),
    .lines_m1        (lines_m1_q),
    .queue           (write_control_q | write_frame_size_q),
    .request         (config_request),
    .acknowledge     (config_acknowledge),
    .core_configured (cfg_valid),
    .sent_enable     (sent_enable),
    .sent_pairs_m1   (sent_pairs_m1),
    .sent_lines_m1   (sent_lines_m1),
    .busy            (config_busy)
  );

  sga_cfg_receive u_cfg_receive (
    .clk            (clk),
    .rst_n          (rst_logic_n),
    .scan_en        (scan_en),
    .request        (config_request),
    .acknowledge    (config_acknowledge),
    .sent_enable    (sent_enable),
    .sent_pairs_m1  (sent_pairs_m1),
    .sent_lines_m1  (sent_lines_m1),
    .snapshot_taken (snapshot_taken),
    .cfg_valid      (cfg_valid),
    .cfg_enable     (cfg_enable),
    .cfg_pairs_m1   (cfg_pairs_m1),
    .cfg_lines_m1   (cfg_lines_m1)
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [7:0]  revision;
  logic [31:0] read_value;

  sga_revision u_revision (
    .revision (revision)
  );

  always_comb begin
    read_value = '0;
    case (word_q)
      WORD_ID:          read_value = {ID_PART, revision};
      WORD_CONTROL:     read_value[0] = control_enable_q;
      WORD_FRAME_SIZE:  read_value = {6'd0, lines_m1_q, 13'd0, pairs_m1_q};
      WORD_STATUS:      read_value[5:0] = {status_configured, config_busy, status_frame, status_near, status_busy};
      WORD_IRQ_STATUS:  read_value[4:0] = {irq_config_done_q, irq_status_q};
      WORD_IRQ_ENABLE:  read_value[4:0] = irq_enable_q;
      WORD_FRAME_COUNT: read_value[15:0] = status_frame_count;
      default:          read_value = '0;
    endcase
  end

  // hrdata is zero outside the last cycle of a read
  logic        rdata_clk;
  logic [31:0] hrdata_q;

  sga_icg u_rdata_gate (
    .clk     (hclk),
    .en      (read_wait_q | read_last_q | ~hrst_port_n),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!hrst_port_n) begin
      hrdata_q <= '0;
    end else if (read_wait_q) begin
      hrdata_q <= read_value;
    end else begin
      hrdata_q <= '0;
    end
  end

  assign hrdata = hrdata_q;

endmodule
