module tiny_scan (core_clk,
    core_rst_n,
    scan_en,
    test_mode,
    d,
    q,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input test_mode;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_inverted;
 wire f0_q;
 wire f1_q;
 wire f2_q;
 wire g0_q;
 wire g0_q_inverted;
 wire g1_q;
 wire spare_low;
 wire spare_high;

 sg13g2_sdfrbpq_1 f0 (.CLK(core_clk),
    .D(d),
    .RESET_B(core_rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .Q(f0_q));
 sg13g2_sdfrbpq_1 f1 (.CLK(core_clk),
    .D(d),
    .RESET_B(core_rst_n),
    .SCD(f0_q),
    .SCE(scan_en),
    .Q(f1_q));
 sg13g2_sdfrbpq_1 f2 (.CLK(core_clk),
    .D(f1_q),
    .RESET_B(core_rst_n),
    .SCD(f1_q),
    .SCE(scan_en),
    .Q(f2_q));
 sg13g2_tielo spare_00_tielo0 (.L_LO(spare_low));
 sg13g2_tiehi spare_00_tiehi (.L_HI(spare_high));
 sg13g2_sdfrbpq_1 spare_00_flop (.CLK(core_clk),
    .D(spare_low),
    .RESET_B(spare_high),
    .SCD(spare_low),
    .SCE(spare_low),
    .Q());
 sg13g2_buf_2 scan_out_buffer_0 (.A(f2_q),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 g0 (.CLK(core_clk),
    .D(f2_q),
    .RESET_B(core_rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .Q(g0_q));
 sg13g2_inv_1 scan_inverter (.A(g0_q),
    .Y(g0_q_inverted));
 sg13g2_sdfrbpq_1 g1 (.CLK(core_clk),
    .D(g0_q),
    .RESET_B(core_rst_n),
    .SCD(g0_q_inverted),
    .SCE(scan_en),
    .Q(g1_q));
 sg13g2_inv_1 clock_inverter (.A(core_clk),
    .Y(clk_inverted));
 sg13g2_sdfrbpq_1 g2 (.CLK(clk_inverted),
    .D(g1_q),
    .RESET_B(core_rst_n),
    .SCD(g1_q),
    .SCE(scan_en),
    .Q(scan_out[1]));
 sg13g2_buf_1 output_buffer (.A(g1_q),
    .X(q));
endmodule
