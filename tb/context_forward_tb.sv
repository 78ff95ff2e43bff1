// Repeat hits on one sub-slot

  // Pairs in one frame at distances 1 to 5, the first with overhead changing every multiframe,
  // the second every five multiframes
  localparam int FORWARD_PAIRS = 10;
  int forward_first[FORWARD_PAIRS] = '{20, 30, 40, 50, 60, 80, 100, 120, 140, 160};
  int forward_distance[FORWARD_PAIRS] = '{1, 2, 3, 4, 5, 1, 2, 3, 4, 5};

  // Sub-slots across the frame boundary, where the later hits start a new frame
  // Position 255 is followed by the framing word, so 255 and 0 are two cycles apart.
  int boundary_a[3] = '{255, 0, 2};
  int boundary_b[3] = '{254, 1, 4};

  // Three and four hits close together, so that at the core period a hit finds two or three
  // earlier writes of its sub-slot ahead of it (history entries, write-back register and S5)
  int cluster_a[3] = '{180, 181, 184};
  int cluster_b[4] = '{200, 201, 202, 203};

  int forward_subs[$];

  task automatic forward_map();
    line_one_to_one();
    for (int i = 0; i < FORWARD_PAIRS; i++) begin
      line.set_sub(forward_first[i] + forward_distance[i], forward_first[i]);
      line.oh_period[forward_first[i]] = (i < 5) ? 1 : 5;
      forward_subs.push_back(forward_first[i]);
    end
    foreach (boundary_a[i]) line.set_sub(boundary_a[i], 255);
    foreach (boundary_b[i]) line.set_sub(boundary_b[i], 254);
    foreach (cluster_a[i]) line.set_sub(cluster_a[i], 180);
    foreach (cluster_b[i]) line.set_sub(cluster_b[i], 200);
    line.oh_period[255] = 1;
    line.oh_period[254] = 5;
    line.oh_period[180] = 1;
    line.oh_period[200] = 5;
    forward_subs.push_back(255);
    forward_subs.push_back(254);
    forward_subs.push_back(180);
    forward_subs.push_back(200);
    line.map_done();
  endtask

  // Read both halves of one sub-slot's context in each direction
  task automatic forward_read(int s);
    spi_check(15'h2000 + 15'(s));
    spi_check(15'h2100 + 15'(s));
    spi_check(15'h2400 + 15'(s));
    spi_check(15'h2500 + 15'(s));
  endtask

  int forward_next = 0;

  task automatic forward_reads();
    forward_read(forward_subs[forward_next]);
    forward_next = (forward_next + 1) % forward_subs.size();
  endtask

  // Every test sub-slot must be aligned in both directions, with no alarm
  task automatic forward_check_aligned();
    foreach (forward_subs[i]) begin
      int s;
      s = forward_subs[i];
      if (model.rx_ctx[s][1:0] != 2'd2 || model.tx_ctx[s][1:0] != 2'd2)
        fail($sformatf("sub-slot %0d not aligned, receive %h, transmit %h", s, model.rx_ctx[s], model.tx_ctx[s]));
      if (model.rx_alarm[s] || model.tx_alarm[s]) fail($sformatf("alarm on sub-slot %0d", s));
    end
  endtask

  // Write every test sub-slot with parity broken in one half, in both directions
  task automatic forward_bad_contexts();
    logic [63:0] raw;
    logic [63:0] flip;
    foreach (forward_subs[i]) begin
      int s;
      s = forward_subs[i];
      raw = ctx_pack(ctx_make(2'd2, line.phase_of[s], 4'h0, 8'(s), 2'd0, 3'd0, 8'(s)));
      flip = (i % 2 == 0) ? 64'h1 << (i % 31) : 64'h1 << (32 + i % 31);
      spi_write(15'h2000 + 15'(s), raw[31:0] ^ flip[31:0]);
      spi_write(15'h2100 + 15'(s), raw[63:32] ^ flip[63:32]);
      spi_write(15'h2400 + 15'(s), raw[31:0] ^ flip[63:32]);
      spi_write(15'h2500 + 15'(s), raw[63:32] ^ flip[31:0]);
    end
  endtask

  // Give the test sub-slots their overhead in the first frame that the hunter passes after the relock
  // The first hit of each sub-slot then takes a vote into the cleared context, which a second
  // clear by a later hit in the same frame would lose.
  task automatic forward_move_phases();
    wait (!line.garbage);
    foreach (forward_subs[i]) line.phase_of[forward_subs[i]] = 3'(line.frame_count);
    $display("%0t ns: test sub-slots moved to phase %0d", $realtime, line.frame_count % 8);
  endtask

  // Parity errors followed by repeat hits at the core period
  task automatic forward_parity();
    logic [255:0] expected;
    int frames;
    expected = '0;
    foreach (forward_subs[i]) expected[forward_subs[i]] = 1'b1;

    // Write bad parity into a quiet, disabled chip
    quiesce();
    spi_write(15'h0001, 32'h0);
    $display("%0t ns: bad parity in %0d sub-slots", $realtime, forward_subs.size());
    forward_bad_contexts();
    spi_check(15'h0003);

    // Enable and lock again with the line still at the core period
    spi_write(15'h0001, 32'h3);
    fork
      forward_move_phases();
    join_none
    start_traffic();
    frames = model.tx_data_frames;
    while (model.tx_data_frames < frames + 2) #(500.0);

    // Check that every first hit cleared the context and took the overhead, and that only the
    // test sub-slots raised an alarm
    foreach (forward_subs[i]) begin
      int s;
      s = forward_subs[i];
      if (model.rx_ctx[s][1:0] != 2'd1 || model.tx_ctx[s][1:0] != 2'd1)
        fail($sformatf("sub-slot %0d not in pre-lock after the parity error, receive %h, transmit %h",
                       s, model.rx_ctx[s], model.tx_ctx[s]));
    end
    if (model.events[4:3] != 2'b11) fail($sformatf("EVENTS %h after the parity errors", model.events));
    if (model.rx_alarm != expected || model.tx_alarm != expected)
      fail("alarms other than the parity errors of the test sub-slots");

    // Read at 100 MHz, where context reads cannot return zeros
    line.rx_period = 10.0;
    #(3000.0);
    model.fast_line = 0;
    $display("%0t ns: contexts after the parity errors", $realtime);
    foreach (forward_subs[i]) spi_check(15'h2000 + 15'(forward_subs[i]));
    foreach (forward_subs[i]) spi_check(15'h2100 + 15'(forward_subs[i]));
    spi_check(15'h0003);
    spi_check(15'h0004);
    for (int k = 0; k < 16; k++) spi_check(15'h0010 + 15'(k));

    // Clear the events and alarms, which must stay clear while the sub-slots align again
    spi_write(15'h0003, 32'h18);
    for (int k = 0; k < 16; k++) alarm_clear(k, 32'hFFFFFFFF, 0);
    while (model.tx_data_frames < frames + 24) forward_reads();
    forward_check_aligned();
    spi_check(15'h0003);
    spi_check(15'h0004);
    if (model.events[4:3] != 2'b00) fail("parity error after the first update");
  endtask

  task automatic run_forward();
    forward_map();
    line.rx_run = 1;
    #(50.0);
    chip_reset(100.0);
    #(300.0);
    for (int p = 0; p < 256; p++) spi_write(15'h1000 + 15'(p), {23'h0, 1'b1, 8'(line.line_sub[p])});
    for (int q = 0; q < 256; q++) spi_write(15'h1100 + 15'(q), {16'h0, 8'(line.line_sub[q]), 8'(q)});
    write_tx_prov('1);
    spi_write(15'h0001, 32'h3);
    start_traffic();

    // Line at 100 MHz, where d positions take about 1.4 d core cycles
    $display("%0t ns: repeat hits at 100 MHz", $realtime);
    while (model.tx_data_frames < 48) forward_reads();

    // Line at the core period, where positions are exactly one core cycle apart
    $display("%0t ns: repeat hits at the core period", $realtime);
    model.fast_line = 1;
    line.rx_period = core_period;
    while (model.tx_data_frames < 130) forward_reads();
    forward_check_aligned();
    forward_parity();

    // Settle and read every test sub-slot once more
    $display("%0t ns: final context reads", $realtime);
    foreach (forward_subs[i]) forward_reads();
    for (int k = 0; k < 16; k++) spi_check(15'h0010 + 15'(k));
    $display("accepted values: %h %h, %0d receive hits, %0d transmit hits",
             model.tx_ctx[forward_first[5]][16:9], model.tx_ctx[254][16:9], model.rx_hits, model.tx_hits);
    final_checks();
  endtask
