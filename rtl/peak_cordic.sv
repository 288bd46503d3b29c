// ============================================================================
// peak_cordic.sv  -  vectoring CORDIC for the peak phase
// ============================================================================

module peak_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] value,
  output logic        done,
  output logic [15:0] phase
);

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [3:0]         step;
  logic               running;
  logic signed [19:0] start_x;
  logic signed [19:0] start_y;
  logic signed [19:0] shifted_x;
  logic signed [19:0] shifted_y;
  logic [15:0]        angle;

  assign start_x   = 20'(signed'(value[15:0]));
  assign start_y   = 20'(signed'(value[31:16]));
  assign shifted_x = x >>> step;
  assign shifted_y = y >>> step;

  // Angle table
  always_comb begin
    unique case (step)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x       <= '0;
      y       <= '0;
      phase   <= '0;
      step    <= '0;
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        step    <= '0;
        running <= 1'b1;
        if (start_x < 0) begin
          x     <= -start_x;
          y     <= -start_y;
          phase <= 16'd32768;
        end else begin
          x     <= start_x;
          y     <= start_y;
          phase <= 16'd0;
        end
      end else if (running) begin
        if (y >= 0) begin
          x     <= x + shifted_y;
          y     <= y - shifted_x;
          phase <= phase + angle;
        end else begin
          x     <= x - shifted_y;
          y     <= y + shifted_x;
          phase <= phase - angle;
        end
        step <= step + 4'd1;
        if (step == 4'd13) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

endmodule
