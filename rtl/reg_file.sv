// Register file

module reg_file #(
  parameter int VOTE_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  // SPI request
  input  logic         req,
  input  logic         req_rw,
  input  logic [14:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         done,
  output logic [31:0]  done_rdata,

  // Control
  output logic         rx_enable,
  output logic         tx_enable,
  output logic         datapath_reset,
  output logic         line_reset,
  output logic [255:0] tx_prov,

  // Status and events
  input  logic [1:0]   hunter_state,
  input  logic         rx_ready,
  input  logic         tx_ready,
  input  logic         egress_running,
  input  logic         bist_mode,
  input  logic         ev_overflow,
  input  logic         ev_underflow,
  input  logic         ev_rx_parity,
  input  logic         ev_tx_parity,
  input  logic         ev_lock_lost,
  input  logic         rx_alarm_set,
  input  logic [7:0]   rx_alarm_subslot,
  input  logic         tx_alarm_set,
  input  logic [7:0]   tx_alarm_subslot,
  input  logic [7:0]   bist_done,
  input  logic [7:0]   bist_fail,

  // Receive calendar access
  output logic         rx_cal_req,
  output logic         rx_cal_we,
  output logic [7:0]   rx_cal_addr,
  output logic [15:0]  rx_cal_wdata,
  input  logic         rx_cal_ack,
  input  logic [31:0]  rx_cal_rdata,

  // Transmit calendar access
  output logic         tx_cal_req,
  output logic         tx_cal_we,
  output logic [7:0]   tx_cal_addr,
  output logic [15:0]  tx_cal_wdata,
  input  logic         tx_cal_ack,
  input  logic [31:0]  tx_cal_rdata,

  // Receive context access
  output logic         rx_ctx_req,
  output logic         rx_ctx_we,
  output logic [7:0]   rx_ctx_addr,
  output logic [1:0]   rx_ctx_half,
  output logic [31:0]  rx_ctx_wdata,
  input  logic         rx_ctx_ack,
  input  logic [31:0]  rx_ctx_rdata,

  // Transmit context access
  output logic         tx_ctx_req,
  output logic         tx_ctx_we,
  output logic [7:0]   tx_ctx_addr,
  output logic [1:0]   tx_ctx_half,
  output logic [31:0]  tx_ctx_wdata,
  input  logic         tx_ctx_ack,
  input  logic [31:0]  tx_ctx_rdata
);

  localparam logic [31:0] CHIP_ID = 32'h5346_4758;
  localparam int CTX_BITS = 22 + 8 * (VOTE_DEPTH - 1);
  localparam int CTX_HALVES = (CTX_BITS + 30) / 31;
  localparam logic [31:0] RX_CAL_MASK = 32'h0000_01FF;
  localparam logic [31:0] TX_CAL_MASK = 32'h0000_FFFF;

  logic [7:0][31:0] rx_alarm;
  logic [7:0][31:0] tx_alarm;
  logic [7:0][31:0] prov;
  logic [31:0]      scratch;
  logic [5:0]       events;
  logic [31:0]      reg_rdata;
  logic [7:0]       rx_alarm_any;
  logic [7:0]       tx_alarm_any;
  logic [31:0]      alarm_summary;
  logic [31:0]      mem_rdata;
  logic             hit_reg;
  logic             hit_rx_cal;
  logic             hit_tx_cal;
  logic             hit_rx_ctx;
  logic             hit_tx_ctx;
  logic             reg_write;
  logic             rx_ctx_blocked;
  logic             tx_ctx_blocked;
  logic             rx_ctx_rejected;
  logic             tx_ctx_rejected;
  logic             issue_rx_cal;
  logic             issue_tx_cal;
  logic             issue_rx_ctx;
  logic             issue_tx_ctx;
  logic             answer_now;
  logic             mem_ack;
  logic [5:0]       event_set;
  logic [5:0]       event_clear;

  // Decode the address
  assign hit_reg = (req_addr[14:6] == 9'd0);
  assign hit_rx_cal = (req_addr[14:8] == 7'h10);
  assign hit_tx_cal = (req_addr[14:8] == 7'h11);
  assign hit_rx_ctx = (req_addr[14:10] == 5'b01000) & (32'(req_addr[9:8]) < CTX_HALVES);
  assign hit_tx_ctx = (req_addr[14:10] == 5'b01001) & (32'(req_addr[9:8]) < CTX_HALVES);
  assign reg_write = req & ~req_rw & hit_reg;

  // Gate the memory accesses
  // Calendars are closed in BIST mode only. Contexts are also closed while
  // their direction is not ready, and a write to an enabled direction is
  // rejected with an event.
  assign rx_ctx_blocked = bist_mode | datapath_reset | ~rx_ready | (~req_rw & rx_enable);
  assign tx_ctx_blocked = bist_mode | datapath_reset | ~tx_ready | (~req_rw & tx_enable);
  assign rx_ctx_rejected = req & hit_rx_ctx & ~req_rw & rx_enable;
  assign tx_ctx_rejected = req & hit_tx_ctx & ~req_rw & tx_enable;

  assign issue_rx_cal = req & hit_rx_cal & ~bist_mode;
  assign issue_tx_cal = req & hit_tx_cal & ~bist_mode;
  assign issue_rx_ctx = req & hit_rx_ctx & ~rx_ctx_blocked;
  assign issue_tx_ctx = req & hit_tx_ctx & ~tx_ctx_blocked;
  assign answer_now = req & ~(issue_rx_cal | issue_tx_cal | issue_rx_ctx | issue_tx_ctx);

  // Drive the memory ports from the held request
  assign rx_cal_we = ~req_rw;
  assign tx_cal_we = ~req_rw;
  assign rx_ctx_we = ~req_rw;
  assign tx_ctx_we = ~req_rw;
  assign rx_cal_addr = req_addr[7:0];
  assign tx_cal_addr = req_addr[7:0];
  assign rx_ctx_addr = req_addr[7:0];
  assign tx_ctx_addr = req_addr[7:0];
  assign rx_ctx_half = req_addr[9:8];
  assign tx_ctx_half = req_addr[9:8];
  assign rx_cal_wdata = req_wdata[15:0] & RX_CAL_MASK[15:0];
  assign tx_cal_wdata = req_wdata[15:0];
  assign rx_ctx_wdata = req_wdata;
  assign tx_ctx_wdata = req_wdata;

  // Hold each memory request until its acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_cal_req <= 1'b0;
      tx_cal_req <= 1'b0;
      rx_ctx_req <= 1'b0;
      tx_ctx_req <= 1'b0;
    end else begin
      rx_cal_req <= issue_rx_cal | (rx_cal_req & ~rx_cal_ack);
      tx_cal_req <= issue_tx_cal | (tx_cal_req & ~tx_cal_ack);
      rx_ctx_req <= issue_rx_ctx | (rx_ctx_req & ~rx_ctx_ack);
      tx_ctx_req <= issue_tx_ctx | (tx_ctx_req & ~tx_ctx_ack);
    end
  end

  // Select the acknowledged read data
  assign mem_ack = (rx_cal_req & rx_cal_ack) | (tx_cal_req & tx_cal_ack)
                 | (rx_ctx_req & rx_ctx_ack) | (tx_ctx_req & tx_ctx_ack);

  always_comb begin
    mem_rdata = '0;
    if (rx_cal_req) begin
      mem_rdata = rx_cal_rdata & RX_CAL_MASK;
    end
    if (tx_cal_req) begin
      mem_rdata = tx_cal_rdata & TX_CAL_MASK;
    end
    if (rx_ctx_req) begin
      mem_rdata = rx_ctx_rdata;
    end
    if (tx_ctx_req) begin
      mem_rdata = tx_ctx_rdata;
    end
  end

  // Register the read multiplexer a cycle ahead of the answer
  // The request's address is held until done, so the registered read data
  // belongs to it, and the 256-bit arrays stay out of the answer cone.
  logic        answer_q;
  logic        reg_read_q;
  logic [31:0] reg_rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_q    <= 1'b0;
      reg_read_q  <= 1'b0;
      reg_rdata_q <= '0;
    end else begin
      answer_q    <= answer_now;
      reg_read_q  <= req_rw & hit_reg;
      reg_rdata_q <= reg_rdata;
    end
  end

  // Answer the SPI request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_rdata <= '0;
    end else begin
      done <= answer_q | mem_ack;
      if (answer_q) begin
        done_rdata <= reg_read_q ? reg_rdata_q : '0;
      end else if (mem_ack) begin
        done_rdata <= req_rw ? mem_rdata : '0;
      end
    end
  end

  // Write the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= 1'b0;
      tx_enable <= 1'b0;
      datapath_reset <= 1'b0;
      line_reset <= 1'b0;
      scratch <= '0;
      prov <= '0;
    end else if (reg_write) begin
      if (req_addr[5:0] == 6'h01) begin
        rx_enable <= req_wdata[0];
        tx_enable <= req_wdata[1];
        // Hold the datapath out of reset during BIST, whose compares read the datapath's
        // registers at the macro pins
        datapath_reset <= req_wdata[2] & ~bist_mode;
        line_reset <= req_wdata[3];
      end
      if (req_addr[5:0] == 6'h06) begin
        scratch <= req_wdata;
      end
      if (req_addr[5:3] == 3'b100) begin
        prov[req_addr[2:0]] <= req_wdata;
      end
    end
  end

  assign tx_prov = prov;

  // Collect the events, letting a new event win over its clear
  assign event_set = {ev_lock_lost, ev_tx_parity, ev_rx_parity,
                      rx_ctx_rejected | tx_ctx_rejected, ev_underflow, ev_overflow};
  assign event_clear = (reg_write && req_addr[5:0] == 6'h03) ? req_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  // Collect the sub-slot alarms the same way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_alarm <= '0;
      tx_alarm <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        for (int i = 0; i < 32; i++) begin
          rx_alarm[k][i] <= (rx_alarm[k][i] & ~(reg_write && req_addr[5:3] == 3'b010
                                                 && req_addr[2:0] == 3'(k) && req_wdata[i]))
                          | (rx_alarm_set && rx_alarm_subslot == 8'(32 * k + i));
          tx_alarm[k][i] <= (tx_alarm[k][i] & ~(reg_write && req_addr[5:3] == 3'b011
                                                 && req_addr[2:0] == 3'(k) && req_wdata[i]))
                          | (tx_alarm_set && tx_alarm_subslot == 8'(32 * k + i));
        end
      end
    end
  end

  // Summarize the alarm words
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rx_alarm_any[k] = |rx_alarm[k];
      tx_alarm_any[k] = |tx_alarm[k];
    end
  end

  assign alarm_summary = {14'd0, |tx_alarm_any, |rx_alarm_any, tx_alarm_any, rx_alarm_any};

  // Read the registers
  always_comb begin
    reg_rdata = '0;
    case (req_addr[5:3])
      3'b000: begin
        case (req_addr[2:0])
          3'd0: reg_rdata = CHIP_ID;
          3'd1: reg_rdata = {28'd0, line_reset, datapath_reset, tx_enable, rx_enable};
          3'd2: reg_rdata = {27'd0, bist_mode, egress_running, rx_ready & tx_ready, hunter_state};
          3'd3: reg_rdata = {26'd0, events};
          3'd4: reg_rdata = alarm_summary;
          3'd5: reg_rdata = {15'd0, &bist_done, bist_fail, bist_done};
          3'd6: reg_rdata = scratch;
          default: reg_rdata = '0;
        endcase
      end
      3'b010: reg_rdata = rx_alarm[req_addr[2:0]];
      3'b011: reg_rdata = tx_alarm[req_addr[2:0]];
      3'b100: reg_rdata = prov[req_addr[2:0]];
      default: reg_rdata = '0;
    endcase
  end

endmodule
