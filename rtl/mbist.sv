// ============================================================================
// mbist.sv  -  memory BIST controller with its test access port
// ============================================================================

module mbist (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        test_mode,
  input  logic        epoch_busy,
  output logic        bist_running,
  output logic        bist_en,
  output logic [8:0]  bist_addr,
  output logic [2:0]  bist_op,
  output logic [1:0]  bist_pattern,
  output logic        bist_compare,
  input  logic [15:0] bist_fail
);

  logic        run;
  logic        done;
  logic [15:0] fail_flags;

  // ==========================================================================
  // Test clock domain
  // ==========================================================================
  logic        tap_rst_n;
  logic        test_logic_reset;
  logic [17:0] result_synced;
  logic [17:0] result_previous;
  logic [17:0] result_seen;
  logic [1:0]  fill_count;
  logic        result_valid;
  logic [15:0] flags_seen;
  logic        running_seen;
  logic        done_seen;
  logic        results_visible;
  logic        status_done;
  logic [17:0] status;

  reset_sync u_tap_reset_sync (
    .clk       (tap_tck),
    .rst_n     (tap_trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  tap_ctrl u_tap (
    .tck              (tap_tck),
    .rst_n            (tap_rst_n),
    .tms              (tap_tms),
    .tdi              (tap_tdi),
    .tdo              (tap_tdo),
    .status           (status),
    .run              (run),
    .test_logic_reset (test_logic_reset)
  );

  // Done, running and the fail flags cross as one value. One core edge can
  // change several of its bits, so a synchronized sample is taken only when
  // the next one agrees with it, and a sample that mixes two values is never
  // shown. After a test reset the comparison waits until both samples are
  // real, and no result counts as seen before then.
  sync_2ff #(
    .WIDTH (18)
  ) u_status_sync (
    .clk   (tap_tck),
    .rst_n (tap_rst_n),
    .d     ({fail_flags, bist_running, done}),
    .q     (result_synced)
  );

  always_ff @(posedge tap_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      result_previous <= '0;
      result_seen     <= '0;
      fill_count      <= '0;
      result_valid    <= 1'b0;
    end else begin
      result_previous <= result_synced;
      if (fill_count != 2'd3) begin
        fill_count <= fill_count + 2'd1;
      end else if (result_synced == result_previous) begin
        result_seen  <= result_synced;
        result_valid <= 1'b1;
      end
    end
  end

  assign {flags_seen, running_seen, done_seen} = result_seen;

  // A TAP reset hides the result of an earlier run. It shows again only
  // after done has been seen low, which a new run causes when it starts.
  always_ff @(posedge tap_tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      results_visible <= 1'b0;
    end else if (test_logic_reset) begin
      results_visible <= 1'b0;
    end else if (result_valid && !done_seen) begin
      results_visible <= 1'b1;
    end
  end

  assign status_done = done_seen && results_visible;
  assign status      = {status_done ? flags_seen : 16'b0, running_seen, status_done};

  // ==========================================================================
  // Run request, free-running core clock
  // ==========================================================================
  // The request is a level: a rise starts a run and a fall, which a TAP
  // reset causes, stops it. Rises seen while the synchronizer settles after
  // a core reset are ignored, so a run bit left set does not restart a run.
  logic       run_synced;
  logic       run_previous;
  logic [2:0] settle;
  logic       armed;
  logic       start;
  logic       begin_run;
  logic       complete;
  logic       engine_clk;

  sync_2ff u_run_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (run),
    .q     (run_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_previous <= 1'b0;
      settle       <= '0;
      armed        <= 1'b0;
    end else begin
      run_previous <= run_synced;
      settle       <= {settle[1:0], 1'b1};
      if (!run_synced || begin_run) begin
        armed <= 1'b0;
      end else if (!run_previous && settle[2]) begin
        armed <= 1'b1;
      end
    end
  end

  assign start = armed && !epoch_busy && !bist_running;

  // Done and fail flags
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done       <= 1'b0;
      fail_flags <= '0;
    end else if (begin_run) begin
      done       <= 1'b0;
      fail_flags <= '0;
    end else if (complete) begin
      done       <= 1'b1;
      fail_flags <= bist_fail;
    end
  end

  // ==========================================================================
  // March engine, gated while no run is requested or running
  // ==========================================================================
  clock_gate u_engine_gate (
    .clk       (core_clk),
    .enable    (start || bist_running),
    .test_mode (test_mode),
    .gclk      (engine_clk)
  );

  mbist_march u_march (
    .clk          (engine_clk),
    .rst_n        (core_rst_n),
    .start        (start),
    .stop         (!run_synced),
    .epoch_busy   (epoch_busy),
    .begin_run    (begin_run),
    .complete     (complete),
    .bist_running (bist_running),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_op      (bist_op),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare)
  );

endmodule
