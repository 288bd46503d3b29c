// ============================================================================
// capture_fifo.sv  -  sample FIFO from sample clock to core clock
// ============================================================================

module capture_fifo (
  input  logic        sample_clk,
  input  logic        core_clk,
  input  logic        sample_port_rst_n,
  input  logic        core_port_rst_n,
  input  logic        test_mode,
  input  logic        write_valid,
  input  logic [23:0] write_data,
  output logic        read_rst_n,
  output logic        read_valid,
  output logic [23:0] read_data
);

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Side resets
  // --------------------------------------------------------------------------
  // Either port reset clears both sides. Each side releases through its own
  // synchronizer, so the pointers restart together at zero.
  logic either_rst_n;
  logic write_rst_n;

  assign either_rst_n = sample_port_rst_n && core_port_rst_n;

  reset_sync u_write_reset_sync (
    .clk       (sample_clk),
    .rst_n     (either_rst_n),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  reset_sync u_read_reset_sync (
    .clk       (core_clk),
    .rst_n     (either_rst_n),
    .test_mode (test_mode),
    .rst_n_out (read_rst_n)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [3:0]  write_pointer;
  logic [3:0]  write_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_synced;
  logic [23:0] storage [8];
  logic        full;
  logic        write_accept;

  assign write_next   = write_pointer + 4'd1;
  assign full         = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_accept = write_valid && !full;

  sync_2ff #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (sample_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  always_ff @(posedge sample_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_accept) begin
      write_pointer <= write_next;
      write_gray    <= to_gray(write_next);
    end
  end

  always_ff @(posedge sample_clk) begin
    if (write_accept) begin
      storage[write_pointer[2:0]] <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [3:0] read_pointer;
  logic [3:0] read_next;
  logic [3:0] write_gray_synced;
  logic       empty;

  assign read_next = read_pointer + 4'd1;
  assign empty     = read_gray == write_gray_synced;

  sync_2ff #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  always_ff @(posedge core_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      read_valid   <= 1'b0;
      read_data    <= '0;
    end else begin
      read_valid <= !empty;
      if (!empty) begin
        read_pointer <= read_next;
        read_gray    <= to_gray(read_next);
        read_data    <= storage[read_pointer[2:0]];
      end
    end
  end

endmodule
