// Shapinsay-FGX line framer and transmit checker

`timescale 1ns / 1ps

module shapinsay_line
  import shapinsay_model_pkg::*;
(
  input  logic        core_clk,
  output logic        rx_clk,
  output logic        rx_frame,
  output logic [15:0] rx_data,
  input  logic        tx_clk,
  input  logic        tx_frame,
  input  logic [15:0] tx_data
);

  shapinsay_model model;

  // Receive clock, held low while rx_hold is set
  realtime rx_period = 10.0;
  bit rx_run = 0;
  bit rx_hold = 0;

  initial begin
    rx_clk = 0;
    wait (rx_run);
    forever begin
      #(rx_period / 2.0) rx_clk = !rx_hold;
      #(rx_period / 2.0) rx_clk = 0;
    end
  end

  // Framer settings
  int line_sub[256];
  int first_pos[256];
  logic [2:0] phase_of[256];
  int oh_period[256];
  bit fake_oh[256];
  int oh_seed = 7;
  bit garbage = 1;
  bit garbage_next = 1;
  logic [15:0] garbage_word = 16'h3C3C;
  int corrupt_fas = 0;
  int wrong_mfi = 0;
  int false_fas_pos = -1;
  bit odu_restart = 0;
  realtime odu_restart_time = -1.0;
  int odu_words = ODU_WORDS;

  // Framer position
  int odu_pos = 0;
  int fpos = 0;
  int frame_count = 0;
  longint rx_words = 0;
  longint rx_framing_sent = 0;

  function automatic void set_sub(int p, int s);
    line_sub[p] = s;
  endfunction

  // Recompute the first position of every sub-slot
  function automatic void map_done();
    for (int s = 0; s < 256; s++) first_pos[s] = -1;
    for (int p = 255; p >= 0; p--)
      if (line_sub[p] >= 0) first_pos[line_sub[p]] = p;
  endfunction

  function automatic logic [7:0] oh_value(int s, int multiframe);
    int step;
    step = multiframe / ((oh_period[s] > 0) ? oh_period[s] : 1);
    return 8'((s * 37 + step * 101 + oh_seed * 13) ^ (step >> 3));
  endfunction

  // Payload never carries the marker or the alignment pattern by chance
  function automatic logic [15:0] payload_word();
    logic [15:0] w;
    w = 16'($urandom);
    if (w[15:11] == OH_MARKER || w[15:11] == 5'b11110) w[14] = ~w[14];
    return w;
  endfunction

  function automatic logic [15:0] fg_word();
    logic [2:0] mfi;
    int p;
    int s;
    mfi = 3'(frame_count);
    if (fpos == 0) begin
      garbage = garbage_next;
      if (garbage) return garbage_word;
      rx_framing_sent++;
      if (corrupt_fas > 0) begin
        corrupt_fas--;
        return {13'h1EC4, mfi};
      end
      if (wrong_mfi > 0) begin
        wrong_mfi--;
        return {FAS, mfi + 3'd3};
      end
      return {FAS, mfi};
    end
    if (garbage) return garbage_word;
    p = fpos - 1;
    if (p == false_fas_pos) begin
      false_fas_pos = -1;
      return {FAS, 3'($urandom)};
    end
    s = line_sub[p];
    if (s >= 0 && first_pos[s] == p && phase_of[s] == mfi)
      return {OH_MARKER, mfi, oh_value(s, frame_count / 8)};
    if (s >= 0 && fake_oh[p]) return {OH_MARKER, mfi, 8'(~oh_value(s, frame_count / 8))};
    return payload_word();
  endfunction

  // Drive one word each receive cycle
  initial begin
    for (int p = 0; p < 256; p++) begin
      line_sub[p] = -1;
      fake_oh[p] = 0;
    end
    for (int s = 0; s < 256; s++) begin
      phase_of[s] = 3'(s);
      oh_period[s] = 1;
    end
    map_done();
    rx_frame = 0;
    rx_data = 0;
    forever begin
      logic frame;
      logic [15:0] w;
      @(negedge rx_clk);

      // Restart the ODU0 frame on request and at the set time
      if (odu_restart) begin
        odu_pos = 0;
        odu_restart = 0;
      end
      if (odu_restart_time >= 0 && $realtime >= odu_restart_time) begin
        odu_pos = 0;
        odu_restart_time = -1.0;
      end

      frame = (odu_pos == 0);
      if ((odu_pos % ROW_WORDS) < ROW_OVERHEAD) begin
        w = garbage ? garbage_word : 16'($urandom);
      end else begin
        w = fg_word();
        fpos = (fpos + 1) % FG_WORDS;
        if (fpos == 0) frame_count++;
      end
      rx_frame = frame;
      rx_data = w;
      rx_words++;
      if (model != null) model.rx_word(frame, w);
      odu_pos = (odu_pos + 1) % odu_words;
    end
  end

  // Checker modes
  localparam int M_OFF = 0;
  localparam int M_WAIT = 1;
  localparam int M_RUN = 2;
  localparam int M_ZERO = 3;
  localparam int M_RESYNC = 4;
  localparam int M_LEARN = 5;

  int mode = M_OFF;
  realtime core_period = 7.142;
  realtime release_time = 0;
  realtime settle_until = 0;
  realtime restart_limit = 3000.0;
  int errors = 0;
  longint tx_checked = 0;
  longint tx_matched = 0;
  longint tx_data_words = 0;
  longint sub_words[256];
  int restarts = 0;
  int resumes = 0;
  int resyncs = 0;
  int lost_words = 0;
  realtime ready_delay = 0;

  // Undecided restart or slot, with the words seen since and the counts before it
  localparam int U_RESTART = 0;
  localparam int U_SLOT = 1;
  bit undecided = 0;
  int undecided_kind = U_RESTART;
  int undecided_age = 0;
  int replay_choice = -1;
  bit rec_frame[$];
  logic [15:0] rec_data[$];
  realtime rec_time[$];
  longint snap_counts[5];
  longint snap_sub_words[256];
  int slot_races = 0;
  int slot_rollbacks = 0;
  int slot_unconfirmed = 0;

  // Words kept during a line reset
  bit cut = 0;
  int max_lost_words = 20;
  bit obs_frame[$];
  logic [15:0] obs_data[$];

  // Throughput window
  bit win_on = 0;
  longint win_cycles = 0;
  longint win_rx = 0;
  longint win_tx = 0;

  always @(posedge core_clk) if (win_on) win_cycles++;
  always @(posedge rx_clk) if (win_on) win_rx++;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t ns: %s", $realtime, text);
  endfunction

  function automatic void report(bit frame, logic [15:0] data, tx_entry_t e);
    fail($sformatf("tx word seen frame %0b data %h, expected frame %0b data %h (fpos %0d mfi %0d data frame %0b slot %0d)",
                   frame, data, e.frame, e.word, e.fpos, e.mfi, e.data_frame, model.tx_slot));
  endfunction

  // Keep the model and the counts at a word that has two explanations
  function automatic void begin_undecided(int kind);
    if (undecided && undecided_kind == U_SLOT) slot_unconfirmed++;
    model.save_tx();
    snap_counts = '{tx_checked, tx_matched, tx_data_words, restarts, resumes};
    snap_sub_words = sub_words;
    undecided = 1;
    undecided_kind = kind;
    undecided_age = 0;
    rec_frame.delete();
    rec_data.delete();
    rec_time.delete();
  endfunction

  // Compare one transmit word with the model
  function automatic void run_word(bit frame, logic [15:0] data, bit allow_restart, realtime seen = $realtime);
    tx_entry_t e;
    fg_event_t cause;
    bit payload;
    model.tx_now = seen;
    payload = (model.tx_odu_pos % ROW_WORDS) >= ROW_OVERHEAD;
    if (!model.tx_fg_known && payload && is_framing(data) && !model.restart_pending)
      model.tx_learn(data[2:0]);

    // Take a restart framing word; keep the old state when the free-running frame agrees
    if (allow_restart && payload && is_framing(data) && model.restart_cause(data[2:0], cause)) begin
      e = model.tx_step(0, data);
      if (e.word == data && e.frame == frame) begin_undecided(U_RESTART);
      model.tx_restart(cause);
      restarts++;
      if (!cause.lock) resumes++;
      $display("%0t ns: egress restart, mfi %0d slot %0d, after the %0s at %0t ns", $realtime, model.tx_mfi,
               model.tx_slot, cause.lock ? "lock" : "framing word", cause.t);
    end

    // Take a slot inside the race window as valid first
    // An idle frame differs from the data frame at its first data word other than zero.
    if (replay_choice >= 0) begin
      model.tx_choice = replay_choice;
      replay_choice = -1;
    end else if (model.slot_open()) begin
      begin_undecided(U_SLOT);
      model.tx_choice = 1;
      slot_races++;
    end
    if (undecided) begin
      rec_frame.push_back(frame);
      rec_data.push_back(data);
      rec_time.push_back(seen);
    end

    e = model.tx_step(1, data);
    tx_checked++;
    if (e.word !== data || e.frame !== frame) begin
      if (undecided) begin
        rollback();
        return;
      end
      report(frame, data, e);
    end else begin
      tx_matched++;
      if (e.data_frame && e.payload) tx_data_words++;
      if (e.sub >= 0 && data != 16'h0000) sub_words[e.sub]++;
      if (win_on) win_tx++;
      if (undecided && undecided_kind == U_SLOT && e.data_frame && !e.framing && data != 16'h0000)
        undecided = 0;
    end
    if (undecided) begin
      undecided_age++;
      if (undecided_age > ((undecided_kind == U_SLOT) ? 2 * FG_WORDS : 300)) begin
        if (undecided_kind == U_SLOT) slot_unconfirmed++;
        undecided = 0;
      end
    end
  endfunction

  // Replay the words since an undecided restart without it, or since an undecided slot with the
  // slot not valid
  function automatic void rollback();
    bit frames[$];
    logic [15:0] words[$];
    realtime times[$];
    int kind;
    frames = rec_frame;
    words = rec_data;
    times = rec_time;
    kind = undecided_kind;
    undecided = 0;
    tx_checked = snap_counts[0];
    tx_matched = snap_counts[1];
    tx_data_words = snap_counts[2];
    restarts = snap_counts[3];
    resumes = snap_counts[4];
    sub_words = snap_sub_words;
    model.restore_tx();
    if (kind == U_SLOT) begin
      slot_rollbacks++;
      replay_choice = 0;
      $display("%0t ns: slot %0d not valid at the egress framing word of %0t ns, replaying %0d words", $realtime,
               model.tx_slot, times[0], words.size());
    end else begin
      $display("%0t ns: restart taken back, replaying %0d words", $realtime, words.size());
    end
    foreach (words[i]) run_word(frames[i], words[i], i > 0, times[i]);
  endfunction

  // Find where the egress stream resumed after a line reset
  function automatic void resolve();
    tx_entry_t expect_q[$];
    int j;
    int last;
    int tail;
    int start;
    bit ok;
    j = obs_data.size() - 1;
    mode = M_RUN;
    resyncs++;

    // Step the model over the cut up to the framing word seen
    expect_q.push_back(model.tx_step(1, 16'h0000));
    last = 0;
    while (!(expect_q[last].framing && expect_q[last].word == obs_data[j] && expect_q[last].frame == obs_frame[j])) begin
      if (last > 4 * FG_WORDS) begin
        fail($sformatf("egress after the line reset: framing word %h fits no model position", obs_data[j]));
        return;
      end
      expect_q.push_back(model.tx_step(1, 16'h0000));
      last++;
    end

    // Match the resumed words backwards from it; the words before them must be idle
    tail = 0;
    while (j - tail >= 0 && last - tail >= 0 && obs_data[j-tail] === expect_q[last-tail].word &&
           obs_frame[j-tail] === expect_q[last-tail].frame)
      tail++;
    start = j - tail + 1;
    ok = 1;
    for (int i = 0; i < start; i++)
      if (obs_data[i] !== 16'h0000 || obs_frame[i] !== 1'b0) ok = 0;
    lost_words = last + 1 - tail;
    tx_checked += obs_data.size();
    tx_matched += tail;
    if (!ok) begin
      fail($sformatf("egress after the line reset: word %0d of %0d neither idle nor in the model stream", start - 1, j));
    end else begin
      $display("%0t ns: egress resumed, %0d idle words, %0d words lost in the FIFO, %0d words compared",
               $realtime, start, lost_words, tail);
      if (lost_words > max_lost_words)
        fail($sformatf("egress after the line reset skipped %0d words, more than %0d", lost_words, max_lost_words));
    end
  endfunction

  // Follow the transmit line
  initial begin
    forever begin
      logic frame;
      logic [15:0] data;
      @(negedge tx_clk);
      frame = tx_frame;
      data = tx_data;
      model.tx_now = $realtime;
      if (mode != M_OFF && model.restart_pending && $realtime - model.restart_time > restart_limit) begin
        fail($sformatf("no egress restart seen after the lock at %0t ns", model.restart_time));
        model.restart_pending = 0;
      end
      if (mode != M_OFF && !undecided && model.resume_due() >= 0.0 &&
          $realtime - model.resume_due() > restart_limit) begin
        fail($sformatf("no egress restart seen after the framing word at %0t ns, the egress stopped at %0t ns",
                       model.resume_due(), model.tx_stop_time));
        model.tx_stop_time = -1.0;
      end
      case (mode)
        M_WAIT: begin
          if (frame === 1'b1) begin
            ready_delay = $realtime - release_time;
            if (ready_delay < 256.0 * core_period || ready_delay > 420.0 * core_period)
              fail($sformatf("first tx_frame %0.1f core cycles after the reset ended", ready_delay / core_period));
            model.tx_start_ready();
            mode = M_RUN;
            run_word(frame, data, 1);
          end else if (data !== 16'h0000 || frame !== 1'b0) begin
            fail($sformatf("tx word %h frame %b while not ready", data, frame));
          end else if ($realtime - release_time > 600.0 * core_period) begin
            fail("no tx_frame after the reset");
            mode = M_OFF;
          end
        end
        M_RUN: run_word(frame, data, 1);
        M_LEARN: begin
          if (frame === 1'b1) begin
            model.tx_start_odu();
            mode = M_RUN;
            run_word(frame, data, 1);
          end
        end
        M_ZERO: begin
          if ($realtime >= settle_until && (data !== 16'h0000 || frame !== 1'b0))
            fail($sformatf("tx word %h frame %b in reset", data, frame));
        end
        M_RESYNC: begin
          tx_entry_t e;

          // Compare live until the first word that the reset cut
          if (!cut) begin
            e = model.tx_step(0, data);
            if (e.word === data && e.frame === frame) run_word(frame, data, 0);
            else cut = 1;
          end
          if (cut) begin
            obs_frame.push_back(frame);
            obs_data.push_back(data);
            if ($realtime > settle_until && is_framing(data)) resolve();
            else if (obs_data.size() > 20000) begin
              fail("egress did not resume after the line reset");
              mode = M_OFF;
            end
          end
        end
        default: ;
      endcase
    end
  end

  // Reset hooks
  function automatic void reset_enter(realtime settle);
    mode = M_ZERO;
    undecided = 0;
    settle_until = $realtime + settle;
  endfunction

  function automatic void reset_leave();
    mode = M_WAIT;
    release_time = $realtime;
  endfunction

  // Stop comparing; tx_data carries the scan chain outputs in scan mode
  function automatic void checker_off();
    mode = M_OFF;
    undecided = 0;
  endfunction

  // Follow the egress again from the next tx_frame after an underflow
  function automatic void relearn();
    mode = M_LEARN;
    undecided = 0;
  endfunction

  function automatic void line_reset_enter();
    mode = M_RESYNC;
    undecided = 0;
    cut = 0;
    obs_frame.delete();
    obs_data.delete();
    settle_until = $realtime + 1.0e9;
  endfunction

  function automatic void line_reset_leave();
    settle_until = $realtime + 100.0;
  endfunction

endmodule
