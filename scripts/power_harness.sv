// ==========================================================================
// power_harness.sv  Bench wrapper that ends at the activity window
// ==========================================================================

`timescale 1ns/1ps

module power_harness;

  ptf_tb bench ();

  // The bench writes no files, so the harness dumps the design over the
  // window that the bench marks and ends the run there.
  real   start_ns;
  real   end_ns;
  string file;

  initial begin
    if (!$value$plusargs("activity_start_ns=%f", start_ns) || !$value$plusargs("activity_end_ns=%f", end_ns)
        || !$value$plusargs("activity_file=%s", file))
      $fatal(1, "power_harness needs +activity_start_ns, +activity_end_ns and +activity_file");
    #(start_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    #(end_ns - start_ns);
    $dumpflush;
    $display("activity window %0.1f to %0.1f ns", start_ns, end_ns);
    $finish;
  end

endmodule
