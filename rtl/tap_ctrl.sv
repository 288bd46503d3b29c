// ============================================================================
// tap_ctrl.sv  -  IEEE 1149.1 test access port for memory BIST
// ============================================================================

module tap_ctrl #(
  parameter logic [31:0] IDCODE_VALUE = 32'h1C0A8001
) (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [17:0] status,
  output logic        run,
  output logic        test_logic_reset
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] MBIST_CTRL   = 4'b0100;
  localparam logic [3:0] MBIST_STATUS = 4'b0101;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;

  // ==========================================================================
  // State machine
  // ==========================================================================
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  assign test_logic_reset = state == TEST_LOGIC_RESET;

  // ==========================================================================
  // Instruction register
  // ==========================================================================
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction       <= IDCODE;
      instruction_shift <= 4'b0001;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction       <= IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction       <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================
  // One shift register serves every instruction. Its length is 32 bits for
  // IDCODE, 18 for MBIST_STATUS and 1 otherwise, so TDI enters at that bit.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       data_shift <= IDCODE_VALUE;
        MBIST_CTRL:   data_shift <= {31'b0, run};
        MBIST_STATUS: data_shift <= {14'b0, status};
        default:      data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       data_shift       <= {tdi, data_shift[31:1]};
        MBIST_STATUS: data_shift[17:0] <= {tdi, data_shift[17:1]};
        default:      data_shift[0]    <= tdi;
      endcase
    end
  end

  // Run bit
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      run <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      run <= data_shift[0];
    end
  end

  // ==========================================================================
  // Test data out, on the falling edge
  // ==========================================================================
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
