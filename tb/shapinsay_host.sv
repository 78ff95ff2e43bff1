// Shapinsay-FGX SPI host

`timescale 1ns / 1ps

module shapinsay_host (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  realtime half_period = 25.0;
  realtime mosi_delay = 10.0;
  realtime last_rise = -1000.0;
  realtime edge_time[57];
  int frames = 0;
  int errors = 0;

  // Edge at which the test may act during a frame
  int stop_at_edge = 0;
  event at_stop_edge;
  bit check_idle_miso = 1;

  initial begin
    spi_sck = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
  end

  // One frame of up to 56 edges; cs_n rises cs_after ns after the last edge
  task automatic frame(input bit read, input logic [14:0] addr, input logic [31:0] wdata, input int edges,
                       input realtime cs_after, output logic [31:0] rdata);
    logic [55:0] bits;
    realtime gap;
    bits = {read, addr, read ? 32'h0 : wdata, 8'h00};
    if (read) bits = {read, addr, 8'h00, 32'h0};
    rdata = '0;
    gap = $realtime - last_rise;
    if (gap < 100.0) #(100.0 - gap);
    if (spi_miso !== 1'b0 && $realtime > 1000.0) begin
      errors++;
      $display("ERROR %0t ns: spi_miso %b while spi_cs_n is high", $realtime, spi_miso);
    end
    spi_mosi = bits[55];
    spi_cs_n = 0;
    #(half_period);
    for (int e = 1; e <= edges; e++) begin
      if (read && e >= 25 && e <= 56) rdata[56-e] = spi_miso;
      else if (spi_miso !== 1'b0 && check_idle_miso) begin
        errors++;
        $display("ERROR %0t ns: spi_miso %b before edge %0d outside read data", $realtime, spi_miso, e);
      end
      spi_sck = 1;
      edge_time[e] = $realtime;
      if (e == stop_at_edge) -> at_stop_edge;
      if (e == edges) break;
      #(mosi_delay);
      if (e < 56) spi_mosi = bits[55-e];
      #(half_period - mosi_delay);
      spi_sck = 0;
      #(half_period);
    end
    if (cs_after < half_period) begin
      #(cs_after);
      spi_cs_n = 1;
      #(half_period - cs_after);
      spi_sck = 0;
    end else begin
      #(half_period);
      spi_sck = 0;
      #(cs_after - half_period);
      spi_cs_n = 1;
    end
    spi_mosi = 0;
    last_rise = $realtime;
    frames++;
  endtask

endmodule
