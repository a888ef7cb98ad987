// ============================================================================
// power_window_tb.sv : testbench run with an activity dump window
// ============================================================================
module power_window_tb;

  flu_tb bench ();

  // The dump opens a little before the window, so that its first values are
  // not counted as transitions in it. It runs on to the end of the run.
  localparam real MARGIN_NS = 10.0;

  real   from_ns;
  real   to_ns;
  string dump_file;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns))
      $fatal(1, "power_window_tb: +dump_from_ns and +dump_to_ns are required");
    if (to_ns <= from_ns || from_ns < MARGIN_NS)
      $fatal(1, "power_window_tb: window from %0.3f ns to %0.3f ns cannot be dumped", from_ns, to_ns);
    if (!$value$plusargs("dump_file=%s", dump_file))
      dump_file = "activity.vcd";

    $dumpfile(dump_file);
    #(from_ns - MARGIN_NS);
    $dumpvars(0, bench.dut);
  end

endmodule
