module tiny (clk,
    d,
    q,
    rst_n);
 input clk;
 input d;
 output q;
 input rst_n;

 wire clk_a;
 wire clk_b;
 wire d_a;
 wire q_r;

 sg13g2_buf_2 clock_0 (.A(clk),
    .X(clk_a));
 sg13g2_buf_2 clock_1 (.A(clk_a),
    .X(clk_b));
 sg13g2_buf_2 data_in (.A(d),
    .X(d_a));
 sg13g2_dfrbpq_1 state (.D(d_a),
    .CLK(clk_b),
    .RESET_B(rst_n),
    .Q(q_r));
 sg13g2_buf_2 data_out (.A(q_r),
    .X(q));
endmodule
