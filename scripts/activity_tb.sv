// ============================================================================
// activity_tb.sv : testbench run with a dump of the gated clocks
// ============================================================================
module activity_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import activity_probe_list::*;

  flu_tb bench ();

  // The probes are written for one form of the design (RTL, flat lane or
  // flat top) by activity_check.py, since the flat netlists name their
  // cells with escaped identifiers.
  activity_probes probes ();

  // The simulator's own dump takes no scope and would hold the whole design,
  // so the probes are written here as a value change dump of their own.
  string                        dump_file;
  int                           dump;
  logic [PROBES-1:0]            written;
  logic [PROBES-1:0]            changed;
  longint                       now_ps;
  longint                       written_ps;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file))
      $fatal(1, "activity_tb: +dump_file is required");
    dump = $fopen(dump_file, "w");
    if (dump == 0)
      $fatal(1, "activity_tb: cannot open %s", dump_file);

    $fwrite(dump, "$timescale 1ps $end\n");
    probes.write_scopes(dump);
    $fwrite(dump, "$enddefinitions $end\n#0\n$dumpvars\n");
    written = probes.value;
    for (int index = 0; index < PROBES; index++)
      $fwrite(dump, "%bn%0d\n", written[index], index);
    $fwrite(dump, "$end\n");
    written_ps = 0;

    // One time mark per step, and the last value of each bit in it
    forever begin
      @(probes.value);
      now_ps = longint'($realtime * 1000.0);
      changed = probes.value ^ written;
      if (changed != '0) begin
        if (now_ps != written_ps)
          $fwrite(dump, "#%0d\n", now_ps);
        written_ps = now_ps;
        for (int index = 0; index < PROBES; index++)
          if (changed[index])
            $fwrite(dump, "%bn%0d\n", probes.value[index], index);
        written = probes.value;
      end
    end
  end

  final begin
    if (dump != 0)
      $fclose(dump);
  end

endmodule
