// ============================================================================
// peak_divider.sv  -  serial divider for the fine lag
// ============================================================================

module peak_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] numerator,
  input  logic [33:0] denominator,
  output logic        done,
  output logic [7:0]  quotient
);

  // The numerator never exceeds half the denominator, so the remainder stays
  // below the denominator and eight steps give floor(numerator * 256 / den).
  logic [33:0] remainder;
  logic [33:0] divisor;
  logic        divisor_zero;
  logic [2:0]  step;
  logic        running;
  logic [34:0] doubled;
  logic        fits;

  assign doubled = {remainder, 1'b0};
  assign fits    = !divisor_zero && doubled >= 35'(divisor);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder    <= '0;
      divisor      <= '0;
      divisor_zero <= 1'b0;
      step         <= '0;
      running      <= 1'b0;
      done         <= 1'b0;
      quotient     <= '0;
    end else begin
      done <= 1'b0;

      if (start) begin
        remainder    <= 34'(numerator);
        divisor      <= denominator;
        divisor_zero <= denominator == '0;
        step         <= '0;
        running      <= 1'b1;
        quotient     <= '0;
      end else if (running) begin
        remainder <= fits ? 34'(doubled - 35'(divisor)) : doubled[33:0];
        quotient  <= {quotient[6:0], fits};
        step      <= step + 3'd1;
        if (step == 3'd7) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

endmodule
