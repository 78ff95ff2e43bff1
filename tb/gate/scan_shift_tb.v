// Scan shift run
`timescale 1ns/1ps

module scan_shift_tb;

  parameter real PERIOD = 40.0;
  parameter integer EXTRA_BITS = 32;

  // Chain count and longest chain, written by the runner from the chain file
  `include "chain_sizes.vh"

  localparam integer MAX_CYCLES = 4 * (LONGEST + EXTRA_BITS) + 1;

  reg tester_clock = 1'b0;
  reg rst_n = 1'b1;
  reg [15:0] rx_data = 16'h0000;
  reg scan_mode = 1'b1;
  reg scan_en = 1'b1;
  reg bist_mode = 1'b0;

  wire tx_clk;
  wire tx_frame;
  wire [15:0] tx_data;
  wire spi_miso;

  shapinsay_chip dut (
    .core_clk  (tester_clock),
    .rst_n     (rst_n),
    .rx_clk    (tester_clock),
    .rx_frame  (1'b0),
    .rx_data   (rx_data),
    .tx_clk    (tx_clk),
    .tx_frame  (tx_frame),
    .tx_data   (tx_data),
    .spi_sck   (tester_clock),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .bist_mode (bist_mode)
  );

  // Chains as the flow wrote them
  reg used [0:15];
  integer length [0:15];
  reg [8*32:1] domain [0:15];

  // Bits shifted in and bits seen at tx_data, per chain
  reg stream [0:15][0:MAX_CYCLES-1];
  reg sampled [0:15][0:MAX_CYCLES-1];

  // Earliest flop in each chain that held a wrong bit
  integer wrong_position [0:15];
  integer wrong_cycle [0:15];
  reg wrong_value [0:15];

  // Compare a flop with the bit that should have reached it
  task check_flop(input integer chain, input integer position, input integer cycle, input value);
    integer bit_index;
    begin
      bit_index = cycle - position;
      if (bit_index >= 0 && bit_index < 3 * (length[chain] + EXTRA_BITS)) begin
        if (value !== stream[chain][bit_index] &&
            (wrong_position[chain] == 0 || position < wrong_position[chain])) begin
          wrong_position[chain] = position;
          wrong_cycle[chain] = cycle;
          wrong_value[chain] = value;
        end
      end
    end
  endtask

  // Flop probes and names in chain order, written by the runner
  `include "chain_flops.vh"

  // Raise the tester clock a quarter period into the cycle
  task tester_cycle;
    begin
      #(PERIOD / 4) tester_clock = 1'b1;
      #(PERIOD / 2) tester_clock = 1'b0;
      #(PERIOD / 4);
    end
  endtask

  integer seed;
  integer chain;
  integer cycle;
  integer cycles;
  integer segment;
  integer first_cycle;
  integer delay;
  integer measured;
  integer matched;
  integer mismatches [0:2];
  integer flops;
  integer failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("random patterns from seed %0d", seed);

    // Build the patterns: random, all ones, all zeros, then random fill
    for (chain = 0; chain < 16; chain = chain + 1) begin
      used[chain] = 1'b0;
      length[chain] = 0;
      wrong_position[chain] = 0;
    end
    load_chains;
    cycles = 0;
    flops = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      if (used[chain]) begin
        segment = length[chain] + EXTRA_BITS;
        for (cycle = 0; cycle < MAX_CYCLES; cycle = cycle + 1) begin
          if (cycle >= segment && cycle < 2 * segment) begin
            stream[chain][cycle] = 1'b1;
          end else if (cycle >= 2 * segment && cycle < 3 * segment) begin
            stream[chain][cycle] = 1'b0;
          end else begin
            stream[chain][cycle] = $random(seed);
          end
        end
        if (3 * segment + length[chain] + 1 > cycles) begin
          cycles = 3 * segment + length[chain] + 1;
        end
        flops = flops + length[chain];
      end
    end

    // Reset in scan mode with the tester clock running
    $display("scan mode, scan_en high, rst_n low for 4 cycles of %.1f ns", PERIOD);
    rst_n = 1'b0;
    repeat (4) tester_cycle;
    rst_n = 1'b1;
    repeat (2) tester_cycle;

    // Shift every chain at once, looking at tx_data before each rising edge
    $display("shifting %0d cycles", cycles);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < 16; chain = chain + 1) begin
        sampled[chain][cycle] = tx_data[chain];
      end
      check_flops(cycle);
      for (chain = 0; chain < 16; chain = chain + 1) begin
        rx_data[chain] = used[chain] ? stream[chain][cycle] : 1'b0;
      end
      tester_cycle;
      if (cycle % 500 == 499) begin
        $display("shift cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // Compare each chain's output with its input, one chain length later
    failed = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      if (used[chain]) begin
        segment = length[chain] + EXTRA_BITS;
        mismatches[0] = 0;
        mismatches[1] = 0;
        mismatches[2] = 0;
        first_cycle = -1;
        for (cycle = length[chain]; cycle < 3 * segment + length[chain]; cycle = cycle + 1) begin
          if (sampled[chain][cycle] !== stream[chain][cycle - length[chain]]) begin
            mismatches[(cycle - length[chain]) / segment] =
              mismatches[(cycle - length[chain]) / segment] + 1;
            if (first_cycle < 0) begin
              first_cycle = cycle;
            end
          end
        end
        $display("chain %0d (%0s), %0d flops: %0d of %0d random, %0d of %0d all-ones, %0d of %0d all-zeros bits differ",
                 chain, domain[chain], length[chain], mismatches[0], segment, mismatches[1], segment,
                 mismatches[2], segment);
        if (first_cycle >= 0) begin
          failed = failed + 1;
          $display("chain %0d: first difference at shift cycle %0d, tx_data[%0d] = %b, shifted in %b",
                   chain, first_cycle, chain, sampled[chain][first_cycle],
                   stream[chain][first_cycle - length[chain]]);

          // Find how late the random part comes out, if it does
          measured = 0;
          for (delay = 1; delay + segment <= cycles && measured == 0; delay = delay + 1) begin
            matched = 1;
            for (cycle = delay; cycle < delay + segment && matched; cycle = cycle + 1) begin
              if (sampled[chain][cycle] !== stream[chain][cycle - delay]) begin
                matched = 0;
              end
            end
            if (matched) begin
              measured = delay;
            end
          end
          if (measured == length[chain]) begin
            $display("BENCH FAIL chain %0d passes its random pattern but not the all-ones and all-zeros flush",
                     chain);
          end else if (measured > 0) begin
            $display("BENCH FAIL chain %0d is %0d flops long between rx_data[%0d] and tx_data[%0d], the chain file gives %0d",
                     chain, measured, chain, chain, length[chain]);
          end else begin
            $display("BENCH FAIL chain %0d does not pass its random pattern from rx_data[%0d] to tx_data[%0d]",
                     chain, chain, chain);
          end
        end
        if (wrong_position[chain] != 0) begin
          failed = failed + 1;
          $display("BENCH FAIL chain %0d position %0d (%0s) holds %b at shift cycle %0d, expected %b",
                   chain, wrong_position[chain], flop_name(chain, wrong_position[chain]), wrong_value[chain],
                   wrong_cycle[chain], stream[chain][wrong_cycle[chain] - wrong_position[chain]]);
        end
      end
    end
    if (failed == 0) begin
      $display("BENCH PASS %0d chains, %0d flops, %0d shift cycles", CHAIN_COUNT, flops, cycles);
    end
    $finish;
  end

endmodule
