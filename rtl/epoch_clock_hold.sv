// ============================================================================
// epoch_clock_hold.sv  -  clock enable register with a hold time
// ============================================================================

module epoch_clock_hold #(
  parameter int HOLD = 15
) (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic enable
);

  localparam int WIDTH = $clog2(HOLD + 1);

  logic [WIDTH-1:0] remaining;

  // The clock runs through a reset and for the hold time after it, so that
  // a gated unit is clocked in its reset state before it is first used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= WIDTH'(HOLD);
      enable    <= 1'b1;
    end else begin
      if (request) begin
        remaining <= WIDTH'(HOLD);
      end else if (remaining != '0) begin
        remaining <= remaining - 1'b1;
      end
      enable <= request || remaining != '0;
    end
  end

endmodule
