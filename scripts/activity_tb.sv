// ============================================================================
// activity_tb.sv : testbench run with the simulator's value change dump
// ============================================================================
module activity_tb;

  timeunit 1ns;
  timeprecision 1ps;

  flu_tb bench ();

  string dump_file;
  real   from_ns;
  int    from_reset;

  // The simulator dumps the whole design whatever scope and levels the call
  // names, and it ignores $dumpoff and $dumpon, so a dump can only start
  // late. It starts at a time or at a given fall of rst_n, the power-on
  // reset counted as the first. A run given neither writes no dump.
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns)) begin
      #(from_ns);
      start_dump();
    end else if ($value$plusargs("dump_from_reset=%d", from_reset)) begin
      repeat (from_reset)
        @(negedge bench.rst_n);
      start_dump();
    end
  end

  task automatic start_dump();
    if (!$value$plusargs("dump_file=%s", dump_file))
      dump_file = "activity.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  endtask

endmodule
