// ============================================================================
// sram_dp_512x32.sv  -  two-port 512x32 SRAM with BIST collar
// ============================================================================

module sram_dp_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic [2:0]  bist_op,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_compare,
  output logic        bist_fail
);

  logic        sram_clk;
  logic        gate_enable;
  logic        write_enable;
  logic        read_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic        read_pending;
  logic [31:0] sram_dout;

  logic        collar_bist_en;
  logic        collar_write;
  logic        collar_read;
  logic [8:0]  collar_addr;
  logic [31:0] collar_data;
  logic        collar_busy;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign gate_enable = wr_en || rd_en || read_pending || bist_en || collar_busy;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (sram_clk)
  );

  // Memory enables, held low during scan shift
  assign write_enable      = wr_en && !scan_en;
  assign read_enable       = rd_en && !scan_en;
  assign bist_write_enable = collar_write && !scan_en;
  assign bist_read_enable  = collar_read && !scan_en;

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  // Read pending opens the gate for the edge after a read
  always_ff @(posedge sram_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (collar_bist_en) begin
      read_pending <= bist_read_enable;
    end else begin
      read_pending <= read_enable;
    end
  end

  // The register takes the SRAM output at every edge of the SRAM clock. The
  // SRAM holds its last read word until the next read, so no enable is needed
  // in the read path.
  always_ff @(posedge sram_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= sram_dout;
    end
  end

  // --------------------------------------------------------------------------
  // BIST collar
  // --------------------------------------------------------------------------
  bist_collar #(
    .WIDTH (32)
  ) u_collar (
    .clk          (sram_clk),
    .rst_n        (rst_n),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_op      (bist_op),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .read_data    (rd_data),
    .sram_bist_en (collar_bist_en),
    .sram_write   (collar_write),
    .sram_read    (collar_read),
    .sram_addr    (collar_addr),
    .sram_data    (collar_data),
    .busy         (collar_busy),
    .bist_fail    (bist_fail)
  );

  // --------------------------------------------------------------------------
  // SRAM, written on port A and read on port B
  // --------------------------------------------------------------------------
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (write_enable),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (sram_clk),
    .A_BIST_EN   (collar_bist_en),
    .A_BIST_MEN  (bist_write_enable),
    .A_BIST_WEN  (collar_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (collar_addr),
    .A_BIST_DIN  (collar_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (sram_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (sram_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (sram_clk),
    .B_BIST_EN   (collar_bist_en),
    .B_BIST_MEN  (bist_read_enable),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (collar_read),
    .B_BIST_ADDR (collar_addr),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
