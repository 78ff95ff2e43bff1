// Shapinsay-FGX testbench

`timescale 1ns / 1ps

module shapinsay_tb;
  import shapinsay_model_pkg::*;

  logic core_clk = 0;
  logic rst_n = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic bist_mode = 0;
  wire rx_clk;
  wire rx_frame;
  wire [15:0] rx_data;
  wire tx_clk;
  wire tx_frame;
  wire [15:0] tx_data;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;

  shapinsay_chip dut (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .rx_clk   (rx_clk),
    .rx_frame (rx_frame),
    .rx_data  (rx_data),
    .tx_clk   (tx_clk),
    .tx_frame (tx_frame),
    .tx_data  (tx_data),
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .scan_mode(scan_mode),
    .scan_en  (scan_en),
    .bist_mode(bist_mode)
  );

  shapinsay_line line (
    .core_clk(core_clk),
    .rx_clk  (rx_clk),
    .rx_frame(rx_frame),
    .rx_data (rx_data),
    .tx_clk  (tx_clk),
    .tx_frame(tx_frame),
    .tx_data (tx_data)
  );

  shapinsay_host host (
    .spi_sck (spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  shapinsay_model model;
  realtime core_period = 7.142;
  string test = "workload";
  int errors = 0;
  int reads_checked = 0;
  int ready_generation = 0;
  int rst_count = 0;
  longint cycles = 0;
  realtime rst_rise = -1.0e9;
  int frames_at_reset = 0;
  bit core_hold = 0;

  // Core clock, held low while core_hold is set
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (!core_hold || core_clk) core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) cycles++;
  always @(negedge rst_n) rst_count++;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t ns: %s", $realtime, text);
  endfunction

  // Mark the model ready once the context clear is over
  task automatic schedule_ready();
    int generation;
    ready_generation++;
    generation = ready_generation;
    fork
      begin
        #(300.0 * core_period);
        if (generation == ready_generation) model.set_ready(1);
      end
    join_none
  endtask

  // Restart the receive ODU0 frame now and again after the core is ready
  function automatic void restart_line_frames();
    line.odu_restart = 1;
    line.odu_restart_time = $realtime + 500.0 * core_period;
  endfunction

  // Pulse rst_n; bist_mode is sampled while it is low
  // scan_mode takes the given level in the middle of the pulse. With hold_clock the core clock
  // stops before rst_n falls and runs again 20 ns after it rises, so that only the scan bypass
  // of the reset synchronizers can reset and release the core.
  task automatic chip_reset(realtime length, bit scan = 0, bit hold_clock = 0);
    if (hold_clock) begin
      core_hold = 1;
      wait (core_clk === 1'b0);
    end
    rst_n = 0;
    ready_generation++;
    frames_at_reset = host.frames;
    model.bist = bist_mode;
    model.power_on();
    if (scan) line.checker_off();
    else if (scan_mode) line.reset_enter(length / 2.0 + 2.0 * line.rx_period);
    else line.reset_enter(2.0 * line.rx_period);
    #(length / 2.0);
    scan_mode = scan;
    #(length / 2.0);
    rst_n = 1;
    rst_rise = $realtime;
    if (hold_clock) begin
      #(20.0);
      core_hold = 0;
    end
    restart_line_frames();
    if (bist_mode) begin
      line.reset_enter(0.0);
    end else begin
      if (!scan) line.reset_leave();
      schedule_ready();
    end
  endtask

  // Follow CONTROL writes into the checker
  task automatic control_effects(logic [3:0] previous, logic [3:0] value);
    if (!value[2] && previous[2]) begin
      line.reset_leave();
      restart_line_frames();
      schedule_ready();
    end
    if (!value[3] && previous[3]) line.line_reset_leave();
  endtask

  // Start frames at least 150 ns after rst_n rises
  task automatic after_reset_gap();
    if ($realtime - rst_rise < 150.0) #(150.0 - ($realtime - rst_rise));
  endtask

  // Host transactions, handed to the SPI process below
  // The host tasks must be called from one process at a time, because only one request is held.
  bit spi_is_read;
  logic [14:0] spi_addr;
  logic [31:0] spi_wdata;
  int spi_edges;
  realtime spi_cs_after;
  bit spi_raw;
  bit spi_checked;
  logic [31:0] spi_rdata;
  int spi_asked = 0;
  int spi_served = 0;

  task automatic spi_transfer(bit read, logic [14:0] addr, logic [31:0] wdata, int edges, realtime cs_after,
                              bit raw, bit check, output logic [31:0] rdata);
    spi_is_read = read;
    spi_addr = addr;
    spi_wdata = wdata;
    spi_edges = edges;
    spi_cs_after = cs_after;
    spi_raw = raw;
    spi_checked = check;
    spi_asked++;
    wait (spi_served == spi_asked);
    rdata = spi_rdata;
  endtask

  // Host write; the model takes it unless a reset overlapped the frame
  task automatic spi_write(logic [14:0] addr, logic [31:0] data, realtime cs_after = 25.0);
    logic [31:0] unused;
    spi_transfer(0, addr, data, 48, cs_after, 0, 0, unused);
  endtask

  // Host read, checked against the model over the frame
  task automatic spi_read(logic [14:0] addr, output logic [31:0] data, input bit check = 1);
    spi_transfer(1, addr, 32'h0, 56, 25.0, 0, check, data);
  endtask

  // Frame of any length, with no reset gap and no model update
  task automatic spi_frame(bit read, logic [14:0] addr, logic [31:0] wdata, int edges, output logic [31:0] data);
    spi_transfer(read, addr, wdata, edges, 25.0, 1, 0, data);
  endtask

  // Run every host transaction in this one process
  // The frame and the model updates are written here once, because Verilator copies a timed task
  // into each of its 500 or so calls. The pins are still driven by an ordinary process, so their
  // changes are scheduled like those of any other process.
  initial begin
    int resets;
    logic [3:0] previous;
    logic [31:0] expected;
    forever begin
      wait (spi_served != spi_asked);
      if (!spi_raw) after_reset_gap();
      resets = rst_count;

      // The chip can act on a reset bit before the frame ends, so the checker is told first.
      // A datapath reset in the same write decides the transmit output.
      if (!spi_raw && !spi_is_read && spi_addr == 15'h0001) begin
        if (spi_wdata[3] && !model.control[3]) line.line_reset_enter();
        if (spi_wdata[2] && !model.control[2]) line.reset_enter(3500.0);
      end
      host.frame(spi_is_read, spi_addr, spi_wdata, spi_edges, spi_cs_after, spi_rdata);

      // Update the model after a write
      if (!spi_raw && !spi_is_read && resets == rst_count && rst_n === 1'b1) begin
        previous = model.control;
        model.reg_write(spi_addr, spi_wdata);
        if (spi_addr == 15'h0001) control_effects(previous, spi_wdata[3:0]);
      end

      // Check a read
      if (!spi_raw && spi_is_read && spi_checked) begin
        if (resets != rst_count) begin
          if (spi_rdata !== 32'h0) fail($sformatf("read of %h across a reset returned %h", spi_addr, spi_rdata));
        end else begin
          reads_checked++;
          if (!model.read_ok(spi_addr, spi_rdata, host.edge_time[16] - 1000.0, host.edge_time[24] + 1000.0,
                             expected))
            fail($sformatf("read of %h returned %h, expected %h", spi_addr, spi_rdata, expected));
        end
      end
      spi_served++;
    end
  end

  task automatic spi_check(logic [14:0] addr);
    logic [31:0] data;
    spi_read(addr, data);
  endtask

  // Wait a number of core cycles
  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // Calendar and provisioning setup
  task automatic write_rx_calendar(bit enable);
    for (int p = 0; p < 256; p++) spi_write(15'h1000 + 15'(p), {23'h0, enable, 8'(p)});
  endtask

  function automatic int permuted(int q);
    return (q * 73 + 11) % 256;
  endfunction

  task automatic write_tx_calendar();
    for (int q = 0; q < 256; q++) spi_write(15'h1100 + 15'(q), {16'h0, 8'(permuted(q)), 8'(permuted(q))});
  endtask

  task automatic write_tx_prov(logic [255:0] prov);
    for (int k = 0; k < 8; k++) spi_write(15'h0020 + 15'(k), prov[32*k +: 32]);
  endtask

  // One position per sub-slot at the framer
  task automatic line_one_to_one();
    for (int p = 0; p < 256; p++) line.set_sub(p, p);
    line.map_done();
  endtask

  // Start framing and wait for an egress restart after the given count
  task automatic start_traffic(int restarts = -1);
    realtime started;
    if (restarts < 0) restarts = line.restarts;
    started = $realtime;
    line.garbage_next = 0;
    while (line.restarts == restarts) begin
      #(100.0);
      if ($realtime - started > 40000.0) begin
        fail("no egress restart after framing started");
        return;
      end
    end
  endtask

  // Random host reads that follow traffic
  function automatic logic [14:0] random_address();
    int pick;
    int index;
    pick = $urandom_range(0, 9);
    index = $urandom_range(0, 255);
    case (pick)
      0: return 15'h0002;
      1: return 15'h0003;
      2: return 15'h0004;
      3: return 15'h1000 + 15'(index);
      4: return 15'h1100 + 15'(index);
      5: return 15'h2000 + 15'(index);
      6: return 15'h2100 + 15'(index);
      7: return 15'h2400 + 15'(index);
      8: return 15'h2500 + 15'(index);
      default: return 15'h0010 + 15'($urandom_range(0, 15));
    endcase
  endfunction

  task automatic random_read();
    spi_check(random_address());
  endtask

  // Power-up with every calendar entry written
  task automatic bring_up(logic [255:0] prov, bit rx_enable, bit tx_enable);
    line.rx_run = 1;
    #(5.0 * line.rx_period);
    chip_reset(100.0);
    #(300.0);
    write_rx_calendar(1);
    write_tx_calendar();
    write_tx_prov(prov);
    spi_write(15'h0001, {30'h0, tx_enable, rx_enable});
  endtask

  // Checks common to the end of every run
  task automatic final_checks();
    spi_check(15'h0003);
    spi_check(15'h0004);
    spi_check(15'h0002);
  endtask

  // Power virus: every sub-slot in both directions at the full line rate
  task automatic run_workload();
    longint start;
    line_one_to_one();
    for (int s = 0; s < 256; s++) line.oh_period[s] = (s % 4 == 0) ? 1 : 5 + s % 3;
    bring_up('1, 1, 1);
    start = cycles;
    $display("%0t ns: traffic starts", $realtime);
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    start_traffic();
    while (cycles - start < 48000) random_read();
    final_checks();
    $display("FIGURE cycles %0d", cycles - start);
    if (model.lock_count != 1 || line.restarts != 1) fail("workload locked more than once");
    if (line.tx_data_words < 25000) fail($sformatf("only %0d data words checked", line.tx_data_words));
    if (model.events != 0 || model.rx_alarm != 0 || model.tx_alarm != 0) fail("events or alarms in the workload");
  endtask

  // Receive clock at the core period; throughput over a window after lock
  task automatic run_saturate();
    longint words;
    line.rx_period = core_period;
    model.fast_line = 1;
    model.cal_window = 600;
    line_one_to_one();
    for (int s = 0; s < 256; s++) line.oh_period[s] = 5 + s % 3;
    bring_up('1, 1, 1);
    start_traffic();
    #(2000.0);
    line.win_on = 1;
    $display("%0t ns: window opens", $realtime);
    while (line.win_cycles < 30000) random_read();
    line.win_on = 0;
    words = (line.win_rx < line.win_tx) ? line.win_rx : line.win_tx;
    $display("window: %0d core cycles, %0d receive words, %0d matching transmit words", line.win_cycles,
             line.win_rx, line.win_tx);
    $display("FIGURE words_per_kcycle %0d", words * 1000 / line.win_cycles);
    final_checks();
    if (model.events != 0) fail("events in the saturation run");
  endtask

  // Wait until the model's egress reaches a frame position
  task automatic wait_fpos(int position);
    while (!(line.model.tx_fg_known && line.model.tx_fpos == position)) @(negedge tx_clk);
  endtask

  // Calendar write timed so that its position is far from the mapper
  task automatic timed_tx_cal_write(int q, logic [15:0] value);
    wait_fpos((q + 1 + 53) % FG_WORDS);
    spi_write(15'h1100 + 15'(q), {16'h0, value});
  endtask

  // Stop framing and wait until the hunter hunts and the mapper is idle
  task automatic quiesce();
    realtime started;
    started = $realtime;
    line.garbage_next = 1;
    while (model.hunter != HUNT || model.tx_running || model.restart_pending) begin
      #(500.0);
      if ($realtime - started > 60000.0) begin
        fail("line did not go quiet");
        return;
      end
    end
    #(3000.0);
  endtask

  // Hunter: false patterns, pre-lock failures, lock, loss and recovery
  task automatic run_hunt();
    logic [31:0] data;
    line_one_to_one();
    for (int s = 0; s < 256; s++) line.oh_period[s] = 5;
    line.rx_run = 1;
    #(50.0);
    chip_reset(100.0);
    #(300.0);
    write_tx_calendar();
    write_tx_prov('1);
    spi_write(15'h0001, 32'h2);

    // False pattern before the first framing word, then pre-lock failures
    $display("%0t ns: false patterns and pre-lock failures", $realtime);
    line.corrupt_fas = 1;
    line.false_fas_pos = 100;
    line.garbage_next = 0;
    for (int i = 0; i < 3; i++) spi_check(15'h0002);
    while (line.corrupt_fas != 0) #(100.0);
    #(4000.0);
    line.wrong_mfi = 1;
    for (int i = 0; i < 3; i++) spi_check(15'h0002);
    while (line.wrong_mfi != 0) #(100.0);
    line.false_fas_pos = 30;
    for (int i = 0; i < 4; i++) spi_check(15'h0002);
    line.corrupt_fas = 1;
    while (line.corrupt_fas != 0) #(100.0);

    // Lock and align the egress contexts
    while (line.restarts == 0 && $realtime < 2.0e6) spi_check(15'h0002);
    $display("%0t ns: locked, %0d processed frames", $realtime, model.processed_frames);
    for (int i = 0; i < 60; i++) spi_check(15'h0002);

    // Loss with recovery after one and after three bad framing words
    $display("%0t ns: loss and recovery", $realtime);
    line.corrupt_fas = 1;
    for (int i = 0; i < 4; i++) spi_check(15'h0002);
    line.corrupt_fas = 3;
    for (int i = 0; i < 6; i++) spi_check(15'h0002);
    if (model.hunter != LOCK || model.hunt_returns != 0) fail("hunter did not recover from loss");

    // Four bad framing words return to hunt
    line.corrupt_fas = 4;
    for (int i = 0; i < 8; i++) spi_check(15'h0002);
    spi_check(15'h0003);
    if (model.hunt_returns != 1) fail("hunter did not return to hunt");
    spi_write(15'h0003, 32'h20);
    spi_check(15'h0003);

    // Lock again
    while (line.restarts < 2 && $realtime < 3.0e6) spi_check(15'h0002);
    for (int i = 0; i < 20; i++) spi_check(15'h0002);
    if (line.restarts != 2) fail($sformatf("%0d egress restarts, expected 2", line.restarts));
    final_checks();

    // Early rx_frame markers that slow the receive payload
    for (int i = 0; i < 3; i++) slip_burst();
    slip_steady();
  endtask

  // Random plan of 4 to 40 sub-slots, each on one or two random positions with a phase of its own
  int plan_subs[$];

  task automatic slip_plan();
    logic [31:0] data;
    logic [255:0] prov;
    int unused;
    plan_subs.delete();
    for (int p = 0; p < 256; p++) line.set_sub(p, -1);
    repeat ($urandom_range(4, 40)) begin
      int s;
      do s = $urandom_range(0, 255); while (s inside {plan_subs});
      plan_subs.push_back(s);
      line.phase_of[s] = 3'($urandom_range(0, 7));
      line.oh_period[s] = 64;
      repeat ($urandom_range(1, 2)) begin
        int p;
        do p = $urandom_range(0, 255); while (line.line_sub[p] >= 0);
        line.set_sub(p, s);
      end
    end
    line.map_done();
    unused = 0;
    while (unused inside {plan_subs}) unused++;
    prov = '0;
    foreach (plan_subs[i]) prov[plan_subs[i]] = 1'b1;
    $display("%0t ns: plan of %0d sub-slots", $realtime, plan_subs.size());

    // Bring the chip up from reset
    line.garbage_next = 1;
    chip_reset(100.0);
    #(300.0);
    do spi_read(15'h0002, data); while (!data[2]);
    for (int p = 0; p < 256; p++)
      spi_write(15'h1000 + 15'(p), {23'h0, line.line_sub[p] >= 0, 8'((line.line_sub[p] >= 0) ? line.line_sub[p] : p)});
    for (int q = 0; q < 256; q++)
      spi_write(15'h1100 + 15'(q), {16'h0, 8'((line.line_sub[q] >= 0) ? line.line_sub[q] : unused), 8'(q)});
    write_tx_prov(prov);
    spi_write(15'h0001, 32'h3);
    for (int s = 0; s < 256; s++) line.sub_words[s] = 0;

    // Frame until every sub-slot has voted its overhead
    start_traffic();
    wait_fg_frames(8 * (VOTE_DEPTH + 2));
    status_is(32'hE);
    foreach (plan_subs[i])
      if (line.sub_words[plan_subs[i]] == 0) fail($sformatf("no data words of sub-slot %0d on egress", plan_subs[i]));
  endtask

  task automatic wait_fg_frames(int n);
    int target;
    target = line.frame_count + n;
    while (line.frame_count < target) #(1000.0);
  endtask

  // Read STATUS, which the model also checks, and expect one value
  task automatic status_is(logic [31:0] value);
    logic [31:0] data;
    spi_read(15'h0002, data);
    if (data !== value) fail($sformatf("STATUS %h, expected %h", data, value));
  endtask

  // Burst of nine-word ODU0 frames with one payload word each, then regular frames again
  task automatic slip_burst();
    int bad;
    int returns;
    int frames;
    int restarts;
    realtime length;
    slip_plan();
    bad = model.bad_framing;
    returns = model.hunt_returns;
    restarts = line.restarts;
    length = $urandom_range(3, 8) * FG_WORDS * line.rx_period;
    $display("%0t ns: burst of short ODU0 frames for %0.0f ns", $realtime, length);
    line.odu_words = 9;
    line.odu_restart = 1;
    #(length);

    // Check the recovery over five multiframes
    line.odu_words = ODU_WORDS;
    line.odu_restart = 1;
    frames = model.tx_data_frames;
    $display("%0t ns: regular frames, %0d egress restarts in the burst", $realtime, line.restarts - restarts);
    for (int i = 0; i < 4; i++) spi_check(15'h0002);
    wait_fg_frames(40);
    status_is(32'hE);
    spi_check(15'h0003);
    spi_check(15'h0004);
    $display("%0t ns: %0d data frames after the burst", $realtime, model.tx_data_frames - frames);
    if (model.tx_data_frames - frames < 30) fail("egress carries no data after the burst");
    if (model.bad_framing != bad || model.hunt_returns != returns || model.events[5])
      fail("hunter left lock in the burst");
  endtask

  // ODU0 frames 1800 words short for 3.7 ms, so that the egress gains on the receive payload
  task automatic slip_steady();
    int bad;
    int resumes;
    realtime ends;
    slip_plan();
    bad = model.bad_framing;
    resumes = line.resumes;
    $display("%0t ns: ODU0 frames of 5848 words", $realtime);
    line.odu_words = 5848;
    line.odu_restart = 1;
    ends = $realtime + 3.7e6;
    while ($realtime < ends) begin
      int frames;
      logic [31:0] data;
      frames = model.tx_data_frames;
      #(100000.0);
      spi_read(15'h0002, data);
      if (data[1:0] !== 2'd2) fail($sformatf("STATUS %h in the slip, hunter not in lock", data));
      if (model.tx_data_frames - frames < 30)
        fail($sformatf("%0d data frames in 100 us of slip", model.tx_data_frames - frames));
    end
    line.odu_words = ODU_WORDS;
    line.odu_restart = 1;
    $display("%0t ns: slip over, %0d egress restarts after a stop, %0d slot races, %0d taken back, %0d unconfirmed",
             $realtime, line.resumes - resumes, line.slot_races, line.slot_rollbacks, line.slot_unconfirmed);
    if (line.resumes == resumes) fail("no egress restart after a stop in the slip");
    if (model.bad_framing != bad || model.events[5]) fail("hunter left lock in the slip");
    spi_check(15'h0003);
    final_checks();
  endtask

  // Vote: one sub-slot at distances 1 to 5, and one with two positions
  localparam int VOTE_SUB = 200;
  localparam int PAIR_SUB = 201;
  int vote_pos[6] = '{10, 11, 13, 16, 20, 25};

  task automatic vote_reads(int n);
    for (int i = 0; i < n; i++) begin
      spi_check(15'h2000 + 15'(VOTE_SUB));
      spi_check(15'h2500 + 15'(VOTE_SUB));
      spi_check(15'h2400 + 15'(PAIR_SUB));
      spi_check(15'h2100 + 15'(PAIR_SUB));
    end
  endtask

  task automatic run_vote();
    line_one_to_one();
    foreach (vote_pos[i]) line.set_sub(vote_pos[i], VOTE_SUB);
    line.set_sub(60, PAIR_SUB);
    line.set_sub(90, PAIR_SUB);
    line.set_sub(200, 10);
    line.set_sub(201, 60);
    line.fake_oh[90] = 1;
    line.map_done();
    for (int s = 0; s < 256; s++) line.oh_period[s] = 5 + s % 3;
    line.oh_period[VOTE_SUB] = 5;
    line.oh_period[PAIR_SUB] = 1;
    line.phase_of[VOTE_SUB] = 3'd4;
    line.phase_of[PAIR_SUB] = 3'd7;
    line.rx_run = 1;
    #(50.0);
    chip_reset(100.0);
    #(300.0);
    for (int p = 0; p < 256; p++) spi_write(15'h1000 + 15'(p), {23'h0, 1'b1, 8'(line.line_sub[p])});
    for (int q = 0; q < 256; q++) spi_write(15'h1100 + 15'(q), {16'h0, 8'(line.line_sub[q]), 8'(q)});
    write_tx_prov('1);
    spi_write(15'h0001, 32'h3);
    start_traffic();

    // Full line rate
    $display("%0t ns: vote at 100 MHz", $realtime);
    while (model.tx_data_frames < 56) vote_reads(1);

    // Line at the core period
    $display("%0t ns: vote at the core period", $realtime);
    model.fast_line = 1;
    line.rx_period = core_period;
    while (model.tx_data_frames < 120) vote_reads(1);
    line.rx_period = 10.0;
    #(3000.0);
    model.fast_line = 0;
    vote_reads(2);
    $display("vote context %h, pair context %h", model.tx_ctx[VOTE_SUB], model.tx_ctx[PAIR_SUB]);
    if (model.tx_ctx[VOTE_SUB][1:0] != 2'd2 || model.tx_ctx[PAIR_SUB][1:0] != 2'd2)
      fail("vote sub-slots not aligned on egress");
    final_checks();
  endtask

  // Remap during traffic with 100 egress sub-slots provisioned
  task automatic run_remap();
    logic [255:0] prov;
    int q;
    prov = '0;
    for (int s = 0; s < 100; s++) prov[s] = 1'b1;
    line_one_to_one();
    for (int s = 0; s < 256; s++) line.oh_period[s] = 5 + s % 3;
    bring_up(prov, 1, 1);
    start_traffic();
    while (model.tx_data_frames < 24) random_read();
    $display("%0t ns: remap source 255 to egress position 0", $realtime);
    timed_tx_cal_write(0, {8'd7, 8'd255});

    // Swap sub-slots of phases 0, 4 and 7 between positions
    while (model.tx_data_frames < 40) random_read();
    $display("%0t ns: swaps of phases 0, 4 and 7", $realtime);
    for (int i = 0; i < 3; i++) begin
      int s;
      s = (i == 0) ? 16 : (i == 1) ? 44 : 95;
      q = 0;
      while (permuted(q) != s) q++;
      timed_tx_cal_write(q, {8'(s), 8'((s + 8) % 256)});
    end
    timed_tx_cal_write(200, {8'd3, 8'd3});
    while (model.tx_data_frames < 72) random_read();
    for (int k = 0; k < 8; k++) spi_check(15'h0018 + 15'(k));
    $display("transmit alarms %h, %0d undecided calendar words", model.tx_alarm, model.cal_undecided);
    if (model.tx_alarm[255:100] != 0) fail("alarm on an unprovisioned sub-slot");
    final_checks();
  endtask

  // Contexts: writes during traffic and while disabled, parity errors
  task automatic run_contexts();
    logic [31:0] data;
    logic [63:0] raw;
    line_one_to_one();
    for (int s = 0; s < 256; s++) line.oh_period[s] = 5 + s % 3;
    bring_up('1, 1, 1);
    start_traffic();
    while (model.tx_data_frames < 20) random_read();

    // Writes while enabled are dropped
    $display("%0t ns: context writes during traffic", $realtime);
    spi_write(15'h2005, 32'h12345678);
    spi_check(15'h2005);
    spi_check(15'h0003);
    spi_write(15'h0003, 32'h4);
    spi_write(15'h2509, 32'h0000FFFF);
    spi_check(15'h2509);
    spi_check(15'h0003);
    spi_write(15'h0003, 32'h4);
    spi_check(15'h0003);

    // Reads of sub-slots under update
    for (int i = 0; i < 40; i++) begin
      spi_check(15'h2000 + 15'(i % 4));
      spi_check(15'h2500 + 15'(i % 4));
    end

    // Writes while disabled, two with bad parity
    quiesce();
    spi_write(15'h0001, 32'h0);
    $display("%0t ns: context writes while disabled", $realtime);
    raw = ctx_pack(ctx_make(2'd2, 3'd1, 4'h0, 8'h5A, 2'd0, 3'd0, 8'h5A));
    spi_write(15'h2011, raw[31:0]);
    spi_write(15'h2111, raw[63:32]);
    spi_check(15'h2011);
    spi_check(15'h2111);
    raw = ctx_pack(ctx_make(2'd2, 3'd2, 4'h0, 8'h33, 2'd0, 3'd0, 8'h33));
    spi_write(15'h2412, raw[31:0]);
    spi_write(15'h2512, raw[63:32] ^ 32'h10);
    spi_check(15'h2412);
    spi_check(15'h2512);
    raw = ctx_pack(ctx_make(2'd2, 3'd5, 4'h0, 8'h77, 2'd0, 3'd0, 8'h77));
    spi_write(15'h2025, raw[31:0] ^ 32'h1);
    spi_write(15'h2125, raw[63:32]);
    spi_check(15'h2025);
    spi_check(15'h2125);
    spi_check(15'h0003);

    // Enable again; the next updates report the parity errors
    spi_write(15'h0001, 32'h3);
    start_traffic();
    while (model.tx_data_frames < 44) random_read();
    spi_check(15'h0003);
    spi_check(15'h0004);
    spi_check(15'h0010);
    spi_check(15'h0018);
    if (!model.events[3] || !model.events[4] || !model.rx_alarm[37] || !model.tx_alarm[18])
      fail("parity errors not predicted");
    spi_write(15'h0003, 32'h3F);
    spi_write(15'h0011, 32'hFFFFFFFF);
    spi_write(15'h0018, 32'hFFFFFFFF);
    spi_check(15'h0003);
    spi_check(15'h0011);
    spi_check(15'h0018);
    spi_check(15'h0004);
    final_checks();
  endtask

  // Alarms: each sub-slot loses alignment once in each direction, then W1C over every word
  // The groups split every pair of sub-slots that differ in bit 6 only, and halve the other pairs.
  function automatic bit alarm_group(int s);
    return s[6] ^ (((((s & 'hBF) * 37 + 11) >> 4) & 1) != 0);
  endfunction

  function automatic bit all_aligned();
    for (int s = 0; s < 256; s++)
      if (model.rx_ctx[s][1:0] != 2'd2 || model.tx_ctx[s][1:0] != 2'd2) return 0;
    return 1;
  endfunction

  // Move the overhead of one group to the opposite frame of the multiframe and wait until every
  // sub-slot of the group has raised its alarm in both directions and aligned again
  task automatic shift_group(bit group);
    logic [255:0] expected;
    realtime started;
    expected = '0;
    for (int s = 0; s < 256; s++) begin
      if (alarm_group(s) == group) begin
        line.phase_of[s] = line.phase_of[s] + 3'd4;
        expected[s] = 1'b1;
      end
    end
    $display("%0t ns: overhead of group %0d moved, %0d sub-slots", $realtime, group, $countones(expected));
    started = $realtime;
    while (!((model.rx_alarm & expected) == expected && (model.tx_alarm & expected) == expected && all_aligned())) begin
      random_read();
      if ($realtime - started > 300000.0) begin
        fail("group did not lose and regain alignment");
        return;
      end
    end
    if (model.rx_alarm !== expected || model.tx_alarm !== expected)
      fail("alarms beyond the group that lost alignment");
    #(3000.0);
  endtask

  // Clear with a W1C write, then read the word once the write has settled
  // The pause keeps the value before the write out of the window that the read is judged over.
  task automatic alarm_clear(int word, logic [31:0] mask, bit summary);
    spi_write(15'h0010 + 15'(word), mask);
    #(400.0);
    spi_check(15'h0010 + 15'(word));
    if (summary) spi_check(15'h0004);
  endtask

  task automatic alarm_sweep();
    for (int k = 0; k < 16; k++) spi_check(15'h0010 + 15'(k));
    spi_check(15'h0004);
  endtask

  // Alternating bits, complementary between words one address bit apart
  // A write that reaches the wrong word then clears bits that the model keeps, which the sweep
  // after the round reports whichever word is written first.
  function automatic logic [31:0] alternating(int word);
    return ($countones(word % 8) % 2 == word / 8) ? 32'h55555555 : 32'hAAAAAAAA;
  endfunction

  // A bit still set in a word, searched from a point that moves with the word
  function automatic logic [31:0] one_set_bit(int word);
    logic [31:0] value;
    value = (word < 8) ? model.rx_alarm[32*word +: 32] : model.tx_alarm[32*(word-8) +: 32];
    for (int i = 0; i < 32; i++) begin
      int b;
      b = (5 * word + 3 + i) % 32;
      if (value[b]) return 32'h1 << b;
    end
    return 32'h1 << ((5 * word + 3) % 32);
  endfunction

  task automatic run_alarms();
    line_one_to_one();
    for (int s = 0; s < 256; s++) line.oh_period[s] = 5 + s % 3;
    bring_up('1, 1, 1);
    start_traffic();
    $display("%0t ns: traffic, waiting for alignment", $realtime);
    while (!all_aligned()) begin
      random_read();
      if (model.tx_data_frames > 200) begin
        fail("sub-slots did not align");
        break;
      end
    end
    spi_check(15'h0004);

    // First group: alternating bits, single bits, whole words
    shift_group(0);
    alarm_sweep();
    $display("%0t ns: clear alternating bits", $realtime);
    for (int k = 0; k < 16; k++) alarm_clear(k, alternating(k), 0);
    alarm_sweep();
    $display("%0t ns: clear single bits", $realtime);
    for (int k = 0; k < 16; k++) alarm_clear(k, one_set_bit(k), 0);
    $display("%0t ns: clear whole words", $realtime);
    for (int k = 15; k >= 0; k--) alarm_clear(k, 32'hFFFFFFFF, 1);
    alarm_sweep();

    // Second group: the other alternating bits, then whole words
    shift_group(1);
    alarm_sweep();
    $display("%0t ns: clear the other alternating bits", $realtime);
    for (int k = 0; k < 16; k++) alarm_clear(k, ~alternating(k), 1);
    alarm_sweep();
    $display("%0t ns: clear whole words", $realtime);
    for (int k = 0; k < 16; k++) alarm_clear(k, 32'hFFFFFFFF, 1);
    alarm_sweep();
    if (model.rx_alarm != 0 || model.tx_alarm != 0) fail("alarms left after the clears");
    final_checks();
  endtask

  // Registers: reset values, access types, unmapped addresses
  task automatic run_registers();
    logic [31:0] data;
    logic [14:0] unmapped[12] = '{15'h0007, 15'h000F, 15'h0028, 15'h002F, 15'h0FFF, 15'h1200,
                                  15'h1FFF, 15'h2200, 15'h2300, 15'h2600, 15'h3000, 15'h7FFF};
    line.rx_run = 1;
    #(50.0);
    chip_reset(100.0);
    #(2000.0);
    for (int a = 0; a < 7; a++) spi_check(15'(a));
    for (int a = 16; a < 40; a++) spi_check(15'(a));
    foreach (unmapped[i]) spi_check(unmapped[i]);

    // Read-write and ignored bits
    spi_write(15'h0006, 32'hFFFFFFFF);
    spi_check(15'h0006);
    spi_write(15'h0006, 32'hA5A55A5A);
    spi_check(15'h0006);
    spi_write(15'h0001, 32'hFFFFFFF3);
    spi_check(15'h0001);
    spi_write(15'h0001, 32'h0);
    for (int k = 0; k < 8; k++) spi_write(15'h0020 + 15'(k), 32'h01010101 << k);
    for (int k = 0; k < 8; k++) spi_check(15'h0020 + 15'(k));
    spi_write(15'h1000, 32'hFFFFFFFF);
    spi_write(15'h10FF, 32'h12345678);
    spi_write(15'h1100, 32'hFFFFFFFF);
    spi_write(15'h11FF, 32'h87654321);
    spi_check(15'h1000);
    spi_check(15'h10FF);
    spi_check(15'h1100);
    spi_check(15'h11FF);
    foreach (unmapped[i]) spi_write(unmapped[i], 32'hFFFFFFFF);
    foreach (unmapped[i]) spi_check(unmapped[i]);

    // Read-only registers ignore writes
    for (int a = 0; a < 6; a++) if (a != 1 && a != 3) spi_write(15'(a), 32'hFFFFFFFF);
    for (int a = 0; a < 7; a++) spi_check(15'(a));

    // W1C: a dropped context write sets EVENTS bit 2
    spi_write(15'h0001, 32'h1);
    spi_write(15'h2000, 32'h1);
    spi_check(15'h0003);
    spi_write(15'h0003, 32'h3B);
    spi_check(15'h0003);
    spi_write(15'h0003, 32'h4);
    spi_check(15'h0003);

    // Set over clear: overflow sets bit 0 on every cycle while the line is too fast
    $display("%0t ns: receive FIFO overflow", $realtime);
    line.relearn();
    line.rx_period = core_period * 0.6;
    #(1000.0);
    model.set_event(0);
    model.set_event(1);
    spi_write(15'h0003, 32'h1);
    model.set_event(0);
    spi_read(15'h0003, data, 0);
    if (data[0] !== 1'b1) fail($sformatf("EVENTS %h while overflowing after a clear", data));
    line.rx_period = 10.0;
    #(1000.0);
    spi_check(15'h0003);
    line.relearn();
    spi_write(15'h0003, 32'h1);
    spi_check(15'h0003);
    spi_write(15'h0003, 32'h3F);
    spi_check(15'h0003);
    spi_write(15'h0001, 32'h0);
    spi_check(15'h0001);
    run_scan_capture();
  endtask

  // Wait for lock in scan mode and read STATUS as the only frame of this reset
  // tx_data carries the scan chains here, so the egress is judged through EGRESS_RUNNING alone.
  task automatic scan_status_lock();
    logic [31:0] data;
    realtime started;
    started = $realtime;
    while (!(model.hunter == LOCK && model.restart_pending && $realtime - model.restart_time > 5000.0)) begin
      #(500.0);
      if ($realtime - started > 100000.0) begin
        fail("model did not lock in scan mode");
        return;
      end
    end
    spi_read(15'h0002, data, 0);
    $display("%0t ns: STATUS %h in scan mode", $realtime, data);
    if (data !== 32'h0000000E) fail($sformatf("STATUS %h in scan mode after lock, expected 0000000e", data));
  endtask

  // Scan capture: resets follow rst_n, clock gates open, the logic still captures with scan_en low
  // A frame only after each rst_n, because scan mode resets the SPI front end from rst_n alone.
  task automatic run_scan_capture();
    logic [31:0] data;
    int restarts;
    $display("%0t ns: scan capture mode", $realtime);

    // Leave an odd number of frames before the first scan reset
    if ((host.frames - frames_at_reset) % 2 == 0) spi_check(15'h0000);

    // Lock the hunter with the core clock stopped through each reset
    chip_reset(100.0, 1, 1);
    line.garbage_next = 0;
    scan_status_lock();

    // Write a calendar entry in one reset and read it back in the next
    chip_reset(100.0, 1, 1);
    spi_write(15'h1042, 32'h000001A5);
    #(2000.0);
    chip_reset(100.0, 1, 1);
    spi_check(15'h1042);

    // Return to functional mode through rst_n
    $display("%0t ns: back to functional mode", $realtime);
    restarts = line.restarts;
    chip_reset(100.0);
    spi_check(15'h0000);
    spi_write(15'h0006, 32'h5CA11E55);
    spi_check(15'h0006);
    spi_check(15'h1042);
    start_traffic(restarts);
    for (int i = 0; i < 4; i++) spi_check(15'h0002);
    line.garbage_next = 1;
  endtask

  // Stop the line clock after a transmit word other than zero
  task automatic stop_line_clock();
    for (int i = 0; i < 2 * FG_WORDS; i++) begin
      @(negedge tx_clk);
      if (tx_data !== 16'h0000) begin
        line.rx_hold = 1;
        $display("%0t ns: line clock stopped after tx word %h", $realtime, tx_data);
        return;
      end
    end
    fail("no transmit word other than zero to stop the line clock on");
  endtask

  // Check that the line reset alone holds the transmit pins idle
  // The clock runs again only after this, so a line reset that waited for a line clock edge
  // would still show the last word.
  task automatic check_line_reset_pins();
    if (tx_data !== 16'h0000 || tx_frame !== 1'b0)
      fail($sformatf("tx word %h frame %b with LINE_RESET set and the line clock stopped", tx_data, tx_frame));
    line.rx_hold = 0;
    for (int i = 0; i < 8; i++) begin
      @(negedge tx_clk);
      if (tx_data !== 16'h0000 || tx_frame !== 1'b0)
        fail($sformatf("tx word %h frame %b at line clock edge %0d in the line reset", tx_data, tx_frame, i + 1));
    end
  endtask

  // Line reset in mid-traffic with the receive side carrying idle words
  // With stop_clock, LINE_RESET is set and read back while the line clock is stopped.
  task automatic line_reset_at(int offset, bit stop_clock = 0);
    realtime started;
    int frames;
    line.garbage_next = 1;
    while (!line.garbage) #(100.0);
    wait_fpos(offset);
    $display("%0t ns: line reset at egress position %0d", $realtime, offset);
    if (stop_clock) stop_line_clock();
    spi_write(15'h0001, 32'hB);
    spi_check(15'h0002);
    if (stop_clock) begin
      spi_check(15'h0001);
      check_line_reset_pins();
    end
    spi_write(15'h0001, 32'h3);
    frames = line.frame_count;
    $display("%0t ns: line reset over, hunter state %0d", $realtime, model.hunter);
    if (model.hunter != LOCK && model.hunter != LOSS) fail("hunter not in lock or loss across the line reset");
    spi_check(15'h0002);

    // Keep the idle word for more than four frames and until the egress has drained, so that
    // the hunter returns to hunt on idle words whatever the number of words the FIFO dropped
    started = $realtime;
    while (model.hunter != HUNT || model.tx_running || model.restart_pending || line.frame_count - frames <= 4) begin
      #(500.0);
      if ($realtime - started > 60000.0) begin
        fail("no return to hunt after the line reset");
        return;
      end
    end
    line.odu_restart = 1;
    #(5000.0);
    start_traffic();
  endtask

  // Resets in mid-traffic, alone and together
  task automatic run_resets();
    logic [31:0] data;
    int restarts;
    int frames;
    line_one_to_one();
    for (int s = 0; s < 256; s++) line.oh_period[s] = 5 + s % 3;
    bring_up('1, 1, 1);
    start_traffic();
    while (model.tx_data_frames < 20) random_read();

    // Datapath reset; registers, calendars and TX_PROV are kept
    $display("%0t ns: datapath reset", $realtime);
    restarts = line.restarts;
    spi_write(15'h0001, 32'h7);
    spi_check(15'h2003);
    spi_check(15'h0002);
    spi_write(15'h0001, 32'h3);
    spi_check(15'h0001);
    spi_check(15'h1033);
    spi_check(15'h11C4);
    spi_check(15'h0025);
    start_traffic(restarts);
    while (model.tx_data_frames < 36) random_read();

    // Line resets at several fills, at full rate and at the core period
    line_reset_at(5);
    while (model.tx_data_frames < 44) random_read();
    line_reset_at(170);
    while (model.tx_data_frames < 52) random_read();
    line_reset_at(120, 1);
    while (model.tx_data_frames < 60) random_read();
    model.fast_line = 1;
    line.rx_period = core_period;
    #(2000.0);
    line_reset_at(90);
    while (model.tx_data_frames < 68) random_read();
    line.rx_period = 10.0;
    #(2000.0);
    model.fast_line = 0;

    // Chip select raised mid-frame resets only the SPI front end
    $display("%0t ns: spi_cs_n in mid-frame", $realtime);
    spi_frame(0, 15'h0006, 32'hDEADBEEF, 30, data);
    spi_check(15'h0006);
    spi_frame(1, 15'h0000, 32'h0, 20, data);
    spi_check(15'h0000);

    // rst_n in mid-traffic at a random phase, then an SPI frame in the first cycle after it
    $display("%0t ns: rst_n in mid-traffic", $realtime);
    restarts = line.restarts;
    #($urandom_range(0, 1000) / 100.0);
    chip_reset(40.0);
    host.last_rise = -1000.0;
    spi_frame(0, 15'h0006, 32'h0000ABCD, 48, data);
    spi_read(15'h0006, data, 0);
    if (data !== 32'h0 && data !== 32'h0000ABCD) fail($sformatf("SCRATCH %h after an early frame", data));
    model.scratch = data;
    for (int a = 0; a < 7; a++) spi_check(15'(a));
    for (int k = 0; k < 8; k++) spi_check(15'h0020 + 15'(k));
    spi_check(15'h1033);
    spi_check(15'h11C4);

    // Framing only, with TX_PROV clear
    spi_write(15'h0001, 32'h0);
    start_traffic(restarts);
    for (int i = 0; i < 10; i++) spi_check(15'h0002);

    // Every reset together
    $display("%0t ns: all resets together", $realtime);
    restarts = line.restarts;
    spi_write(15'h0001, 32'hC);
    fork
      begin
        host.stop_at_edge = 30;
        spi_frame(0, 15'h0006, 32'h5555AAAA, 48, data);
        host.stop_at_edge = 0;
      end
      begin
        @(host.at_stop_edge);
        #(5.0);
        chip_reset(40.0);
      end
    join
    spi_check(15'h0006);
    spi_check(15'h0001);
    spi_check(15'h0002);

    // Relock with the calendars kept through rst_n
    start_traffic(restarts);
    spi_check(15'h10A0);
    spi_check(15'h1105);
    spi_check(15'h0002);

    // Enable both directions on a quiet line, so that no egress frame is cut by the enable
    write_tx_prov('1);
    quiesce();
    spi_write(15'h0001, 32'h3);
    start_traffic();
    frames = model.tx_data_frames;
    while (model.tx_data_frames < frames + 30) random_read();
    final_checks();
  endtask

  // rst_n pulse after a chosen edge of the next frame
  task automatic pulse_at_edge(bit read, int edge_number, logic [14:0] addr, logic [31:0] wdata,
                               output logic [31:0] data);
    host.stop_at_edge = edge_number;
    fork
      spi_frame(read, addr, wdata, read ? 56 : 48, data);
      begin
        @(host.at_stop_edge);
        #(10.0 + 3.0 * (edge_number % 5));
        chip_reset(40.0 + 2.0 * (edge_number % 4));
      end
    join
    host.stop_at_edge = 0;
  endtask

  // SPI: rst_n at each bit, early chip select release, cut frames
  task automatic run_spi();
    logic [31:0] data;
    line.rx_run = 1;
    #(50.0);
    chip_reset(100.0);
    #(2000.0);

    // rst_n after each edge of a write frame
    $display("%0t ns: rst_n during write frames", $realtime);
    for (int e = 1; e <= 48; e++) begin
      pulse_at_edge(0, e, 15'h0006, 32'hC0DE0000 | e, data);
      spi_check(15'h0006);
      if (e % 8 == 0) begin
        spi_write(15'h0006, 32'h600D0000 | e);
        spi_check(15'h0006);
      end
    end

    // rst_n after each edge of a read frame; data after the pulse reads zero
    $display("%0t ns: rst_n during read frames", $realtime);
    host.check_idle_miso = 0;
    for (int e = 1; e <= 56; e++) begin
      pulse_at_edge(1, e, 15'h0000, 32'h0, data);
      for (int b = 0; b < 32; b++) begin
        int edge_of_bit;
        edge_of_bit = 56 - b;
        if (edge_of_bit > e && data[b] !== 1'b0)
          fail($sformatf("read bit %0d after a reset at edge %0d is %b", b, e, data[b]));
        if (edge_of_bit <= e && data[b] !== CHIP_ID[b])
          fail($sformatf("read bit %0d before a reset at edge %0d is %b", b, e, data[b]));
      end
      spi_check(15'h0000);
    end
    host.check_idle_miso = 1;

    // Chip select raised 25 ns and 5 ns after edge 48; each write takes effect once
    $display("%0t ns: early chip select release", $realtime);
    spi_write(15'h0006, 32'h11111111, 25.0);
    spi_check(15'h0006);
    spi_write(15'h0006, 32'h22222222, 25.0);
    spi_write(15'h0006, 32'h33333333);
    spi_check(15'h0006);
    spi_write(15'h0020, 32'h44444444, 5.0);
    spi_write(15'h0006, 32'h55555555, 5.0);
    spi_check(15'h0020);
    spi_check(15'h0006);
    for (int a = 0; a < 7; a++) spi_check(15'(a));
    spi_check(15'h0021);

    // Frames cut before edge 48 or edge 16 have no effect
    for (int e = 16; e < 48; e += 7) begin
      spi_frame(0, 15'h0006, 32'hBAD00000 | e, e, data);
      spi_check(15'h0006);
    end
    spi_frame(1, 15'h0001, 32'h0, 12, data);
    spi_check(15'h0001);

    // First write after a reset that followed an odd number of frames
    $display("%0t ns: write after a reset, writes back to back", $realtime);
    chip_reset(40.0);
    spi_check(15'h0000);
    chip_reset(40.0);
    spi_write(15'h0006, 32'h0DDF0001);
    spi_check(15'h0006);

    // Consecutive writes keep their own address and data
    spi_write(15'h0006, 32'h13579BDF);
    spi_write(15'h0022, 32'h2468ACE0);
    spi_check(15'h0006);
    spi_check(15'h0022);
    run_held_calendar_writes();
  endtask

  // Calendar writes held behind the pipeline keep their own address
  // With the line at the core period the calendar is free only at framing and overhead words, so a
  // write can still wait when the next frame delivers its address.
  function automatic int held_entry(int i, bit second);
    return second ? (i * 29 + 133) % 256 : (i * 29 + 5) % 256;
  endfunction

  task automatic run_held_calendar_writes();
    $display("%0t ns: calendar writes with the line at the core period", $realtime);
    for (int i = 0; i < 8; i++) begin
      spi_write(15'h1000 + 15'(held_entry(i, 0)), 32'(i));
      spi_write(15'h1000 + 15'(held_entry(i, 1)), 32'(i + 8));
    end
    line.garbage_next = 0;
    start_traffic();
    model.fast_line = 1;
    line.rx_period = core_period;
    #(2000.0);

    // Pairs of writes, each frame right after the other
    for (int i = 0; i < 8; i++) begin
      spi_write(15'h1000 + 15'(held_entry(i, 0)), 32'h100 | 32'(8'h5A + 8'(i)));
      spi_write(15'h1000 + 15'(held_entry(i, 1)), 32'h000 | 32'(8'hC3 - 8'(i)));
    end
    line.rx_period = 10.0;
    #(3000.0);
    model.fast_line = 0;

    // Read back at the nominal rate
    for (int i = 0; i < 8; i++) begin
      spi_check(15'h1000 + 15'(held_entry(i, 0)));
      spi_check(15'h1000 + 15'(held_entry(i, 1)));
    end
    for (int i = 0; i < 4; i++) spi_check(15'h0002);
    spi_check(15'h0003);
  endtask

  // Memory BIST entered and left through reset
  task automatic run_bist();
    logic [31:0] data;
    realtime started;
    line.rx_run = 1;
    #(50.0);
    chip_reset(100.0);
    #(2000.0);
    spi_write(15'h1010, 32'h1AB);
    spi_check(15'h1010);

    $display("%0t ns: enter BIST", $realtime);
    bist_mode = 1;
    chip_reset(100.0);
    spi_check(15'h0002);
    spi_check(15'h1010);
    spi_write(15'h1010, 32'h0CD);
    spi_check(15'h2000);
    // Request a datapath reset, which BIST mode ignores
    spi_write(15'h0001, 32'h4);
    spi_check(15'h0001);
    spi_write(15'h0001, 32'h0);
    started = $realtime;
    data = 0;
    while (!data[16] && $realtime - started < 400000.0) spi_read(15'h0005, data, 0);
    $display("%0t ns: BIST_STATUS %h", $realtime, data);
    if (data !== 32'h000100FF) fail($sformatf("BIST_STATUS %h, expected 000100ff", data));
    spi_check(15'h0002);

    $display("%0t ns: leave BIST", $realtime);
    bist_mode = 0;
    chip_reset(100.0);
    #(3000.0);
    spi_check(15'h0002);
    spi_read(15'h0005, data, 0);
    $display("BIST_STATUS after BIST %h", data);
    spi_write(15'h1010, 32'h155);
    spi_write(15'h1110, 32'hBEEF);
    spi_check(15'h1010);
    spi_check(15'h1110);
    spi_check(15'h2110);
  endtask

  `include "context_forward_tb.sv"

  // Watchdog
  initial begin
    realtime limit;
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    limit = (name == "hunt") ? 15.0e6 : 3.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail("watchdog");
    finish_run();
  end

  function automatic void finish_run();
    int total;
    total = errors + line.errors + host.errors;
    $display("summary: %0d transmit words checked, %0d matched, %0d data words, %0d reads checked",
             line.tx_checked, line.tx_matched, line.tx_data_words, reads_checked);
    $display("summary: %0d receive hits, %0d transmit hits, %0d locks, %0d restarts, %0d errors",
             model.rx_hits, model.tx_hits, model.lock_count, line.restarts, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total);
    $finish;
  endfunction

  initial begin
    $timeformat(-9, 1, "", 0);
    model = new();
    line.model = model;
    line.core_period = core_period;
    void'($value$plusargs("test=%s", test));
    #1;
    line.core_period = core_period;
    $display("test %s, core period %0.3f ns", test, core_period);
    case (test)
      "workload": run_workload();
      "saturate": run_saturate();
      "hunt": run_hunt();
      "vote": run_vote();
      "remap": run_remap();
      "contexts": run_contexts();
      "alarms": run_alarms();
      "resets": run_resets();
      "registers": run_registers();
      "spi": run_spi();
      "bist": run_bist();
      "forward": run_forward();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
