// SRAM write enable behind a register that rst_n clears, written by make_fixtures.py

module write_pins (clk, rst_n, enable, value, address);
  input clk;
  input rst_n;
  input enable;
  input value;
  input [7:0] address;
  wire one;
  wire zero;
  wire source_q;
  wire enable_q;
  wire value_q;
  wire value_n;
  wire data_q;
  wire load_q;
  wire hold_d;
  wire hold_q;
  wire [7:0] address_q;
  wire [47:0] data;

  sg13g2_tiehi tie_one (
    .L_HI(one)
  );
  sg13g2_tielo tie_zero (
    .L_LO(zero)
  );
  sg13g2_dfrbpq_1 \source_reg  (
    .Q(source_q),
    .CLK(clk),
    .D(enable),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \enable_reg  (
    .Q(enable_q),
    .CLK(clk),
    .D(source_q),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \value_reg  (
    .Q(value_q),
    .CLK(clk),
    .D(value),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 value_inv (
    .Y(value_n),
    .A(value_q)
  );
  sg13g2_dfrbpq_1 \data_reg  (
    .Q(data_q),
    .CLK(clk),
    .D(value_n),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \load_reg  (
    .Q(load_q),
    .CLK(clk),
    .D(enable),
    .RESET_B(rst_n)
  );
  sg13g2_mux2_1 hold_mux (
    .X(hold_d),
    .A0(hold_q),
    .A1(value),
    .S(load_q)
  );
  sg13g2_dfrbpq_1 \hold_reg  (
    .Q(hold_q),
    .CLK(clk),
    .D(hold_d),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \address_reg[0]  (
    .Q(address_q[0]),
    .CLK(clk),
    .D(address[0]),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \address_reg[1]  (
    .Q(address_q[1]),
    .CLK(clk),
    .D(address[1]),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \address_reg[2]  (
    .Q(address_q[2]),
    .CLK(clk),
    .D(address[2]),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \address_reg[3]  (
    .Q(address_q[3]),
    .CLK(clk),
    .D(address[3]),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \address_reg[4]  (
    .Q(address_q[4]),
    .CLK(clk),
    .D(address[4]),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \address_reg[5]  (
    .Q(address_q[5]),
    .CLK(clk),
    .D(address[5]),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \address_reg[6]  (
    .Q(address_q[6]),
    .CLK(clk),
    .D(address[6]),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \address_reg[7]  (
    .Q(address_q[7]),
    .CLK(clk),
    .D(address[7]),
    .RESET_B(one)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist \u_sram.u_macro  (
    .A_CLK(clk),
    .A_MEN(enable_q),
    .A_WEN(enable_q),
    .A_REN(zero),
    .A_ADDR(address_q),
    .A_DIN({ data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q, data_q }),
    .A_DLY(one),
    .A_DOUT(data),
    .A_BM({ one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one, one }),
    .A_BIST_CLK(zero),
    .A_BIST_EN(zero),
    .A_BIST_MEN(zero),
    .A_BIST_WEN(zero),
    .A_BIST_REN(zero),
    .A_BIST_ADDR({ zero, zero, zero, zero, zero, zero, zero, zero }),
    .A_BIST_DIN({ zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero }),
    .A_BIST_BM({ zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero })
  );
endmodule
