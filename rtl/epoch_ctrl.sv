// ============================================================================
// epoch_ctrl.sv  -  epoch sequencer, unit clock enables and status
// ============================================================================

module epoch_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        start_request,
  input  logic        bist_running,
  input  logic        bist_en,
  output logic        epoch_busy,
  output logic        epoch_running,
  output logic        start_queued,
  output logic [15:0] epoch_count,

  output logic        load_working,
  input  logic [3:0]  mask,
  input  logic [5:0]  reps,
  input  logic [3:0]  servo_mask,

  input  logic        load_pending,
  input  logic        load_active,
  input  logic        word_pending,
  input  logic [3:0]  load_partitions,
  output logic        ref_write,

  input  logic        sample_path_ready,
  output logic        capture_wanted,
  output logic        epoch_start,
  output logic        epoch_end,
  input  logic        capture_start,
  input  logic        capture_done,
  input  logic        capture_skip,

  output logic        start_forward,
  output logic        start_broadcast,
  output logic        broadcast_first,
  output logic        start_readback,
  output logic        start_inverse,
  output logic [1:0]  candidate,
  input  logic        fft_busy,
  input  logic        fft_done,
  input  logic        broadcast_beat,
  input  logic [9:0]  peak_lag,
  input  logic [15:0] peak_fine,
  input  logic [15:0] peak_phase,
  input  logic [15:0] peak_power,

  input  logic        servo_clear_request,
  output logic        servo_update,
  output logic        servo_clear,
  output logic [3:0]  servo_select,
  input  logic        servo_done,
  input  logic        servo_updated,

  output logic        fft_clock_enable,
  output logic        peak_clock_enable,
  output logic        servo_clock_enable,
  output logic [3:0]  part_clk_en,

  output logic        bus_busy,
  output logic [3:0]  accumulation_open,

  output logic        result_request,
  input  logic        result_header_loaded,
  input  logic        result_done,
  output logic        aborted,
  output logic        servo_applied,
  output logic        servo_restarted,
  output logic [15:0] epoch_cycles,
  output logic [15:0] last_broadcast_cycles,
  output logic [15:0] accumulate_cycles,
  output logic [7:0]  skip_count,
  output logic [39:0] lags,
  output logic [63:0] fines,
  output logic [63:0] phases,
  output logic [63:0] powers
);

  typedef enum logic [3:0] {
    IDLE,
    START,
    CAPTURE,
    FORWARD,
    BROADCAST_WAKE,
    BROADCAST,
    READBACK_WAKE,
    READBACK,
    INVERSE_ISSUE,
    INVERSE,
    SERVO_WAKE,
    SERVO,
    RESULT,
    FINISH
  } epoch_state_t;

  // A command that reaches the partitions is issued this many cycles after
  // their enables are requested. Its first beat follows two cycles later at
  // the earliest, so the enables lead it by at least five cycles.
  localparam logic [2:0] WAKE_CYCLES  = 3'd4;
  localparam logic [2:0] SERVO_CYCLES = 3'd2;

  // Lowest set bit of bits at or above first, with a found flag in bit 2
  function automatic logic [2:0] lowest_from(input logic [3:0] bits, input logic [2:0] first);
    logic [2:0] result;
    result = 3'b000;
    for (int c = 3; c >= 0; c--) begin
      if (bits[c] && 3'(c) >= first) begin
        result = {1'b1, 2'(c)};
      end
    end
    return result;
  endfunction

  epoch_state_t state;
  logic [2:0]   wait_count;
  logic [6:0]   captures_taken;
  logic [6:0]   broadcasts_done;
  logic         capture_ready;
  logic [1:0]   guard;
  logic         clear_pending;

  logic [6:0]   reps_total;
  logic         last_broadcast;
  logic         fft_free;
  logic         command_ok;
  logic         ref_ok;
  logic         bus_held;
  logic         abort_window;
  logic [2:0]   first_candidate;
  logic [2:0]   next_candidate;

  assign reps_total      = {1'b0, reps} + 7'd1;
  assign last_broadcast  = broadcasts_done + 7'd1 == reps_total;
  assign first_candidate = lowest_from(mask, 3'd0);
  assign next_candidate  = lowest_from(mask, {1'b0, candidate} + 3'd1);

  // A command and a reference write never share a cycle, and each waits
  // three cycles after the other so that busy has risen in between. A
  // reference word takes the broadcast bus whenever no broadcast or readback
  // holds it, so it also goes during a transform and the peak search.
  assign bus_held   = state inside {BROADCAST, READBACK};
  assign fft_free   = !fft_busy && guard == 2'd0;
  assign command_ok = fft_free && !word_pending;
  assign ref_ok     = guard == 2'd0 && !bus_held && word_pending && !bist_running && !bist_en;

  assign abort_window = state inside {START, CAPTURE, FORWARD, BROADCAST_WAKE, BROADCAST,
                                      READBACK_WAKE, READBACK, INVERSE_ISSUE, INVERSE};

  // --------------------------------------------------------------------------
  // Decoded outputs
  // --------------------------------------------------------------------------
  assign epoch_busy     = state != IDLE || load_active;
  assign epoch_running  = state != IDLE;
  assign load_working   = state == START;
  assign epoch_start    = state == START;
  assign epoch_end      = state == FINISH;
  assign result_request = state == RESULT;
  assign bus_busy       = state inside {BROADCAST_WAKE, BROADCAST, READBACK_WAKE, READBACK};
  assign servo_select   = servo_mask & mask;
  assign capture_wanted = state inside {CAPTURE, FORWARD, BROADCAST_WAKE, BROADCAST} &&
                          !aborted && captures_taken < reps_total;

  // --------------------------------------------------------------------------
  // Sequencer clock
  // --------------------------------------------------------------------------
  // The gate opens in the cycle of any event that can move a register below,
  // and the hold keeps it open for 16 further cycles so that the guard, the
  // pulses and the unit and partition holds settle before it closes. A
  // capture that ends after an aborted epoch is let through as well.
  logic epoch_request;
  logic epoch_linger;
  logic epoch_clk;

  assign epoch_request = state != IDLE || start_request || start_queued || load_active ||
                         bist_running || bist_en || clear_pending || servo_clear_request ||
                         capture_done;

  epoch_clock_hold u_epoch_hold (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (epoch_request),
    .enable  (epoch_linger)
  );

  clock_gate u_epoch_gate (
    .clk       (clk),
    .enable    (epoch_request || epoch_linger),
    .test_mode (test_mode),
    .gclk      (epoch_clk)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      wait_count        <= '0;
      start_queued      <= 1'b0;
      captures_taken    <= '0;
      broadcasts_done   <= '0;
      capture_ready     <= 1'b0;
      guard             <= '0;
      aborted           <= 1'b0;
      servo_applied     <= 1'b0;
      accumulation_open <= '0;
      candidate         <= '0;
      start_forward     <= 1'b0;
      start_broadcast   <= 1'b0;
      broadcast_first   <= 1'b0;
      start_readback    <= 1'b0;
      start_inverse     <= 1'b0;
      ref_write         <= 1'b0;
      servo_update      <= 1'b0;
      epoch_count       <= '0;
    end else begin
      start_forward   <= 1'b0;
      start_broadcast <= 1'b0;
      start_readback  <= 1'b0;
      start_inverse   <= 1'b0;
      ref_write       <= 1'b0;
      servo_update    <= 1'b0;

      if (guard != 2'd0) begin
        guard <= guard - 2'd1;
      end

      if (ref_ok) begin
        ref_write <= 1'b1;
        guard     <= 2'd3;
      end

      // One start is queued, and a further one is dropped
      if (state == START) begin
        start_queued <= start_request;
      end else if (start_request) begin
        start_queued <= 1'b1;
      end

      if (capture_start) begin
        captures_taken <= captures_taken + 7'd1;
      end

      if (capture_done) begin
        capture_ready <= 1'b1;
      end

      if (abort_window && !sample_path_ready) begin
        aborted <= 1'b1;
      end

      unique case (state)
        // An epoch starts no sooner than the second idle cycle. A BIST run
        // waiting on the epoch sees the first one and goes ahead, and a run
        // that starts in the same cycle as an epoch withdraws.
        IDLE: begin
          wait_count <= 3'd1;
          if (wait_count != 3'd0 && start_queued && !bist_running && !bist_en) begin
            state <= START;
          end
        end

        START: begin
          wait_count      <= '0;
          captures_taken  <= '0;
          broadcasts_done <= '0;
          capture_ready   <= 1'b0;
          aborted         <= !sample_path_ready;
          servo_applied   <= 1'b0;
          state           <= CAPTURE;
        end

        CAPTURE: begin
          if (aborted) begin
            state <= RESULT;
          end else if (capture_ready && command_ok) begin
            start_forward <= 1'b1;
            guard         <= 2'd3;
            capture_ready <= 1'b0;
            state         <= FORWARD;
          end
        end

        FORWARD: begin
          wait_count <= '0;
          if (fft_done) begin
            state <= aborted ? RESULT : BROADCAST_WAKE;
          end
        end

        BROADCAST_WAKE: begin
          if (wait_count != WAKE_CYCLES) begin
            wait_count <= wait_count + 3'd1;
          end
          if (aborted) begin
            state <= RESULT;
          end else if (wait_count == WAKE_CYCLES && !load_pending && command_ok && outside_asleep) begin
            start_broadcast <= 1'b1;
            broadcast_first <= broadcasts_done == 7'd0;
            guard           <= 2'd3;
            state           <= BROADCAST;
            if (broadcasts_done == 7'd0) begin
              accumulation_open <= mask;
            end
          end
        end

        BROADCAST: begin
          wait_count <= '0;
          if (fft_done) begin
            broadcasts_done <= broadcasts_done + 7'd1;
            if (last_broadcast) begin
              accumulation_open <= '0;
              candidate         <= first_candidate[1:0];
            end
            if (aborted) begin
              state <= RESULT;
            end else if (!last_broadcast) begin
              state <= CAPTURE;
            end else if (first_candidate[2]) begin
              state <= READBACK_WAKE;
            end else begin
              state <= SERVO_WAKE;
            end
          end
        end

        READBACK_WAKE: begin
          if (wait_count != WAKE_CYCLES) begin
            wait_count <= wait_count + 3'd1;
          end
          if (aborted) begin
            state <= RESULT;
          end else if (wait_count == WAKE_CYCLES && !load_pending && command_ok) begin
            start_readback <= 1'b1;
            guard          <= 2'd3;
            state          <= READBACK;
          end
        end

        READBACK: begin
          wait_count <= '0;
          if (fft_done) begin
            state <= aborted ? RESULT : INVERSE_ISSUE;
          end
        end

        INVERSE_ISSUE: begin
          if (aborted) begin
            state <= RESULT;
          end else if (command_ok) begin
            start_inverse <= 1'b1;
            guard         <= 2'd3;
            state         <= INVERSE;
          end
        end

        INVERSE: begin
          if (fft_done) begin
            candidate <= next_candidate[1:0];
            if (aborted) begin
              state <= RESULT;
            end else if (next_candidate[2]) begin
              state <= READBACK_WAKE;
            end else begin
              state <= SERVO_WAKE;
            end
          end
        end

        SERVO_WAKE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == SERVO_CYCLES) begin
            servo_update <= 1'b1;
            state        <= SERVO;
          end
        end

        SERVO: begin
          if (servo_done) begin
            servo_applied <= servo_updated;
            state         <= RESULT;
          end
        end

        RESULT: begin
          if (result_done) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          wait_count        <= '0;
          accumulation_open <= '0;
          epoch_count       <= epoch_count + 16'd1;
          state             <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Candidate results
  // --------------------------------------------------------------------------
  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      lags   <= '0;
      fines  <= '0;
      phases <= '0;
      powers <= '0;
    end else if (state == INVERSE && fft_done) begin
      // Constant slices per candidate: the mutation flow's view of a
      // variable-index write simulated wrongly and left candidates 1 to 3 at 0.
      for (int c = 0; c < 4; c++) begin
        if (candidate == 2'(c)) begin
          lags[10 * c +: 10]   <= peak_lag;
          fines[16 * c +: 16]  <= peak_fine;
          phases[16 * c +: 16] <= peak_phase;
          powers[16 * c +: 16] <= peak_power;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result counters
  // --------------------------------------------------------------------------
  epoch_timers u_timers (
    .clk                   (epoch_clk),
    .rst_n                 (rst_n),
    .epoch_start           (epoch_start),
    .forward_start         (start_forward),
    .broadcast_start       (start_broadcast),
    .broadcast_beat        (broadcast_beat),
    .header_loaded         (result_header_loaded),
    .skip                  (capture_skip),
    .epoch_cycles          (epoch_cycles),
    .last_broadcast_cycles (last_broadcast_cycles),
    .accumulate_cycles     (accumulate_cycles),
    .skip_count            (skip_count)
  );

  // --------------------------------------------------------------------------
  // Servo clear
  // --------------------------------------------------------------------------
  // The clear waits until the servo clock has been enabled for a cycle. It
  // also waits out the servo's step, from the update until the epoch takes
  // the step's status, so that the step and the restart flag both see the
  // clear either before the step or after it.
  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      servo_clear   <= 1'b0;
    end else begin
      servo_clear <= clear_pending && servo_clock_enable && !servo_clear && state != SERVO;
      if (servo_clear_request) begin
        clear_pending <= 1'b1;
      end else if (servo_clear) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Servo restart flag
  // --------------------------------------------------------------------------
  // A restart of the servo's integrator (its clear, or a core reset) is held
  // pending, stored inverted so that it resets to pending. The event that
  // takes the epoch's servo_applied status reports the pending flag, and an
  // update of the servo ends it.
  // An epoch's start zeroes the reported bit, so an aborted epoch reports 0.
  // Both flops run on the free core clock: no gated clock is open both when
  // a clear arrives with the sequencer idle and at the epoch's end.
  logic restart_pending_n;
  logic servo_capture;

  assign servo_capture = state == SERVO && servo_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending_n <= 1'b0;
      servo_restarted   <= 1'b0;
    end else begin
      if (servo_clear) begin
        restart_pending_n <= 1'b0;
      end else if (servo_capture && servo_updated) begin
        restart_pending_n <= 1'b1;
      end
      if (state == START) begin
        servo_restarted <= 1'b0;
      end else if (servo_capture) begin
        servo_restarted <= !restart_pending_n;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unit and partition clock enables
  // --------------------------------------------------------------------------
  logic       fft_request;
  logic       peak_request;
  logic       servo_request;
  logic       bist_active;
  logic [3:0] epoch_partitions;

  assign bist_active   = bist_running || bist_en;
  assign fft_request   = state != IDLE || load_active || bist_active;
  assign peak_request  = state inside {READBACK_WAKE, READBACK, INVERSE_ISSUE, INVERSE};
  assign servo_request = state inside {SERVO_WAKE, SERVO} || clear_pending;

  // The broadcast bus is shared, so a partition outside the mask that is
  // still awake after a reference load would take the beats into its own
  // partial banks. The broadcast waits until its enable has dropped.
  logic outside_asleep;

  assign outside_asleep = (part_clk_en & ~mask) == 4'b0000;

  always_comb begin
    if (state inside {BROADCAST_WAKE, BROADCAST}) begin
      epoch_partitions = mask;
    end else if (state inside {READBACK_WAKE, READBACK}) begin
      epoch_partitions = 4'b0001 << candidate;
    end else begin
      epoch_partitions = 4'b0000;
    end
  end

  epoch_clock_hold u_fft_hold (
    .clk     (epoch_clk),
    .rst_n   (rst_n),
    .request (fft_request),
    .enable  (fft_clock_enable)
  );

  epoch_clock_hold u_peak_hold (
    .clk     (epoch_clk),
    .rst_n   (rst_n),
    .request (peak_request),
    .enable  (peak_clock_enable)
  );

  epoch_clock_hold u_servo_hold (
    .clk     (epoch_clk),
    .rst_n   (rst_n),
    .request (servo_request),
    .enable  (servo_clock_enable)
  );

  // The hold keeps a partition running until its last partial-bank write,
  // which follows the last beat by nine edges.
  for (genvar p = 0; p < 4; p++) begin : gen_part_hold
    epoch_clock_hold u_hold (
      .clk     (epoch_clk),
      .rst_n   (rst_n),
      .request (epoch_partitions[p] || load_partitions[p] || bist_active),
      .enable  (part_clk_en[p])
    );
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({start_forward, start_broadcast, start_readback, start_inverse, ref_write}));

  assert property (@(posedge clk) disable iff (!rst_n)
    start_broadcast || start_readback || ref_write |-> fft_clock_enable);

  assert property (@(posedge clk) disable iff (!rst_n)
    start_broadcast |-> (part_clk_en & mask) == mask);

  assert property (@(posedge clk) disable iff (!rst_n)
    start_broadcast |-> (part_clk_en & ~mask) == 4'b0000);

  assert property (@(posedge clk) disable iff (!rst_n)
    start_readback |-> part_clk_en[candidate]);

  assert property (@(posedge clk) disable iff (!rst_n)
    state == SERVO && !servo_update |-> !servo_clear);

  // With the sequencer clock stopped, nothing below it may be waiting to move
  assert property (@(posedge clk) disable iff (!rst_n)
    !(epoch_request || epoch_linger) |->
      wait_count == 3'd1 && guard == 2'd0 && !ref_write && !servo_update && !servo_clear &&
      {start_forward, start_broadcast, start_readback, start_inverse} == 4'b0000 &&
      part_clk_en == 4'b0000 && !fft_clock_enable && !peak_clock_enable && !servo_clock_enable);

endmodule
