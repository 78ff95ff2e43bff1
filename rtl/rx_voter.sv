// Receive pipeline S0 to S6

module rx_voter #(
  parameter int VOTE_DEPTH = 5,
  localparam int HALVES = (22 + 8 * (VOTE_DEPTH - 1) + 30) / 31
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_rst_n,
  input  logic                 enable,
  input  logic                 hold,

  // S0 stream from the hunter
  input  logic                 s0_valid,
  input  logic                 s0_framing,
  input  logic [7:0]           s0_pos,
  input  logic [15:0]          s0_word,
  input  logic [2:0]           s0_mfi,
  input  logic [1:0]           s0_slot,

  // Receive calendar
  output logic                 cal_men,
  output logic                 cal_wen,
  output logic                 cal_ren,
  output logic [7:0]           cal_addr,
  output logic [15:0]          cal_din,
  input  logic [15:0]          cal_dout,
  output logic [15:0]          cal_dout_q,

  // Receive contexts
  output logic                 ctx_a_men,
  output logic                 ctx_a_ren,
  output logic [7:0]           ctx_a_addr,
  input  logic [HALVES*32-1:0] ctx_a_dout,
  output logic [HALVES*32-1:0] ctx_a_dout_q,
  output logic [HALVES-1:0]    ctx_b_men,
  output logic [HALVES-1:0]    ctx_b_wen,
  output logic [HALVES-1:0]    ctx_b_ren,
  output logic [7:0]           ctx_b_addr,
  output logic [HALVES*32-1:0] ctx_b_din,
  input  logic [HALVES*32-1:0] ctx_b_dout,
  output logic [HALVES*32-1:0] ctx_b_dout_q,

  // Alignment buffer port A
  output logic                 abuf0_a_men,
  output logic                 abuf0_a_wen,
  output logic [7:0]           abuf0_a_addr,
  output logic [31:0]          abuf0_a_din,
  output logic                 abuf1_a_men,
  output logic                 abuf1_a_wen,
  output logic [7:0]           abuf1_a_addr,
  output logic [31:0]          abuf1_a_din,

  // Host calendar access
  input  logic                 cal_req,
  input  logic                 cal_we,
  input  logic [7:0]           cal_req_addr,
  input  logic [15:0]          cal_wdata,
  output logic                 cal_ack,
  output logic [31:0]          cal_rdata,

  // Host context access
  input  logic                 ctx_req,
  input  logic                 ctx_we,
  input  logic [7:0]           ctx_req_addr,
  input  logic [1:0]           ctx_half,
  input  logic [31:0]          ctx_wdata,
  output logic                 ctx_ack,
  output logic [31:0]          ctx_rdata,

  // Status
  output logic                 ready,
  output logic                 alarm_set,
  output logic [7:0]           alarm_subslot,
  output logic                 ev_parity
);

  logic position;

  assign position = s0_valid & ~s0_framing;

  // S1 calendar port, shared with the host in idle cycles
  logic cal_busy;
  logic cal_go;
  logic cal_host_s1;
  logic cal_host_s2;

  assign cal_go = cal_req & ~cal_busy & ~position;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cal_men     <= 1'b0;
      cal_wen     <= 1'b0;
      cal_ren     <= 1'b0;
      cal_addr    <= 8'd0;
      cal_din     <= 16'd0;
      cal_busy    <= 1'b0;
      cal_host_s1 <= 1'b0;
      cal_host_s2 <= 1'b0;
      cal_ack     <= 1'b0;
    end else begin
      cal_host_s1 <= cal_go;
      cal_host_s2 <= cal_host_s1;
      cal_ack     <= cal_host_s2;
      if (position) begin
        cal_men  <= 1'b1;
        cal_wen  <= 1'b0;
        cal_ren  <= 1'b1;
        cal_addr <= s0_pos;
      end else if (cal_go) begin
        cal_men  <= 1'b1;
        cal_wen  <= cal_we;
        cal_ren  <= ~cal_we;
        cal_addr <= cal_req_addr;
        cal_din  <= cal_wdata;
      end else begin
        cal_men  <= 1'b0;
        cal_wen  <= 1'b0;
        cal_ren  <= 1'b0;
      end
      if (cal_go) begin
        cal_busy <= 1'b1;
      end else if (cal_ack) begin
        cal_busy <= 1'b0;
      end
    end
  end

  // S2 calendar data straight from the macro
  logic [15:0] s2_cal;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s2_cal <= 16'd0;
    end else begin
      s2_cal <= cal_dout;
    end
  end

  assign cal_rdata = {16'd0, s2_cal};
  assign cal_dout_q = s2_cal;

  // Write position pairs into the buffer slot on the odd position
  logic [15:0] even_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_word    <= 16'd0;
      abuf0_a_men  <= 1'b0;
      abuf0_a_wen  <= 1'b0;
      abuf1_a_men  <= 1'b0;
      abuf1_a_wen  <= 1'b0;
      abuf0_a_addr <= 8'd0;
      abuf0_a_din  <= 32'd0;
    end else begin
      if (position & ~s0_pos[0]) begin
        even_word <= s0_word;
      end
      abuf0_a_men <= position & s0_pos[0] & ~s0_slot[1];
      abuf0_a_wen <= position & s0_pos[0] & ~s0_slot[1];
      abuf1_a_men <= position & s0_pos[0] & s0_slot[1];
      abuf1_a_wen <= position & s0_pos[0] & s0_slot[1];
      if (position & s0_pos[0]) begin
        abuf0_a_addr <= {s0_slot[0], s0_pos[7:1]};
        abuf0_a_din  <= {s0_word, even_word};
      end
    end
  end

  assign abuf1_a_addr = abuf0_a_addr;
  assign abuf1_a_din  = abuf0_a_din;

  // Context stages S1 to S4, with the calendar access cycle between S1 and S2
  logic       s1_valid;
  logic [2:0] s1_mfi;
  logic [7:0] s1_value;
  logic       s1_overhead;
  logic       access_valid;
  logic [2:0] access_mfi;
  logic [7:0] access_value;
  logic       access_overhead;
  logic       s2_valid;
  logic [2:0] s2_mfi;
  logic [7:0] s2_value;
  logic       s2_overhead;
  logic       s3_enable;
  logic [7:0] s3_value;
  logic       s3_overhead;
  logic [7:0] s4_value;
  logic       s4_overhead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid    <= 1'b0;
      s1_mfi      <= 3'd0;
      s1_value    <= 8'd0;
      s1_overhead <= 1'b0;
      access_valid    <= 1'b0;
      access_mfi      <= 3'd0;
      access_value    <= 8'd0;
      access_overhead <= 1'b0;
      s2_valid    <= 1'b0;
      s2_mfi      <= 3'd0;
      s2_value    <= 8'd0;
      s2_overhead <= 1'b0;
      s3_enable   <= 1'b0;
      s3_value    <= 8'd0;
      s3_overhead <= 1'b0;
      s4_value    <= 8'd0;
      s4_overhead <= 1'b0;
    end else begin
      s1_valid    <= position & enable & ready;
      s1_mfi      <= s0_mfi;
      s1_value    <= s0_word[7:0];
      s1_overhead <= (s0_word[15:11] == 5'b10101) & (s0_word[10:8] == s0_mfi);
      access_valid    <= s1_valid;
      access_mfi      <= s1_mfi;
      access_value    <= s1_value;
      access_overhead <= s1_overhead;
      s2_valid    <= access_valid;
      s2_mfi      <= access_mfi;
      s2_value    <= access_value;
      s2_overhead <= access_overhead;
      s3_enable   <= s2_cal[8];
      s3_value    <= s2_value;
      s3_overhead <= s2_overhead;
      s4_value    <= s3_value;
      s4_overhead <= s3_overhead;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  ctx_voter #(.VOTE_DEPTH(VOTE_DEPTH)) u_ctx (
    .clk           (clk),
    .rst_n         (rst_n),
    .hold          (hold),
    .ready         (ready),
    .rd_valid      (s2_valid),
    .rd_addr       (s2_cal[7:0]),
    .rd_mfi        (s2_mfi),
    .s3_addr       (),
    .s3_enable     (s3_enable),
    .s4_value      (s4_value),
    .s4_overhead   (s4_overhead),
    .hit           (),
    .first_hit     (),
    .new_state     (),
    .new_phase     (),
    .new_accepted  (),
    .a_men         (ctx_a_men),
    .a_ren         (ctx_a_ren),
    .a_addr        (ctx_a_addr),
    .a_dout        (ctx_a_dout),
    .a_dout_q      (ctx_a_dout_q),
    .b_men         (ctx_b_men),
    .b_wen         (ctx_b_wen),
    .b_ren         (ctx_b_ren),
    .b_addr        (ctx_b_addr),
    .b_din         (ctx_b_din),
    .b_dout        (ctx_b_dout),
    .b_dout_q      (ctx_b_dout_q),
    .spi_req       (ctx_req),
    .spi_we        (ctx_we),
    .spi_addr      (ctx_req_addr),
    .spi_half      (ctx_half),
    .spi_wdata     (ctx_wdata),
    .spi_ack       (ctx_ack),
    .spi_rdata     (ctx_rdata),
    .alarm_set     (alarm_set),
    .alarm_subslot (alarm_subslot),
    .ev_parity     (ev_parity)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
