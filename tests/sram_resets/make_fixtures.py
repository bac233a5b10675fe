#!/usr/bin/env python3
# Fixture netlists for the SRAM reset check

from pathlib import Path

TEMPLATE = """// {title}, written by make_fixtures.py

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
{source}  sg13g2_dfrbpq_1 \\enable_reg  (
    .Q(enable_q),
    .CLK(clk),
    .D({enable_d}),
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


SOURCE_REG = """  wire source_q;
  sg13g2_dfrbpq_1 \\source_reg  (
    .Q(source_q),
    .CLK(clk),
    .D(enable),
    .RESET_B({source_reset})
  );
"""

# Release stages that rst_n clears, a second synchronizer, two assertion stages without reset behind
# it, the core reset held by the second of them, and the test-mode bypass
SYNCHRONIZER = """  wire stage0;
  wire stage1;
  wire catch0;
  wire catch1;
  wire first_q;
  wire second_q;
  wire held_n;
  wire core_rst_n;
  sg13g2_dfrbpq_1 \\sync.stage0  (
    .Q(stage0),
    .CLK(clk),
    .D(one),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \\sync.stage1  (
    .Q(stage1),
    .CLK(clk),
    .D(stage0),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \\sync.catch0  (
    .Q(catch0),
    .CLK(clk),
    .D(one),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \\sync.catch1  (
    .Q(catch1),
    .CLK(clk),
    .D(catch0),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \\sync.first  (
    .Q(first_q),
    .CLK(clk),
    .D(catch1),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \\sync.second  (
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
"""


def main():
    # cleared: the enable register at the pins takes rst_n as its clear
    # clocked: the pin registers' clears are tied off and their data come from an input
    # behind: the pin register has no clear, but its source register takes rst_n as its clear
    # synchronized: the source register's clear comes from a synchronizer of rst_n through a test-mode bypass
    common = dict(address_regs="".join(ADDRESS_REG.format(bit=bit) for bit in range(8)),
                  zeros=", ".join(["zero"] * 48), ones=", ".join(["one"] * 48), zeros8=", ".join(["zero"] * 8))
    fixtures = {
        "cleared": ("SRAM enable from a register that rst_n clears",
                    dict(source="", enable_d="enable", enable_reset="rst_n")),
        "clocked": ("SRAM pins from registers with their clears tied off",
                    dict(source="", enable_d="enable", enable_reset="one")),
        "behind": ("SRAM enable from a register without clear behind one that rst_n clears",
                   dict(source=SOURCE_REG.format(source_reset="rst_n"), enable_d="source_q", enable_reset="one")),
        "synchronized": ("SRAM enable behind a register cleared by a synchronizer of rst_n",
                         dict(source=SYNCHRONIZER + SOURCE_REG.format(source_reset="core_rst_n"),
                              enable_d="source_q", enable_reset="one")),
    }
    here = Path(__file__).parent
    for name, (title, fields) in fixtures.items():
        (here / f"{name}.v").write_text(TEMPLATE.format(title=title, **fields, **common))
    print("make_fixtures: wrote " + ", ".join(f"{name}.v" for name in fixtures))


if __name__ == "__main__":
    main()
