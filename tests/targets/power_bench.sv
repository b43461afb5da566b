// Workload bench with a value dump of one time window, for power

`timescale 1ns / 1ps

module power_bench;

  hiiumaa_tb bench ();

  // dump window
  // The window is given in ns by +dump_from_ns and +dump_to_ns. The run stops
  // at the window's end, since only that span of the dump is read.
  string dump_file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns))
        $fatal(1, "power_bench: +dump_file needs +dump_from_ns and +dump_to_ns");
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("DUMP END %0.1f", $realtime);
      $finish;
    end
  end

endmodule
