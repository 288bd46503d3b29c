// ============================================================================
// bist_collar.sv  -  SRAM BIST command register and read compare
// ============================================================================

module bist_collar #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_en,
  input  logic [8:0]       bist_addr,
  input  logic [2:0]       bist_op,
  input  logic [1:0]       bist_pattern,
  input  logic             bist_compare,
  input  logic [WIDTH-1:0] read_data,
  output logic             sram_bist_en,
  output logic             sram_write,
  output logic             sram_read,
  output logic [8:0]       sram_addr,
  output logic [WIDTH-1:0] sram_data,
  output logic             busy,
  output logic             bist_fail
);

  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ  = 3'd2;

  logic             even_value;
  logic             odd_value;
  logic             compare_issued;
  logic             compare_sampled;
  logic             compare_loaded;
  logic [1:0]       expected_sampled;
  logic [1:0]       expected_loaded;
  logic [WIDTH-1:0] expected_word;
  logic             mismatch;

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write     <= 1'b0;
      sram_read      <= 1'b0;
      sram_addr      <= '0;
      even_value     <= 1'b0;
      odd_value      <= 1'b0;
      compare_issued <= 1'b0;
    end else begin
      sram_write     <= bist_en && bist_op == OP_WRITE;
      sram_read      <= bist_en && bist_op == OP_READ;
      sram_addr      <= bist_addr;
      even_value     <= bist_pattern[0];
      odd_value      <= bist_pattern[0] ^ bist_pattern[1];
      compare_issued <= bist_en && bist_op == OP_READ && bist_compare;
    end
  end

  // A reset stops the read and write at once but leaves BIST_EN for one
  // more edge, because the macro needs an idle cycle before BIST_EN changes.
  always_ff @(posedge clk) begin
    sram_bist_en <= rst_n && bist_en;
  end

  // Data background, even bits in bit 0
  assign sram_data = {(WIDTH / 2){odd_value, even_value}};

  // --------------------------------------------------------------------------
  // Read compare
  // --------------------------------------------------------------------------
  // The expected value follows the read through the SRAM sample edge and the
  // read-data register, so it meets the data in the wrapper's register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_sampled  <= 1'b0;
      compare_loaded   <= 1'b0;
      expected_sampled <= 2'b00;
      expected_loaded  <= 2'b00;
    end else begin
      compare_sampled  <= compare_issued;
      compare_loaded   <= compare_sampled;
      expected_sampled <= {odd_value, even_value};
      expected_loaded  <= expected_sampled;
    end
  end

  assign expected_word = {(WIDTH / 2){expected_loaded}};
  assign mismatch      = compare_loaded && read_data != expected_word;

  // Sticky fail, cleared as BIST mode is entered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_en && !sram_bist_en) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  assign busy = sram_bist_en || compare_sampled || compare_loaded;

endmodule
