// ============================================================================
// pkt_parser.sv  -  input packet parser and flow control
// ============================================================================

module pkt_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] pkt_in_data,
  input  logic        pkt_in_valid,
  input  logic        pkt_in_last,
  output logic        pkt_in_ready,
  input  logic        bus_busy,
  input  logic [3:0]  accumulation_open,
  input  logic        bist_active,
  output logic        write_strobe,
  output logic [7:0]  write_address,
  output logic [15:0] write_data,
  output logic        read_pending,
  output logic [7:0]  read_address,
  input  logic        read_done,
  output logic        start_request,
  output logic        load_header,
  output logic        address_beat,
  output logic        data_beat,
  output logic        beat_last,
  output logic [15:0] beat_data,
  input  logic        data_space,
  input  logic        load_busy,
  output logic        load_pending
);

  typedef enum logic [2:0] {
    HEADER,
    WRITE_DATA,
    LOAD_ADDRESS,
    LOAD_DATA,
    DISCARD
  } position_t;

  localparam logic [3:0] TYPE_WRITE = 4'h1;
  localparam logic [3:0] TYPE_READ  = 4'h2;
  localparam logic [3:0] TYPE_LOAD  = 4'h3;
  localparam logic [3:0] TYPE_START = 4'h4;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // Every beat is sampled with the ready that was offered with it. A beat
  // that was offered while ready was low is still offered, which lets a
  // header be inspected before it is accepted.
  logic        port_valid;
  logic        port_last;
  logic        port_ready;
  logic [15:0] port_data;
  logic        beat;
  logic        offered;
  logic [3:0]  beat_type;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_last  <= 1'b0;
      port_ready <= 1'b0;
      port_data  <= '0;
    end else begin
      port_valid <= pkt_in_valid;
      port_last  <= pkt_in_last;
      port_ready <= pkt_in_ready;
      port_data  <= pkt_in_data;
    end
  end

  assign beat      = port_valid && port_ready;
  assign offered   = port_valid && !port_ready;
  assign beat_type = port_data[15:12];
  assign beat_data = port_data;
  assign beat_last = port_last;

  // --------------------------------------------------------------------------
  // Packet position
  // --------------------------------------------------------------------------
  position_t position;
  position_t position_next;
  logic      at_header;
  logic      read_header;

  assign at_header     = beat && position == HEADER;
  assign read_header   = at_header && beat_type == TYPE_READ;
  assign start_request = at_header && beat_type == TYPE_START;
  assign load_header   = at_header && beat_type == TYPE_LOAD && !port_last;
  assign write_strobe  = beat && position == WRITE_DATA;
  assign write_data    = port_data;
  assign address_beat  = beat && position == LOAD_ADDRESS;
  assign data_beat     = beat && position == LOAD_DATA;

  always_comb begin
    position_next = position;
    if (beat) begin
      if (port_last) begin
        position_next = HEADER;
      end else begin
        unique case (position)
          HEADER: begin
            unique case (beat_type)
              TYPE_WRITE: position_next = WRITE_DATA;
              TYPE_LOAD:  position_next = LOAD_ADDRESS;
              default:    position_next = DISCARD;
            endcase
          end
          WRITE_DATA:   position_next = DISCARD;
          LOAD_ADDRESS: position_next = LOAD_DATA;
          LOAD_DATA:    position_next = LOAD_DATA;
          default:      position_next = DISCARD;
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position      <= HEADER;
      write_address <= '0;
      read_pending  <= 1'b0;
      read_address  <= '0;
    end else begin
      position <= position_next;
      if (at_header) begin
        write_address <= port_data[7:0];
      end
      if (read_header) begin
        read_pending <= 1'b1;
        read_address <= port_data[7:0];
      end else if (read_done) begin
        read_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // The input ports feed only their port registers, so a beat taken while
  // ready is high is seen a cycle later, and ready is never high for two
  // cycles in a row. While a reference load could be held, a header is
  // inspected while it is offered and accepted only when its load may run.
  logic started;
  logic hold_any;
  logic header_allowed;
  logic ready_next;

  assign hold_any       = bus_busy || accumulation_open != 4'd0 || bist_active;
  assign header_allowed = beat_type != TYPE_LOAD ||
                          !(bus_busy || accumulation_open[port_data[11:10]] || bist_active);

  always_comb begin
    ready_next = 1'b0;
    if (started && !pkt_in_ready && !read_header && !(read_pending && !read_done)) begin
      unique case (position_next)
        HEADER:    ready_next = !hold_any || (offered && header_allowed);
        LOAD_DATA: ready_next = data_space;
        default:   ready_next = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      pkt_in_ready <= 1'b0;
    end else begin
      started      <= 1'b1;
      pkt_in_ready <= ready_next;
    end
  end

  // A header may be taken while ready is high at a header position, so the
  // epoch treats that cycle as the start of a load.
  assign load_pending = load_busy || load_header || (pkt_in_ready && position == HEADER);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n)
    pkt_in_ready |=> !pkt_in_ready);

endmodule
