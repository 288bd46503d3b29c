// ============================================================================
// servo.sv  -  PI timing servo and synthesizer words
// ============================================================================

module servo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update,
  input  logic        clear,
  input  logic [3:0]  select,
  input  logic        enable,
  input  logic [39:0] lags,
  input  logic [63:0] fines,
  input  logic [63:0] phases,
  input  logic [15:0] kp,
  input  logic [15:0] ki,
  input  logic [31:0] fcw_base,
  output logic        done,
  output logic        updated,
  output logic [31:0] synth_fcw,
  output logic [15:0] synth_phase,
  output logic        synth_strobe
);

  typedef enum logic [2:0] {
    IDLE,
    INTEGRAL,
    PROPORTIONAL,
    CONTROL,
    APPLY
  } servo_state_t;

  // Lags of 512 and above are early, so the lag is read as a signed value
  function automatic logic signed [20:0] offset(input logic [9:0] lag, input logic [15:0] fine);
    logic signed [9:0]  whole;
    logic signed [15:0] fraction;
    whole    = lag;
    fraction = fine;
    return (21'(whole) <<< 8) + 21'(fraction);
  endfunction

  function automatic logic signed [39:0] saturate40(input logic signed [40:0] value);
    if (value > 41'sh7F_FFFF_FFFF) begin
      return 40'sh7F_FFFF_FFFF;
    end else if (value < -41'sh80_0000_0000) begin
      return -40'sh80_0000_0000;
    end
    return value[39:0];
  endfunction

  function automatic logic signed [31:0] saturate32(input logic signed [40:0] value);
    if (value > 41'sh7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -41'sh8000_0000) begin
      return -32'sh8000_0000;
    end
    return value[31:0];
  endfunction

  // --------------------------------------------------------------------------
  // Error and phase of the selected candidates
  // --------------------------------------------------------------------------
  logic signed [20:0] error_sum;
  logic [15:0]        first_phase;

  always_comb begin
    error_sum   = '0;
    first_phase = '0;
    for (int c = 0; c < 4; c++) begin
      if (select[c]) begin
        error_sum = error_sum + offset(lags[10 * c +: 10], fines[16 * c +: 16]);
      end
    end
    for (int c = 3; c >= 0; c--) begin
      if (select[c]) begin
        first_phase = phases[16 * c +: 16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update sequence
  // --------------------------------------------------------------------------
  servo_state_t       state;
  logic signed [20:0] error;
  logic [15:0]        phase_word;
  logic signed [15:0] gain;
  logic signed [36:0] product;
  logic signed [39:0] integrator;
  logic signed [40:0] integrator_sum;
  logic signed [40:0] control_sum;
  logic signed [31:0] control;

  assign gain           = state == INTEGRAL ? ki : kp;
  assign integrator_sum = 41'(integrator) + 41'(product);
  assign control_sum    = (41'(product) + 41'(integrator)) >>> 8;

  // A clear takes priority over an integrator update in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      error        <= '0;
      phase_word   <= '0;
      product      <= '0;
      integrator   <= '0;
      control      <= '0;
      done         <= 1'b0;
      updated      <= 1'b0;
      synth_fcw    <= '0;
      synth_phase  <= '0;
      synth_strobe <= 1'b0;
    end else begin
      done         <= 1'b0;
      synth_strobe <= 1'b0;

      if (clear) begin
        integrator <= '0;
      end else if (state == PROPORTIONAL) begin
        integrator <= saturate40(integrator_sum);
      end

      unique case (state)
        IDLE: begin
          if (update && enable && select != 4'd0) begin
            error      <= error_sum;
            phase_word <= first_phase;
            state      <= INTEGRAL;
          end else if (update) begin
            done    <= 1'b1;
            updated <= 1'b0;
          end
        end

        INTEGRAL: begin
          product <= error * gain;
          state   <= PROPORTIONAL;
        end

        PROPORTIONAL: begin
          product <= error * gain;
          state   <= CONTROL;
        end

        CONTROL: begin
          control <= saturate32(control_sum);
          state   <= APPLY;
        end

        APPLY: begin
          synth_fcw    <= fcw_base + control;
          synth_phase  <= phase_word;
          synth_strobe <= 1'b1;
          done         <= 1'b1;
          updated      <= 1'b1;
          state        <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
