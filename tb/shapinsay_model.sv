// Shapinsay-FGX reference model

`timescale 1ns / 1ps

package shapinsay_model_pkg;

  localparam int VOTE_DEPTH = 5;
  localparam int HISTORY = VOTE_DEPTH - 1;
  localparam int CTX_BITS = 22 + 8 * HISTORY;
  localparam int HALVES = (CTX_BITS + 30) / 31;

  localparam int ODU_WORDS = 7648;
  localparam int ROW_WORDS = 1912;
  localparam int ROW_OVERHEAD = 8;
  localparam int FG_WORDS = 257;
  localparam logic [12:0] FAS = 13'h1EC5;
  localparam logic [4:0] OH_MARKER = 5'b10101;
  localparam logic [31:0] CHIP_ID = 32'h53464758;

  localparam int HUNT = 0;
  localparam int PRE_LOCK = 1;
  localparam int LOCK = 2;
  localparam int LOSS = 3;

  typedef logic [CTX_BITS-1:0] ctx_data_t;
  typedef logic [32*HALVES-1:0] ctx_raw_t;

  // Pack and unpack context halves
  function automatic ctx_raw_t ctx_pack(ctx_data_t d);
    logic [31*HALVES-1:0] v;
    ctx_raw_t raw;
    v = (31*HALVES)'(d);
    for (int h = 0; h < HALVES; h++) raw[32*h +: 32] = {^v[31*h +: 31], v[31*h +: 31]};
    return raw;
  endfunction

  function automatic bit ctx_parity_ok(ctx_raw_t raw);
    for (int h = 0; h < HALVES; h++)
      if (^raw[32*h +: 32] != 1'b0) return 0;
    return 1;
  endfunction

  function automatic ctx_data_t ctx_unpack(ctx_raw_t raw);
    logic [31*HALVES-1:0] v;
    for (int h = 0; h < HALVES; h++) v[31*h +: 31] = raw[32*h +: 31];
    return v[CTX_BITS-1:0];
  endfunction

  function automatic ctx_data_t ctx_make(logic [1:0] state, logic [2:0] phase, logic [3:0] last_frame,
                                         logic [7:0] accepted, logic [1:0] loss, logic [2:0] mismatch,
                                         logic [7:0] history);
    ctx_data_t c;
    c = '0;
    c[1:0] = state;
    c[4:2] = phase;
    c[8:5] = last_frame;
    c[16:9] = accepted;
    c[18:17] = loss;
    c[21:19] = mismatch;
    for (int i = 0; i < HISTORY; i++) c[22+8*i +: 8] = history;
    return c;
  endfunction

  // Vote on one overhead value
  function automatic ctx_data_t ctx_vote(ctx_data_t c, logic [7:0] v);
    bit agree;
    agree = 1;
    for (int i = 0; i < HISTORY; i++)
      if (c[22+8*i +: 8] != v) agree = 0;
    if (agree) c[16:9] = v;
    if (v == c[16:9]) c[21:19] = 3'd0;
    else if (c[21:19] != 3'd7) c[21:19] = c[21:19] + 3'd1;
    for (int i = HISTORY - 1; i > 0; i--) c[22+8*i +: 8] = c[22+8*(i-1) +: 8];
    c[22 +: 8] = v;
    return c;
  endfunction

  // Update one context for one hit
  function automatic ctx_data_t ctx_update(ctx_data_t c, bit first, logic [2:0] m, logic [15:0] w,
                                           output bit alarm);
    ctx_data_t n;
    logic [1:0] state;
    bit present;
    n = c;
    alarm = 0;
    n[8:5] = {1'b1, m};
    if (!first) return n;
    state = (c[1:0] == 2'd3) ? 2'd0 : c[1:0];
    present = (w[15:11] == OH_MARKER) && (w[10:8] == m);
    case (state)
      2'd0: begin
        if (present) begin
          n[1:0] = 2'd1;
          n[4:2] = m;
          n = ctx_vote(n, w[7:0]);
        end
      end
      2'd1: begin
        if (m == c[4:2]) begin
          if (present) begin
            n[1:0] = 2'd2;
            n = ctx_vote(n, w[7:0]);
          end else begin
            n[1:0] = 2'd0;
          end
        end
      end
      default: begin
        if (m == c[4:2]) begin
          if (present) begin
            n[18:17] = 2'd0;
            n = ctx_vote(n, w[7:0]);
          end else if (c[18]) begin
            // A loss of 3, which only a host write stores, counts as 2
            n[1:0] = 2'd0;
            n[18:17] = 2'd0;
            alarm = 1;
          end else begin
            n[18:17] = c[18:17] + 2'd1;
          end
        end
      end
    endcase
    return n;
  endfunction

  // Egress word from an updated context
  function automatic logic [15:0] egress_word(ctx_data_t n, bit first, logic [2:0] m, logic [15:0] w);
    if (n[1:0] != 2'd2) return 16'h0000;
    if (first && m == n[4:2]) return {OH_MARKER, n[4:2], n[16:9]};
    return w;
  endfunction

  function automatic bit is_framing(logic [15:0] w);
    return w[15:3] == FAS;
  endfunction

  // Values held over time, for reads that race the pipeline
  typedef logic [95:0] log_value_t;

  class value_log;
    realtime t[$];
    log_value_t v[$];

    function new(log_value_t v0);
      t.push_back($realtime);
      v.push_back(v0);
    endfunction

    function void note(log_value_t x);
      if (v[$] === x) return;
      t.push_back($realtime);
      v.push_back(x);
      if (v.size() > 48) begin
        void'(t.pop_front());
        void'(v.pop_front());
      end
    endfunction

    function log_value_t now();
      return v[$];
    endfunction

    // Any one value held during [t0, t1]
    function bit seen_whole(log_value_t got, realtime t0, realtime t1, log_value_t mask);
      for (int i = 0; i < v.size(); i++) begin
        realtime held_until;
        held_until = (i + 1 < v.size()) ? t[i+1] : t1 + 1.0;
        if (held_until >= t0 && t[i] <= t1 && ((v[i] ^ got) & mask) == 0) return 1;
      end
      return 0;
    endfunction

    // Each bit at a value it held during [t0, t1]
    function bit seen_bits(log_value_t got, realtime t0, realtime t1, log_value_t mask);
      log_value_t any_one;
      log_value_t all_one;
      any_one = '0;
      all_one = '1;
      for (int i = 0; i < v.size(); i++) begin
        realtime held_until;
        held_until = (i + 1 < v.size()) ? t[i+1] : t1 + 1.0;
        if (held_until >= t0 && t[i] <= t1) begin
          any_one |= v[i];
          all_one &= v[i];
        end
      end
      return ((got & ~any_one & mask) == 0) && ((~got & all_one & mask) == 0);
    endfunction
  endclass

  // One expected transmit word
  typedef struct {
    bit frame;
    logic [15:0] word;
    bit payload;
    bit framing;
    bit data_frame;
    int fpos;
    logic [2:0] mfi;
    int sub;
  } tx_entry_t;

  // Framing word that can restart the egress: a lock, or a frame started in lock or loss
  typedef struct {
    realtime t;
    int slot;
    logic [2:0] mfi;
    bit lock;
    int writes[4];
  } fg_event_t;

  // Transmit calendar write not yet seen by the mapper
  typedef struct {
    int q;
    logic [15:0] value;
    int left;
  } cal_pending_t;

  class shapinsay_model;

    // Registers
    logic [3:0] control;
    logic [31:0] scratch;
    logic [5:0] events;
    logic [255:0] rx_alarm;
    logic [255:0] tx_alarm;
    logic [255:0] tx_prov;
    logic [8:0] rx_cal[256];
    logic [15:0] tx_cal[256];
    bit rx_cal_known[256];
    bit tx_cal_known[256];
    bit bist;
    bit fast_line;

    // Register and context histories
    value_log events_log;
    value_log summary_log;
    value_log rx_alarm_log[8];
    value_log tx_alarm_log[8];
    value_log hunter_log;
    value_log ready_log;
    value_log running_log;
    value_log rx_ctx_log[256];
    value_log tx_ctx_log[256];

    // Contexts
    ctx_raw_t rx_ctx[256];
    ctx_raw_t tx_ctx[256];

    // Reset state
    bit ready;
    bit line_held;
    bit dp_reset;

    // Receive framing and hunter
    bit rx_started;
    int rx_pos;
    int hunter;
    int since_fas;
    logic [2:0] exp_mfi;
    int good_run;
    int bad_run;
    bit frame_active;
    int frame_slot;
    logic [2:0] frame_mfi;
    int next_slot;

    // Slots on the ingress side
    // Each slot keeps its last two frames, so that an egress step that the checker takes late
    // still reads the frame that the chip read at the time.
    logic [15:0] buffer[4][2][256];
    int slot_writes[4];
    int slot_ended[4];
    realtime slot_end_time[4];

    // Slots on the egress side
    int slot_used[4];
    bit slot_forced[4];
    int slot_forced_frame[4];

    // Race window, from an ingress framing word at the receive pins to an egress one at the transmit pins
    // Below race_low the chip took the ingress word after the egress one, above race_high before it.
    realtime race_low;
    realtime race_high;

    // Framing words that can restart the egress, and a restart due after a lock
    fg_event_t fg_events[$];
    fg_event_t lock_event;
    bit restart_pending;
    logic [2:0] restart_mfi;
    realtime restart_time;

    // Egress mapper
    int tx_odu_pos;
    bit tx_fg_known;
    int tx_fpos;
    logic [2:0] tx_mfi;
    int tx_slot;
    int tx_version;
    bit tx_running;
    bit tx_data_frame;
    realtime tx_now;
    realtime tx_stop_time;
    int tx_choice;
    cal_pending_t cal_pending[$];
    int cal_window;

    // Egress snapshot for an undecided restart or slot
    ctx_raw_t snap_ctx[256];
    logic [255:0] snap_alarm;
    logic [5:0] snap_events;
    int snap_state[13];
    logic [15:0] snap_cal[256];
    cal_pending_t snap_pending[$];
    int snap_used[4];
    bit snap_forced[4];
    int snap_forced_frame[4];
    realtime snap_stop_time;
    realtime snap_time;

    // Counters
    int rx_hits;
    int tx_hits;
    int rx_payload_words;
    int processed_frames;
    int lock_count;
    int hunt_returns;
    int bad_framing;
    int restarts_seen;
    int resumes_seen;
    int tx_data_frames;
    int cal_undecided;

    function new();
      events_log = new(0);
      summary_log = new(0);
      hunter_log = new(0);
      ready_log = new(0);
      running_log = new(0);
      for (int k = 0; k < 8; k++) begin
        rx_alarm_log[k] = new(0);
        tx_alarm_log[k] = new(0);
      end
      for (int s = 0; s < 256; s++) begin
        rx_ctx_log[s] = new(0);
        tx_ctx_log[s] = new(0);
        rx_cal[s] = '0;
        tx_cal[s] = '0;
      end
      bist = 0;
      fast_line = 0;
      cal_window = 80;
      race_low = 100.0;
      race_high = 400.0;
      tx_version = 0;
      tx_choice = -1;
      forget_calendars();
      power_on();
    endfunction

    // The calendars keep their contents through every reset, but BIST overwrites them
    function void forget_calendars();
      for (int p = 0; p < 256; p++) begin
        rx_cal_known[p] = 0;
        tx_cal_known[p] = 0;
      end
    endfunction

    // Clear what rst_n clears
    function void power_on();
      control = 4'h0;
      scratch = 32'h0;
      events = 6'h0;
      rx_alarm = '0;
      tx_alarm = '0;
      tx_prov = '0;
      line_held = 0;
      dp_reset = 0;
      if (bist) forget_calendars();
      events_log.note(0);
      note_alarms();
      datapath_clear();
    endfunction

    // Clear the datapath and its contexts
    function void datapath_clear();
      ready = 0;
      rx_started = 0;
      rx_pos = 0;
      hunter = HUNT;
      since_fas = 0;
      exp_mfi = 3'd0;
      good_run = 0;
      bad_run = 0;
      frame_active = 0;
      next_slot = 0;
      for (int k = 0; k < 4; k++) begin
        slot_writes[k] = 0;
        slot_ended[k] = 0;
        slot_end_time[k] = 0.0;
        slot_used[k] = 0;
        slot_forced[k] = 0;
        slot_forced_frame[k] = 0;
      end
      fg_events.delete();
      restart_pending = 0;
      tx_stop_time = -1.0;
      tx_odu_pos = 0;
      tx_fg_known = 0;
      tx_fpos = 0;
      tx_mfi = 3'd0;
      tx_slot = 0;
      tx_running = 0;
      tx_data_frame = 0;
      while (cal_pending.size() > 0) begin
        tx_cal[cal_pending[0].q] = cal_pending[0].value;
        void'(cal_pending.pop_front());
      end
      for (int s = 0; s < 256; s++) begin
        ctx_store(0, s, '0);
        ctx_store(1, s, '0);
      end
      hunter_log.note(HUNT);
      ready_log.note(0);
      running_log.note(0);
    endfunction

    function void set_ready(bit value);
      ready = value;
      rx_started = 0;
      ready_log.note(value);
    endfunction

    function bit rx_enable();
      return control[0];
    endfunction

    function bit tx_enable();
      return control[1];
    endfunction

    function bit ctx_blocked();
      return !ready || dp_reset || bist;
    endfunction

    function logic [31:0] alarm_summary();
      logic [31:0] v;
      v = '0;
      for (int k = 0; k < 8; k++) begin
        v[k] = |rx_alarm[32*k +: 32];
        v[8+k] = |tx_alarm[32*k +: 32];
      end
      v[16] = |rx_alarm;
      v[17] = |tx_alarm;
      return v;
    endfunction

    function void note_alarms();
      for (int k = 0; k < 8; k++) begin
        rx_alarm_log[k].note(rx_alarm[32*k +: 32]);
        tx_alarm_log[k].note(tx_alarm[32*k +: 32]);
      end
      summary_log.note(alarm_summary());
    endfunction

    function void set_event(int b);
      events[b] = 1'b1;
      events_log.note(events);
    endfunction

    function void set_alarm(bit tx, int s);
      if (tx) tx_alarm[s] = 1'b1;
      else rx_alarm[s] = 1'b1;
      note_alarms();
    endfunction

    function void ctx_store(bit tx, int s, ctx_raw_t raw);
      if (tx) begin
        tx_ctx[s] = raw;
        tx_ctx_log[s].note(raw);
      end else begin
        rx_ctx[s] = raw;
        rx_ctx_log[s].note(raw);
      end
    endfunction

    // Apply one hit to a context and give the egress word
    function logic [15:0] hit(bit tx, int s, logic [2:0] m, logic [15:0] w, bit commit);
      ctx_raw_t raw;
      ctx_data_t c;
      ctx_data_t n;
      bit bad;
      bit first;
      bit alarm;
      raw = tx ? tx_ctx[s] : rx_ctx[s];
      bad = !ctx_parity_ok(raw);
      c = bad ? '0 : ctx_unpack(raw);
      first = !c[8] || c[7:5] != m;
      n = ctx_update(c, first, m, w, alarm);
      if (commit) begin
        ctx_store(tx, s, ctx_pack(n));
        if (tx) tx_hits++;
        else rx_hits++;
        if (bad) set_event(tx ? 4 : 3);
        if (bad || alarm) set_alarm(tx, s);
      end
      return egress_word(n, first, m, w);
    endfunction

    // Take one receive word at the pins
    function void rx_word(bit frame, logic [15:0] data);
      if (!ready || line_held || dp_reset || bist) return;
      if (frame) begin
        rx_started = 1;
        rx_pos = 0;
      end else if (!rx_started) begin
        return;
      end else begin
        rx_pos = (rx_pos + 1) % ODU_WORDS;
      end
      if ((rx_pos % ROW_WORDS) < ROW_OVERHEAD) return;
      rx_payload_words++;
      rx_payload(data);
    endfunction

    function void start_frame(logic [2:0] m);
      frame_active = 1;
      frame_slot = next_slot;
      slot_writes[frame_slot]++;
      frame_mfi = m;
      next_slot = (next_slot + 1) % 4;
      processed_frames++;
    endfunction

    // Frame written in full, at the framing word in lock or loss that follows it
    function void end_frame();
      slot_ended[frame_slot] = slot_writes[frame_slot];
      slot_end_time[frame_slot] = $realtime;
    endfunction

    // Keep a framing word that can restart the egress
    function void note_fg_event(bit lock);
      fg_event_t e;
      e.t = $realtime;
      e.slot = frame_slot;
      e.mfi = frame_mfi;
      e.lock = lock;
      for (int k = 0; k < 4; k++) e.writes[k] = slot_writes[k];
      fg_events.push_back(e);
      if (fg_events.size() > 16) void'(fg_events.pop_front());
      if (lock) lock_event = e;
    endfunction

    function void rx_payload(logic [15:0] w);
      if (hunter == HUNT) begin
        if (is_framing(w)) begin
          hunter = PRE_LOCK;
          exp_mfi = w[2:0];
          good_run = 1;
          since_fas = 0;
          start_frame(w[2:0]);
          hunter_log.note(hunter);
        end
        return;
      end
      since_fas++;
      if (since_fas < FG_WORDS) begin
        if (frame_active) begin
          int p;
          p = since_fas - 1;
          buffer[frame_slot][slot_writes[frame_slot] % 2][p] = w;
          if (rx_cal[p][8] && rx_enable()) void'(hit(0, rx_cal[p][7:0], frame_mfi, w, 1));
          if (p == 255) frame_active = 0;
        end
        return;
      end
      judge(w);
      hunter_log.note(hunter);
    endfunction

    // Judge the word 257 payload words after the last framing word
    function void judge(logic [15:0] w);
      bit good;
      good = is_framing(w) && w[2:0] == exp_mfi + 3'd1;
      since_fas = 0;
      frame_active = 0;
      if (!good && (hunter == LOCK || hunter == LOSS)) bad_framing++;
      case (hunter)
        PRE_LOCK: begin
          if (good) begin
            exp_mfi = exp_mfi + 3'd1;
            good_run++;
            start_frame(exp_mfi);
            if (good_run == 3) begin
              hunter = LOCK;
              bad_run = 0;
              lock_count++;
              restart_pending = 1;
              restart_mfi = exp_mfi - 3'd2;
              restart_time = $realtime;
              note_fg_event(1);
            end
          end else begin
            hunter = HUNT;
          end
        end
        LOCK: begin
          exp_mfi = exp_mfi + 3'd1;
          end_frame();
          if (!good) begin
            hunter = LOSS;
            bad_run = 1;
          end
          start_frame(exp_mfi);
          note_fg_event(0);
        end
        LOSS: begin
          exp_mfi = exp_mfi + 3'd1;
          end_frame();
          if (good) begin
            hunter = LOCK;
            bad_run = 0;
            start_frame(exp_mfi);
            note_fg_event(0);
          end else begin
            bad_run++;
            if (bad_run == 4) begin
              hunter = HUNT;
              set_event(5);
              hunt_returns++;
            end else begin
              start_frame(exp_mfi);
              note_fg_event(0);
            end
          end
        end
        default: ;
      endcase
    endfunction

    // Word of one egress calendar entry
    function logic [15:0] position_word(logic [15:0] entry, bit commit);
      int s;
      s = entry[15:8];
      if (!tx_prov[s]) return 16'h0000;
      return hit(1, s, tx_mfi, buffer[tx_slot][tx_version % 2][entry[7:0]], commit);
    endfunction

    // Slot of an egress frame that starts now: 1 valid, 0 not, -1 inside the race window
    function int slot_state(int s, output int frame);
      realtime margin;
      if (slot_forced[s]) begin
        frame = slot_forced_frame[s];
        return 1;
      end
      frame = slot_ended[s];
      if (slot_ended[s] <= slot_used[s]) return 0;
      margin = tx_now - slot_end_time[s];
      if (margin >= race_high) return 1;
      if (margin < race_low) return 0;
      return -1;
    endfunction

    // The next egress word is a framing word whose slot the margin does not decide
    function bit slot_open();
      int frame;
      if (!tx_fg_known || tx_fpos != 0 || !tx_running) return 0;
      if ((tx_odu_pos % ROW_WORDS) < ROW_OVERHEAD) return 0;
      return slot_state(tx_slot, frame) < 0;
    endfunction

    // Step the egress mapper by one word; commit advances it
    function tx_entry_t tx_step(bit commit, logic [15:0] observed);
      tx_entry_t e;
      bit running;
      bit data_frame;
      int frame;
      e.frame = (tx_odu_pos == 0);
      e.payload = (tx_odu_pos % ROW_WORDS) >= ROW_OVERHEAD;
      e.framing = 0;
      e.word = 16'h0000;
      e.fpos = tx_fpos;
      e.mfi = tx_mfi;
      e.sub = -1;
      running = tx_running;
      data_frame = tx_data_frame;
      frame = tx_version;
      if (e.payload && tx_fg_known) begin
        if (tx_fpos == 0) begin
          int state;
          state = slot_state(tx_slot, frame);

          // Inside the race window the checker chooses
          // Steps over a line reset come without a choice and take the middle of the window.
          if (state < 0 && tx_choice >= 0) begin
            state = tx_choice;
          end else if (state < 0) begin
            state = (tx_now - slot_end_time[tx_slot] >= (race_low + race_high) / 2.0);
            if (commit) $display("%0t ns: slot %0d inside the race window without a choice, taken as %0s", $realtime,
                                 tx_slot, state ? "valid" : "not valid");
          end
          if (state == 0) running = 0;
          data_frame = running;
          e.word = {FAS, tx_mfi};
          e.framing = 1;
        end else if (data_frame && tx_enable()) begin
          int q;
          int pending;
          logic [15:0] entry;
          q = tx_fpos - 1;
          entry = tx_cal[q];
          pending = -1;
          foreach (cal_pending[i])
            if (pending < 0 && cal_pending[i].q == q) pending = i;

          // Take the new entry when only it explains the observed word
          if (pending >= 0) begin
            logic [15:0] old_word;
            logic [15:0] new_word;
            old_word = position_word(entry, 0);
            new_word = position_word(cal_pending[pending].value, 0);
            if (new_word == observed && old_word != observed) begin
              entry = cal_pending[pending].value;
              if (commit) begin
                tx_cal[q] = entry;
                cal_pending.delete(pending);
              end
            end else if (new_word == observed && commit) begin
              cal_undecided++;
            end
          end
          e.word = position_word(entry, commit);
          if (tx_prov[entry[15:8]]) e.sub = entry[15:8];
        end
      end
      e.data_frame = data_frame;
      if (commit) begin
        tx_odu_pos = (tx_odu_pos + 1) % ODU_WORDS;
        for (int i = cal_pending.size() - 1; i >= 0; i--) begin
          cal_pending[i].left--;
          if (cal_pending[i].left <= 0) begin
            tx_cal[cal_pending[i].q] = cal_pending[i].value;
            cal_pending.delete(i);
          end
        end
        if (e.payload && tx_fg_known) begin
          if (tx_fpos == 0) begin
            tx_version = frame;
            tx_choice = -1;
            if (tx_running && !running) tx_stop_time = tx_now;
            if (data_frame) tx_data_frames++;
          end
          tx_running = running;
          tx_data_frame = data_frame;

          // The end of the frame ends the validity of its slot
          if (tx_fpos == 256) begin
            slot_forced[tx_slot] = 0;
            slot_used[tx_slot] = data_frame ? tx_version : slot_ended[tx_slot];
            tx_mfi = tx_mfi + 3'd1;
            tx_slot = (tx_slot + 1) % 4;
            tx_fpos = 0;
          end else begin
            tx_fpos++;
          end
        end
        running_log.note(tx_running);
      end
      return e;
    endfunction

    // Egress frame phase learnt from the first tx_frame and framing word
    function void tx_start_odu();
      tx_odu_pos = 0;
      tx_fg_known = 0;
      tx_fpos = 0;
      tx_running = 0;
      tx_data_frame = 0;
      tx_stop_time = -1.0;
    endfunction

    // First egress frame after ready, at the first payload word with MFI 0 and slot 0
    function void tx_start_ready();
      tx_odu_pos = 0;
      tx_fg_known = 1;
      tx_fpos = 0;
      tx_mfi = 3'd0;
      tx_slot = 0;
      tx_running = 0;
      tx_data_frame = 0;
      tx_stop_time = -1.0;
    endfunction

    function void tx_learn(logic [2:0] mfi);
      tx_fg_known = 1;
      tx_fpos = 0;
      tx_mfi = mfi;
      tx_running = 0;
      tx_data_frame = 0;
      tx_stop_time = -1.0;
    endfunction

    // Framing word that a restart with this MFI follows, if one can be seen now
    // A lock restarts the egress whatever it does. A stopped egress restarts at the first framing
    // word in lock or loss that the chip took after the stop, and the race window gives the words
    // that can be the first.
    function bit restart_cause(logic [2:0] mfi, output fg_event_t cause);
      if (restart_pending && mfi == restart_mfi) begin
        cause = lock_event;
        return 1;
      end
      if (tx_stop_time < 0.0 || tx_running) return 0;
      foreach (fg_events[i]) begin
        realtime margin;
        margin = tx_stop_time - fg_events[i].t;
        if (margin < race_high) begin
          if (fg_events[i].mfi - 3'd2 == mfi) begin
            cause = fg_events[i];
            return 1;
          end
          if (margin < race_low) return 0;
        end
      end
      return 0;
    endfunction

    // Time of the framing word after which a restart of a stopped egress is due, or -1
    function realtime resume_due();
      if (tx_stop_time < 0.0 || tx_running) return -1.0;
      foreach (fg_events[i])
        if (tx_stop_time - fg_events[i].t < race_low) return fg_events[i].t;
      return -1.0;
    endfunction

    // Egress restart as seen at the pins: slots k - 2 and k - 1 valid, k and k + 1 not
    function void tx_restart(fg_event_t cause);
      int k;
      k = cause.slot;
      tx_fg_known = 1;
      tx_fpos = 0;
      tx_mfi = cause.mfi - 3'd2;
      tx_slot = (k + 2) % 4;
      tx_running = 1;
      tx_data_frame = 0;
      tx_stop_time = -1.0;
      for (int j = 0; j < 4; j++) begin
        slot_used[j] = cause.writes[j];
        slot_forced[j] = 0;
      end
      slot_used[k] = cause.writes[k] - 1;
      for (int j = 2; j < 4; j++) begin
        slot_forced[(k + j) % 4] = 1;
        slot_forced_frame[(k + j) % 4] = cause.writes[(k + j) % 4];
      end
      if (restart_pending && cause.t >= lock_event.t) restart_pending = 0;
      restarts_seen++;
      if (!cause.lock) resumes_seen++;
      running_log.note(1);
    endfunction

    // Keep and restore the egress state around an undecided restart or slot
    function void save_tx();
      snap_ctx = tx_ctx;
      snap_alarm = tx_alarm;
      snap_events = events;
      snap_cal = tx_cal;
      snap_pending = cal_pending;
      snap_used = slot_used;
      snap_forced = slot_forced;
      snap_forced_frame = slot_forced_frame;
      snap_stop_time = tx_stop_time;
      snap_time = $realtime;
      snap_state = '{tx_odu_pos, int'(tx_fg_known), tx_fpos, int'(tx_mfi), tx_slot, int'(tx_running),
                     int'(tx_data_frame), tx_hits, tx_version, tx_data_frames, restarts_seen, resumes_seen,
                     int'(restart_pending)};
    endfunction

    function void restore_tx();
      for (int s = 0; s < 256; s++) ctx_store(1, s, snap_ctx[s]);
      tx_alarm = snap_alarm;
      events[4] = snap_events[4];
      events_log.note(events);
      note_alarms();
      tx_cal = snap_cal;
      cal_pending = snap_pending;
      slot_used = snap_used;
      slot_forced = snap_forced;
      slot_forced_frame = snap_forced_frame;
      tx_stop_time = snap_stop_time;
      tx_odu_pos = snap_state[0];
      tx_fg_known = snap_state[1][0];
      tx_fpos = snap_state[2];
      tx_mfi = snap_state[3][2:0];
      tx_slot = snap_state[4];
      tx_running = snap_state[5][0];
      tx_data_frame = snap_state[6][0];
      tx_hits = snap_state[7];
      tx_version = snap_state[8];
      tx_data_frames = snap_state[9];
      restarts_seen = snap_state[10];
      resumes_seen = snap_state[11];

      // A lock since the snapshot stays pending
      if (!(restart_pending && restart_time > snap_time)) restart_pending = snap_state[12][0];
      tx_choice = -1;
      running_log.note(tx_running);
    endfunction

    // Host write, applied after edge 48
    function void reg_write(logic [14:0] addr, logic [31:0] data);
      int a;
      logic [3:0] previous;
      a = addr;
      if (a == 'h0001) begin
        previous = control;
        control = data[3:0];
        // The datapath reset bit holds at 0 in BIST mode
        if (bist) control[2] = 1'b0;
        if (control[2] && !previous[2]) begin
          datapath_clear();
          dp_reset = 1;
        end
        if (!control[2] && previous[2]) dp_reset = 0;
        line_held = control[3];
      end else if (a == 'h0003) begin
        events = events & ~data[5:0];
        events_log.note(events);
      end else if (a == 'h0006) begin
        scratch = data;
      end else if (a >= 'h0010 && a <= 'h0017) begin
        rx_alarm[32*(a-'h10) +: 32] = rx_alarm[32*(a-'h10) +: 32] & ~data;
        note_alarms();
      end else if (a >= 'h0018 && a <= 'h001F) begin
        tx_alarm[32*(a-'h18) +: 32] = tx_alarm[32*(a-'h18) +: 32] & ~data;
        note_alarms();
      end else if (a >= 'h0020 && a <= 'h0027) begin
        tx_prov[32*(a-'h20) +: 32] = data;
      end else if (a >= 'h1000 && a <= 'h10FF) begin
        if (!bist) begin
          rx_cal[a-'h1000] = data[8:0];
          rx_cal_known[a-'h1000] = 1;
        end
      end else if (a >= 'h1100 && a <= 'h11FF) begin
        if (!bist) begin
          cal_pending_t w;
          tx_cal_known[a-'h1100] = 1;
          w.q = a - 'h1100;
          w.value = data[15:0];
          w.left = cal_window;
          if (tx_running || restart_pending) cal_pending.push_back(w);
          else tx_cal[w.q] = w.value;
        end
      end else if (is_ctx_address(a)) begin
        bit tx;
        int half;
        int s;
        ctx_raw_t raw;
        tx = a >= 'h2400;
        half = (a >> 8) & 3;
        s = a & 'hFF;
        if (ctx_blocked()) return;
        if (tx ? tx_enable() : rx_enable()) begin
          set_event(2);
          return;
        end
        raw = tx ? tx_ctx[s] : rx_ctx[s];
        raw[32*half +: 32] = data;
        ctx_store(tx, s, raw);
      end
    endfunction

    // Context halves of both directions
    function bit is_ctx_address(int a);
      return (a >= 'h2000 && a < 'h2000 + 'h100 * HALVES) || (a >= 'h2400 && a < 'h2400 + 'h100 * HALVES);
    endfunction

    // Check one host read against what the chip may return over [t0, t1]
    function bit read_ok(logic [14:0] addr, logic [31:0] got, realtime t0, realtime t1,
                         output logic [31:0] expected);
      int a;
      a = addr;
      expected = 32'h0;
      if (a == 'h0000) expected = CHIP_ID;
      else if (a == 'h0001) expected = {28'h0, control};
      else if (a == 'h0006) expected = scratch;
      else if (a >= 'h0020 && a <= 'h0027) expected = tx_prov[32*(a-'h20) +: 32];
      else if (a == 'h0002) begin
        expected = {27'h0, bist, 1'(running_log.now()), 1'(ready_log.now()), 2'(hunter_log.now())};
        if (got[31:5] != 0 || got[4] != bist) return 0;
        return hunter_log.seen_whole(64'(got[1:0]), t0, t1, 64'h3) &&
               ready_log.seen_whole(64'(got[2]), t0, t1, 64'h1) &&
               running_log.seen_whole(64'(got[3]), t0, t1, 64'h1);
      end else if (a == 'h0003) begin
        expected = 32'(events_log.now());
        return got[31:6] == 0 && events_log.seen_bits(64'(got), t0, t1, 64'h3F);
      end else if (a == 'h0004) begin
        expected = 32'(summary_log.now());
        return got[31:18] == 0 && summary_log.seen_bits(64'(got), t0, t1, 64'h3FFFF);
      end else if (a == 'h0005) begin
        // Only the unused bits are defined outside the BIST run
        expected = got & 32'h1FFFF;
        return got[31:17] == 0;
      end else if (a >= 'h0010 && a <= 'h0017) begin
        expected = 32'(rx_alarm_log[a-'h10].now());
        return rx_alarm_log[a-'h10].seen_bits(64'(got), t0, t1, 64'hFFFFFFFF);
      end else if (a >= 'h0018 && a <= 'h001F) begin
        expected = 32'(tx_alarm_log[a-'h18].now());
        return tx_alarm_log[a-'h18].seen_bits(64'(got), t0, t1, 64'hFFFFFFFF);
      end else if (a >= 'h1000 && a <= 'h11FF) begin
        bit tx;
        int p;
        tx = a >= 'h1100;
        p = a & 'hFF;
        if (bist) return got == 0;
        if (fast_line && got == 0) return 1;
        if (tx) begin
          expected = {16'h0, tx_cal[p]};
          foreach (cal_pending[i]) if (cal_pending[i].q == p) expected = {16'h0, cal_pending[i].value};
          if (!tx_cal_known[p]) return got[31:16] == 0;
        end else begin
          expected = {23'h0, rx_cal[p]};
          if (!rx_cal_known[p]) return got[31:9] == 0;
        end
        return got == expected;
      end else if (is_ctx_address(a)) begin
        bit tx;
        int half;
        int s;
        value_log log;
        tx = a >= 'h2400;
        half = (a >> 8) & 3;
        s = a & 'hFF;
        log = tx ? tx_ctx_log[s] : rx_ctx_log[s];
        expected = log.now()[32*half +: 32];
        if (ctx_blocked()) begin
          expected = 0;
          return got == 0;
        end
        if (fast_line && got == 0) return 1;
        return log.seen_whole(log_value_t'(got) << (32 * half), t0, t1, log_value_t'(32'hFFFFFFFF) << (32 * half));
      end
      return got == expected;
    endfunction

  endclass

endpackage
