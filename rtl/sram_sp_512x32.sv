// ============================================================================
// sram_sp_512x32.sv  -  single-port 512x32 SRAM with BIST collar
// ============================================================================

module sram_sp_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic [2:0]  bist_op,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_compare,
  output logic        bist_fail
);

  logic        sram_clk;
  logic        gate_enable;
  logic        memory_enable;
  logic        bist_memory_enable;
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
  assign gate_enable = en || read_pending || bist_en || collar_busy;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (sram_clk)
  );

  // Memory enables, held low during scan shift
  assign memory_enable      = en && !scan_en;
  assign bist_memory_enable = (collar_write || collar_read) && !scan_en;

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------
  // Read pending opens the gate for the edge after a read
  always_ff @(posedge sram_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (collar_bist_en) begin
      read_pending <= bist_memory_enable && collar_read;
    end else begin
      read_pending <= memory_enable && !we;
    end
  end

  // The register takes the SRAM output at every edge of the SRAM clock. The
  // SRAM holds its last read word until the next read, so no enable is needed
  // in the read path.
  always_ff @(posedge sram_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= sram_dout;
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
    .read_data    (rdata),
    .sram_bist_en (collar_bist_en),
    .sram_write   (collar_write),
    .sram_read    (collar_read),
    .sram_addr    (collar_addr),
    .sram_data    (collar_data),
    .busy         (collar_busy),
    .bist_fail    (bist_fail)
  );

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (memory_enable),
    .A_WEN       (we),
    .A_REN       (!we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (sram_clk),
    .A_BIST_EN   (collar_bist_en),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (collar_write),
    .A_BIST_REN  (collar_read),
    .A_BIST_ADDR (collar_addr),
    .A_BIST_DIN  (collar_data),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
