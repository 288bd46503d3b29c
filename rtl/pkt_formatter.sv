// ============================================================================
// pkt_formatter.sv  -  result and read-response packets
// ============================================================================

module pkt_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic [15:0] pkt_out_data,
  output logic        pkt_out_valid,
  output logic        pkt_out_last,
  input  logic        pkt_out_ready,
  input  logic        result_request,
  input  logic [7:0]  epoch_number,
  input  logic        aborted,
  input  logic        servo_applied,
  input  logic        servo_restarted,
  input  logic [3:0]  mask,
  input  logic [7:0]  skip_count,
  input  logic [15:0] epoch_cycles,
  input  logic [15:0] last_broadcast_cycles,
  input  logic [15:0] accumulate_cycles,
  input  logic [39:0] lags,
  input  logic [63:0] fines,
  input  logic [63:0] phases,
  input  logic [63:0] powers,
  input  logic [31:0] synth_fcw,
  input  logic [15:0] synth_phase,
  output logic        result_header_loaded,
  output logic        result_done,
  input  logic        read_pending,
  input  logic [7:0]  read_address,
  input  logic [15:0] read_data,
  output logic        read_done
);

  typedef enum logic [2:0] {
    IDLE,
    RESULT,
    RESPONSE,
    LAST,
    GAP
  } formatter_state_t;

  typedef enum logic [1:0] {
    HEAD,
    CANDIDATE,
    TAIL
  } section_t;

  localparam logic [3:0] TYPE_RESPONSE = 4'h2;
  localparam logic [3:0] TYPE_RESULT   = 4'h8;

  // Lowest set bit of bits at or above first, with a found flag in bit 2
  function automatic logic [2:0] lowest_from(input logic [3:0] bits, input logic [2:0] first);
    logic [2:0] result;
    result = 3'b000;
    for (int c = 3; c >= 0; c--) begin
      if (bits[c] && 3'(c) >= first) begin
        result = {1'b1, 2'(c)};
      end
    end
    return result;
  endfunction

  formatter_state_t state;
  section_t         section;
  logic [2:0]       index;
  logic [1:0]       candidate;
  logic             response_packet;
  logic             advance;

  // pkt_out_ready only loads the output registers. It cannot pass through a
  // register first, or a held beat would be sent twice.
  assign advance = !pkt_out_valid || pkt_out_ready;

  // --------------------------------------------------------------------------
  // Result beat selection
  // --------------------------------------------------------------------------
  logic [15:0] result_beat;
  logic [15:0] status_word;
  logic [15:0] candidate_word;
  logic        result_last;
  logic [2:0]  first_candidate;
  logic [2:0]  next_candidate;

  assign status_word     = {skip_count, mask, 1'b0, servo_restarted, servo_applied, aborted};
  assign first_candidate = lowest_from(mask, 3'd0);
  assign next_candidate  = lowest_from(mask, {1'b0, candidate} + 3'd1);
  assign result_last     = section == TAIL && index == 3'd2;

  always_comb begin
    unique case (index[1:0])
      2'd0:    candidate_word = {6'd0, lags[10 * candidate +: 10]};
      2'd1:    candidate_word = fines[16 * candidate +: 16];
      2'd2:    candidate_word = phases[16 * candidate +: 16];
      default: candidate_word = powers[16 * candidate +: 16];
    endcase
  end

  always_comb begin
    result_beat = '0;
    unique case (section)
      HEAD: begin
        unique case (index)
          3'd1:    result_beat = status_word;
          3'd2:    result_beat = epoch_cycles;
          3'd3:    result_beat = last_broadcast_cycles;
          default: result_beat = accumulate_cycles;
        endcase
      end
      CANDIDATE: begin
        result_beat = aborted ? 16'd0 : candidate_word;
      end
      default: begin
        unique case (index)
          3'd0:    result_beat = synth_fcw[31:16];
          3'd1:    result_beat = synth_fcw[15:0];
          default: result_beat = synth_phase;
        endcase
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Packet sequencer
  // --------------------------------------------------------------------------
  logic packet_clk;

  clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (result_request || read_pending || state != IDLE || !rst_n),
    .test_mode (test_mode),
    .gclk      (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      state                <= IDLE;
      section              <= HEAD;
      index                <= '0;
      candidate            <= '0;
      response_packet      <= 1'b0;
      pkt_out_data         <= '0;
      pkt_out_valid        <= 1'b0;
      pkt_out_last         <= 1'b0;
      result_header_loaded <= 1'b0;
      result_done          <= 1'b0;
      read_done            <= 1'b0;
    end else begin
      result_header_loaded <= 1'b0;
      result_done          <= 1'b0;
      read_done            <= 1'b0;

      unique case (state)
        // The result goes first when both are waiting
        IDLE: begin
          if (result_request) begin
            pkt_out_data         <= {TYPE_RESULT, 4'd0, epoch_number};
            pkt_out_valid        <= 1'b1;
            pkt_out_last         <= 1'b0;
            result_header_loaded <= 1'b1;
            response_packet      <= 1'b0;
            section              <= HEAD;
            index                <= 3'd1;
            state                <= RESULT;
          end else if (read_pending) begin
            pkt_out_data    <= {TYPE_RESPONSE, 4'd0, read_address};
            pkt_out_valid   <= 1'b1;
            pkt_out_last    <= 1'b0;
            response_packet <= 1'b1;
            state           <= RESPONSE;
          end
        end

        RESULT: begin
          if (advance) begin
            pkt_out_data <= result_beat;
            pkt_out_last <= result_last;
            if (result_last) begin
              state <= LAST;
            end
            unique case (section)
              HEAD: begin
                if (index != 3'd4) begin
                  index <= index + 3'd1;
                end else if (first_candidate[2]) begin
                  section   <= CANDIDATE;
                  candidate <= first_candidate[1:0];
                  index     <= '0;
                end else begin
                  section <= TAIL;
                  index   <= '0;
                end
              end
              CANDIDATE: begin
                if (index != 3'd3) begin
                  index <= index + 3'd1;
                end else if (next_candidate[2]) begin
                  candidate <= next_candidate[1:0];
                  index     <= '0;
                end else begin
                  section <= TAIL;
                  index   <= '0;
                end
              end
              default: begin
                index <= index + 3'd1;
              end
            endcase
          end
        end

        RESPONSE: begin
          if (advance) begin
            pkt_out_data <= read_data;
            pkt_out_last <= 1'b1;
            state        <= LAST;
          end
        end

        LAST: begin
          if (advance) begin
            pkt_out_valid <= 1'b0;
            pkt_out_last  <= 1'b0;
            result_done   <= !response_packet;
            read_done     <= response_packet;
            state         <= GAP;
          end
        end

        // One idle cycle lets the epoch count and the parser settle before
        // the next packet is chosen.
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
