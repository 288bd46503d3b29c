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
  // byte, and the eight byte products are registered before any sum. A 16x8
  // product alone fits the stage, while a product and its sum missed it by
  // 0.58 ns at placement.
  logic signed [7:0]  reference_re_high;
  logic signed [8:0]  reference_re_low;
  logic signed [7:0]  reference_im_high;
  logic signed [8:0]  reference_im_low;
  logic signed [23:0] re_by_re_high;
  logic signed [23:0] re_by_re_low;
  logic signed [23:0] re_by_im_high;
  logic signed [23:0] re_by_im_low;
  logic signed [23:0] im_by_re_high;
  logic signed [23:0] im_by_re_low;
  logic signed [23:0] im_by_im_high;
  logic signed [23:0] im_by_im_low;

  assign reference_re_high = reference_bin[15:8];
  assign reference_re_low  = {1'b0, reference_bin[7:0]};
  assign reference_im_high = reference_bin[31:24];
  assign reference_im_low  = {1'b0, reference_bin[23:16]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re_by_re_high <= '0;
      re_by_re_low  <= '0;
      re_by_im_high <= '0;
      re_by_im_low  <= '0;
      im_by_re_high <= '0;
      im_by_re_low  <= '0;
      im_by_im_high <= '0;
      im_by_im_low  <= '0;
    end else begin
      re_by_re_high <= 24'(received_re * reference_re_high);
      re_by_re_low  <= 24'(received_re * reference_re_low);
      re_by_im_high <= 24'(received_re * reference_im_high);
      re_by_im_low  <= 24'(received_re * reference_im_low);
      im_by_re_high <= 24'(received_im * reference_re_high);
      im_by_re_low  <= 24'(received_im * reference_re_low);
      im_by_im_high <= 24'(received_im * reference_im_high);
      im_by_im_low  <= 24'(received_im * reference_im_low);
    end
  end

  // --------------------------------------------------------------------------
  // Product sum, scaling and rounding, edge 6
  // --------------------------------------------------------------------------
  // The sum is shifted right by 11 + s and then rounded on its last bit, which
  // gives rnd(p, 12 + s) with a short adder after the shifter. Saturation to
  // 16 bits waits for the next stage.
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [21:0] coarse_re;
  logic signed [21:0] coarse_im;
  logic signed [21:0] rounded_re;
  logic signed [21:0] rounded_im;

  always_comb begin
    product_re = ((33'(re_by_re_high) + 33'(im_by_im_high)) <<< 8) + 33'(re_by_re_low) + 33'(im_by_im_low);
    product_im = ((33'(im_by_re_high) - 33'(re_by_im_high)) <<< 8) + 33'(im_by_re_low) - 33'(re_by_im_low);
    coarse_re  = signed'(product_re[32:11]) >>> shift;
    coarse_im  = signed'(product_im[32:11]) >>> shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_re <= '0;
      rounded_im <= '0;
    end else begin
      rounded_re <= (coarse_re + 22'sd1) >>> 1;
      rounded_im <= (coarse_im + 22'sd1) >>> 1;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulate with saturation, edge 7
  // --------------------------------------------------------------------------
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;
  logic signed [15:0] partial_re;
  logic signed [15:0] partial_im;
  logic signed [16:0] total_re;
  logic signed [16:0] total_im;

  assign scaled_re  = saturate(24'(rounded_re));
  assign scaled_im  = saturate(24'(rounded_im));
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
