// Shapinsay-FGX workload trace for the IR map

`timescale 1ns / 1ps

module ir_map_trace;
  shapinsay_tb bench ();

  realtime start = 0;
  string trace = "trace.saif";

  // Trace the traffic part only, which begins when the line framer stops sending garbage
  initial begin
    void'($value$plusargs("trace=%s", trace));
    wait (bench.line.garbage_next == 1'b0);
    start = $realtime;
    $display("ir_map: tracing from %0.3f ns into %s", start, trace);
    $dumpfile(trace);
    $dumpvars(0, bench.dut);
  end

  final $display("ir_map: window %0.3f ns to %0.3f ns", start, $realtime);
endmodule
