// ============================================================================
// power_window.sv  -  testbench with switching activity over one window
// ============================================================================

`timescale 1ns/1ps

module power_window;

  corr_tb bench ();

  real   from_ns;
  real   to_ns;
  string file_name;

  // The bench runs unchanged. With a window given, the activity of the design
  // is recorded from its start, and the run ends at its end.
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("power_file=%s", file_name))
        file_name = "activity.saif";
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW DONE %0.1f %0.1f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
