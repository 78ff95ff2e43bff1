// Context read, vote and write-back

module ctx_voter #(
  parameter int VOTE_DEPTH = 5,
  localparam int HIST_W = 8 * (VOTE_DEPTH - 1),
  localparam int DATA_W = 22 + HIST_W,
  localparam int HALVES = (DATA_W + 30) / 31
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hold,
  output logic                   ready,

  // S2 read issue, driven from registers of the parent
  input  logic                   rd_valid,
  input  logic [7:0]             rd_addr,
  input  logic [2:0]             rd_mfi,

  // S3 hit qualifier
  output logic [7:0]             s3_addr,
  input  logic                   s3_enable,

  // S4 word of the hit, S5 updated fields
  input  logic [7:0]             s4_value,
  input  logic                   s4_overhead,
  output logic                   hit,
  output logic                   first_hit,
  output logic [1:0]             new_state,
  output logic [2:0]             new_phase,
  output logic [7:0]             new_accepted,

  // Context macros, port A reads
  output logic                   a_men,
  output logic                   a_ren,
  output logic [7:0]             a_addr,
  input  logic [HALVES*32-1:0]   a_dout,
  output logic [HALVES*32-1:0]   a_dout_q,

  // Context macros, port B writes and host reads
  output logic [HALVES-1:0]      b_men,
  output logic [HALVES-1:0]      b_wen,
  output logic [HALVES-1:0]      b_ren,
  output logic [7:0]             b_addr,
  output logic [HALVES*32-1:0]   b_din,
  input  logic [HALVES*32-1:0]   b_dout,
  output logic [HALVES*32-1:0]   b_dout_q,

  // Host access
  input  logic                   spi_req,
  input  logic                   spi_we,
  input  logic [7:0]             spi_addr,
  input  logic [1:0]             spi_half,
  input  logic [31:0]            spi_wdata,
  output logic                   spi_ack,
  output logic [31:0]            spi_rdata,

  // Alarms
  output logic                   alarm_set,
  output logic [7:0]             alarm_subslot,
  output logic                   ev_parity
);

  localparam int PAD_W = 31 * HALVES;

  // Port A comes straight from the parent's S2 registers
  assign a_men  = rd_valid;
  assign a_ren  = rd_valid;
  assign a_addr = rd_addr;

  // S3 stage
  logic       s3_valid;
  logic [2:0] s3_mfi;
  logic       s3_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_addr  <= 8'd0;
      s3_mfi   <= 3'd0;
    end else begin
      s3_valid <= rd_valid;
      s3_addr  <= rd_addr;
      s3_mfi   <= rd_mfi;
    end
  end

  assign s3_hit = s3_valid & s3_enable;

  // Write-back register and write history
  logic                 wb_hit;
  logic                 wb_spi;
  logic                 wb_alarm;
  logic                 wb_perr;
  logic [DATA_W-1:0]    wb_data;
  logic                 h1_hit;
  logic [7:0]           h1_addr;
  logic [DATA_W-1:0]    h1_data;
  logic                 h2_hit;
  logic [7:0]           h2_addr;
  logic [DATA_W-1:0]    h2_data;

  // S4 stage, macro data registered at the pins
  logic                 s4_hit;
  logic [7:0]           s4_addr;
  logic [2:0]           s4_mfi;
  logic [HALVES*32-1:0] s4_mac;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_hit  <= 1'b0;
      s4_addr <= 8'd0;
      s4_mfi  <= 3'd0;
      s4_mac  <= '0;
    end else begin
      s4_hit  <= s3_hit;
      s4_addr <= s3_addr;
      s4_mfi  <= s3_mfi;
      s4_mac  <= a_dout;
    end
  end

  // Unpack macro data and check parity of every half
  logic [DATA_W-1:0] mac_data;
  logic [HALVES-1:0] half_err;

  for (genvar i = 0; i < DATA_W; i++) begin : g_unpack
    assign mac_data[i] = s4_mac[32*(i/31) + i%31];
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_check
    assign half_err[h] = ^s4_mac[32*h +: 32];
  end

  // Decide the S4 matches a cycle ahead, from the registers that load the compared ones
  // s5_addr, b_addr, h1_addr and h2_addr each load from the address compared here
  // when their hit is set, so the registered matches equal compares with s4_addr
  // (asserted below).
  logic       s5_hit;
  logic [7:0] s5_addr;
  logic       next_wb;
  logic       next_h1;
  logic       next_h2;
  logic       match_s5;
  logic       match_any;

  assign next_wb = s5_hit & (s5_addr == s3_addr);
  assign next_h1 = wb_hit & (b_addr == s3_addr);
  assign next_h2 = h1_hit & (h1_addr == s3_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_s5 <= 1'b0;
    end else begin
      match_s5 <= s4_hit & (s4_addr == s3_addr);
    end
  end

  // Register the data select one-hot, youngest write first, with a copy for each byte lane
  // The copies are kept so that no single select net spans the whole context word.
  localparam int LANES = (DATA_W + 7) / 8;

  logic [LANES-1:0] sel_wb;
  logic [LANES-1:0] sel_h1;
  logic [LANES-1:0] sel_h2;
  logic [LANES-1:0] sel_mac;

  for (genvar l = 0; l < LANES; l++) begin : g_sel_lane
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sel_wb[l]  <= 1'b0;
        sel_h1[l]  <= 1'b0;
        sel_h2[l]  <= 1'b0;
        sel_mac[l] <= 1'b1;
      end else begin
        sel_wb[l]  <= next_wb;
        sel_h1[l]  <= ~next_wb & next_h1;
        sel_h2[l]  <= ~next_wb & ~next_h1 & next_h2;
        sel_mac[l] <= ~next_wb & ~next_h1 & ~next_h2;
      end
    end
  end

  assign match_any = match_s5 | ~sel_mac[0];

  // Take writes at distances 2 to 4 here, so that the loop forwards only distance 1
  logic [DATA_W-1:0]  older_data;

  for (genvar i = 0; i < DATA_W; i++) begin : g_older
    assign older_data[i] = (sel_wb[i/8] & wb_data[i]) | (sel_h1[i/8] & h1_data[i])
                         | (sel_h2[i/8] & h2_data[i]) | (sel_mac[i/8] & mac_data[i]);
  end

  // S5 stage
  logic               s5_sel_wb;
  logic               s5_use_zero;
  logic [2:0]         s5_mfi;
  logic [7:0]         s5_value;
  logic               s5_overhead;
  logic [DATA_W-1:0]  s5_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_hit      <= 1'b0;
      s5_addr     <= 8'd0;
      s5_mfi      <= 3'd0;
      s5_value    <= 8'd0;
      s5_overhead <= 1'b0;
      s5_sel_wb   <= 1'b0;
      s5_use_zero <= 1'b0;
      s5_data     <= '0;
    end else begin
      s5_hit      <= s4_hit;
      s5_addr     <= s4_addr;
      s5_mfi      <= s4_mfi;
      s5_value    <= s4_value;
      s5_overhead <= s4_overhead;
      s5_sel_wb   <= match_s5;
      s5_use_zero <= ~match_any & (|half_err);
      s5_data     <= older_data;
    end
  end

  // Forward the write-back register to a hit one cycle behind
  logic [DATA_W-1:0] base;

  assign base = s5_sel_wb ? wb_data : s5_data;

  // Fields of the base context
  logic [1:0]        old_state;
  logic [2:0]        old_phase;
  logic [3:0]        old_last;
  logic [7:0]        old_accepted;
  logic [1:0]        old_loss;
  logic [2:0]        old_mismatch;
  logic [HIST_W-1:0] old_history;

  assign old_state    = base[1:0];
  assign old_phase    = base[4:2];
  assign old_last     = base[8:5];
  assign old_accepted = base[16:9];
  assign old_loss     = base[18:17];
  assign old_mismatch = base[21:19];
  assign old_history  = base[DATA_W-1:22];

  // Decode the update rule
  logic st_hunt;
  logic st_pre;
  logic st_aligned;
  logic first;
  logic phase_match;
  logic to_pre;
  logic to_aligned;
  logic drop_pre;
  logic miss;
  logic lose;
  logic clear_loss;
  logic count_loss;
  logic vote;

  assign st_hunt     = (old_state[1] == old_state[0]);
  assign st_pre      = ~old_state[1] & old_state[0];
  assign st_aligned  = old_state[1] & ~old_state[0];
  assign first       = ~old_last[3] | (old_last[2:0] != s5_mfi);
  assign phase_match = (old_phase == s5_mfi);
  assign to_pre      = first & st_hunt & s5_overhead;
  assign to_aligned  = first & st_pre & phase_match & s5_overhead;
  assign drop_pre    = first & st_pre & phase_match & ~s5_overhead;
  assign miss        = first & st_aligned & phase_match & ~s5_overhead;

  // A stored loss of 3 is only reachable by a host write and is taken as 2
  assign lose        = miss & old_loss[1];
  assign clear_loss  = first & st_aligned & phase_match & (s5_overhead | old_loss[1]);
  assign count_loss  = miss & ~old_loss[1];
  assign vote        = first & s5_overhead & (st_hunt | phase_match);

  // Compare the value with every history entry in parallel
  logic [VOTE_DEPTH-2:0] entry_match;
  logic                  all_match;
  logic                  take;
  logic                  same_accepted;
  logic                  mismatch_clear;
  logic [2:0]            mismatch_inc;

  for (genvar i = 0; i < VOTE_DEPTH - 1; i++) begin : g_entry
    assign entry_match[i] = (old_history[8*i +: 8] == s5_value);
  end

  assign all_match      = &entry_match;
  assign take           = vote & all_match;
  assign same_accepted  = (old_accepted == s5_value);
  assign mismatch_clear = all_match | same_accepted;
  assign mismatch_inc   = (&old_mismatch) ? old_mismatch : old_mismatch + 3'd1;

  // New fields
  logic [1:0]        upd_state;
  logic [2:0]        upd_phase;
  logic [3:0]        upd_last;
  logic [7:0]        upd_accepted;
  logic [1:0]        upd_loss;
  logic [2:0]        upd_mismatch;
  logic [HIST_W-1:0] shift_history;
  logic [HIST_W-1:0] upd_history;

  always_comb begin
    upd_state = old_state;
    if (to_pre) begin
      upd_state = 2'd1;
    end else if (to_aligned) begin
      upd_state = 2'd2;
    end else if (drop_pre | lose) begin
      upd_state = 2'd0;
    end
  end

  assign upd_phase     = to_pre ? s5_mfi : old_phase;
  assign upd_last      = {1'b1, s5_mfi};
  assign upd_accepted  = take ? s5_value : old_accepted;
  assign upd_loss      = clear_loss ? 2'd0 : (count_loss ? old_loss + 2'd1 : old_loss);
  assign upd_mismatch  = vote ? (mismatch_clear ? 3'd0 : mismatch_inc) : old_mismatch;
  assign shift_history = {old_history[HIST_W-9:0], s5_value};
  assign upd_history   = vote ? shift_history : old_history;

  // Parity of the new context, built per field so it settles with the fields
  logic [PAD_W-23:0] keep_pad;
  logic [PAD_W-23:0] shift_pad;
  logic [HALVES-1:0] upd_parity;
  logic              parity_state;
  logic              parity_phase;
  logic              parity_last;
  logic              parity_accepted;
  logic              parity_loss;
  logic              parity_mismatch;
  logic              parity_history;

  assign keep_pad  = (PAD_W-22)'(old_history);
  assign shift_pad = (PAD_W-22)'(shift_history);

  assign parity_state    = (to_pre | to_aligned) | (~(drop_pre | lose) & (^old_state));
  assign parity_phase    = to_pre ? (^s5_mfi) : (^old_phase);
  assign parity_last     = ~(^s5_mfi);
  assign parity_accepted = take ? (^s5_value) : (^old_accepted);
  assign parity_loss     = ~clear_loss & (count_loss | (^old_loss));
  assign parity_mismatch = vote ? (~mismatch_clear & (^mismatch_inc)) : (^old_mismatch);
  assign parity_history  = vote ? (^shift_pad[8:0]) : (^keep_pad[8:0]);

  assign upd_parity[0] = parity_state ^ parity_phase ^ parity_last ^ parity_accepted
                       ^ parity_loss ^ parity_mismatch ^ parity_history;

  for (genvar h = 1; h < HALVES; h++) begin : g_half_par
    assign upd_parity[h] = vote ? (^shift_pad[31*h-22 +: 31]) : (^keep_pad[31*h-22 +: 31]);
  end

  logic [DATA_W-1:0] upd_data;

  assign upd_data = {upd_history, upd_mismatch, upd_loss, upd_accepted, upd_last, upd_phase, upd_state};

  // Update from the cleared context, needs only the word and the MFI
  logic [DATA_W-1:0] zero_data;
  logic [PAD_W-1:0]  zero_pad;
  logic [HALVES-1:0] zero_parity;
  logic [1:0]        zero_state;
  logic [2:0]        zero_phase;
  logic [2:0]        zero_mismatch;
  logic [HIST_W-1:0] zero_history;

  assign zero_state    = {1'b0, s5_overhead};
  assign zero_phase    = s5_overhead ? s5_mfi : 3'd0;
  assign zero_mismatch = {2'b00, s5_overhead & (|s5_value)};
  assign zero_history  = s5_overhead ? HIST_W'(s5_value) : '0;
  assign zero_data     = {zero_history, zero_mismatch, 2'd0, 8'd0, 1'b1, s5_mfi, zero_phase, zero_state};
  assign zero_pad      = PAD_W'(zero_data);

  for (genvar h = 0; h < HALVES; h++) begin : g_zero_par
    assign zero_parity[h] = ^zero_pad[31*h +: 31];
  end

  // Result of the hit
  logic [DATA_W-1:0] new_data;
  logic [PAD_W-1:0]  new_pad;
  logic [HALVES-1:0] new_parity;
  logic              new_alarm;

  assign new_data   = s5_use_zero ? zero_data : upd_data;
  assign new_parity = s5_use_zero ? zero_parity : upd_parity;
  assign new_pad    = PAD_W'(new_data);
  assign new_alarm  = s5_use_zero | lose;

  assign hit          = s5_hit;
  assign first_hit    = s5_use_zero | first;
  assign new_state    = new_data[1:0];
  assign new_phase    = new_data[4:2];
  assign new_accepted = new_data[16:9];

  // Context clear after reset
  logic       clear_done;
  logic [7:0] clear_addr;
  logic       clearing;

  assign clearing = ~clear_done & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      clear_addr <= 8'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      clear_done <= (clear_addr == 8'hFF);
    end
  end

  assign ready = clear_done;

  // Host access takes port B in a cycle without write-back
  logic spi_busy;
  logic spi_go;
  logic spi_wait;

  assign spi_go = spi_req & ~spi_busy & ~s5_hit & clear_done;

  // Load port B from exactly one source
  logic [HALVES*32-1:0] hit_din;

  for (genvar h = 0; h < HALVES; h++) begin : g_half_out
    assign hit_din[32*h +: 32] = {new_parity[h], new_pad[31*h +: 31]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_hit   <= 1'b0;
      wb_spi   <= 1'b0;
      wb_alarm <= 1'b0;
      wb_perr  <= 1'b0;
      wb_data  <= '0;
      b_men    <= '0;
      b_wen    <= '0;
      b_ren    <= '0;
      b_addr   <= 8'd0;
      b_din    <= '0;
    end else begin
      wb_hit   <= s5_hit;
      wb_spi   <= spi_go;
      wb_alarm <= s5_hit & new_alarm;
      wb_perr  <= s5_hit & s5_use_zero;
      wb_data  <= new_data;
      if (s5_hit) begin
        b_men  <= '1;
        b_wen  <= '1;
        b_ren  <= '0;
        b_addr <= s5_addr;
        b_din  <= hit_din;
      end else if (clearing) begin
        b_men  <= '1;
        b_wen  <= '1;
        b_ren  <= '0;
        b_addr <= clear_addr;
        b_din  <= '0;
      end else if (spi_go) begin
        for (int h = 0; h < HALVES; h++) begin
          b_men[h] <= (spi_half == 2'(h));
          b_wen[h] <= (spi_half == 2'(h)) & spi_we;
          b_ren[h] <= (spi_half == 2'(h)) & ~spi_we;
        end
        b_addr <= spi_addr;
        b_din  <= {HALVES{spi_wdata}};
      end else begin
        b_men  <= '0;
        b_wen  <= '0;
        b_ren  <= '0;
      end
    end
  end

  // History of the last two write-backs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_hit  <= 1'b0;
      h1_addr <= 8'd0;
      h1_data <= '0;
      h2_hit  <= 1'b0;
      h2_addr <= 8'd0;
      h2_data <= '0;
    end else begin
      h1_hit  <= wb_hit;
      h1_addr <= b_addr;
      h1_data <= wb_data;
      h2_hit  <= h1_hit;
      h2_addr <= h1_addr;
      h2_data <= h1_data;
    end
  end

  // Host read data returns through its own capture register
  logic [HALVES*32-1:0] b_cap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_busy  <= 1'b0;
      spi_wait  <= 1'b0;
      spi_ack   <= 1'b0;
      b_cap     <= '0;
    end else begin
      spi_wait  <= wb_spi;
      spi_ack   <= spi_wait;
      b_cap     <= b_dout;
      if (spi_go) begin
        spi_busy <= 1'b1;
      end else if (spi_ack) begin
        spi_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    spi_rdata = 32'd0;
    for (int h = 0; h < HALVES; h++) begin
      if (spi_half == 2'(h)) begin
        spi_rdata = b_cap[32*h +: 32];
      end
    end
  end

  // Alarms leave from a copy of the write-back address, loaded only by hits
  // The alarm decode then does not load the address that the forward compare reads. An alarm is
  // only set by a hit, so the copy equals b_addr whenever alarm_set is high (asserted below).
  logic [7:0] alarm_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_addr <= 8'd0;
    end else if (s5_hit) begin
      alarm_addr <= s5_addr;
    end
  end

  // The BIST compares the same capture registers
  assign a_dout_q = s4_mac;
  assign b_dout_q = b_cap;

  assign alarm_set     = wb_alarm;
  assign alarm_subslot = alarm_addr;
  assign ev_parity     = wb_perr;

  /* verilator lint_off SYNCASYNCNET */

  // R2: a hit is written back at the latest in S6, five cycles from its read issue in S2
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(s3_hit, 3)
    || (wb_hit && (&b_wen) && b_addr == $past(s3_addr, 3))
    || ($past(wb_hit && (&b_wen), 1) && $past(b_addr, 1) == $past(s3_addr, 3))
    || ($past(wb_hit && (&b_wen), 2) && $past(b_addr, 2) == $past(s3_addr, 3)));

  // Write-back of the S5 update, issued four cycles earlier
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(s5_hit) || (wb_hit && b_addr == $past(s5_addr) && (&b_wen)));

  assert property (@(posedge clk) disable iff (!rst_n)
    !wb_hit || ($past(rd_valid, 4) && b_addr == $past(rd_addr, 4)));

  // R3: host and pipeline never share port B
  assert property (@(posedge clk) disable iff (!rst_n)
    !(wb_hit && wb_spi));

  // Host writes only reach a drained pipeline
  assert property (@(posedge clk) disable iff (!rst_n)
    !(spi_go && spi_we) || !(rd_valid || s3_valid || s4_hit || s5_hit));

  // The early match and the selects equal the S4 compares they replace
  assert property (@(posedge clk) disable iff (!rst_n)
    match_s5 == (s5_hit && s5_addr == s4_addr));

  assert property (@(posedge clk) disable iff (!rst_n)
    sel_wb == {LANES{wb_hit && b_addr == s4_addr}}
    && sel_h1 == {LANES{!(wb_hit && b_addr == s4_addr) && h1_hit && h1_addr == s4_addr}}
    && sel_h2 == {LANES{!(wb_hit && b_addr == s4_addr) && !(h1_hit && h1_addr == s4_addr)
                        && h2_hit && h2_addr == s4_addr}}
    && sel_mac == {LANES{!(wb_hit && b_addr == s4_addr) && !(h1_hit && h1_addr == s4_addr)
                         && !(h2_hit && h2_addr == s4_addr)}});

  assert property (@(posedge clk) disable iff (!rst_n)
    !alarm_set || alarm_addr == b_addr);

  /* verilator lint_on SYNCASYNCNET */

endmodule
