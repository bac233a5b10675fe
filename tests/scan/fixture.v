module scan_fixture_part (clk,
    d,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input d;
 input rst_n;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clk_buffered;
 wire gated_clk;
 wire enable_buffered;
 wire scan_in_buffered;
 wire first_q;
 wire lockup_high;
 wire lockup_q;
 wire second_q;
 wire third_q;

 sg13g2_buf_1 scan_in_buffer_0 (.A(scan_in[0]),
    .X(scan_in_buffered));
 sg13g2_buf_2 clkbuf_0 (.A(clk),
    .X(clk_buffered));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(d),
    .SCE(test_mode),
    .CLK(clk),
    .GCLK(gated_clk));
 sg13g2_buf_1 enable_buffer (.A(scan_en),
    .X(enable_buffered));
 sg13g2_sdfrbpq_1 \first[0]$_DFF_PN0_  (.Q(first_q),
    .CLK(clk_buffered),
    .RESET_B(rst_n),
    .SCD(scan_in_buffered),
    .D(d),
    .SCE(enable_buffered));
 sg13g2_dllrq_1 scan_lockup_0_0 (.D(first_q),
    .GATE_N(clk_buffered),
    .RESET_B(lockup_high),
    .Q(lockup_q));
 sg13g2_tiehi scan_lockup_0_0_tie (.L_HI(lockup_high));
 sg13g2_sdfrbpq_1 \second[0]$_DFF_PN0_  (.Q(second_q),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(lockup_q),
    .D(first_q),
    .SCE(enable_buffered));
 sg13g2_sdfrbpq_1 \third[0]$_DFF_PN0_  (.Q(third_q),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(second_q),
    .D(second_q),
    .SCE(scan_en));
 sg13g2_buf_1 scan_out_buffer_0 (.A(third_q),
    .X(scan_out[0]));
 sg13g2_antennanp edge_diode_0 (.A(scan_in[0]));
endmodule
module scan_fixture (clk,
    pclk,
    d,
    rst_n,
    scan_en,
    test_mode,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input pclk;
 input d;
 input rst_n;
 input scan_en;
 input test_mode;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire pclk_inverted;
 wire pclk_buffered;
 wire enable_buffered;
 wire shared_q;
 wire shared_inverted;
 wire shared_restored;
 wire next_q;
 wire next_delayed;
 wire last_q;

 sg13g2_buf_1 input1 (.A(scan_in[0]),
    .X(net1));
 scan_fixture_part u_part0 (.clk(clk),
    .d(d),
    .rst_n(rst_n),
    .scan_en(enable_buffered),
    .test_mode(test_mode),
    .scan_in({net1}),
    .scan_out({net2}));
 sg13g2_buf_1 output2 (.A(net2),
    .X(scan_out[0]));
 sg13g2_buf_4 enable_buffer (.A(scan_en),
    .X(enable_buffered));
 sg13g2_inv_1 pclk_inverter_0 (.A(pclk),
    .Y(pclk_inverted));
 sg13g2_inv_2 pclk_inverter_1 (.A(pclk_inverted),
    .Y(pclk_buffered));
 sg13g2_sdfrbpq_1 \u_apb.shared$_DFF_PN0_  (.Q(shared_q),
    .CLK(pclk_buffered),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(d),
    .SCE(enable_buffered));
 sg13g2_inv_1 _101_ (.A(shared_q),
    .Y(shared_inverted));
 sg13g2_inv_1 _102_ (.A(shared_inverted),
    .Y(shared_restored));
 sg13g2_sdfrbpq_1 \u_apb.next$_DFF_PN0_  (.Q(next_q),
    .CLK(pclk_buffered),
    .RESET_B(rst_n),
    .SCD(shared_restored),
    .D(shared_inverted),
    .SCE(enable_buffered));
 sg13g2_dlygate4sd3_1 hold3 (.A(next_q),
    .X(next_delayed));
 sg13g2_sdfrbpq_2 \u_apb.last$_DFF_PN0_  (.Q(last_q),
    .CLK(pclk),
    .RESET_B(rst_n),
    .SCD(next_delayed),
    .D(next_q),
    .SCE(enable_buffered));
 sg13g2_buf_1 output3 (.A(last_q),
    .X(data_out));
 sg13g2_buf_1 output4 (.A(last_q),
    .X(scan_out[1]));
endmodule
