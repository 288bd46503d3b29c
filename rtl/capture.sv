// ============================================================================
// capture.sv  -  sample input, capture window and capture buffer
// ============================================================================

module capture (
  input  logic        core_clk,
  input  logic        write_clk,
  input  logic        core_rst_n,
  input  logic        core_port_rst_n,
  input  logic        sample_clk,
  input  logic        sample_port_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,
  input  logic        capture_wanted,
  input  logic        epoch_start,
  input  logic        epoch_end,
  input  logic [15:0] spacing,
  output logic        capture_start,
  output logic        capture_done,
  output logic        capture_skip,
  output logic        write_clock_enable,
  output logic        sample_path_ready,
  input  logic        capture_released,
  input  logic        cap_rd_en,
  input  logic [8:0]  cap_rd_addr,
  output logic [63:0] cap_rd_data,
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic [2:0]  bist_op,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_compare,
  output logic [1:0]  bist_fail
);

  // --------------------------------------------------------------------------
  // Sample input register
  // --------------------------------------------------------------------------
  // The input register and its delay stage have no reset. Their two edges
  // match the write-side reset synchronizer, so the first sample offered
  // after either reset port is released is the first one written.
  logic        input_valid;
  logic [11:0] input_i;
  logic [11:0] input_q;
  logic        delayed_valid;
  logic [23:0] delayed_sample;

  always_ff @(posedge sample_clk) begin
    input_valid    <= smp_valid;
    input_i        <= smp_i;
    input_q        <= smp_q;
    delayed_valid  <= input_valid;
    delayed_sample <= {input_q, input_i};
  end

  // --------------------------------------------------------------------------
  // FIFO into the core domain
  // --------------------------------------------------------------------------
  logic        read_rst_n;
  logic        sample_valid;
  logic [23:0] sample_data;

  capture_fifo u_fifo (
    .sample_clk        (sample_clk),
    .core_clk          (core_clk),
    .sample_port_rst_n (sample_port_rst_n),
    .core_port_rst_n   (core_port_rst_n),
    .test_mode         (test_mode),
    .write_valid       (delayed_valid),
    .write_data        (delayed_sample),
    .read_rst_n        (read_rst_n),
    .read_valid        (sample_valid),
    .read_data         (sample_data)
  );

  // The epoch is aborted while this level is low. The read-side reset is
  // asserted asynchronously, so it is synchronized before use as data.
  sync_2ff #(
    .WIDTH (1)
  ) u_read_reset_seen (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (read_rst_n),
    .q     (sample_path_ready)
  );

  // --------------------------------------------------------------------------
  // Sample counter
  // --------------------------------------------------------------------------
  logic [9:0] sample_count;

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      sample_count <= '0;
    end else if (sample_valid) begin
      sample_count <= sample_count + 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Capture rule
  // --------------------------------------------------------------------------
  logic        buffer_held;
  logic        first_capture;
  logic [15:0] since_start;
  logic        due;
  logic        allowed;
  logic        take;
  logic        capturing;
  logic        window_end;

  assign due        = sample_valid && sample_count == 10'd0;
  assign allowed    = !buffer_held && (first_capture || since_start >= spacing);
  assign take       = due && capture_wanted && allowed;
  assign window_end = sample_valid && sample_count == 10'd1023;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      buffer_held   <= 1'b0;
      first_capture <= 1'b0;
      since_start   <= '0;
    end else begin
      if (take) begin
        buffer_held <= 1'b1;
      end else if (capture_released || epoch_end) begin
        buffer_held <= 1'b0;
      end

      if (epoch_start) begin
        first_capture <= 1'b1;
      end else if (take) begin
        first_capture <= 1'b0;
      end

      // The spacing is only compared while captures are wanted, and that
      // window is unbroken within an epoch, so the count rests outside it.
      if (take) begin
        since_start <= 16'd1;
      end else if (capture_wanted && since_start != 16'hFFFF) begin
        since_start <= since_start + 16'd1;
      end
    end
  end

  // The write path clock runs around every due point as well as through a
  // window, so that the first sample of a taken capture finds it open.
  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      capturing          <= 1'b0;
      capture_start      <= 1'b0;
      capture_skip       <= 1'b0;
      write_clock_enable <= 1'b0;
    end else begin
      capturing          <= take || (capturing && !window_end);
      capture_start      <= take;
      capture_skip       <= due && capture_wanted && !allowed;
      write_clock_enable <= take || capturing || sample_count == 10'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer write path
  // --------------------------------------------------------------------------
  logic        write_enable;
  logic        write_upper;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  assign sample_i = sample_data[11:0];
  assign sample_q = sample_data[23:12];

  always_ff @(posedge write_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_enable  <= 1'b0;
      write_upper   <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_enable <= sample_valid && (take || capturing);
      if (sample_valid) begin
        write_upper   <= sample_count[9];
        write_address <= sample_count[8:0];
        write_data    <= {sample_q[11], sample_q, 3'b000, sample_i[11], sample_i, 3'b000};
      end
    end
  end

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      capture_done <= 1'b0;
    end else begin
      capture_done <= write_enable && write_upper && write_address == 9'd511;
    end
  end

  // --------------------------------------------------------------------------
  // Capture SRAMs
  // --------------------------------------------------------------------------
  // A held buffer is read only after its capture is complete, and the next
  // capture waits for the release, so writes and reads never meet.
  logic [1:0]  sram_write;
  logic [1:0]  sram_enable;
  logic [8:0]  sram_address;
  logic [31:0] sram_read_data [2];

  assign sram_write[0]  = write_enable && !write_upper;
  assign sram_write[1]  = write_enable && write_upper;
  assign sram_enable[0] = sram_write[0] || cap_rd_en;
  assign sram_enable[1] = sram_write[1] || cap_rd_en;
  assign sram_address   = write_enable ? write_address : cap_rd_addr;

  sram_sp_512x32 u_buffer0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .en           (sram_enable[0]),
    .we           (sram_write[0]),
    .addr         (sram_address),
    .wdata        (write_data),
    .rdata        (sram_read_data[0]),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_op      (bist_op),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[0])
  );

  sram_sp_512x32 u_buffer1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .en           (sram_enable[1]),
    .we           (sram_write[1]),
    .addr         (sram_address),
    .wdata        (write_data),
    .rdata        (sram_read_data[1]),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_op      (bist_op),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[1])
  );

  assign cap_rd_data = {sram_read_data[1], sram_read_data[0]};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(write_enable && cap_rd_en));

  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    take |-> write_clock_enable);

endmodule
