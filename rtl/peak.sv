// ============================================================================
// peak.sv  -  peak search, interpolation and phase
// ============================================================================

module peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stream_valid,
  input  logic        stream_last,
  input  logic [8:0]  stream_address0,
  input  logic [8:0]  stream_address1,
  input  logic [31:0] stream_data0,
  input  logic [31:0] stream_data1,
  output logic        probe_request,
  output logic [9:0]  probe_lag,
  input  logic        probe_valid,
  input  logic [31:0] probe_data,
  output logic        done,
  output logic [9:0]  peak_lag,
  output logic [15:0] peak_fine,
  output logic [15:0] peak_phase,
  output logic [15:0] peak_power
);

  typedef enum logic [1:0] {
    SCAN,
    PROBE,
    MEASURE
  } peak_state_t;

  function automatic logic [30:0] square(input logic [15:0] part);
    logic signed [15:0] value;
    logic signed [30:0] product;
    value   = part;
    product = value * value;
    return product;
  endfunction

  // --------------------------------------------------------------------------
  // Squares
  // --------------------------------------------------------------------------
  // Lag n lies in bank parity(n) at address n >> 1, so its low bit is the
  // parity of the address in bank 0 and the inverse parity in bank 1.
  logic [31:0] first_value;
  logic [1:0]  return_count;

  logic [30:0] square0_real;
  logic [30:0] square0_imag;
  logic [30:0] square1_real;
  logic [30:0] square1_imag;
  logic [9:0]  square_lag0;
  logic [9:0]  square_lag1;
  logic        square_stream;
  logic        square_last;
  logic        square_probe;
  logic [1:0]  square_index;

  assign first_value = stream_valid ? stream_data0 : probe_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square0_real  <= '0;
      square0_imag  <= '0;
      square1_real  <= '0;
      square1_imag  <= '0;
      square_lag0   <= '0;
      square_lag1   <= '0;
      square_stream <= 1'b0;
      square_last   <= 1'b0;
      square_probe  <= 1'b0;
      square_index  <= '0;
    end else begin
      square0_real  <= square(first_value[15:0]);
      square0_imag  <= square(first_value[31:16]);
      square1_real  <= square(stream_data1[15:0]);
      square1_imag  <= square(stream_data1[31:16]);
      square_lag0   <= {stream_address0, ^stream_address0};
      square_lag1   <= {stream_address1, ~^stream_address1};
      square_stream <= stream_valid;
      square_last   <= stream_valid && stream_last;
      square_probe  <= probe_valid;
      square_index  <= return_count;
    end
  end

  // --------------------------------------------------------------------------
  // Powers
  // --------------------------------------------------------------------------
  logic [31:0] power0;
  logic [31:0] power1;
  logic [9:0]  power_lag0;
  logic [9:0]  power_lag1;
  logic        power_stream;
  logic        power_last;
  logic        power_probe;
  logic [1:0]  power_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power0       <= '0;
      power1       <= '0;
      power_lag0   <= '0;
      power_lag1   <= '0;
      power_stream <= 1'b0;
      power_last   <= 1'b0;
      power_probe  <= 1'b0;
      power_index  <= '0;
    end else begin
      power0       <= 32'(square0_real) + 32'(square0_imag);
      power1       <= 32'(square1_real) + 32'(square1_imag);
      power_lag0   <= square_lag0;
      power_lag1   <= square_lag1;
      power_stream <= square_stream;
      power_last   <= square_last;
      power_probe  <= square_probe;
      power_index  <= square_index;
    end
  end

  // --------------------------------------------------------------------------
  // Running maximum
  // --------------------------------------------------------------------------
  // Equal powers keep the lower lag
  logic        take_second;
  logic [31:0] pair_power;
  logic [9:0]  pair_lag;
  logic        pair_valid;
  logic        pair_last;
  logic        improve;
  logic [31:0] best_power;
  logic [9:0]  best_lag;
  logic        best_valid;

  assign take_second = power1 > power0 || (power1 == power0 && power_lag1 < power_lag0);
  assign improve     = !best_valid || pair_power > best_power || (pair_power == best_power && pair_lag < best_lag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_power <= '0;
      pair_lag   <= '0;
      pair_valid <= 1'b0;
      pair_last  <= 1'b0;
    end else begin
      pair_power <= take_second ? power1 : power0;
      pair_lag   <= take_second ? power_lag1 : power_lag0;
      pair_valid <= power_stream;
      pair_last  <= power_last;
    end
  end

  // --------------------------------------------------------------------------
  // Probes and interpolation
  // --------------------------------------------------------------------------
  // Probes read y[L], then y[L - 1] and y[L + 1], which pass the squares and
  // powers above with return indices 0, 1 and 2.
  peak_state_t state;
  logic [1:0]  probe_count;
  logic [31:0] minus_power;
  logic        numerator_negative;
  logic [31:0] numerator;
  logic [33:0] denominator;
  logic        divide_start;
  logic        divide_done;
  logic [7:0]  quotient;
  logic        cordic_start;
  logic        cordic_done;
  logic [15:0] phase;
  logic        fine_ready;
  logic        phase_ready;
  logic        finish;

  assign divide_start = power_probe && power_index == 2'd2;
  assign cordic_start = probe_valid && return_count == 2'd0;
  assign numerator    = power0 >= minus_power ? power0 - minus_power : minus_power - power0;
  assign denominator  = 34'({best_power, 2'b00} - {1'b0, minus_power, 1'b0} - {1'b0, power0, 1'b0});
  assign finish       = (fine_ready || divide_done) && (phase_ready || cordic_done) && state == MEASURE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= SCAN;
      best_power         <= '0;
      best_lag           <= '0;
      best_valid         <= 1'b0;
      probe_count        <= '0;
      probe_request      <= 1'b0;
      probe_lag          <= '0;
      return_count       <= '0;
      minus_power        <= '0;
      numerator_negative <= 1'b0;
      fine_ready         <= 1'b0;
      phase_ready        <= 1'b0;
    end else begin
      probe_request <= 1'b0;

      if (pair_valid && improve) begin
        best_power <= pair_power;
        best_lag   <= pair_lag;
        best_valid <= 1'b1;
      end

      if (probe_valid) begin
        return_count <= return_count + 2'd1;
      end

      if (power_probe && power_index == 2'd1) begin
        minus_power <= power0;
      end

      if (divide_start) begin
        numerator_negative <= minus_power > power0;
      end

      if (divide_done) begin
        fine_ready <= 1'b1;
      end

      if (cordic_done) begin
        phase_ready <= 1'b1;
      end

      unique case (state)
        SCAN: begin
          if (pair_valid && pair_last) begin
            state       <= PROBE;
            probe_count <= '0;
          end
        end

        PROBE: begin
          probe_request <= 1'b1;
          probe_count   <= probe_count + 2'd1;
          unique case (probe_count)
            2'd0:    probe_lag <= best_lag;
            2'd1:    probe_lag <= best_lag - 10'd1;
            default: probe_lag <= best_lag + 10'd1;
          endcase
          if (probe_count == 2'd2) begin
            state <= MEASURE;
          end
        end

        MEASURE: begin
          if (finish) begin
            state        <= SCAN;
            best_valid   <= 1'b0;
            return_count <= '0;
            fine_ready   <= 1'b0;
            phase_ready  <= 1'b0;
          end
        end

        default: begin
          state <= SCAN;
        end
      endcase
    end
  end

  peak_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divide_start),
    .numerator   (numerator),
    .denominator (denominator),
    .done        (divide_done),
    .quotient    (quotient)
  );

  peak_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .value (probe_data),
    .done  (cordic_done),
    .phase (phase)
  );

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done       <= 1'b0;
      peak_lag   <= '0;
      peak_fine  <= '0;
      peak_phase <= '0;
      peak_power <= '0;
    end else begin
      done <= finish;
      if (finish) begin
        peak_lag   <= best_lag;
        peak_fine  <= numerator_negative ? -16'(quotient) : 16'(quotient);
        peak_phase <= phase;
        peak_power <= best_power[31:16];
      end
    end
  end

endmodule
