// ============================================================================
// mbist_march.sv  -  March C- command sequencer for all SRAMs
// ============================================================================

module mbist_march (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       stop,
  input  logic       epoch_busy,
  output logic       begin_run,
  output logic       complete,
  output logic       bist_running,
  output logic       bist_en,
  output logic [8:0] bist_addr,
  output logic [2:0] bist_op,
  output logic [1:0] bist_pattern,
  output logic       bist_compare
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } march_state_t;

  localparam logic [2:0] OP_IDLE  = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ  = 3'd2;

  // Wait lengths in cycles. The lead gives the top time to wake the
  // partitions before bist_en reaches them. The drain outlasts the deepest
  // compare pipeline, so every fail flag has landed before BIST mode is left.
  localparam logic [3:0] LEAD_CYCLES  = 4'd4;
  localparam logic [3:0] ENTER_CYCLES = 4'd2;
  localparam logic [3:0] DRAIN_CYCLES = 4'd10;
  localparam logic [3:0] LEAVE_CYCLES = 4'd3;

  march_state_t state;
  logic [3:0]   wait_count;
  logic         wait_over;
  logic         aborted;
  logic         background;
  logic [2:0]   element;
  logic [8:0]   address;
  logic         step;

  // ==========================================================================
  // March C- elements
  // ==========================================================================
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic has_read;
  logic has_write;
  logic descending;
  logic issue_read;
  logic value;
  logic last_step;
  logic last_address;
  logic next_descending;

  always_comb begin
    has_read        = element != 3'd0;
    has_write       = element != 3'd5;
    descending      = element == 3'd3 || element == 3'd4;
    next_descending = element == 3'd2 || element == 3'd3;
    issue_read      = has_read && !step;
    value           = issue_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
    last_step       = !(has_read && has_write) || step;
    last_address    = descending ? address == 9'd0 : address == 9'd511;
  end

  assign wait_over = wait_count == 4'd0;
  assign begin_run = state == LEAD && wait_over && !stop && !epoch_busy;
  assign complete  = state == LEAVE && wait_over && !aborted && !stop;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      wait_count   <= '0;
      aborted      <= 1'b0;
      background   <= 1'b0;
      element      <= '0;
      address      <= '0;
      step         <= 1'b0;
      bist_running <= 1'b0;
      bist_en      <= 1'b0;
      bist_addr    <= '0;
      bist_op      <= OP_IDLE;
      bist_pattern <= '0;
      bist_compare <= 1'b0;
    end else begin
      bist_op      <= OP_IDLE;
      bist_compare <= 1'b0;
      if (!wait_over) begin
        wait_count <= wait_count - 4'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state        <= LEAD;
            wait_count   <= LEAD_CYCLES - 4'd1;
            aborted      <= 1'b0;
            bist_running <= 1'b1;
          end
        end

        // An epoch that started in the same cycle as the run wins, and the
        // run is requested again once the epoch has ended.
        LEAD: begin
          if (stop || epoch_busy) begin
            state        <= IDLE;
            bist_running <= 1'b0;
          end else if (wait_over) begin
            state      <= ENTER;
            wait_count <= ENTER_CYCLES - 4'd1;
            background <= 1'b0;
            element    <= '0;
            address    <= '0;
            step       <= 1'b0;
            bist_en    <= 1'b1;
          end
        end

        ENTER: begin
          if (stop) begin
            state      <= DRAIN;
            wait_count <= DRAIN_CYCLES - 4'd1;
            aborted    <= 1'b1;
          end else if (wait_over) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (stop) begin
            state      <= DRAIN;
            wait_count <= DRAIN_CYCLES - 4'd1;
            aborted    <= 1'b1;
          end else begin
            bist_op      <= issue_read ? OP_READ : OP_WRITE;
            bist_addr    <= address;
            bist_pattern <= {background, value};
            bist_compare <= issue_read;

            if (!last_step) begin
              step <= 1'b1;
            end else begin
              step <= 1'b0;
              if (!last_address) begin
                address <= descending ? address - 9'd1 : address + 9'd1;
              end else if (element != 3'd5) begin
                element <= element + 3'd1;
                address <= next_descending ? 9'd511 : 9'd0;
              end else if (!background) begin
                background <= 1'b1;
                element    <= '0;
                address    <= '0;
              end else begin
                state      <= DRAIN;
                wait_count <= DRAIN_CYCLES - 4'd1;
              end
            end
          end
        end

        DRAIN: begin
          if (stop) begin
            aborted <= 1'b1;
          end
          if (wait_over) begin
            state      <= LEAVE;
            wait_count <= LEAVE_CYCLES - 4'd1;
            bist_en    <= 1'b0;
          end
        end

        LEAVE: begin
          if (stop) begin
            aborted <= 1'b1;
          end
          if (wait_over) begin
            state        <= IDLE;
            bist_running <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
