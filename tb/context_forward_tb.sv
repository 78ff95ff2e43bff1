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

  task automatic forward_map();
    line_one_to_one();
    for (int i = 0; i < FORWARD_PAIRS; i++) begin
      line.set_sub(forward_first[i] + forward_distance[i], forward_first[i]);
      line.oh_period[forward_first[i]] = (i < 5) ? 1 : 5;
    end
    foreach (boundary_a[i]) line.set_sub(boundary_a[i], 255);
    foreach (boundary_b[i]) line.set_sub(boundary_b[i], 254);
    line.oh_period[255] = 1;
    line.oh_period[254] = 5;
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
    if (forward_next < FORWARD_PAIRS) forward_read(forward_first[forward_next]);
    else forward_read(forward_next == FORWARD_PAIRS ? 255 : 254);
    forward_next = (forward_next + 1) % (FORWARD_PAIRS + 2);
  endtask

  // Every test sub-slot must be aligned in both directions, with no alarm
  task automatic forward_check_aligned();
    int subs[$];
    for (int i = 0; i < FORWARD_PAIRS; i++) subs.push_back(forward_first[i]);
    subs.push_back(255);
    subs.push_back(254);
    foreach (subs[i]) begin
      int s;
      s = subs[i];
      if (model.rx_ctx[s][1:0] != 2'd2 || model.tx_ctx[s][1:0] != 2'd2)
        fail($sformatf("sub-slot %0d not aligned, receive %h, transmit %h", s, model.rx_ctx[s], model.tx_ctx[s]));
      if (model.rx_alarm[s] || model.tx_alarm[s]) fail($sformatf("alarm on sub-slot %0d", s));
    end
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
    line.rx_period = 10.0;
    #(3000.0);
    model.fast_line = 0;

    // Settle and read every test sub-slot once more
    $display("%0t ns: final context reads", $realtime);
    for (int i = 0; i < FORWARD_PAIRS + 2; i++) forward_reads();
    for (int k = 0; k < 16; k++) spi_check(15'h0010 + 15'(k));
    $display("accepted values: %h %h, %0d receive hits, %0d transmit hits",
             model.tx_ctx[forward_first[5]][16:9], model.tx_ctx[254][16:9], model.rx_hits, model.tx_hits);
    final_checks();
  endtask
