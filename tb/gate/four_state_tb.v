// Four-state reset run
`timescale 1ns/1ps

module four_state_tb;

  // Clock periods and the shortest rst_n pulse from *Shapinsay-FGX interface*, Pins and Resets
  parameter real CORE_PERIOD = 7.142;
  parameter real LINE_PERIOD = 10.0;
  parameter real RESET_LENGTH = 40.0;
  parameter integer CORE_CYCLES = 2000;
  parameter integer CLEAR_CYCLES = 256;

  reg core_clk = 1'b0;
  reg rx_clk = 1'b0;
  reg rst_n = 1'b1;
  reg rx_frame = 1'b0;
  reg [15:0] rx_data = 16'h0000;
  reg spi_sck = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg bist_mode = 1'b0;

  wire tx_clk;
  wire tx_frame;
  wire [15:0] tx_data;
  wire spi_miso;

  shapinsay_chip dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .rx_clk    (rx_clk),
    .rx_frame  (rx_frame),
    .rx_data   (rx_data),
    .tx_clk    (tx_clk),
    .tx_frame  (tx_frame),
    .tx_data   (tx_data),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .bist_mode (bist_mode)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(LINE_PERIOD / 2) rx_clk = ~rx_clk;

  reg watching = 1'b0;
  reg idle = 1'b0;
  real reset_fall;
  real reset_rise;
  integer line_edges = 0;

  task fail(input [8*64:1] reason);
    begin
      $display("BENCH FAIL %0s at %.3f ns (%.3f ns after rst_n fell)", reason, $realtime,
               $realtime - reset_fall);
      $finish;
    end
  endtask

  // Check the control outputs and their idle values
  task check_pins;
    begin
      if (tx_frame !== 1'b0 && tx_frame !== 1'b1) begin
        $display("tx_frame = %b", tx_frame);
        fail("tx_frame unknown");
      end
      if (tx_clk !== 1'b0 && tx_clk !== 1'b1) begin
        $display("tx_clk = %b", tx_clk);
        fail("tx_clk unknown");
      end
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
        $display("spi_miso = %b", spi_miso);
        fail("spi_miso unknown");
      end
      if ((^tx_data) !== 1'b0 && (^tx_data) !== 1'b1) begin
        $display("tx_data = %b", tx_data);
        fail("tx_data unknown");
      end
      if (idle && (tx_frame !== 1'b0 || tx_data !== 16'h0000)) begin
        $display("tx_frame = %b, tx_data = %h", tx_frame, tx_data);
        fail("transmit pins not idle before the core is ready");
      end
      if (spi_miso !== 1'b0) begin
        fail("spi_miso high while spi_cs_n is high");
      end
    end
  endtask

  // Look at the pins 1 ps after each change
  // Waiting for the time step to settle keeps the zero-delay ordering inside one step from
  // being taken for an unknown value.
  always @(tx_clk or tx_frame or tx_data or spi_miso or watching) begin
    if (watching) begin
      #0.001 check_pins;
    end
  end

  // Count the line clock at the pin
  always @(posedge tx_clk) begin
    if (watching) begin
      line_edges = line_edges + 1;
    end
  end

  integer cycle;
  integer expected_edges;

  initial begin
    // Power up with every register unknown
    $display("power-up: rst_n high, core_clk %.3f ns, rx_clk %.3f ns, test pins low", CORE_PERIOD,
             LINE_PERIOD);
    #(2 * LINE_PERIOD + 0.5);
    $display("before reset: tx_frame %b, tx_data %b, spi_miso %b", tx_frame, tx_data, spi_miso);

    // Assert rst_n between clock edges and watch from 1 ns later
    // The watch starts inside the reset because rst_n asserts asynchronously and the pins
    // must be idle while it is low. A register without a reset is then still unknown.
    reset_fall = $realtime;
    rst_n = 1'b0;
    $display("rst_n low at %.3f ns", reset_fall);
    #1.0;
    watching = 1'b1;
    idle = 1'b1;
    $display("watching tx_clk, tx_frame, tx_data and spi_miso from %.3f ns", $realtime);

    #(RESET_LENGTH - 1.0);
    reset_rise = $realtime;
    rst_n = 1'b1;
    $display("rst_n high at %.3f ns, after %.3f ns low", reset_rise, reset_rise - reset_fall);

    // Hold the idle values through the context clear
    for (cycle = 1; cycle <= CORE_CYCLES; cycle = cycle + 1) begin
      @(posedge core_clk);
      if (cycle == CLEAR_CYCLES) begin
        idle = 1'b0;
        $display("core cycle %0d: context clear time over, idle values no longer required", cycle);
      end
      if (cycle % 200 == 0) begin
        $display("core cycle %0d of %0d at %.3f ns", cycle, CORE_CYCLES, $realtime);
      end
    end
    #0.001 check_pins;

    // Make sure the line clock came through
    expected_edges = ($realtime - reset_fall - 1.0) / LINE_PERIOD;
    $display("tx_clk rising edges watched: %0d of about %0d", line_edges, expected_edges);
    if (line_edges < expected_edges - 1) begin
      fail("tx_clk did not follow rx_clk");
    end
    $display("BENCH PASS %0d core cycles after rst_n, no unknown output from %.3f ns to %.3f ns",
             CORE_CYCLES, reset_fall + 1.0, $realtime);
    $finish;
  end

endmodule
