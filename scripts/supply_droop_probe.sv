// ============================================================================
// supply_droop_probe.sv  -  sampled outputs of the densest square
// ============================================================================

`timescale 1ns/1ps

module supply_droop_probe;

  power_window window ();

  // Generated beside the build: SIGNALS and the assigns of samples
  `include "supply_droop_signals.svh"

  real    from_ns;
  real    to_ns;
  real    quarter_ns;
  real    edge_ns;
  string  file_name;
  integer file;

  // Samples are taken a quarter period after each core clock edge, clear of
  // the updates that the edge starts, so that every change of a sampled pin
  // falls between two samples.
  initial begin
    if (!$value$plusargs("droop_from_ns=%f", from_ns) || !$value$plusargs("droop_to_ns=%f", to_ns)
        || !$value$plusargs("droop_file=%s", file_name))
      $fatal(1, "supply_droop_probe needs +droop_from_ns, +droop_to_ns and +droop_file");
    file = $fopen(file_name, "w");
    if (file == 0)
      $fatal(1, "supply_droop_probe cannot write %s", file_name);

    @(posedge window.bench.core_clk);
    quarter_ns = window.bench.core_period / 4.0;
    if (from_ns - 2.0 * window.bench.core_period > $realtime)
      #(from_ns - 2.0 * window.bench.core_period - $realtime);

    @(negedge window.bench.core_clk);
    #(quarter_ns);
    $fwrite(file, "S %0d %h\n", SIGNALS, samples);

    while (edge_ns < to_ns + window.bench.core_period) begin
      @(posedge window.bench.core_clk);
      edge_ns = $realtime;
      #(quarter_ns);
      $fwrite(file, "P %0d %.3f %h\n", window.bench.cycle, edge_ns, samples);
      @(negedge window.bench.core_clk);
      #(quarter_ns);
      $fwrite(file, "N %h\n", samples);
    end

    $fclose(file);
    $display("DROOP PROBE DONE %0.1f %0.1f", from_ns, to_ns);
    $finish;
  end

endmodule
