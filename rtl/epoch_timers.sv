// ============================================================================
// epoch_timers.sv  -  cycle counts and skip count of the result
// ============================================================================

module epoch_timers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        epoch_start,
  input  logic        forward_start,
  input  logic        broadcast_start,
  input  logic        broadcast_beat,
  input  logic        header_loaded,
  input  logic        skip,
  output logic [15:0] epoch_cycles,
  output logic [15:0] last_broadcast_cycles,
  output logic [15:0] accumulate_cycles,
  output logic [7:0]  skip_count
);

  logic        started;
  logic        counting;
  logic        awaiting_beat;
  logic        measuring;
  logic [15:0] span;

  // --------------------------------------------------------------------------
  // Epoch cycles, from the first forward transform to the result header
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      counting     <= 1'b0;
      epoch_cycles <= '0;
    end else if (epoch_start) begin
      started      <= 1'b0;
      counting     <= 1'b0;
      epoch_cycles <= '0;
    end else begin
      if (forward_start && !started) begin
        started  <= 1'b1;
        counting <= 1'b1;
      end else if (header_loaded) begin
        counting <= 1'b0;
      end

      if (counting && epoch_cycles != 16'hFFFF) begin
        epoch_cycles <= epoch_cycles + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast start and accumulation span
  // --------------------------------------------------------------------------
  // The span only counts from the first beat of a broadcast to the result
  // header. Beats come only from broadcasts, and every broadcast is over
  // before the header, so the count is the same at every beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting_beat         <= 1'b0;
      measuring             <= 1'b0;
      span                  <= '0;
      last_broadcast_cycles <= '0;
      accumulate_cycles     <= '0;
    end else if (epoch_start) begin
      awaiting_beat         <= 1'b0;
      measuring             <= 1'b0;
      span                  <= '0;
      last_broadcast_cycles <= '0;
      accumulate_cycles     <= '0;
    end else begin
      if (broadcast_start) begin
        awaiting_beat <= 1'b1;
      end else if (broadcast_beat) begin
        awaiting_beat <= 1'b0;
      end

      if (broadcast_beat && awaiting_beat) begin
        measuring <= 1'b1;
      end else if (header_loaded) begin
        measuring <= 1'b0;
      end

      if (broadcast_beat && awaiting_beat) begin
        span                  <= 16'd1;
        last_broadcast_cycles <= epoch_cycles;
        accumulate_cycles     <= 16'd1;
      end else if (measuring) begin
        span <= span + 16'd1;
        if (broadcast_beat) begin
          accumulate_cycles <= span + 16'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Skipped captures
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
    end else if (epoch_start) begin
      skip_count <= '0;
    end else if (skip && skip_count != 8'hFF) begin
      skip_count <= skip_count + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n)
    broadcast_beat |-> measuring || awaiting_beat);

endmodule
