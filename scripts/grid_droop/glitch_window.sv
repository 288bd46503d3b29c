// ============================================================================
// glitch_window.sv  -  testbench that dumps the design over chosen windows
// ============================================================================

`timescale 1ns/1ps

module glitch_window;

  corr_tb bench ();

  string windows_name;
  string dump_name;
  int    stream;
  int    count;
  real   from_ns;
  real   to_ns;
  real   clock_delay_ns;
  logic  core_clk_late;

  // The bench drives and samples the ports on the falling edge of its own
  // clock, as if the neighbours were clocked with the top's registers. With
  // cell delays the top's registers are clocked a whole tree later, so the
  // top's clock port is forced to the bench's clock delayed by the period less
  // the neighbours' insertion delay, as the constraints place them.
  initial begin
    core_clk_late = 1'b0;
    if ($value$plusargs("glitch_clock_delay_ns=%f", clock_delay_ns)) begin
      if (clock_delay_ns <= 0.0)
        $fatal(1, "the clock delay must be positive, not %0.3f ns", clock_delay_ns);
      force bench.dut.core_clk = core_clk_late;
    end
  end

  always @(bench.core_clk)
    core_clk_late <= #(clock_delay_ns) bench.core_clk;

  // The bench runs unchanged and ends the run. Each line of the windows file
  // holds a start and an end in ns, in rising order. The cell-level nets of
  // the top and of each partition copy are dumped inside the windows alone.
  initial begin
    if ($value$plusargs("glitch_windows=%s", windows_name)) begin
      if (!$value$plusargs("glitch_file=%s", dump_name))
        dump_name = "glitch.vcd";
      stream = $fopen(windows_name, "r");
      if (stream == 0)
        $fatal(1, "cannot open the windows file %s", windows_name);
      $dumpfile(dump_name);
      count = 0;
      while ($fscanf(stream, "%f %f", from_ns, to_ns) == 2) begin
        if (from_ns < $realtime || to_ns <= from_ns)
          $fatal(1, "window %0.3f to %0.3f ns is out of order", from_ns, to_ns);
        #(from_ns - $realtime);
        if (count == 0)
          $dumpvars(1, bench.dut, bench.dut.u_part0, bench.dut.u_part1, bench.dut.u_part2, bench.dut.u_part3);
        else
          $dumpon;
        #(to_ns - from_ns);
        $dumpoff;
        count++;
      end
      $fclose(stream);
      if (count == 0)
        $fatal(1, "the windows file %s holds no window", windows_name);
      $display("GLITCH WINDOWS DONE %0d", count);
    end
  end

endmodule
