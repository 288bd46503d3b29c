// ============================================================================
// part_mac_lane.sv  -  one conjugate multiply-accumulate lane
// ============================================================================

module part_mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] received_bin,
  input  logic [31:0] reference_bin,
  input  logic [3:0]  shift,
  input  logic        first,
  input  logic [31:0] partial_bin,
  output logic [31:0] sum
);

  function automatic logic signed [15:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'sh7fff;
    end else if (value < -24'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Multiply stage 1, edge 4
  // --------------------------------------------------------------------------
  logic signed [15:0] received_re;
  logic signed [15:0] received_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_re <= '0;
      received_im <= '0;
    end else begin
      received_re <= received_bin[15:0];
      received_im <= received_bin[31:16];
    end
  end

  // --------------------------------------------------------------------------
  // Multiply stage 2, edge 5
  // --------------------------------------------------------------------------
  // Each reference part is split into a signed high byte and an unsigned low
  // byte, and the two byte products of each sum are registered apart. This
  // keeps the stage to the depth of about one 16x16 multiply.
  logic signed [7:0]  reference_re_high;
  logic signed [8:0]  reference_re_low;
  logic signed [7:0]  reference_im_high;
  logic signed [8:0]  reference_im_low;
  logic signed [24:0] product_re_high_next;
  logic signed [24:0] product_re_low_next;
  logic signed [24:0] product_im_high_next;
  logic signed [24:0] product_im_low_next;
  logic signed [24:0] product_re_high;
  logic signed [24:0] product_re_low;
  logic signed [24:0] product_im_high;
  logic signed [24:0] product_im_low;

  assign reference_re_high = reference_bin[15:8];
  assign reference_re_low  = {1'b0, reference_bin[7:0]};
  assign reference_im_high = reference_bin[31:24];
  assign reference_im_low  = {1'b0, reference_bin[23:16]};

  always_comb begin
    product_re_high_next = 25'(received_re * reference_re_high) + 25'(received_im * reference_im_high);
    product_re_low_next  = 25'(received_re * reference_re_low) + 25'(received_im * reference_im_low);
    product_im_high_next = 25'(received_im * reference_re_high) - 25'(received_re * reference_im_high);
    product_im_low_next  = 25'(received_im * reference_re_low) - 25'(received_re * reference_im_low);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re_high <= '0;
      product_re_low  <= '0;
      product_im_high <= '0;
      product_im_low  <= '0;
    end else begin
      product_re_high <= product_re_high_next;
      product_re_low  <= product_re_low_next;
      product_im_high <= product_im_high_next;
      product_im_low  <= product_im_low_next;
    end
  end

  // --------------------------------------------------------------------------
  // Product sum, scaling and rounding, edge 6
  // --------------------------------------------------------------------------
  // The sum is shifted right by 11 + s and then rounded on its last bit, which
  // gives rnd(p, 12 + s) with a short adder after the shifter.
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [21:0] coarse_re;
  logic signed [21:0] coarse_im;
  logic signed [21:0] rounded_re;
  logic signed [21:0] rounded_im;
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;

  always_comb begin
    product_re = (33'(product_re_high) <<< 8) + 33'(product_re_low);
    product_im = (33'(product_im_high) <<< 8) + 33'(product_im_low);
    coarse_re  = signed'(product_re[32:11]) >>> shift;
    coarse_im  = signed'(product_im[32:11]) >>> shift;
    rounded_re = (coarse_re + 22'sd1) >>> 1;
    rounded_im = (coarse_im + 22'sd1) >>> 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_re <= '0;
      scaled_im <= '0;
    end else begin
      scaled_re <= saturate(24'(rounded_re));
      scaled_im <= saturate(24'(rounded_im));
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate with saturation, edge 7
  // --------------------------------------------------------------------------
  logic signed [15:0] partial_re;
  logic signed [15:0] partial_im;
  logic signed [16:0] total_re;
  logic signed [16:0] total_im;

  assign partial_re = partial_bin[15:0];
  assign partial_im = partial_bin[31:16];
  assign total_re   = 17'(partial_re) + 17'(scaled_re);
  assign total_im   = 17'(partial_im) + 17'(scaled_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (first) begin
      sum <= {scaled_im, scaled_re};
    end else begin
      sum <= {saturate(24'(total_im)), saturate(24'(total_re))};
    end
  end

endmodule
