// ============================================================================
// pkt_registers.sv  -  configuration registers and working copies
// ============================================================================

module pkt_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_strobe,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        load_working,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data,
  input  logic [3:0]  status,
  input  logic [15:0] epoch_count,
  output logic [3:0]  mask,
  output logic [5:0]  reps,
  output logic [15:0] shift,
  output logic [3:0]  servo_mask,
  output logic [15:0] kp,
  output logic [15:0] ki,
  output logic [31:0] fcw_base,
  output logic [15:0] spacing,
  output logic        servo_enable,
  output logic        servo_clear_request
);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_CAND_MASK   = 8'h01;
  localparam logic [7:0] ADDRESS_REPS        = 8'h02;
  localparam logic [7:0] ADDRESS_SHIFT       = 8'h03;
  localparam logic [7:0] ADDRESS_SERVO_MASK  = 8'h04;
  localparam logic [7:0] ADDRESS_KP          = 8'h05;
  localparam logic [7:0] ADDRESS_KI          = 8'h06;
  localparam logic [7:0] ADDRESS_FCW_BASE_HI = 8'h07;
  localparam logic [7:0] ADDRESS_FCW_BASE_LO = 8'h08;
  localparam logic [7:0] ADDRESS_SPACING     = 8'h09;
  localparam logic [7:0] ADDRESS_SERVO_CTRL  = 8'h0A;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h0B;
  localparam logic [7:0] ADDRESS_EPOCH_COUNT = 8'h0C;

  localparam logic [15:0] BLOCK_ID         = 16'hC043;
  localparam logic [3:0]  MASK_RESET       = 4'hF;
  localparam logic [3:0]  SERVO_MASK_RESET = 4'h1;
  localparam logic [15:0] SPACING_RESET    = 16'd5800;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [3:0]  mask_register;
  logic [5:0]  reps_register;
  logic [15:0] shift_register;
  logic [3:0]  servo_mask_register;
  logic [15:0] kp_register;
  logic [15:0] ki_register;
  logic [15:0] fcw_high_register;
  logic [15:0] fcw_low_register;
  logic [15:0] spacing_register;
  logic        file_clk;

  // The gates also run through a reset, so that the reset values are
  // clocked in by simulators that see no reset edge.
  clock_gate u_file_gate (
    .clk       (clk),
    .enable    (write_strobe || servo_clear_request || !rst_n),
    .test_mode (test_mode),
    .gclk      (file_clk)
  );

  always_ff @(posedge file_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_register       <= MASK_RESET;
      reps_register       <= '0;
      shift_register      <= '0;
      servo_mask_register <= SERVO_MASK_RESET;
      kp_register         <= '0;
      ki_register         <= '0;
      fcw_high_register   <= '0;
      fcw_low_register    <= '0;
      spacing_register    <= SPACING_RESET;
      servo_enable        <= 1'b0;
      servo_clear_request <= 1'b0;
    end else begin
      servo_clear_request <= 1'b0;
      if (write_strobe) begin
        unique case (write_address)
          ADDRESS_CAND_MASK:   mask_register       <= write_data[3:0];
          ADDRESS_REPS:        reps_register       <= write_data[5:0];
          ADDRESS_SHIFT:       shift_register      <= write_data;
          ADDRESS_SERVO_MASK:  servo_mask_register <= write_data[3:0];
          ADDRESS_KP:          kp_register         <= write_data;
          ADDRESS_KI:          ki_register         <= write_data;
          ADDRESS_FCW_BASE_HI: fcw_high_register   <= write_data;
          ADDRESS_FCW_BASE_LO: fcw_low_register    <= write_data;
          ADDRESS_SPACING:     spacing_register    <= write_data;
          ADDRESS_SERVO_CTRL: begin
            servo_enable        <= write_data[0];
            servo_clear_request <= write_data[1];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Working copies, taken when an epoch starts
  // --------------------------------------------------------------------------
  logic working_clk;

  clock_gate u_working_gate (
    .clk       (clk),
    .enable    (load_working || !rst_n),
    .test_mode (test_mode),
    .gclk      (working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask       <= MASK_RESET;
      reps       <= '0;
      shift      <= '0;
      servo_mask <= SERVO_MASK_RESET;
      kp         <= '0;
      ki         <= '0;
      fcw_base   <= '0;
      spacing    <= SPACING_RESET;
    end else if (load_working) begin
      mask       <= mask_register;
      reps       <= reps_register;
      shift      <= shift_register;
      servo_mask <= servo_mask_register;
      kp         <= kp_register;
      ki         <= ki_register;
      fcw_base   <= {fcw_high_register, fcw_low_register};
      spacing    <= spacing_register;
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  always_comb begin
    unique case (read_address)
      ADDRESS_ID:          read_data = BLOCK_ID;
      ADDRESS_CAND_MASK:   read_data = {12'd0, mask_register};
      ADDRESS_REPS:        read_data = {10'd0, reps_register};
      ADDRESS_SHIFT:       read_data = shift_register;
      ADDRESS_SERVO_MASK:  read_data = {12'd0, servo_mask_register};
      ADDRESS_KP:          read_data = kp_register;
      ADDRESS_KI:          read_data = ki_register;
      ADDRESS_FCW_BASE_HI: read_data = fcw_high_register;
      ADDRESS_FCW_BASE_LO: read_data = fcw_low_register;
      ADDRESS_SPACING:     read_data = spacing_register;
      ADDRESS_SERVO_CTRL:  read_data = {15'd0, servo_enable};
      ADDRESS_STATUS:      read_data = {12'd0, status};
      ADDRESS_EPOCH_COUNT: read_data = epoch_count;
      default:             read_data = 16'd0;
    endcase
  end

endmodule
