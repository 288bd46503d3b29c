// ============================================================================
// reset_xcheck_tb.sv  -  outputs of corr_top known after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_HALF_NS   = 8.695 / 2;
  localparam real SAMPLE_HALF_NS = 32.552 / 2;
  localparam real TEST_HALF_NS   = 40.0 / 2;
  localparam int  RESET_CYCLES   = 16;
  localparam int  SETTLE_CYCLES  = 2;
  localparam int  RUN_CYCLES     = 400;

  logic        core_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        tap_tck = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        sample_rst_n = 1'b1;
  logic        tap_trst_n = 1'b1;
  logic [15:0] pkt_in_data = '0;
  logic        pkt_in_valid = 1'b0;
  logic        pkt_in_last = 1'b0;
  logic        pkt_out_ready = 1'b1;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [5:0]  scan_in = '0;

  logic        pkt_in_ready;
  logic [15:0] pkt_out_data;
  logic        pkt_out_valid;
  logic        pkt_out_last;
  logic [31:0] synth_fcw;
  logic [15:0] synth_phase;
  logic        synth_strobe;
  logic        tap_tdo;
  logic [5:0]  scan_out;

  corr_top dut (.*);

  always #(CORE_HALF_NS)   core_clk   = ~core_clk;
  always #(SAMPLE_HALF_NS) sample_clk = ~sample_clk;
  always #(TEST_HALF_NS)   tap_tck    = ~tap_tck;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // The sample stream runs from the start, so that its side of the FIFO
  // leaves reset with traffic, as in the field.
  always @(posedge sample_clk) begin
    smp_valid <= 1'b1;
    smp_i     <= smp_i + 12'd37;
    smp_q     <= smp_q - 12'd11;
  end

  // --------------------------------------------------------------------------
  // Output watch
  // --------------------------------------------------------------------------
  int  checked_cycles = 0;
  int  unknown_count = 0;
  bit  watching = 1'b0;
  bit  reported [string];

  task automatic watch(string name, logic [63:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index])) begin
        if (!reported.exists(name)) begin
          reported[name] = 1'b1;
          unknown_count++;
          $display("UNKNOWN %s %0t", name, $time);
        end
        return;
      end
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      checked_cycles++;
      watch("pkt_in_ready", 64'(pkt_in_ready), 1);
      watch("pkt_out_data", 64'(pkt_out_data), 16);
      watch("pkt_out_valid", 64'(pkt_out_valid), 1);
      watch("pkt_out_last", 64'(pkt_out_last), 1);
      watch("synth_fcw", 64'(synth_fcw), 32);
      watch("synth_phase", 64'(synth_phase), 16);
      watch("synth_strobe", 64'(synth_strobe), 1);
      watch("tap_tdo", 64'(tap_tdo), 1);
      watch("scan_out", 64'(scan_out), 6);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The resets fall 1 ns in, so that the clear of every register sees an
  // edge. The watch starts two core cycles into the reset, because every
  // output register is cleared asynchronously and must be known from then on.
  initial begin
    #1;
    core_rst_n   = 1'b0;
    sample_rst_n = 1'b0;
    tap_trst_n   = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    watching = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n   = 1'b1;
    sample_rst_n = 1'b1;
    tap_trst_n   = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("XCHECK DONE %0d %0d", checked_cycles, unknown_count);
    $finish;
  end

endmodule
