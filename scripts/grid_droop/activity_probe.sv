// ============================================================================
// activity_probe.sv  -  sampled pins of every cell in the design
// ============================================================================

`timescale 1ns/1ps

module activity_probe;

  power_window window ();

  // Generated beside the build: SIGNALS, samples and the task take_samples
  `include "activity_signals.svh"

  localparam int LEAD_CYCLES = 4;

  real    from_ns;
  real    to_ns;
  real    quarter_ns;
  real    edge_ns;
  string  samples_name;
  string  edges_name;
  integer samples_file;
  integer edges_file;

  // Samples are taken a quarter period after each core clock edge, clear of
  // the updates that the edge starts. The pins are read only at these times,
  // so the simulation does not gather the whole vector at every event.
  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
        || !$value$plusargs("activity_samples=%s", samples_name)
        || !$value$plusargs("activity_edges=%s", edges_name))
      $fatal(1, "activity_probe needs +activity_from_ns, +activity_to_ns, +activity_samples and +activity_edges");
    samples_file = $fopen(samples_name, "wb");
    edges_file = $fopen(edges_name, "w");
    if (samples_file == 0 || edges_file == 0)
      $fatal(1, "activity_probe cannot write %s or %s", samples_name, edges_name);

    @(posedge window.bench.core_clk);
    quarter_ns = window.bench.core_period / 4.0;
    if (from_ns - LEAD_CYCLES * window.bench.core_period > $realtime)
      #(from_ns - LEAD_CYCLES * window.bench.core_period - $realtime);

    @(negedge window.bench.core_clk);
    #(quarter_ns);
    take_samples();
    $fwrite(samples_file, "%u", samples);
    $fwrite(edges_file, "S %0d\n", SIGNALS);

    while (edge_ns < to_ns + LEAD_CYCLES * window.bench.core_period) begin
      @(posedge window.bench.core_clk);
      edge_ns = $realtime;
      #(quarter_ns);
      take_samples();
      $fwrite(samples_file, "%u", samples);
      $fwrite(edges_file, "P %0d %.3f\n", window.bench.cycle, edge_ns);
      @(negedge window.bench.core_clk);
      #(quarter_ns);
      take_samples();
      $fwrite(samples_file, "%u", samples);
    end

    $fclose(samples_file);
    $fclose(edges_file);
    $display("ACTIVITY PROBE DONE %0.1f %0.1f", from_ns, to_ns);
    $finish;
  end

endmodule
