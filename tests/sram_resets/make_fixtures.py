#!/usr/bin/env python3
# Fixture netlists for the SRAM reset check

from pathlib import Path

TEMPLATE = """// {title}, written by make_fixtures.py

module sram_pins (clk, rst_n, enable, address);
  input clk;
  input rst_n;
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
  sg13g2_dfrbpq_1 \\enable_reg  (
    .Q(enable_q),
    .CLK(clk),
    .D(enable),
    .RESET_B({enable_reset})
  );
  sg13g2_inv_1 enable_inv (
    .Y(enable_n),
    .A(enable_q)
  );
{address_regs}
  RM_IHPSG13_1P_256x48_c2_bm_bist \\u_sram.u_macro  (
    .A_CLK(clk),
    .A_MEN(enable_n),
    .A_WEN(enable_q),
    .A_REN(zero),
    .A_ADDR(address_q),
    .A_DIN({{ {zeros} }}),
    .A_DLY(one),
    .A_DOUT(data),
    .A_BM({{ {ones} }}),
    .A_BIST_CLK(zero),
    .A_BIST_EN(zero),
    .A_BIST_MEN(zero),
    .A_BIST_WEN(zero),
    .A_BIST_REN(zero),
    .A_BIST_ADDR({{ {zeros8} }}),
    .A_BIST_DIN({{ {zeros} }}),
    .A_BIST_BM({{ {zeros} }})
  );
endmodule
"""

ADDRESS_REG = """  sg13g2_dfrbpq_1 \\address_reg[{bit}]  (
    .Q(address_q[{bit}]),
    .CLK(clk),
    .D(address[{bit}]),
    .RESET_B(one)
  );
"""


def main():
    # Write one enable cleared by rst_n and one with its clear tied off
    common = dict(address_regs="".join(ADDRESS_REG.format(bit=bit) for bit in range(8)),
                  zeros=", ".join(["zero"] * 48), ones=", ".join(["one"] * 48), zeros8=", ".join(["zero"] * 8))
    here = Path(__file__).parent
    (here / "cleared.v").write_text(TEMPLATE.format(
        title="SRAM enable from a register that rst_n clears", enable_reset="rst_n", **common))
    (here / "clocked.v").write_text(TEMPLATE.format(
        title="SRAM pins from registers with their clears tied off", enable_reset="one", **common))
    print("make_fixtures: wrote cleared.v and clocked.v")


if __name__ == "__main__":
    main()
