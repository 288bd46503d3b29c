// ============================================================================
// corr_part.sv  -  correlator partition, one candidate
// ============================================================================

module corr_part #(
  parameter int BINS_PER_CYCLE = 2
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         part_clk_en,
  input  logic                         bc_valid,
  input  logic [10-BINS_PER_CYCLE:0]   bc_addr,
  input  logic                         bc_first,
  input  logic                         bc_ref_wr,
  input  logic [32*BINS_PER_CYCLE-1:0] bc_data,
  input  logic [3:0]                   part_shift,
  input  logic                         rb_req,
  input  logic [10-BINS_PER_CYCLE:0]   rb_addr,
  output logic                         rb_valid,
  output logic [32*BINS_PER_CYCLE-1:0] rb_data,
  input  logic                         bist_en,
  input  logic [8:0]                   bist_addr,
  input  logic [2:0]                   bist_op,
  input  logic [1:0]                   bist_pattern,
  input  logic                         bist_compare,
  output logic [2:0]                   bist_fail,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out
);

  localparam int ADDR_WIDTH = 11 - BINS_PER_CYCLE;
  localparam int DATA_WIDTH = 32 * BINS_PER_CYCLE;

  // At one bin per cycle the lowest address bit selects the bin of the word.
  function automatic logic [8:0] word_of(input logic [ADDR_WIDTH-1:0] address);
    return address[ADDR_WIDTH-1:ADDR_WIDTH-9];
  endfunction

  // Partial banks written by a beat
  function automatic logic [1:0] banks_of(input logic [ADDR_WIDTH-1:0] address);
    if (BINS_PER_CYCLE == 2) begin
      return 2'b11;
    end else begin
      return address[0] ? 2'b10 : 2'b01;
    end
  endfunction

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  // The enable register and the reset synchronizer run on the free clock, so
  // a gated partition wakes and leaves reset before its first beat.
  logic rst_n;
  logic clock_enable;
  logic clk;

  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= part_clk_en;
    end
  end

  clock_gate u_root_gate (
    .clk       (core_clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gclk      (clk)
  );

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic                  control_valid;
  logic [ADDR_WIDTH-1:0] control_addr;
  logic                  control_first;
  logic                  control_ref_write;
  logic [DATA_WIDTH-1:0] received;
  logic [3:0]            shift;
  logic                  readback_request;
  logic [ADDR_WIDTH-1:0] readback_addr;
  logic                  port_bist_en;
  logic [8:0]            port_bist_addr;
  logic [2:0]            port_bist_op;
  logic [1:0]            port_bist_pattern;
  logic                  port_bist_compare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_valid     <= 1'b0;
      control_addr      <= '0;
      control_first     <= 1'b0;
      control_ref_write <= 1'b0;
      received          <= '0;
      shift             <= '0;
      readback_request  <= 1'b0;
      readback_addr     <= '0;
      port_bist_en      <= 1'b0;
      port_bist_addr    <= '0;
      port_bist_op      <= '0;
      port_bist_pattern <= '0;
      port_bist_compare <= 1'b0;
    end else begin
      control_valid     <= bc_valid;
      control_addr      <= bc_addr;
      control_first     <= bc_first;
      control_ref_write <= bc_ref_wr;
      received          <= bc_data;
      shift             <= part_shift;
      readback_request  <= rb_req;
      readback_addr     <= rb_addr;
      port_bist_en      <= bist_en;
      port_bist_addr    <= bist_addr;
      port_bist_op      <= bist_op;
      port_bist_pattern <= bist_pattern;
      port_bist_compare <= bist_compare;
    end
  end

  // ==========================================================================
  // Beat control pipeline
  // ==========================================================================
  // Index k holds a beat's control after edge k of the broadcast pipeline.
  logic [7:3]            stage_valid;
  logic [6:3]            stage_first;
  logic [ADDR_WIDTH-1:0] stage_addr [3:7];
  logic                  stage_ref_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid     <= '0;
      stage_first     <= '0;
      stage_ref_write <= 1'b0;
      for (int stage = 3; stage <= 7; stage++) begin
        stage_addr[stage] <= '0;
      end
    end else begin
      stage_valid[3]  <= control_valid;
      stage_first[3]  <= control_first;
      stage_addr[3]   <= control_addr;
      stage_ref_write <= control_ref_write;
      for (int stage = 4; stage <= 7; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_addr[stage]  <= stage_addr[stage-1];
      end
      for (int stage = 4; stage <= 6; stage++) begin
        stage_first[stage] <= stage_first[stage-1];
      end
    end
  end

  // ==========================================================================
  // Reference SRAM
  // ==========================================================================
  // A beat reads the word addressed by the control register. A reference
  // write takes the port one cycle after its control, when its data has been
  // registered.
  logic [8:0]  control_word;
  logic        reference_write;
  logic        reference_enable;
  logic [8:0]  reference_addr;
  logic [63:0] reference_wdata;
  logic [63:0] reference_rdata;
  logic        reference_fail;

  assign control_word     = word_of(control_addr);
  assign reference_enable = control_valid || reference_write;
  assign reference_addr   = reference_write ? word_of(stage_addr[3]) : control_word;

  sram_sp_512x64 u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .en           (reference_enable),
    .we           (reference_write),
    .addr         (reference_addr),
    .wdata        (reference_wdata),
    .rdata        (reference_rdata),
    .bist_en      (port_bist_en),
    .bist_addr    (port_bist_addr),
    .bist_op      (port_bist_op),
    .bist_pattern (port_bist_pattern),
    .bist_compare (port_bist_compare),
    .bist_fail    (reference_fail)
  );

  // ==========================================================================
  // Bin routing for the configured width
  // ==========================================================================
  logic [31:0]           lane_received  [BINS_PER_CYCLE];
  logic [31:0]           lane_reference [BINS_PER_CYCLE];
  logic [31:0]           lane_partial   [BINS_PER_CYCLE];
  logic [31:0]           lane_sum       [BINS_PER_CYCLE];
  logic [31:0]           bank_read_data [2];
  logic                  readback_loaded;
  logic [DATA_WIDTH-1:0] readback_word;

  generate
    if (BINS_PER_CYCLE == 2) begin : g_two_bins
      // Lane k takes bin 2j + k and owns partial bank k
      for (genvar lane = 0; lane < 2; lane++) begin : g_lane_bins
        assign lane_received[lane]  = received[32*lane+:32];
        assign lane_reference[lane] = reference_rdata[32*lane+:32];
        assign lane_partial[lane]   = bank_read_data[lane];
      end

      assign reference_write = stage_ref_write;
      assign reference_wdata = received;
      assign readback_word   = {bank_read_data[1], bank_read_data[0]};
    end else begin : g_one_bin
      // One lane serves both banks. A reference word arrives as two beats,
      // and the low half is held until the high half completes the word.
      logic [31:0] reference_low;
      logic        readback_sampled_select;
      logic        readback_loaded_select;

      assign lane_received[0]  = received;
      assign lane_reference[0] = stage_addr[4][0] ? reference_rdata[63:32] : reference_rdata[31:0];
      assign lane_partial[0]   = stage_addr[6][0] ? bank_read_data[1] : bank_read_data[0];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          reference_low <= '0;
        end else if (stage_ref_write && !stage_addr[3][0]) begin
          reference_low <= received;
        end
      end

      assign reference_write = stage_ref_write && stage_addr[3][0];
      assign reference_wdata = {received, reference_low};

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          readback_sampled_select <= 1'b0;
          readback_loaded_select  <= 1'b0;
        end else begin
          readback_sampled_select <= readback_addr[0];
          readback_loaded_select  <= readback_sampled_select;
        end
      end

      assign readback_word = readback_loaded_select ? bank_read_data[1] : bank_read_data[0];
    end
  endgenerate

  // ==========================================================================
  // Multiply-accumulate lanes
  // ==========================================================================
  for (genvar lane = 0; lane < BINS_PER_CYCLE; lane++) begin : g_lane
    part_mac_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .received_bin  (lane_received[lane]),
      .reference_bin (lane_reference[lane]),
      .shift         (shift),
      .first         (stage_first[6]),
      .partial_bin   (lane_partial[lane]),
      .sum           (lane_sum[lane])
    );
  end

  // ==========================================================================
  // Partial banks
  // ==========================================================================
  logic [1:0]  write_enable;
  logic [8:0]  write_addr;
  logic [31:0] write_data [BINS_PER_CYCLE];
  logic        accumulate_read;
  logic        bank_read_enable;
  logic [8:0]  bank_read_addr;
  logic [1:0]  bank_fail;

  // Write registers, edge 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_addr   <= '0;
      for (int lane = 0; lane < BINS_PER_CYCLE; lane++) begin
        write_data[lane] <= '0;
      end
    end else begin
      write_enable <= stage_valid[7] ? banks_of(stage_addr[7]) : 2'b00;
      write_addr   <= word_of(stage_addr[7]);
      for (int lane = 0; lane < BINS_PER_CYCLE; lane++) begin
        write_data[lane] <= lane_sum[lane];
      end
    end
  end

  // Read port, shared by accumulation and readback. The first repetition
  // starts the sum and reads nothing.
  assign accumulate_read  = stage_valid[4] && !stage_first[4];
  assign bank_read_enable = readback_request || accumulate_read;
  assign bank_read_addr   = readback_request ? word_of(readback_addr) : word_of(stage_addr[4]);

  sram_dp_512x32 u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .wr_en        (write_enable[0]),
    .wr_addr      (write_addr),
    .wr_data      (write_data[0]),
    .rd_en        (bank_read_enable),
    .rd_addr      (bank_read_addr),
    .rd_data      (bank_read_data[0]),
    .bist_en      (port_bist_en),
    .bist_addr    (port_bist_addr),
    .bist_op      (port_bist_op),
    .bist_pattern (port_bist_pattern),
    .bist_compare (port_bist_compare),
    .bist_fail    (bank_fail[0])
  );

  sram_dp_512x32 u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .wr_en        (write_enable[1]),
    .wr_addr      (write_addr),
    .wr_data      (write_data[BINS_PER_CYCLE-1]),
    .rd_en        (bank_read_enable),
    .rd_addr      (bank_read_addr),
    .rd_data      (bank_read_data[1]),
    .bist_en      (port_bist_en),
    .bist_addr    (port_bist_addr),
    .bist_op      (port_bist_op),
    .bist_pattern (port_bist_pattern),
    .bist_compare (port_bist_compare),
    .bist_fail    (bank_fail[1])
  );

  // ==========================================================================
  // Readback
  // ==========================================================================
  logic readback_sampled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_sampled <= 1'b0;
      readback_loaded  <= 1'b0;
      rb_valid         <= 1'b0;
      rb_data          <= '0;
    end else begin
      readback_sampled <= readback_request;
      readback_loaded  <= readback_sampled;
      rb_valid         <= readback_loaded;
      if (readback_loaded) begin
        rb_data <= readback_word;
      end
    end
  end

  // ==========================================================================
  // BIST result and scan
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= {bank_fail, reference_fail};
    end
  end

  // Scan chains are stitched in the netlist.
  assign scan_out = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // A beat taken by the control register at edge 2 writes its pair at edge 9.
  // The case inequality lets the first six edges pass, where $past is unknown.
  // It samples on the free clock, which runs through a reset while the root
  // gate is shut, so no beat from before a reset is carried past it.
  beat_write_latency : assert property (
    @(posedge core_clk) disable iff (!rst_n)
    $past(control_valid, 6) !== 1'b1 || (write_enable == $past(banks_of(control_addr), 6) && write_addr == $past(control_word, 6))
  );

  // A reference write holds the reference port in the cycle after its control.
  reference_port_free : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(stage_ref_write && control_valid)
  );

  // Readback and accumulation share the partial banks' read port.
  bank_read_port_free : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(readback_request && accumulate_read)
  );

endmodule
