// SRAM enable behind a register cleared by a synchronizer of rst_n, written by make_fixtures.py

module sram_pins (clk, rst_n, test_mode, enable, address);
  input clk;
  input rst_n;
  input test_mode;
  input enable;
  input [7:0] address;
  wire one;
  wire zero;
  wire enable_q;
  wire enable_n;
  wire [7:0] address_q;
  wire [47:0] data;

  sg13g2_tiehi tie_one (
    .L_HI(one)
  );
  sg13g2_tielo tie_zero (
    .L_LO(zero)
  );
  wire stage0;
  wire stage1;
  wire catch0;
  wire catch1;
  wire first_q;
  wire second_q;
  wire held_n;
  wire core_rst_n;
  sg13g2_dfrbpq_1 \sync.stage0  (
    .Q(stage0),
    .CLK(clk),
    .D(one),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \sync.stage1  (
    .Q(stage1),
    .CLK(clk),
    .D(stage0),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \sync.catch0  (
    .Q(catch0),
    .CLK(clk),
    .D(one),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \sync.catch1  (
    .Q(catch1),
    .CLK(clk),
    .D(catch0),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \sync.first  (
    .Q(first_q),
    .CLK(clk),
    .D(catch1),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \sync.second  (
    .Q(second_q),
    .CLK(clk),
    .D(first_q),
    .RESET_B(one)
  );
  sg13g2_or2_1 sync_or (
    .X(held_n),
    .A(stage1),
    .B(second_q)
  );
  sg13g2_mux2_1 reset_bypass (
    .X(core_rst_n),
    .A0(held_n),
    .A1(rst_n),
    .S(test_mode)
  );
  wire source_q;
  sg13g2_dfrbpq_1 \source_reg  (
    .Q(source_q),
    .CLK(clk),
    .D(enable),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbpq_1 \enable_reg  (
    .Q(enable_q),
    .CLK(clk),
    .D(source_q),
    .RESET_B(one)
  );
  sg13g2_inv_1 enable_inv (
    .Y(enable_n),
    .A(enable_q)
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
    .A_MEN(enable_n),
    .A_WEN(enable_q),
    .A_REN(zero),
    .A_ADDR(address_q),
    .A_DIN({ zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero }),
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
