// ============================================================================
// fft_butterfly.sv  -  radix-2 butterfly, forward and inverse
// ============================================================================

module fft_butterfly (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               inverse,
  input  logic        [31:0] operand_a,
  input  logic        [31:0] operand_b,
  input  logic signed [15:0] twiddle_real,
  input  logic signed [15:0] twiddle_imag,
  output logic        [31:0] result_a,
  output logic        [31:0] result_b
);

  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Operand stage
  // --------------------------------------------------------------------------
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;

  assign a_real = operand_a[15:0];
  assign a_imag = operand_a[31:16];
  assign b_real = operand_b[15:0];
  assign b_imag = operand_b[31:16];

  // The inverse passes b to the multipliers and a to the upper output
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_real <= '0;
      difference_imag <= '0;
      sum_real        <= '0;
      sum_imag        <= '0;
    end else if (inverse) begin
      difference_real <= 17'(b_real);
      difference_imag <= 17'(b_imag);
      sum_real        <= 17'(a_real);
      sum_imag        <= 17'(a_imag);
    end else begin
      difference_real <= 17'(a_real) - 17'(b_real);
      difference_imag <= 17'(a_imag) - 17'(b_imag);
      sum_real        <= 17'(a_real) + 17'(b_real);
      sum_imag        <= 17'(a_imag) + 17'(b_imag);
    end
  end

  // --------------------------------------------------------------------------
  // Product stage
  // --------------------------------------------------------------------------
  logic signed [32:0] real_by_real;
  logic signed [32:0] imag_by_imag;
  logic signed [32:0] real_by_imag;
  logic signed [32:0] imag_by_real;
  logic signed [17:0] base_real;
  logic signed [17:0] base_imag;

  // base is the upper operand plus one, so that base << 14 carries the
  // rounding constant of both the forward and the inverse upper output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_by_real <= '0;
      imag_by_imag <= '0;
      real_by_imag <= '0;
      imag_by_real <= '0;
      base_real    <= '0;
      base_imag    <= '0;
    end else begin
      real_by_real <= difference_real * twiddle_real;
      imag_by_imag <= difference_imag * twiddle_imag;
      real_by_imag <= difference_real * twiddle_imag;
      imag_by_real <= difference_imag * twiddle_real;
      base_real    <= 18'(sum_real) + 18'sd1;
      base_imag    <= 18'(sum_imag) + 18'sd1;
    end
  end

  // --------------------------------------------------------------------------
  // Rotation stage
  // --------------------------------------------------------------------------
  localparam logic signed [33:0] HALF = 34'sd16384;

  logic signed [33:0] rotated_real;
  logic signed [33:0] rotated_imag;
  logic signed [17:0] scaled_real;
  logic signed [17:0] scaled_imag;

  // The forward lower output is rounded here, the inverse one through base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_real <= '0;
      rotated_imag <= '0;
      scaled_real  <= '0;
      scaled_imag  <= '0;
    end else if (inverse) begin
      rotated_real <= 34'(real_by_real) + 34'(imag_by_imag);
      rotated_imag <= 34'(imag_by_real) - 34'(real_by_imag);
      scaled_real  <= base_real;
      scaled_imag  <= base_imag;
    end else begin
      rotated_real <= 34'(real_by_real) - 34'(imag_by_imag) + HALF;
      rotated_imag <= 34'(real_by_imag) + 34'(imag_by_real) + HALF;
      scaled_real  <= base_real;
      scaled_imag  <= base_imag;
    end
  end

  // --------------------------------------------------------------------------
  // Output sums and saturation
  // --------------------------------------------------------------------------
  logic signed [34:0] shifted_real;
  logic signed [34:0] shifted_imag;
  logic signed [19:0] upper_real;
  logic signed [19:0] upper_imag;
  logic signed [19:0] lower_real;
  logic signed [19:0] lower_imag;

  assign shifted_real = 35'(scaled_real) <<< 14;
  assign shifted_imag = 35'(scaled_imag) <<< 14;

  always_comb begin
    if (inverse) begin
      upper_real = 20'((shifted_real + 35'(rotated_real)) >>> 15);
      upper_imag = 20'((shifted_imag + 35'(rotated_imag)) >>> 15);
      lower_real = 20'((shifted_real - 35'(rotated_real)) >>> 15);
      lower_imag = 20'((shifted_imag - 35'(rotated_imag)) >>> 15);
    end else begin
      upper_real = 20'(shifted_real >>> 15);
      upper_imag = 20'(shifted_imag >>> 15);
      lower_real = 20'(rotated_real >>> 15);
      lower_imag = 20'(rotated_imag >>> 15);
    end
  end

  assign result_a = {saturate16(upper_imag), saturate16(upper_real)};
  assign result_b = {saturate16(lower_imag), saturate16(lower_real)};

endmodule
