// ============================================================================
// pkt_refload.sv  -  reference-load word assembly
// ============================================================================

module pkt_refload (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        load_header,
  input  logic        address_beat,
  input  logic        data_beat,
  input  logic        beat_last,
  input  logic [15:0] beat_data,
  input  logic        word_written,
  output logic        load_open,
  output logic        word_pending,
  output logic        data_space,
  output logic [1:0]  word_candidate,
  output logic [8:0]  word_address,
  output logic [63:0] word_data,
  output logic [3:0]  load_partitions
);

  logic [1:0]  load_candidate;
  logic [8:0]  next_address;
  logic [1:0]  beat_count;
  logic [47:0] assembly;
  logic        word_complete;
  logic        closing;

  assign word_complete = data_beat && beat_count == 2'd3;
  assign closing       = (address_beat || data_beat) && beat_last;

  // --------------------------------------------------------------------------
  // Load clock
  // --------------------------------------------------------------------------
  logic load_clk;

  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load_header || load_open || word_pending || !rst_n),
    .test_mode (test_mode),
    .gclk      (load_clk)
  );

  // --------------------------------------------------------------------------
  // Packet state and assembly
  // --------------------------------------------------------------------------
  // A last beat inside a word drops the partial word, because the count
  // restarts and nothing is written.
  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_open      <= 1'b0;
      load_candidate <= '0;
      next_address   <= '0;
      beat_count     <= '0;
      assembly       <= '0;
    end else begin
      if (load_header) begin
        load_open      <= 1'b1;
        load_candidate <= beat_data[11:10];
      end else if (closing) begin
        load_open <= 1'b0;
      end

      if (address_beat) begin
        next_address <= beat_data[8:0];
      end else if (word_complete) begin
        next_address <= next_address + 9'd1;
      end

      if (address_beat || closing) begin
        beat_count <= '0;
      end else if (data_beat) begin
        beat_count <= beat_count + 2'd1;
      end

      // Constant slices per beat, for the same reason as the candidate
      // results in the sequencer.
      for (int b = 0; b < 3; b++) begin
        if (data_beat && beat_count == 2'(b)) begin
          assembly[16 * b +: 16] <= beat_data;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word waiting for the broadcast bus
  // --------------------------------------------------------------------------
  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending   <= 1'b0;
      word_candidate <= '0;
      word_address   <= '0;
      word_data      <= '0;
    end else if (word_complete) begin
      word_pending   <= 1'b1;
      word_candidate <= load_candidate;
      word_address   <= next_address;
      word_data      <= {beat_data, assembly};
    end else if (word_written) begin
      word_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Space for the next data beat
  // --------------------------------------------------------------------------
  // The next beat may complete a word only once the previous word has left.
  logic       pending_after;
  logic [1:0] count_after;

  assign pending_after = word_complete || (word_pending && !word_written);

  always_comb begin
    if (address_beat || closing) begin
      count_after = 2'd0;
    end else if (data_beat) begin
      count_after = beat_count + 2'd1;
    end else begin
      count_after = beat_count;
    end
  end

  assign data_space = !(pending_after && count_after == 2'd3);

  for (genvar c = 0; c < 4; c++) begin : gen_partitions
    assign load_partitions[c] = (load_open && load_candidate == 2'(c)) ||
                                (word_pending && word_candidate == 2'(c));
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n)
    word_complete |-> !word_pending || word_written);

  assert property (@(posedge clk) disable iff (!rst_n)
    address_beat || data_beat |-> load_open);

endmodule
