module gemm_trace;

  timeunit 1ps;
  timeprecision 1ps;

  `include "gemm_outputs.svh"

  gemm_tb bench ();

  string trace_name;
  int trace;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name))
      $fatal(1, "trace: no +trace=FILE given");
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "trace: cannot write %s", trace_name);
    $fdisplay(trace, `TRACE_COLUMNS);
  end

  // every edge of both clocks
  // $fstrobe prints after the time step has settled, so each line holds the values that the edge made,
  // whatever order the simulator gives to processes on the same edge
  always @(posedge bench.clk)
    $fstrobe(trace, `TRACE_FORMAT, $time, "clk", "rise", `TRACE_VALUES);

  always @(negedge bench.clk)
    $fstrobe(trace, `TRACE_FORMAT, $time, "clk", "fall", `TRACE_VALUES);

  always @(posedge bench.ring_clk)
    $fstrobe(trace, `TRACE_FORMAT, $time, "ring_clk", "rise", `TRACE_VALUES);

  always @(negedge bench.ring_clk)
    $fstrobe(trace, `TRACE_FORMAT, $time, "ring_clk", "fall", `TRACE_VALUES);

  final
    $fclose(trace);

endmodule
