// ============================================================================
// fft.sv  -  FFT engine, banks, broadcast and readback control
// ============================================================================

module fft #(
  parameter int BINS_PER_CYCLE = 2
) (
  input  logic                          clk,
  input  logic                          peak_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic                          start_forward,
  input  logic                          start_broadcast,
  input  logic                          broadcast_first,
  input  logic                          start_readback,
  input  logic                          start_inverse,
  input  logic [1:0]                    candidate,
  output logic                          busy,
  output logic                          done,
  output logic                          capture_released,
  output logic                          broadcast_beat,
  output logic                          cap_rd_en,
  output logic [8:0]                    cap_rd_addr,
  input  logic [63:0]                   cap_rd_data,
  input  logic                          ref_wr_valid,
  input  logic [1:0]                    ref_wr_candidate,
  input  logic [8:0]                    ref_wr_addr,
  input  logic [63:0]                   ref_wr_data,
  output logic                          bc_valid,
  output logic [10-BINS_PER_CYCLE:0]    bc_addr,
  output logic                          bc_first,
  output logic [3:0]                    bc_ref_wr,
  output logic [32*BINS_PER_CYCLE-1:0]  bc_data,
  output logic [3:0]                    rb_req,
  output logic [10-BINS_PER_CYCLE:0]    rb_addr,
  input  logic [3:0]                    rb_valid,
  input  logic [128*BINS_PER_CYCLE-1:0] rb_data,
  output logic [9:0]                    peak_lag,
  output logic [15:0]                   peak_fine,
  output logic [15:0]                   peak_phase,
  output logic [15:0]                   peak_power,
  input  logic                          bist_en,
  input  logic [8:0]                    bist_addr,
  input  logic [2:0]                    bist_op,
  input  logic [1:0]                    bist_pattern,
  input  logic                          bist_compare,
  output logic [1:0]                    bist_fail
);

  // --------------------------------------------------------------------------
  // Sizes and types
  // --------------------------------------------------------------------------
  localparam int BEATS        = 1024 / BINS_PER_CYCLE;
  localparam int ADDRESS_BITS = 11 - BINS_PER_CYCLE;
  localparam int WORD_BITS    = 32 * BINS_PER_CYCLE;

  // An access issued at edge x is written back to the banks at edge x + 7.
  // The next stage issues its first access at x + 7 at the earliest, so that
  // the banks sample it at x + 8, one edge after the last write.
  localparam logic [2:0] DRAIN = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    TRANSFORM,
    SEARCH,
    BROADCAST,
    READBACK
  } fft_state_t;

  typedef struct packed {
    logic       transform;
    logic       beat;
    logic       probe;
    logic       capture;
    logic       swap;
    logic       last;
    logic       stream;
    logic       release_capture;
    logic [8:0] twiddle;
    logic [8:0] address0;
    logic [8:0] address1;
  } read_tag_t;

  typedef struct packed {
    logic       transform;
    logic       swap;
    logic       last;
    logic       stream;
    logic [8:0] address0;
    logic [8:0] address1;
  } write_tag_t;

  // --------------------------------------------------------------------------
  // Command state
  // --------------------------------------------------------------------------
  fft_state_t state;
  logic       inverse;
  logic [3:0] stage;
  logic [9:0] count;
  logic       issuing;
  logic [2:0] drain;
  logic       first_repetition;
  logic [1:0] readback_candidate;
  logic [9:0] received;

  logic       count_last;
  logic       capture_stage;
  logic       final_write;
  logic       writes_closing;
  logic       beat_final;
  logic       readback_word;
  logic       readback_final;
  logic       peak_done;

  read_tag_t  issue;
  read_tag_t  sampled;
  read_tag_t  loaded;
  write_tag_t operand_tag;
  write_tag_t product_tag;
  write_tag_t rotation_tag;

  assign busy           = state != IDLE;
  assign broadcast_beat = bc_valid;
  assign capture_stage  = !inverse && stage == 4'd0;
  assign final_write    = rotation_tag.transform && rotation_tag.last;
  assign beat_final     = loaded.beat && loaded.last;
  assign readback_final = readback_word && received == 10'(BEATS - 1);

  always_comb begin
    if (state == TRANSFORM) begin
      count_last = count == 10'd511;
    end else begin
      count_last = count == 10'(BEATS - 1);
    end
  end

  // A transform or readback ends one edge after its last bank write is
  // launched, when the bank has taken it, so that the unit clock may stop
  // after done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      inverse            <= 1'b0;
      stage              <= '0;
      count              <= '0;
      issuing            <= 1'b0;
      drain              <= '0;
      first_repetition   <= 1'b0;
      readback_candidate <= '0;
      received           <= '0;
      writes_closing     <= 1'b0;
      done               <= 1'b0;
    end else begin
      done           <= 1'b0;
      writes_closing <= final_write || readback_final;

      if (issuing) begin
        count <= count + 10'd1;
        if (count_last) begin
          count   <= '0;
          issuing <= 1'b0;
          drain   <= DRAIN;
        end
      end else if (drain != 3'd0) begin
        drain <= drain - 3'd1;
        if (drain == 3'd1 && state == TRANSFORM && stage != 4'd9) begin
          stage   <= stage + 4'd1;
          issuing <= 1'b1;
        end
      end

      unique case (state)
        IDLE: begin
          if (start_forward || start_inverse) begin
            state   <= TRANSFORM;
            inverse <= start_inverse;
            stage   <= '0;
            issuing <= 1'b1;
          end else if (start_broadcast) begin
            state            <= BROADCAST;
            first_repetition <= broadcast_first;
            issuing          <= 1'b1;
          end else if (start_readback) begin
            state              <= READBACK;
            readback_candidate <= candidate;
            received           <= '0;
            issuing            <= 1'b1;
          end
        end

        TRANSFORM: begin
          if (writes_closing) begin
            state <= inverse ? SEARCH : IDLE;
            done  <= !inverse;
          end
        end

        SEARCH: begin
          if (peak_done) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end

        BROADCAST: begin
          if (beat_final) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end

        READBACK: begin
          if (readback_word) begin
            received <= received + 10'd1;
          end
          if (writes_closing) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Transform addressing
  // --------------------------------------------------------------------------
  // Butterfly count m becomes storage index i by a zero inserted at bit p,
  // where p is 9 - s forward and s inverse. Its partner is i + 2^p.
  logic [3:0] position;
  logic [9:0] low_mask;
  logic [9:0] high_mask;
  logic [9:0] index;
  logic [8:0] partner_address;
  logic [8:0] twiddle_index;
  logic       index_parity;

  assign position        = inverse ? stage : 4'd9 - stage;
  assign low_mask        = (10'd1 << position) - 10'd1;
  assign high_mask       = ~((10'd2 << position) - 10'd1);
  assign index           = ({count[8:0], 1'b0} & high_mask) | ({1'b0, count[8:0]} & low_mask);
  assign partner_address = 9'((index | (10'd1 << position)) >> 1);
  assign twiddle_index   = 9'((count[8:0] & low_mask[8:0]) << (4'd9 - position));
  assign index_parity    = ^index;

  // Beat and readback addresses. At one bin per cycle the bus address is
  // {j, sel} and the beat carries bin 2j + sel.
  logic [ADDRESS_BITS-1:0] bus_address;
  logic [8:0]              beat_address;
  logic                    beat_half;
  logic                    issue_half;

  assign bus_address  = count[ADDRESS_BITS-1:0];
  assign beat_address = bus_address[ADDRESS_BITS-1 -: 9];

  // --------------------------------------------------------------------------
  // Issue stage
  // --------------------------------------------------------------------------
  logic       bank_read_enable;
  logic       probe_request;
  logic [9:0] probe_lag;

  assign cap_rd_en = issue.capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue            <= '0;
      bank_read_enable <= 1'b0;
      cap_rd_addr      <= '0;
    end else begin
      issue.transform       <= 1'b0;
      issue.beat            <= 1'b0;
      issue.probe           <= 1'b0;
      issue.capture         <= 1'b0;
      issue.release_capture <= 1'b0;
      bank_read_enable      <= 1'b0;

      if (issuing && state == TRANSFORM) begin
        issue.transform       <= 1'b1;
        issue.capture         <= capture_stage;
        issue.swap            <= index_parity;
        issue.last            <= stage == 4'd9 && count_last;
        issue.stream          <= inverse && stage == 4'd9;
        issue.release_capture <= capture_stage && count_last;
        issue.twiddle         <= twiddle_index;
        issue.address0        <= index_parity ? partner_address : index[9:1];
        issue.address1        <= index_parity ? index[9:1] : partner_address;
        bank_read_enable      <= !capture_stage;
        if (capture_stage) begin
          cap_rd_addr <= index[8:0];
        end
      end else if (issuing && state == BROADCAST) begin
        issue.beat       <= 1'b1;
        issue.swap       <= ^beat_address ^ beat_half;
        issue.last       <= count_last;
        issue.address0   <= beat_address;
        issue.address1   <= beat_address;
        bank_read_enable <= 1'b1;
      end else if (probe_request && state == SEARCH) begin
        issue.probe      <= 1'b1;
        issue.swap       <= ^probe_lag;
        issue.address0   <= probe_lag[9:1];
        issue.address1   <= probe_lag[9:1];
        bank_read_enable <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tag pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled      <= '0;
      loaded       <= '0;
      operand_tag  <= '0;
      product_tag  <= '0;
      rotation_tag <= '0;
    end else begin
      sampled               <= issue;
      loaded                <= sampled;
      operand_tag.transform <= loaded.transform;
      operand_tag.swap      <= loaded.swap;
      operand_tag.last      <= loaded.last;
      operand_tag.stream    <= loaded.stream;
      operand_tag.address0  <= loaded.address0;
      operand_tag.address1  <= loaded.address1;
      product_tag           <= operand_tag;
      rotation_tag          <= product_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_released <= 1'b0;
    end else begin
      capture_released <= loaded.release_capture;
    end
  end

  // --------------------------------------------------------------------------
  // FFT banks
  // --------------------------------------------------------------------------
  logic [1:0]  bank_write_enable;
  logic [8:0]  bank_write_address0;
  logic [8:0]  bank_write_address1;
  logic [31:0] bank_write_data0;
  logic [31:0] bank_write_data1;
  logic [31:0] bank_read_data0;
  logic [31:0] bank_read_data1;

  sram_dp_512x32 u_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .wr_en        (bank_write_enable[0]),
    .wr_addr      (bank_write_address0),
    .wr_data      (bank_write_data0),
    .rd_en        (bank_read_enable),
    .rd_addr      (issue.address0),
    .rd_data      (bank_read_data0),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_op      (bist_op),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[0])
  );

  sram_dp_512x32 u_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .wr_en        (bank_write_enable[1]),
    .wr_addr      (bank_write_address1),
    .wr_data      (bank_write_data1),
    .rd_en        (bank_read_enable),
    .rd_addr      (issue.address1),
    .rd_data      (bank_read_data1),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_op      (bist_op),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[1])
  );

  // --------------------------------------------------------------------------
  // Butterfly and twiddle ROM
  // --------------------------------------------------------------------------
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [15:0] twiddle_real;
  logic [15:0] twiddle_imag;
  logic [31:0] butterfly_a;
  logic [31:0] butterfly_b;

  // Stage 0 takes sample i from capture SRAM 0 and i + 512 from SRAM 1
  always_comb begin
    if (loaded.capture) begin
      operand_a = cap_rd_data[31:0];
      operand_b = cap_rd_data[63:32];
    end else if (loaded.swap) begin
      operand_a = bank_read_data1;
      operand_b = bank_read_data0;
    end else begin
      operand_a = bank_read_data0;
      operand_b = bank_read_data1;
    end
  end

  fft_twiddle_rom u_twiddle (
    .clk          (clk),
    .rst_n        (rst_n),
    .index        (loaded.twiddle),
    .twiddle_real (twiddle_real),
    .twiddle_imag (twiddle_imag)
  );

  fft_butterfly u_butterfly (
    .clk          (clk),
    .rst_n        (rst_n),
    .inverse      (inverse),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .twiddle_real (twiddle_real),
    .twiddle_imag (twiddle_imag),
    .result_a     (butterfly_a),
    .result_b     (butterfly_b)
  );

  // --------------------------------------------------------------------------
  // Readback
  // --------------------------------------------------------------------------
  logic [3:0]                    rb_valid_q;
  logic [128*BINS_PER_CYCLE-1:0] rb_data_q;
  logic [WORD_BITS-1:0]          readback_word_data;
  logic [63:0]                   readback_data;
  logic [8:0]                    readback_address;
  logic                          readback_parity;
  logic [1:0]                    readback_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_req     <= '0;
      rb_addr    <= '0;
      rb_valid_q <= '0;
      rb_data_q  <= '0;
    end else begin
      rb_req     <= '0;
      rb_valid_q <= rb_valid;
      rb_data_q  <= rb_data;
      if (issuing && state == READBACK) begin
        rb_req  <= 4'b0001 << readback_candidate;
        rb_addr <= bus_address;
      end
    end
  end

  // Word j lands in both banks at address j, bin 2j in bank parity(j)
  assign readback_word      = state == READBACK && rb_valid_q[readback_candidate];
  assign readback_word_data = rb_data_q[WORD_BITS * readback_candidate +: WORD_BITS];
  assign readback_address   = received[ADDRESS_BITS-1 -: 9];
  assign readback_parity    = ^readback_address;

  if (BINS_PER_CYCLE == 1) begin : gen_readback_half
    assign readback_data   = {readback_word_data, readback_word_data};
    assign readback_enable = {received[0] != readback_parity, received[0] == readback_parity};
  end else begin : gen_readback_pair
    assign readback_data   = readback_word_data;
    assign readback_enable = 2'b11;
  end

  // --------------------------------------------------------------------------
  // Bank write stage
  // --------------------------------------------------------------------------
  logic stream_valid;
  logic stream_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_enable   <= '0;
      bank_write_address0 <= '0;
      bank_write_address1 <= '0;
      bank_write_data0    <= '0;
      bank_write_data1    <= '0;
      stream_valid        <= 1'b0;
      stream_last         <= 1'b0;
    end else begin
      stream_valid <= rotation_tag.transform && rotation_tag.stream;
      stream_last  <= rotation_tag.transform && rotation_tag.stream && rotation_tag.last;

      if (rotation_tag.transform) begin
        bank_write_enable   <= 2'b11;
        bank_write_address0 <= rotation_tag.address0;
        bank_write_address1 <= rotation_tag.address1;
        bank_write_data0    <= rotation_tag.swap ? butterfly_b : butterfly_a;
        bank_write_data1    <= rotation_tag.swap ? butterfly_a : butterfly_b;
      end else if (readback_word) begin
        bank_write_enable   <= readback_enable;
        bank_write_address0 <= readback_address;
        bank_write_address1 <= readback_address;
        bank_write_data0    <= readback_parity ? readback_data[63:32] : readback_data[31:0];
        bank_write_data1    <= readback_parity ? readback_data[31:0] : readback_data[63:32];
      end else begin
        bank_write_enable <= 2'b00;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast launch
  // --------------------------------------------------------------------------
  logic                    reference_pending;
  logic                    reference_second;
  logic                    reference_launch;
  logic [1:0]              reference_candidate;
  logic [8:0]              reference_address;
  logic [63:0]             reference_data;
  logic [ADDRESS_BITS-1:0] beat_launch_address;
  logic [ADDRESS_BITS-1:0] reference_launch_address;
  logic [WORD_BITS-1:0]    beat_word;
  logic [WORD_BITS-1:0]    reference_word;

  assign beat_word        = WORD_BITS'(loaded.swap ? {bank_read_data0, bank_read_data1} : {bank_read_data1, bank_read_data0});
  assign reference_launch = reference_pending || reference_second;

  // At one bin per cycle a reference word goes out as two beats, the low
  // half at {j, 0} and the high half at {j, 1}
  if (BINS_PER_CYCLE == 1) begin : gen_one_bin
    logic sampled_half;

    assign beat_half                = bus_address[0];
    assign beat_launch_address      = {sampled.address0, sampled_half};
    assign reference_launch_address = {reference_address, reference_second};
    assign reference_word           = bc_addr[0] ? reference_data[63:32] : reference_data[31:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_half       <= 1'b0;
        sampled_half     <= 1'b0;
        reference_second <= 1'b0;
      end else begin
        issue_half       <= beat_half;
        sampled_half     <= issue_half;
        reference_second <= reference_pending;
      end
    end
  end else begin : gen_two_bins
    assign beat_half                = 1'b0;
    assign issue_half               = 1'b0;
    assign beat_launch_address      = sampled.address0;
    assign reference_launch_address = reference_address;
    assign reference_word           = reference_data;
    assign reference_second         = 1'b0;
  end

  // A reference word waits in reference_data until its last beat is
  // launched, so reference writes must be at least four cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_pending   <= 1'b0;
      reference_candidate <= '0;
      reference_address   <= '0;
      reference_data      <= '0;
    end else begin
      reference_pending <= ref_wr_valid;
      if (ref_wr_valid) begin
        reference_candidate <= ref_wr_candidate;
        reference_address   <= ref_wr_addr;
        reference_data      <= ref_wr_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid  <= 1'b0;
      bc_first  <= 1'b0;
      bc_ref_wr <= '0;
      bc_addr   <= '0;
      bc_data   <= '0;
    end else begin
      bc_valid  <= sampled.beat;
      bc_first  <= sampled.beat && first_repetition;
      bc_ref_wr <= reference_launch ? 4'b0001 << reference_candidate : 4'b0000;

      if (sampled.beat) begin
        bc_addr <= beat_launch_address;
      end else if (reference_launch) begin
        bc_addr <= reference_launch_address;
      end

      if (loaded.beat) begin
        bc_data <= beat_word;
      end else if (bc_ref_wr != 4'b0000) begin
        bc_data <= reference_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------
  // peak runs on its own gated clock, which must run from start_inverse
  // until done.
  peak u_peak (
    .clk             (peak_clk),
    .rst_n           (rst_n),
    .stream_valid    (stream_valid),
    .stream_last     (stream_last),
    .stream_address0 (bank_write_address0),
    .stream_address1 (bank_write_address1),
    .stream_data0    (bank_write_data0),
    .stream_data1    (bank_write_data1),
    .probe_request   (probe_request),
    .probe_lag       (probe_lag),
    .probe_valid     (loaded.probe),
    .probe_data      (loaded.swap ? bank_read_data1 : bank_read_data0),
    .done            (peak_done),
    .peak_lag        (peak_lag),
    .peak_fine       (peak_fine),
    .peak_phase      (peak_phase),
    .peak_power      (peak_power)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // Top share of the broadcast pipeline: the banks sample address j at edge 0,
  // bc_addr carries j from edge 1 and bc_data bins 2j and 2j + 1 from edge 2
  function automatic logic [ADDRESS_BITS-1:0] expected_address(input logic [8:0] address,
                                                               input logic       half);
    return ADDRESS_BITS'({address, half} >> (BINS_PER_CYCLE - 1));
  endfunction

  function automatic logic [WORD_BITS-1:0] expected_beat(input logic [31:0] data0,
                                                         input logic [31:0] data1,
                                                         input logic [8:0]  address,
                                                         input logic        half);
    logic [31:0] even_bin;
    logic [31:0] odd_bin;
    even_bin = ^address ? data1 : data0;
    odd_bin  = ^address ? data0 : data1;
    return WORD_BITS'({odd_bin, even_bin} >> (32 * half));
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(bank_read_enable && issue.beat, 2) |-> bc_valid && bc_addr == expected_address($past(issue.address0, 2),
                                                                                         $past(issue_half, 2)));

  assert property (@(posedge clk) disable iff (!rst_n)
    $past(bank_read_enable && issue.beat, 3) |-> bc_data == expected_beat($past(bank_read_data0),
                                                                          $past(bank_read_data1),
                                                                          $past(issue.address0, 3),
                                                                          $past(issue_half, 3)));

  assert property (@(posedge clk) disable iff (!rst_n)
    bc_valid |-> $past(bank_read_enable && issue.beat, 2));

  assert property (@(posedge clk) disable iff (!rst_n)
    ref_wr_valid |-> !$past(ref_wr_valid) && !$past(ref_wr_valid, 2) && !$past(ref_wr_valid, 3));

  assert property (@(posedge clk) disable iff (!rst_n)
    start_forward || start_inverse || start_broadcast || start_readback |-> !busy);

  assert property (@(posedge clk) disable iff (!rst_n)
    ref_wr_valid |-> !(state inside {BROADCAST, READBACK}));

endmodule
