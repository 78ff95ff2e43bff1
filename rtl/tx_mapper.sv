// Egress mapper and transmit pipeline T0 to T6

module tx_mapper #(
  parameter int VOTE_DEPTH = 5,
  localparam int HALVES = (22 + 8 * (VOTE_DEPTH - 1) + 30) / 31
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_rst_n,
  input  logic                 enable,
  input  logic                 hold,
  input  logic                 rx_ready,

  // Hunter events
  input  logic                 lock_pulse,
  input  logic                 frame_pulse,
  input  logic [1:0]           frame_slot,
  input  logic [2:0]           frame_mfi,
  input  logic                 slot_valid_set,
  input  logic [1:0]           slot_valid_slot,

  // Provisioning
  input  logic [255:0]         tx_prov,

  // Transmit FIFO write side
  output logic                 wr_en,
  output logic                 wr_frame,
  output logic [15:0]          wr_data,
  input  logic [4:0]           room,

  // Transmit calendar
  output logic                 cal_men,
  output logic                 cal_wen,
  output logic                 cal_ren,
  output logic [7:0]           cal_addr,
  output logic [15:0]          cal_din,
  input  logic [15:0]          cal_dout,
  output logic [15:0]          cal_dout_q,

  // Transmit contexts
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

  // Alignment buffer port B
  output logic                 abuf0_b_men,
  output logic                 abuf0_b_ren,
  output logic [7:0]           abuf0_b_addr,
  input  logic [31:0]          abuf0_b_dout,
  output logic [31:0]          abuf0_b_dout_q,
  output logic                 abuf1_b_men,
  output logic                 abuf1_b_ren,
  output logic [7:0]           abuf1_b_addr,
  input  logic [31:0]          abuf1_b_dout,
  output logic [31:0]          abuf1_b_dout_q,

  // Buffer port A, watched for R1 only
  input  logic                 abuf0_a_men,
  input  logic [7:0]           abuf0_a_addr,
  input  logic                 abuf1_a_men,
  input  logic [7:0]           abuf1_a_addr,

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
  output logic                 egress_running,
  output logic                 alarm_set,
  output logic [7:0]           alarm_subslot,
  output logic                 ev_parity
);

  localparam logic [12:0] PATTERN  = 13'h1EC5;
  localparam logic [10:0] LAST_COL = 11'd1911;

  // Start once both directions are cleared
  logic go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go <= 1'b0;
    end else begin
      go <= ready & rx_ready & ~hold;
    end
  end

  // Issue a word while the FIFO has room for it and every word in flight
  logic [3:0] in_flight;
  logic       issue;

  assign issue = go & ({1'b0, in_flight} < room);

  // Egress frame state
  logic [10:0] col;
  logic [1:0]  row;
  logic        frame_open;
  logic [7:0]  pos;
  logic [2:0]  egress_mfi;
  logic [1:0]  egress_slot;
  logic        data_frame;
  logic [3:0]  slot_valid;
  logic        restart;
  logic        restart_now;
  logic [1:0]  restart_slot;
  logic [2:0]  restart_mfi;
  logic        payload;
  logic        framing;
  logic [1:0]  start_slot;
  logic [2:0]  start_mfi;
  logic        start_data;

  assign payload    = |col[10:3];
  assign framing    = payload & (restart | ~frame_open);
  assign start_slot = restart ? restart_slot : egress_slot + 2'd1;
  assign start_mfi  = restart ? restart_mfi : egress_mfi + 3'd1;
  assign start_data = egress_running & slot_valid[start_slot];

  // Restart two frames behind the ingress frame that starts: on lock, and at a
  // framing word in lock or loss once the mapper has stopped
  assign restart_now = lock_pulse | (frame_pulse & ~egress_running);

  // T0 word
  logic        t0_valid;
  logic        t0_frame;
  logic [15:0] t0_word;
  logic        t0_ctx;
  logic [7:0]  t0_pos;
  logic [1:0]  t0_slot;
  logic [2:0]  t0_mfi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col            <= 11'd0;
      row            <= 2'd0;
      frame_open     <= 1'b0;
      pos            <= 8'd0;
      egress_mfi     <= 3'd7;
      egress_slot    <= 2'd3;
      data_frame     <= 1'b0;
      restart        <= 1'b0;
      restart_slot   <= 2'd0;
      restart_mfi    <= 3'd0;
      t0_valid       <= 1'b0;
      t0_frame       <= 1'b0;
      t0_word        <= 16'd0;
      t0_ctx         <= 1'b0;
      t0_pos         <= 8'd0;
      t0_slot        <= 2'd0;
      t0_mfi         <= 3'd0;
    end else begin
      t0_valid <= issue;
      t0_frame <= issue & (col == 11'd0) & (row == 2'd0);
      t0_pos   <= pos;
      t0_slot  <= egress_slot;
      t0_mfi   <= egress_mfi;
      t0_word  <= 16'd0;
      t0_ctx   <= 1'b0;

      if (issue) begin
        if (col == LAST_COL) begin
          col <= 11'd0;
          row <= row + 2'd1;
        end else begin
          col <= col + 11'd1;
        end

        if (framing) begin
          frame_open  <= 1'b1;
          pos         <= 8'd0;
          egress_slot <= start_slot;
          egress_mfi  <= start_mfi;
          data_frame  <= start_data;
          t0_word     <= {PATTERN, start_mfi};
        end else if (payload) begin
          pos        <= pos + 8'd1;
          frame_open <= (pos != 8'hFF);
          t0_ctx     <= data_frame & enable;
        end
      end

      if (restart_now) begin
        restart      <= 1'b1;
        restart_slot <= frame_slot - 2'd2;
        restart_mfi  <= frame_mfi - 3'd2;
      end else if (issue & framing) begin
        restart      <= 1'b0;
      end
    end
  end

  // Slot valid bits and the running flag: a slot is valid once its ingress frame
  // is written in full, and until the egress frame that reads it has ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid     <= 4'd0;
      egress_running <= 1'b0;
    end else begin
      if (restart_now) begin
        slot_valid                    <= 4'd0;
        slot_valid[frame_slot - 2'd2] <= 1'b1;
        slot_valid[frame_slot - 2'd1] <= 1'b1;
        egress_running                <= 1'b1;
      end else begin
        if (issue & framing & ~restart) begin
          slot_valid[egress_slot] <= 1'b0;
          if (!slot_valid[start_slot]) begin
            egress_running <= 1'b0;
          end
        end
        if (slot_valid_set) begin
          slot_valid[slot_valid_slot] <= 1'b1;
        end
      end
    end
  end

  // T1 calendar port, shared with the host in idle cycles
  logic cal_busy;
  logic cal_go;
  logic cal_host_s1;
  logic cal_host_s2;

  assign cal_go = cal_req & ~cal_busy & ~t0_ctx;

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
      if (t0_ctx) begin
        cal_men  <= 1'b1;
        cal_wen  <= 1'b0;
        cal_ren  <= 1'b1;
        cal_addr <= t0_pos;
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

  // T2 calendar data straight from the macro
  logic [15:0] t2_cal;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      t2_cal <= 16'd0;
    end else begin
      t2_cal <= cal_dout;
    end
  end

  assign cal_rdata = {16'd0, t2_cal};
  assign cal_dout_q = t2_cal;

  // Word stages T1 to T6, with the calendar access cycle between T1 and T2
  logic        t1_valid;
  logic        t1_frame;
  logic [15:0] t1_word;
  logic        t1_ctx;
  logic [1:0]  t1_slot;
  logic [2:0]  t1_mfi;
  logic        access_valid;
  logic        access_frame;
  logic [15:0] access_word;
  logic        access_ctx;
  logic [1:0]  access_slot;
  logic [2:0]  access_mfi;
  logic        t2_valid;
  logic        t2_frame;
  logic [15:0] t2_word;
  logic        t2_ctx;
  logic        t2_slot0;
  logic [2:0]  t2_mfi;
  logic        t3_valid;
  logic        t3_frame;
  logic [15:0] t3_word;
  logic        t3_odd;
  logic        t3_slot1;
  logic [2:0]  t3_mfi;
  logic        t3_ctx;
  logic [7:0]  t3_subslot;
  logic        t4_valid;
  logic        t4_frame;
  logic [15:0] t4_word;
  logic        t4_odd;
  logic        t4_slot1;
  logic [2:0]  t4_mfi;
  logic        t5_valid;
  logic        t5_frame;
  logic [15:0] t5_word;
  logic [2:0]  t5_mfi;
  logic        t6_valid;
  logic        t6_frame;
  logic [15:0] t6_word;
  logic [2:0]  t6_mfi;
  logic [31:0] buf0_q;
  logic [31:0] buf1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid    <= 1'b0;
      t1_frame    <= 1'b0;
      t1_word     <= 16'd0;
      t1_ctx      <= 1'b0;
      t1_slot     <= 2'd0;
      t1_mfi      <= 3'd0;
      access_valid <= 1'b0;
      access_frame <= 1'b0;
      access_word  <= 16'd0;
      access_ctx   <= 1'b0;
      access_slot  <= 2'd0;
      access_mfi   <= 3'd0;
      t2_valid    <= 1'b0;
      t2_frame    <= 1'b0;
      t2_word     <= 16'd0;
      t2_ctx      <= 1'b0;
      t2_slot0    <= 1'b0;
      t2_mfi      <= 3'd0;
      abuf0_b_men <= 1'b0;
      abuf0_b_ren <= 1'b0;
      abuf1_b_men <= 1'b0;
      abuf1_b_ren <= 1'b0;
      t3_valid    <= 1'b0;
      t3_frame    <= 1'b0;
      t3_word     <= 16'd0;
      t3_odd      <= 1'b0;
      t3_slot1    <= 1'b0;
      t3_mfi      <= 3'd0;
      t3_ctx      <= 1'b0;
      t3_subslot  <= 8'd0;
      t4_valid    <= 1'b0;
      t4_frame    <= 1'b0;
      t4_word     <= 16'd0;
      t4_odd      <= 1'b0;
      t4_slot1    <= 1'b0;
      t4_mfi      <= 3'd0;
      t5_valid    <= 1'b0;
      t5_frame    <= 1'b0;
      t5_word     <= 16'd0;
      t5_mfi      <= 3'd0;
      t6_valid    <= 1'b0;
      t6_frame    <= 1'b0;
      t6_word     <= 16'd0;
      t6_mfi      <= 3'd0;
      buf0_q      <= 32'd0;
      buf1_q      <= 32'd0;
    end else begin
      t1_valid    <= t0_valid;
      t1_frame    <= t0_frame;
      t1_word     <= t0_word;
      t1_ctx      <= t0_ctx;
      t1_slot     <= t0_slot;
      t1_mfi      <= t0_mfi;
      access_valid <= t1_valid;
      access_frame <= t1_frame;
      access_word  <= t1_word;
      access_ctx   <= t1_ctx;
      access_slot  <= t1_slot;
      access_mfi   <= t1_mfi;
      t2_valid    <= access_valid;
      t2_frame    <= access_frame;
      t2_word     <= access_word;
      t2_ctx      <= access_ctx;
      t2_slot0    <= access_slot[0];
      t2_mfi      <= access_mfi;
      abuf0_b_men <= access_ctx & ~access_slot[1];
      abuf0_b_ren <= access_ctx & ~access_slot[1];
      abuf1_b_men <= access_ctx & access_slot[1];
      abuf1_b_ren <= access_ctx & access_slot[1];
      t3_valid    <= t2_valid;
      t3_frame    <= t2_frame;
      t3_word     <= t2_word;
      t3_odd      <= t2_cal[0];
      t3_slot1    <= abuf1_b_men;
      t3_mfi      <= t2_mfi;
      t3_ctx      <= t2_ctx;
      t3_subslot  <= t2_cal[15:8];
      t4_valid    <= t3_valid;
      t4_frame    <= t3_frame;
      t4_word     <= t3_word;
      t4_odd      <= t3_odd;
      t4_slot1    <= t3_slot1;
      t4_mfi      <= t3_mfi;
      t5_valid    <= t4_valid;
      t5_frame    <= t4_frame;
      t5_word     <= t4_word;
      t5_mfi      <= t4_mfi;
      t6_valid    <= t5_valid;
      t6_frame    <= t5_frame;
      t6_word     <= t5_word;
      t6_mfi      <= t5_mfi;
      buf0_q      <= abuf0_b_dout;
      buf1_q      <= abuf1_b_dout;
    end
  end

  // Buffer read at T2, in parallel with the context read
  assign abuf0_b_addr = {t2_slot0, t2_cal[7:1]};
  assign abuf1_b_addr = abuf0_b_addr;
  assign abuf0_b_dout_q = buf0_q;
  assign abuf1_b_dout_q = buf1_q;

  // T4 buffer word, registered for the voter's S4 in T5 and kept for the egress word in T6
  // The context read trails the buffer read by one cycle, so the half select
  // and the overhead compare of the source word stay out of the update cone.
  logic [7:0]  s3_addr;
  logic [31:0] buf_entry;
  logic [15:0] buf_pick;
  logic [15:0] buf_word;
  logic        buf_overhead;
  logic [15:0] source_word;

  assign buf_entry = t4_slot1 ? buf1_q : buf0_q;
  assign buf_pick  = t4_odd ? buf_entry[31:16] : buf_entry[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_word     <= 16'd0;
      buf_overhead <= 1'b0;
      source_word  <= 16'd0;
    end else begin
      buf_word     <= buf_pick;
      buf_overhead <= (buf_pick[15:11] == 5'b10101) & (buf_pick[10:8] == t4_mfi);
      source_word  <= buf_word;
    end
  end

  logic       hit;
  logic       first_hit;
  logic [1:0] new_state;
  logic [2:0] new_phase;
  logic [7:0] new_accepted;

  ctx_voter #(.VOTE_DEPTH(VOTE_DEPTH)) u_ctx (
    .clk           (clk),
    .rst_n         (rst_n),
    .hold          (hold),
    .ready         (ready),
    .rd_valid      (t3_ctx),
    .rd_addr       (t3_subslot),
    .rd_mfi        (t3_mfi),
    .s3_addr       (s3_addr),
    .s3_enable     (tx_prov[s3_addr]),
    .s4_value      (buf_word[7:0]),
    .s4_overhead   (buf_overhead),
    .hit           (hit),
    .first_hit     (first_hit),
    .new_state     (new_state),
    .new_phase     (new_phase),
    .new_accepted  (new_accepted),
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

  // Egress word from the context updated in T6
  logic [15:0] egress_word;

  always_comb begin
    egress_word = t6_word;
    if (hit) begin
      if (new_state != 2'd2) begin
        egress_word = 16'd0;
      end else if (first_hit && (t6_mfi == new_phase)) begin
        egress_word = {5'b10101, new_phase, new_accepted};
      end else begin
        egress_word = source_word;
      end
    end
  end

  // T7 write into the FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en     <= 1'b0;
      wr_frame  <= 1'b0;
      wr_data   <= 16'd0;
      in_flight <= 4'd0;
    end else begin
      wr_en     <= t6_valid;
      wr_frame  <= t6_frame;
      wr_data   <= egress_word;
      in_flight <= in_flight + 4'(issue) - 4'(wr_en);
    end
  end

  /* verilator lint_off SYNCASYNCNET */

  // R1: buffer ports never meet on one address
  assert property (@(posedge clk) disable iff (!rst_n)
    !(abuf0_a_men && abuf0_b_men && abuf0_a_addr == abuf0_b_addr));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(abuf1_a_men && abuf1_b_men && abuf1_a_addr == abuf1_b_addr));

  // R1: the ingress never starts a slot that the running egress has not finished reading
  assert property (@(posedge clk) disable iff (!rst_n)
    !(frame_pulse && egress_running && slot_valid[frame_slot]));

  // Every word written was counted in flight
  assert property (@(posedge clk) disable iff (!rst_n)
    !(wr_en && in_flight == 4'd0));

  /* verilator lint_on SYNCASYNCNET */

endmodule
