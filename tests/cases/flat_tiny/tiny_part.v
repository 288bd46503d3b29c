module tiny_part (core_clk,
    rst_n,
    d,
    q);
 input core_clk;
 input rst_n;
 input d;
 output q;

 wire clk_a;
 wire clk_b;
 wire mid;

 sg13g2_buf_1 clock_buffer_0 (.A(core_clk),
    .X(clk_a));
 sg13g2_buf_1 clock_buffer_1 (.A(clk_a),
    .X(clk_b));
 sg13g2_dfrbpq_1 first (.CLK(clk_b),
    .D(d),
    .RESET_B(rst_n),
    .Q(mid));
 sg13g2_dfrbpq_1 second (.CLK(clk_b),
    .D(mid),
    .RESET_B(rst_n),
    .Q(q));
endmodule
