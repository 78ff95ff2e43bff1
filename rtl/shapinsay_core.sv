// Shapinsay-FGX core

module shapinsay_core #(
  parameter int VOTE_DEPTH = 5
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        line_clk,
  input  logic        rx_frame,
  input  logic [15:0] rx_data,
  output logic        tx_frame,
  output logic [15:0] tx_data,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_mode,
  // Scan enable, loaded only once scan insertion has added the scan flops
  input  logic        scan_en,
  input  logic        bist_mode
);

  localparam int HALVES = (22 + 8 * (VOTE_DEPTH - 1) + 30) / 31;
  localparam int TP_COUNT = 2 + 2 * HALVES;
  localparam int CTX_W = HALVES * 32;

  // Resets and modes
  logic core_rst_n;
  logic dp_rst_n;
  logic line_rst_n;
  logic bist_mode_q;
  logic bist_clk;

  // Control registers
  logic         rx_enable;
  logic         tx_enable;
  logic         datapath_reset;
  logic         line_reset;
  logic [255:0] tx_prov;

  // SPI requests
  logic        spi_req;
  logic        spi_rw;
  logic [14:0] spi_addr;
  logic [31:0] spi_wdata;
  logic        spi_done;
  logic [31:0] spi_rdata;

  // Host memory access
  logic        rx_cal_req;
  logic        rx_cal_we;
  logic [7:0]  rx_cal_req_addr;
  logic [15:0] rx_cal_wdata;
  logic        rx_cal_ack;
  logic [31:0] rx_cal_rdata;
  logic        tx_cal_req;
  logic        tx_cal_we;
  logic [7:0]  tx_cal_req_addr;
  logic [15:0] tx_cal_wdata;
  logic        tx_cal_ack;
  logic [31:0] tx_cal_rdata;
  logic        rx_ctx_req;
  logic        rx_ctx_we;
  logic [7:0]  rx_ctx_req_addr;
  logic [1:0]  rx_ctx_half;
  logic [31:0] rx_ctx_wdata;
  logic        rx_ctx_ack;
  logic [31:0] rx_ctx_rdata;
  logic        tx_ctx_req;
  logic        tx_ctx_we;
  logic [7:0]  tx_ctx_req_addr;
  logic [1:0]  tx_ctx_half;
  logic [31:0] tx_ctx_wdata;
  logic        tx_ctx_ack;
  logic [31:0] tx_ctx_rdata;

  // Receive stream
  logic        word_valid;
  logic        word_frame;
  logic [15:0] word_data;
  logic        ev_overflow;
  logic        s0_valid;
  logic        s0_framing;
  logic [7:0]  s0_pos;
  logic [15:0] s0_word;
  logic [2:0]  s0_mfi;
  logic [1:0]  s0_slot;
  logic [1:0]  hunter_state;
  logic        lock_pulse;
  logic        frame_pulse;
  logic [1:0]  frame_slot;
  logic [2:0]  frame_mfi;
  logic        slot_valid_set;
  logic [1:0]  slot_valid_slot;
  logic        ev_lock_lost;
  logic        rx_ready;
  logic        rx_alarm_set;
  logic [7:0]  rx_alarm_subslot;
  logic        ev_rx_parity;

  // Transmit stream
  logic        tx_ready;
  logic        egress_running;
  logic        tx_alarm_set;
  logic [7:0]  tx_alarm_subslot;
  logic        ev_tx_parity;
  logic        fifo_wr_en;
  logic        fifo_wr_frame;
  logic [15:0] fifo_wr_data;
  logic [4:0]  fifo_room;
  logic        ev_underflow;
  logic        tx_frame_q;
  logic [15:0] tx_data_q;

  // Calendar macros
  logic        rx_cal_men;
  logic        rx_cal_wen;
  logic        rx_cal_ren;
  logic [7:0]  rx_cal_addr;
  logic [15:0] rx_cal_din;
  logic [15:0] rx_cal_dout;
  logic        tx_cal_men;
  logic        tx_cal_wen;
  logic        tx_cal_ren;
  logic [7:0]  tx_cal_addr;
  logic [15:0] tx_cal_din;
  logic [15:0] tx_cal_dout;

  // Context macros, one 32-bit half each
  logic              rx_ctx_a_men;
  logic              rx_ctx_a_ren;
  logic [7:0]        rx_ctx_a_addr;
  logic [CTX_W-1:0]  rx_ctx_a_dout;
  logic [HALVES-1:0] rx_ctx_b_men;
  logic [HALVES-1:0] rx_ctx_b_wen;
  logic [HALVES-1:0] rx_ctx_b_ren;
  logic [7:0]        rx_ctx_b_addr;
  logic [CTX_W-1:0]  rx_ctx_b_din;
  logic [CTX_W-1:0]  rx_ctx_b_dout;
  logic              tx_ctx_a_men;
  logic              tx_ctx_a_ren;
  logic [7:0]        tx_ctx_a_addr;
  logic [CTX_W-1:0]  tx_ctx_a_dout;
  logic [HALVES-1:0] tx_ctx_b_men;
  logic [HALVES-1:0] tx_ctx_b_wen;
  logic [HALVES-1:0] tx_ctx_b_ren;
  logic [7:0]        tx_ctx_b_addr;
  logic [CTX_W-1:0]  tx_ctx_b_din;
  logic [CTX_W-1:0]  tx_ctx_b_dout;

  // Alignment buffer macros
  logic        abuf0_a_men;
  logic        abuf0_a_wen;
  logic [7:0]  abuf0_a_addr;
  logic [31:0] abuf0_a_din;
  logic [31:0] abuf0_a_dout;
  logic        abuf0_b_men;
  logic        abuf0_b_ren;
  logic [7:0]  abuf0_b_addr;
  logic [31:0] abuf0_b_dout;
  logic        abuf1_a_men;
  logic        abuf1_a_wen;
  logic [7:0]  abuf1_a_addr;
  logic [31:0] abuf1_a_din;
  logic [31:0] abuf1_a_dout;
  logic        abuf1_b_men;
  logic        abuf1_b_ren;
  logic [7:0]  abuf1_b_addr;
  logic [31:0] abuf1_b_dout;

  // BIST ports, shared by all macros
  logic                      bist_a_men;
  logic                      bist_a_wen;
  logic                      bist_a_ren;
  logic [7:0]                bist_a_addr;
  logic [31:0]               bist_a_din;
  logic                      bist_b_men;
  logic                      bist_b_wen;
  logic                      bist_b_ren;
  logic [7:0]                bist_b_addr;
  logic [31:0]               bist_b_din;
  logic [TP_COUNT-1:0][31:0] bist_tp_a_dout;
  logic [TP_COUNT-1:0][31:0] bist_tp_b_dout;

  // Read data registered at the macro pins, which the BIST compares
  logic [15:0]       rx_cal_dout_q;
  logic [15:0]       tx_cal_dout_q;
  logic [CTX_W-1:0]  rx_ctx_a_dout_q;
  logic [CTX_W-1:0]  rx_ctx_b_dout_q;
  logic [CTX_W-1:0]  tx_ctx_a_dout_q;
  logic [CTX_W-1:0]  tx_ctx_b_dout_q;
  logic [31:0]       abuf0_a_dout_q;
  logic [31:0]       abuf0_b_dout_q;
  logic [31:0]       abuf1_a_dout_q;
  logic [31:0]       abuf1_b_dout_q;
  logic [TP_COUNT+1:0]       bist_done;
  logic [TP_COUNT+1:0]       bist_fail;
  logic [7:0]                bist_done_status;
  logic [7:0]                bist_fail_status;

  // Test modes and resets
  test_ctrl u_test (
    .clk            (core_clk),
    .line_clk       (line_clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .bist_mode      (bist_mode),
    .datapath_reset (datapath_reset),
    .line_reset     (line_reset),
    .core_rst_n     (core_rst_n),
    .dp_rst_n       (dp_rst_n),
    .line_rst_n     (line_rst_n),
    .bist_mode_q    (bist_mode_q)
  );

  // Gate the BIST clock
  clock_gate u_bist_cg (
    .clk       (core_clk),
    .enable    (bist_mode_q),
    .scan_mode (scan_mode),
    .gclk      (bist_clk)
  );

  // Host interface
  spi_target u_spi (
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .req        (spi_req),
    .req_rw     (spi_rw),
    .req_addr   (spi_addr),
    .req_wdata  (spi_wdata),
    .done       (spi_done),
    .done_rdata (spi_rdata)
  );

  reg_file #(
    .VOTE_DEPTH (VOTE_DEPTH)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .req              (spi_req),
    .req_rw           (spi_rw),
    .req_addr         (spi_addr),
    .req_wdata        (spi_wdata),
    .done             (spi_done),
    .done_rdata       (spi_rdata),
    .rx_enable        (rx_enable),
    .tx_enable        (tx_enable),
    .datapath_reset   (datapath_reset),
    .line_reset       (line_reset),
    .tx_prov          (tx_prov),
    .hunter_state     (hunter_state),
    .rx_ready         (rx_ready),
    .tx_ready         (tx_ready),
    .egress_running   (egress_running),
    .bist_mode        (bist_mode_q),
    .ev_overflow      (ev_overflow),
    .ev_underflow     (ev_underflow),
    .ev_rx_parity     (ev_rx_parity),
    .ev_tx_parity     (ev_tx_parity),
    .ev_lock_lost     (ev_lock_lost),
    .rx_alarm_set     (rx_alarm_set),
    .rx_alarm_subslot (rx_alarm_subslot),
    .tx_alarm_set     (tx_alarm_set),
    .tx_alarm_subslot (tx_alarm_subslot),
    .bist_done        (bist_done_status),
    .bist_fail        (bist_fail_status),
    .rx_cal_req       (rx_cal_req),
    .rx_cal_we        (rx_cal_we),
    .rx_cal_addr      (rx_cal_req_addr),
    .rx_cal_wdata     (rx_cal_wdata),
    .rx_cal_ack       (rx_cal_ack),
    .rx_cal_rdata     (rx_cal_rdata),
    .tx_cal_req       (tx_cal_req),
    .tx_cal_we        (tx_cal_we),
    .tx_cal_addr      (tx_cal_req_addr),
    .tx_cal_wdata     (tx_cal_wdata),
    .tx_cal_ack       (tx_cal_ack),
    .tx_cal_rdata     (tx_cal_rdata),
    .rx_ctx_req       (rx_ctx_req),
    .rx_ctx_we        (rx_ctx_we),
    .rx_ctx_addr      (rx_ctx_req_addr),
    .rx_ctx_half      (rx_ctx_half),
    .rx_ctx_wdata     (rx_ctx_wdata),
    .rx_ctx_ack       (rx_ctx_ack),
    .rx_ctx_rdata     (rx_ctx_rdata),
    .tx_ctx_req       (tx_ctx_req),
    .tx_ctx_we        (tx_ctx_we),
    .tx_ctx_addr      (tx_ctx_req_addr),
    .tx_ctx_half      (tx_ctx_half),
    .tx_ctx_wdata     (tx_ctx_wdata),
    .tx_ctx_ack       (tx_ctx_ack),
    .tx_ctx_rdata     (tx_ctx_rdata)
  );

  // Receive line and FIFO
  rx_port u_rx_port (
    .line_clk    (line_clk),
    .line_rst_n  (line_rst_n),
    .core_clk    (core_clk),
    .dp_rst_n    (dp_rst_n),
    .scan_mode   (scan_mode),
    .rx_frame_in (rx_frame),
    .rx_data_in  (rx_data),
    .word_valid  (word_valid),
    .word_frame  (word_frame),
    .word_data   (word_data),
    .ev_overflow (ev_overflow)
  );

  // Frame and multiframe hunter
  mf_hunter u_hunter (
    .clk             (core_clk),
    .rst_n           (dp_rst_n),
    .ready           (rx_ready & tx_ready),
    .word_valid      (word_valid),
    .word_frame      (word_frame),
    .word_data       (word_data),
    .s0_valid        (s0_valid),
    .s0_framing      (s0_framing),
    .s0_pos          (s0_pos),
    .s0_word         (s0_word),
    .s0_mfi          (s0_mfi),
    .s0_slot         (s0_slot),
    .state           (hunter_state),
    .lock_pulse      (lock_pulse),
    .frame_pulse     (frame_pulse),
    .frame_slot      (frame_slot),
    .frame_mfi       (frame_mfi),
    .slot_valid_set  (slot_valid_set),
    .slot_valid_slot (slot_valid_slot),
    .ev_lock_lost    (ev_lock_lost)
  );

  // Receive pipeline
  rx_voter #(
    .VOTE_DEPTH (VOTE_DEPTH)
  ) u_rx_voter (
    .clk           (core_clk),
    .rst_n         (dp_rst_n),
    .core_rst_n    (core_rst_n),
    .enable        (rx_enable),
    .hold          (bist_mode_q),
    .s0_valid      (s0_valid),
    .s0_framing    (s0_framing),
    .s0_pos        (s0_pos),
    .s0_word       (s0_word),
    .s0_mfi        (s0_mfi),
    .s0_slot       (s0_slot),
    .cal_men       (rx_cal_men),
    .cal_wen       (rx_cal_wen),
    .cal_ren       (rx_cal_ren),
    .cal_addr      (rx_cal_addr),
    .cal_din       (rx_cal_din),
    .cal_dout      (rx_cal_dout),
    .cal_dout_q    (rx_cal_dout_q),
    .ctx_a_men     (rx_ctx_a_men),
    .ctx_a_ren     (rx_ctx_a_ren),
    .ctx_a_addr    (rx_ctx_a_addr),
    .ctx_a_dout    (rx_ctx_a_dout),
    .ctx_a_dout_q  (rx_ctx_a_dout_q),
    .ctx_b_men     (rx_ctx_b_men),
    .ctx_b_wen     (rx_ctx_b_wen),
    .ctx_b_ren     (rx_ctx_b_ren),
    .ctx_b_addr    (rx_ctx_b_addr),
    .ctx_b_din     (rx_ctx_b_din),
    .ctx_b_dout    (rx_ctx_b_dout),
    .ctx_b_dout_q  (rx_ctx_b_dout_q),
    .abuf0_a_men   (abuf0_a_men),
    .abuf0_a_wen   (abuf0_a_wen),
    .abuf0_a_addr  (abuf0_a_addr),
    .abuf0_a_din   (abuf0_a_din),
    .abuf1_a_men   (abuf1_a_men),
    .abuf1_a_wen   (abuf1_a_wen),
    .abuf1_a_addr  (abuf1_a_addr),
    .abuf1_a_din   (abuf1_a_din),
    .cal_req       (rx_cal_req),
    .cal_we        (rx_cal_we),
    .cal_req_addr  (rx_cal_req_addr),
    .cal_wdata     (rx_cal_wdata),
    .cal_ack       (rx_cal_ack),
    .cal_rdata     (rx_cal_rdata),
    .ctx_req       (rx_ctx_req),
    .ctx_we        (rx_ctx_we),
    .ctx_req_addr  (rx_ctx_req_addr),
    .ctx_half      (rx_ctx_half),
    .ctx_wdata     (rx_ctx_wdata),
    .ctx_ack       (rx_ctx_ack),
    .ctx_rdata     (rx_ctx_rdata),
    .ready         (rx_ready),
    .alarm_set     (rx_alarm_set),
    .alarm_subslot (rx_alarm_subslot),
    .ev_parity     (ev_rx_parity)
  );

  // Egress mapper and transmit pipeline
  tx_mapper #(
    .VOTE_DEPTH (VOTE_DEPTH)
  ) u_mapper (
    .clk             (core_clk),
    .rst_n           (dp_rst_n),
    .core_rst_n      (core_rst_n),
    .enable          (tx_enable),
    .hold            (bist_mode_q),
    .rx_ready        (rx_ready),
    .lock_pulse      (lock_pulse),
    .frame_pulse     (frame_pulse),
    .frame_slot      (frame_slot),
    .frame_mfi       (frame_mfi),
    .slot_valid_set  (slot_valid_set),
    .slot_valid_slot (slot_valid_slot),
    .tx_prov         (tx_prov),
    .wr_en           (fifo_wr_en),
    .wr_frame        (fifo_wr_frame),
    .wr_data         (fifo_wr_data),
    .room            (fifo_room),
    .cal_men         (tx_cal_men),
    .cal_wen         (tx_cal_wen),
    .cal_ren         (tx_cal_ren),
    .cal_addr        (tx_cal_addr),
    .cal_din         (tx_cal_din),
    .cal_dout        (tx_cal_dout),
    .cal_dout_q      (tx_cal_dout_q),
    .ctx_a_men       (tx_ctx_a_men),
    .ctx_a_ren       (tx_ctx_a_ren),
    .ctx_a_addr      (tx_ctx_a_addr),
    .ctx_a_dout      (tx_ctx_a_dout),
    .ctx_a_dout_q    (tx_ctx_a_dout_q),
    .ctx_b_men       (tx_ctx_b_men),
    .ctx_b_wen       (tx_ctx_b_wen),
    .ctx_b_ren       (tx_ctx_b_ren),
    .ctx_b_addr      (tx_ctx_b_addr),
    .ctx_b_din       (tx_ctx_b_din),
    .ctx_b_dout      (tx_ctx_b_dout),
    .ctx_b_dout_q    (tx_ctx_b_dout_q),
    .abuf0_b_men     (abuf0_b_men),
    .abuf0_b_ren     (abuf0_b_ren),
    .abuf0_b_addr    (abuf0_b_addr),
    .abuf0_b_dout    (abuf0_b_dout),
    .abuf0_b_dout_q  (abuf0_b_dout_q),
    .abuf1_b_men     (abuf1_b_men),
    .abuf1_b_ren     (abuf1_b_ren),
    .abuf1_b_addr    (abuf1_b_addr),
    .abuf1_b_dout    (abuf1_b_dout),
    .abuf1_b_dout_q  (abuf1_b_dout_q),
    .abuf0_a_men     (abuf0_a_men),
    .abuf0_a_addr    (abuf0_a_addr),
    .abuf1_a_men     (abuf1_a_men),
    .abuf1_a_addr    (abuf1_a_addr),
    .cal_req         (tx_cal_req),
    .cal_we          (tx_cal_we),
    .cal_req_addr    (tx_cal_req_addr),
    .cal_wdata       (tx_cal_wdata),
    .cal_ack         (tx_cal_ack),
    .cal_rdata       (tx_cal_rdata),
    .ctx_req         (tx_ctx_req),
    .ctx_we          (tx_ctx_we),
    .ctx_req_addr    (tx_ctx_req_addr),
    .ctx_half        (tx_ctx_half),
    .ctx_wdata       (tx_ctx_wdata),
    .ctx_ack         (tx_ctx_ack),
    .ctx_rdata       (tx_ctx_rdata),
    .ready           (tx_ready),
    .egress_running  (egress_running),
    .alarm_set       (tx_alarm_set),
    .alarm_subslot   (tx_alarm_subslot),
    .ev_parity       (ev_tx_parity)
  );

  // Transmit FIFO and line
  tx_port u_tx_port (
    .core_clk     (core_clk),
    .dp_rst_n     (dp_rst_n),
    .line_clk     (line_clk),
    .line_rst_n   (line_rst_n),
    .scan_mode    (scan_mode),
    .wr_en        (fifo_wr_en),
    .wr_frame     (fifo_wr_frame),
    .wr_data      (fifo_wr_data),
    .room         (fifo_room),
    .ev_underflow (ev_underflow),
    .tx_frame_q   (tx_frame_q),
    .tx_data_q    (tx_data_q)
  );

  // Route the transmit data through the scan output muxes
  scan_out_mux #(
    .WIDTH (16)
  ) u_scan_out (
    .scan_mode  (scan_mode),
    .functional (tx_data_q),
    .out        (tx_data)
  );

  assign tx_frame = tx_frame_q;

  // Calendar macros
  sram_1p_256x16 u_rx_cal (
    .clk       (core_clk),
    .bist_clk  (bist_clk),
    .men       (rx_cal_men),
    .wen       (rx_cal_wen),
    .ren       (rx_cal_ren),
    .addr      (rx_cal_addr),
    .din       (rx_cal_din),
    .dout      (rx_cal_dout),
    .bist_en   (bist_mode_q),
    .bist_men  (bist_a_men),
    .bist_wen  (bist_a_wen),
    .bist_ren  (bist_a_ren),
    .bist_addr (bist_a_addr),
    .bist_din  (bist_a_din[15:0])
  );

  sram_1p_256x16 u_tx_cal (
    .clk       (core_clk),
    .bist_clk  (bist_clk),
    .men       (tx_cal_men),
    .wen       (tx_cal_wen),
    .ren       (tx_cal_ren),
    .addr      (tx_cal_addr),
    .din       (tx_cal_din),
    .dout      (tx_cal_dout),
    .bist_en   (bist_mode_q),
    .bist_men  (bist_a_men),
    .bist_wen  (bist_a_wen),
    .bist_ren  (bist_a_ren),
    .bist_addr (bist_a_addr),
    .bist_din  (bist_a_din[15:0])
  );

  // Context macros
  // Port A only reads the context and port B writes it back.
  sram_2p_256x32 u_rx_ctx0 (
    .a_clk       (core_clk),
    .a_men       (rx_ctx_a_men),
    .a_wen       (1'b0),
    .a_ren       (rx_ctx_a_ren),
    .a_addr      (rx_ctx_a_addr),
    .a_din       (32'd0),
    .a_dout      (rx_ctx_a_dout[31:0]),
    .b_clk       (core_clk),
    .b_men       (rx_ctx_b_men[0]),
    .b_wen       (rx_ctx_b_wen[0]),
    .b_ren       (rx_ctx_b_ren[0]),
    .b_addr      (rx_ctx_b_addr),
    .b_din       (rx_ctx_b_din[31:0]),
    .b_dout      (rx_ctx_b_dout[31:0]),
    .bist_clk    (bist_clk),
    .bist_en     (bist_mode_q),
    .a_bist_men  (bist_a_men),
    .a_bist_wen  (bist_a_wen),
    .a_bist_ren  (bist_a_ren),
    .a_bist_addr (bist_a_addr),
    .a_bist_din  (bist_a_din),
    .b_bist_men  (bist_b_men),
    .b_bist_wen  (bist_b_wen),
    .b_bist_ren  (bist_b_ren),
    .b_bist_addr (bist_b_addr),
    .b_bist_din  (bist_b_din)
  );

  sram_2p_256x32 u_rx_ctx1 (
    .a_clk       (core_clk),
    .a_men       (rx_ctx_a_men),
    .a_wen       (1'b0),
    .a_ren       (rx_ctx_a_ren),
    .a_addr      (rx_ctx_a_addr),
    .a_din       (32'd0),
    .a_dout      (rx_ctx_a_dout[63:32]),
    .b_clk       (core_clk),
    .b_men       (rx_ctx_b_men[1]),
    .b_wen       (rx_ctx_b_wen[1]),
    .b_ren       (rx_ctx_b_ren[1]),
    .b_addr      (rx_ctx_b_addr),
    .b_din       (rx_ctx_b_din[63:32]),
    .b_dout      (rx_ctx_b_dout[63:32]),
    .bist_clk    (bist_clk),
    .bist_en     (bist_mode_q),
    .a_bist_men  (bist_a_men),
    .a_bist_wen  (bist_a_wen),
    .a_bist_ren  (bist_a_ren),
    .a_bist_addr (bist_a_addr),
    .a_bist_din  (bist_a_din),
    .b_bist_men  (bist_b_men),
    .b_bist_wen  (bist_b_wen),
    .b_bist_ren  (bist_b_ren),
    .b_bist_addr (bist_b_addr),
    .b_bist_din  (bist_b_din)
  );

  sram_2p_256x32 u_tx_ctx0 (
    .a_clk       (core_clk),
    .a_men       (tx_ctx_a_men),
    .a_wen       (1'b0),
    .a_ren       (tx_ctx_a_ren),
    .a_addr      (tx_ctx_a_addr),
    .a_din       (32'd0),
    .a_dout      (tx_ctx_a_dout[31:0]),
    .b_clk       (core_clk),
    .b_men       (tx_ctx_b_men[0]),
    .b_wen       (tx_ctx_b_wen[0]),
    .b_ren       (tx_ctx_b_ren[0]),
    .b_addr      (tx_ctx_b_addr),
    .b_din       (tx_ctx_b_din[31:0]),
    .b_dout      (tx_ctx_b_dout[31:0]),
    .bist_clk    (bist_clk),
    .bist_en     (bist_mode_q),
    .a_bist_men  (bist_a_men),
    .a_bist_wen  (bist_a_wen),
    .a_bist_ren  (bist_a_ren),
    .a_bist_addr (bist_a_addr),
    .a_bist_din  (bist_a_din),
    .b_bist_men  (bist_b_men),
    .b_bist_wen  (bist_b_wen),
    .b_bist_ren  (bist_b_ren),
    .b_bist_addr (bist_b_addr),
    .b_bist_din  (bist_b_din)
  );

  sram_2p_256x32 u_tx_ctx1 (
    .a_clk       (core_clk),
    .a_men       (tx_ctx_a_men),
    .a_wen       (1'b0),
    .a_ren       (tx_ctx_a_ren),
    .a_addr      (tx_ctx_a_addr),
    .a_din       (32'd0),
    .a_dout      (tx_ctx_a_dout[63:32]),
    .b_clk       (core_clk),
    .b_men       (tx_ctx_b_men[1]),
    .b_wen       (tx_ctx_b_wen[1]),
    .b_ren       (tx_ctx_b_ren[1]),
    .b_addr      (tx_ctx_b_addr),
    .b_din       (tx_ctx_b_din[63:32]),
    .b_dout      (tx_ctx_b_dout[63:32]),
    .bist_clk    (bist_clk),
    .bist_en     (bist_mode_q),
    .a_bist_men  (bist_a_men),
    .a_bist_wen  (bist_a_wen),
    .a_bist_ren  (bist_a_ren),
    .a_bist_addr (bist_a_addr),
    .a_bist_din  (bist_a_din),
    .b_bist_men  (bist_b_men),
    .b_bist_wen  (bist_b_wen),
    .b_bist_ren  (bist_b_ren),
    .b_bist_addr (bist_b_addr),
    .b_bist_din  (bist_b_din)
  );

  // Add the third context half at VOTE_DEPTH 7
  if (HALVES == 3) begin : g_ctx2
    sram_2p_256x32 u_rx_ctx2 (
      .a_clk       (core_clk),
      .a_men       (rx_ctx_a_men),
      .a_wen       (1'b0),
      .a_ren       (rx_ctx_a_ren),
      .a_addr      (rx_ctx_a_addr),
      .a_din       (32'd0),
      .a_dout      (rx_ctx_a_dout[95:64]),
      .b_clk       (core_clk),
      .b_men       (rx_ctx_b_men[2]),
      .b_wen       (rx_ctx_b_wen[2]),
      .b_ren       (rx_ctx_b_ren[2]),
      .b_addr      (rx_ctx_b_addr),
      .b_din       (rx_ctx_b_din[95:64]),
      .b_dout      (rx_ctx_b_dout[95:64]),
      .bist_clk    (bist_clk),
      .bist_en     (bist_mode_q),
      .a_bist_men  (bist_a_men),
      .a_bist_wen  (bist_a_wen),
      .a_bist_ren  (bist_a_ren),
      .a_bist_addr (bist_a_addr),
      .a_bist_din  (bist_a_din),
      .b_bist_men  (bist_b_men),
      .b_bist_wen  (bist_b_wen),
      .b_bist_ren  (bist_b_ren),
      .b_bist_addr (bist_b_addr),
      .b_bist_din  (bist_b_din)
    );

    sram_2p_256x32 u_tx_ctx2 (
      .a_clk       (core_clk),
      .a_men       (tx_ctx_a_men),
      .a_wen       (1'b0),
      .a_ren       (tx_ctx_a_ren),
      .a_addr      (tx_ctx_a_addr),
      .a_din       (32'd0),
      .a_dout      (tx_ctx_a_dout[95:64]),
      .b_clk       (core_clk),
      .b_men       (tx_ctx_b_men[2]),
      .b_wen       (tx_ctx_b_wen[2]),
      .b_ren       (tx_ctx_b_ren[2]),
      .b_addr      (tx_ctx_b_addr),
      .b_din       (tx_ctx_b_din[95:64]),
      .b_dout      (tx_ctx_b_dout[95:64]),
      .bist_clk    (bist_clk),
      .bist_en     (bist_mode_q),
      .a_bist_men  (bist_a_men),
      .a_bist_wen  (bist_a_wen),
      .a_bist_ren  (bist_a_ren),
      .a_bist_addr (bist_a_addr),
      .a_bist_din  (bist_a_din),
      .b_bist_men  (bist_b_men),
      .b_bist_wen  (bist_b_wen),
      .b_bist_ren  (bist_b_ren),
      .b_bist_addr (bist_b_addr),
      .b_bist_din  (bist_b_din)
    );
  end

  // Alignment buffer macros
  // The receive side writes on port A and the egress side reads on port B.
  sram_2p_256x32 u_abuf0 (
    .a_clk       (core_clk),
    .a_men       (abuf0_a_men),
    .a_wen       (abuf0_a_wen),
    .a_ren       (1'b0),
    .a_addr      (abuf0_a_addr),
    .a_din       (abuf0_a_din),
    .a_dout      (abuf0_a_dout),
    .b_clk       (core_clk),
    .b_men       (abuf0_b_men),
    .b_wen       (1'b0),
    .b_ren       (abuf0_b_ren),
    .b_addr      (abuf0_b_addr),
    .b_din       (32'd0),
    .b_dout      (abuf0_b_dout),
    .bist_clk    (bist_clk),
    .bist_en     (bist_mode_q),
    .a_bist_men  (bist_a_men),
    .a_bist_wen  (bist_a_wen),
    .a_bist_ren  (bist_a_ren),
    .a_bist_addr (bist_a_addr),
    .a_bist_din  (bist_a_din),
    .b_bist_men  (bist_b_men),
    .b_bist_wen  (bist_b_wen),
    .b_bist_ren  (bist_b_ren),
    .b_bist_addr (bist_b_addr),
    .b_bist_din  (bist_b_din)
  );

  sram_2p_256x32 u_abuf1 (
    .a_clk       (core_clk),
    .a_men       (abuf1_a_men),
    .a_wen       (abuf1_a_wen),
    .a_ren       (1'b0),
    .a_addr      (abuf1_a_addr),
    .a_din       (abuf1_a_din),
    .a_dout      (abuf1_a_dout),
    .b_clk       (core_clk),
    .b_men       (abuf1_b_men),
    .b_wen       (1'b0),
    .b_ren       (abuf1_b_ren),
    .b_addr      (abuf1_b_addr),
    .b_din       (32'd0),
    .b_dout      (abuf1_b_dout),
    .bist_clk    (bist_clk),
    .bist_en     (bist_mode_q),
    .a_bist_men  (bist_a_men),
    .a_bist_wen  (bist_a_wen),
    .a_bist_ren  (bist_a_ren),
    .a_bist_addr (bist_a_addr),
    .a_bist_din  (bist_a_din),
    .b_bist_men  (bist_b_men),
    .b_bist_wen  (bist_b_wen),
    .b_bist_ren  (bist_b_ren),
    .b_bist_addr (bist_b_addr),
    .b_bist_din  (bist_b_din)
  );

  // Register the alignment buffers' port A read data for the BIST
  // Port A of these macros only writes in functional mode, so no datapath register takes its data.
  always_ff @(posedge bist_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      abuf0_a_dout_q <= '0;
      abuf1_a_dout_q <= '0;
    end else begin
      abuf0_a_dout_q <= abuf0_a_dout;
      abuf1_a_dout_q <= abuf1_a_dout;
    end
  end

  // Collect the two-port read data for the BIST
  // The datapath's registers at the macro pins capture every read, so the BIST compares them
  // rather than copies of its own. The third context halves come last so that the first eight
  // results keep the BIST_STATUS order.
  always_comb begin
    bist_tp_a_dout[0] = rx_ctx_a_dout_q[31:0];
    bist_tp_a_dout[1] = rx_ctx_a_dout_q[63:32];
    bist_tp_a_dout[2] = tx_ctx_a_dout_q[31:0];
    bist_tp_a_dout[3] = tx_ctx_a_dout_q[63:32];
    bist_tp_a_dout[4] = abuf0_a_dout_q;
    bist_tp_a_dout[5] = abuf1_a_dout_q;
    bist_tp_b_dout[0] = rx_ctx_b_dout_q[31:0];
    bist_tp_b_dout[1] = rx_ctx_b_dout_q[63:32];
    bist_tp_b_dout[2] = tx_ctx_b_dout_q[31:0];
    bist_tp_b_dout[3] = tx_ctx_b_dout_q[63:32];
    bist_tp_b_dout[4] = abuf0_b_dout_q;
    bist_tp_b_dout[5] = abuf1_b_dout_q;
    for (int h = 2; h < HALVES; h++) begin
      bist_tp_a_dout[2 * h + 2] = rx_ctx_a_dout_q[32 * h +: 32];
      bist_tp_a_dout[2 * h + 3] = tx_ctx_a_dout_q[32 * h +: 32];
      bist_tp_b_dout[2 * h + 2] = rx_ctx_b_dout_q[32 * h +: 32];
      bist_tp_b_dout[2 * h + 3] = tx_ctx_b_dout_q[32 * h +: 32];
    end
  end

  // Memory BIST
  mbist #(
    .TP_COUNT (TP_COUNT)
  ) u_bist (
    .clk       (bist_clk),
    .rst_n     (core_rst_n),
    .start     (bist_mode_q),
    .a_men     (bist_a_men),
    .a_wen     (bist_a_wen),
    .a_ren     (bist_a_ren),
    .a_addr    (bist_a_addr),
    .a_din     (bist_a_din),
    .b_men     (bist_b_men),
    .b_wen     (bist_b_wen),
    .b_ren     (bist_b_ren),
    .b_addr    (bist_b_addr),
    .b_din     (bist_b_din),
    .sp_dout_q   ({tx_cal_dout_q, rx_cal_dout_q}),
    .tp_a_dout_q (bist_tp_a_dout),
    .tp_b_dout_q (bist_tp_b_dout),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  // Report the third context halves under the second ones
  if (HALVES == 3) begin : g_bist_fold
    assign bist_done_status = {bist_done[7:6], bist_done[5] & bist_done[9], bist_done[4],
                               bist_done[3] & bist_done[8], bist_done[2:0]};
    assign bist_fail_status = {bist_fail[7:6], bist_fail[5] | bist_fail[9], bist_fail[4],
                               bist_fail[3] | bist_fail[8], bist_fail[2:0]};
  end else begin : g_bist_direct
    assign bist_done_status = bist_done[7:0];
    assign bist_fail_status = bist_fail[7:0];
  end

  // Check that every macro enable is low around each BIST_EN edge (R7)
  logic [23 + 6 * HALVES:0] macro_enables;

  assign macro_enables = {rx_cal_men, rx_cal_wen, rx_cal_ren,
                          tx_cal_men, tx_cal_wen, tx_cal_ren,
                          rx_ctx_a_men, rx_ctx_a_ren, rx_ctx_b_men, rx_ctx_b_wen, rx_ctx_b_ren,
                          tx_ctx_a_men, tx_ctx_a_ren, tx_ctx_b_men, tx_ctx_b_wen, tx_ctx_b_ren,
                          abuf0_a_men, abuf0_a_wen, abuf0_b_men, abuf0_b_ren,
                          abuf1_a_men, abuf1_a_wen, abuf1_b_men, abuf1_b_ren,
                          bist_a_men, bist_a_wen, bist_a_ren,
                          bist_b_men, bist_b_wen, bist_b_ren};

  assert property (@(posedge core_clk)
    (bist_mode_q == $past(bist_mode_q)) || (macro_enables == '0 && $past(macro_enables) == '0));

  assert property (@(posedge core_clk)
    ($past(bist_mode_q) == $past(bist_mode_q, 2)) || (macro_enables == '0));

endmodule
