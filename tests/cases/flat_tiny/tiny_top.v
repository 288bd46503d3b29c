module tiny_top (core_clk,
    rst_n,
    d,
    q);
 input core_clk;
 input rst_n;
 input d;
 output q;

 wire clk_a;
 wire start;
 wire start_late;
 wire link;

 sg13g2_buf_4 clock_buffer (.A(core_clk),
    .X(clk_a));
 sg13g2_dfrbpq_1 launch (.CLK(clk_a),
    .D(d),
    .RESET_B(rst_n),
    .Q(start));
 sg13g2_dlygate4sd3_1 hold_delay (.A(start),
    .X(start_late));
 tiny_part u_part0 (.core_clk(clk_a),
    .rst_n(rst_n),
    .d(start_late),
    .q(link));
 tiny_part u_part1 (.core_clk(clk_a),
    .rst_n(rst_n),
    .d(link),
    .q(q));
endmodule
