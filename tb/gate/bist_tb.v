// Memory BIST run
`timescale 1ns/1ps

module bist_tb;

  parameter real CORE_PERIOD = 7.142;
  parameter real LINE_PERIOD = 10.0;
  parameter real SPI_HALF_PERIOD = 25.0;
  parameter real MOSI_DELAY = 10.0;
  parameter integer RESET_CYCLES = 16;
  parameter integer TIMEOUT_CYCLES = 8000;

  localparam [14:0] ID = 15'h0000;
  localparam [14:0] STATUS = 15'h0002;
  localparam [14:0] BIST_STATUS = 15'h0005;
  localparam [31:0] CHIP_ID = 32'h5346_4758;

  // Macro instances in BIST_STATUS order, written by the runner
  string macro_name [0:7];
  `include "bist_macros.vh"

  reg core_clk = 1'b0;
  reg rx_clk = 1'b0;
  reg rst_n = 1'b0;
  reg spi_sck = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  reg bist_mode = 1'b1;

  wire tx_clk;
  wire tx_frame;
  wire [15:0] tx_data;
  wire spi_miso;

  shapinsay_chip dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .rx_clk    (rx_clk),
    .rx_frame  (1'b0),
    .rx_data   (16'h0000),
    .tx_clk    (tx_clk),
    .tx_frame  (tx_frame),
    .tx_data   (tx_data),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .bist_mode (bist_mode)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(LINE_PERIOD / 2) rx_clk = ~rx_clk;

  // Annotate the SDF named on the command line
`ifdef BIST_SDF
  reg [8*1024:1] sdf_file;
  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("BENCH FAIL no +sdf file given for a timed run");
      $finish;
    end
    $display("annotating %0s", sdf_file);
    $sdf_annotate(sdf_file, dut);
  end
`else
  initial $display("no SDF, zero-delay cells with 0.1 ns on flop outputs");
`endif

  // Count core cycles from the end of the reset
  integer core_cycle = 0;
  always @(posedge core_clk) begin
    if (rst_n) begin
      core_cycle <= core_cycle + 1;
    end
  end

  // Time tx_clk against rx_clk, which shows whether the pads took their delays
  real rx_edge = 0.0;
  real tx_delay = -1.0;
  always @(posedge rx_clk) begin
    rx_edge = $realtime;
  end
  always @(posedge tx_clk) begin
    if (rst_n && tx_delay < 0.0) begin
      tx_delay = $realtime - rx_edge;
      if (tx_delay >= LINE_PERIOD / 2) begin
        tx_delay = tx_delay - LINE_PERIOD;
      end
      $display("tx_clk rises %.3f ns after rx_clk", tx_delay);
    end
  end

  // Watch the transmit pins, which BIST mode holds at zero
  integer tx_faults = 0;
  reg watch_tx = 1'b0;
  always @(negedge tx_clk) begin
    if (watch_tx && (tx_data !== 16'h0000 || tx_frame !== 1'b0)) begin
      if (tx_faults == 0) begin
        $display("tx_data %h, tx_frame %b at %.3f ns", tx_data, tx_frame, $realtime);
      end
      tx_faults = tx_faults + 1;
    end
  end

  // Read one register in a mode 0 frame
  task spi_read(input [14:0] address, output [31:0] data);
    reg [15:0] command;
    integer edge_number;
    begin
      command = {1'b1, address};
      data = 32'd0;
      spi_mosi = command[15];
      spi_cs_n = 1'b0;
      #(SPI_HALF_PERIOD);
      for (edge_number = 1; edge_number <= 56; edge_number = edge_number + 1) begin
        if (edge_number >= 25) begin
          data[56 - edge_number] = spi_miso;
        end
        spi_sck = 1'b1;
        #(MOSI_DELAY);
        spi_mosi = (edge_number < 16) ? command[15 - edge_number] : 1'b0;
        #(SPI_HALF_PERIOD - MOSI_DELAY);
        spi_sck = 1'b0;
        #(SPI_HALF_PERIOD);
      end
      spi_cs_n = 1'b1;
      #(4 * SPI_HALF_PERIOD);
    end
  endtask

  task finish_fail(input [8*80:1] reason);
    begin
      $display("BENCH FAIL %0s", reason);
      $finish;
    end
  endtask

  reg [31:0] value;
  reg [31:0] bist_status;
  integer macro;
  integer failing;
  integer polls;
  string failing_list;

  initial begin
    load_macro_names;

    // Reset in BIST mode with both clocks running
    $display("bist_mode high, rst_n low for %0d core cycles of %.3f ns", RESET_CYCLES, CORE_PERIOD);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4) rst_n = 1'b1;
    #200;

    // Check the host interface and the mode
    spi_read(ID, value);
    $display("ID          %h", value);
    if (value !== CHIP_ID) begin
      finish_fail("ID does not read 0x53464758, so SPI reads do not work");
    end
    spi_read(STATUS, value);
    $display("STATUS      %h", value);
    if (value[4] !== 1'b1 || value[2] !== 1'b0) begin
      finish_fail("STATUS does not show BIST_MODE set and READY clear");
    end
    watch_tx = 1'b1;
    spi_read(BIST_STATUS, value);
    $display("BIST_STATUS %h at core cycle %0d", value, core_cycle);
    if (value[16] !== 1'b0) begin
      finish_fail("BIST_STATUS shows all done before the test could have run");
    end

    // Poll until every macro is done
    polls = 0;
    while (value[16] !== 1'b1 && core_cycle < TIMEOUT_CYCLES) begin
      #(1000);
      spi_read(BIST_STATUS, value);
      polls = polls + 1;
      if (polls % 4 == 0 || value[16] === 1'b1) begin
        $display("BIST_STATUS %h at core cycle %0d", value, core_cycle);
      end
    end
    bist_status = value;

    // Report each macro
    failing = 0;
    failing_list = "";
    for (macro = 0; macro < 8; macro = macro + 1) begin
      $display("macro %0d %-26s done %b fail %b", macro, macro_name[macro], bist_status[macro],
               bist_status[8 + macro]);
      if (bist_status[8 + macro] !== 1'b0) begin
        if (failing == 0) begin
          failing_list = macro_name[macro];
        end else begin
          failing_list = {failing_list, ", ", macro_name[macro]};
        end
        failing = failing + 1;
      end
    end

    if ((^bist_status) !== 1'b0 && (^bist_status) !== 1'b1) begin
      $display("BENCH FAIL BIST_STATUS %h holds unknown bits", bist_status);
    end else if (bist_status[16] !== 1'b1) begin
      $display("BENCH FAIL BIST_STATUS %h not all done after %0d core cycles", bist_status, core_cycle);
    end else if (failing != 0) begin
      $display("BENCH FAIL BIST_STATUS %h, failing %0s", bist_status, failing_list);
    end else if (bist_status[7:0] !== 8'hFF || bist_status[31:17] !== 15'd0) begin
      $display("BENCH FAIL BIST_STATUS %h does not read 0x000100ff", bist_status);
`ifdef BIST_SDF
    end else if (tx_delay < 0.5) begin
      $display("BENCH FAIL tx_clk rises %.3f ns after rx_clk, so the pad delays are missing", tx_delay);
`endif
    end else if (tx_faults != 0) begin
      $display("BENCH FAIL tx_data or tx_frame not zero at %0d tx_clk edges", tx_faults);
    end else begin
      $display("BENCH PASS BIST_STATUS %h, all eight macros done without a fail by core cycle %0d",
               bist_status, core_cycle);
    end
    $finish;
  end

endmodule
