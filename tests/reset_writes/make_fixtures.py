#!/usr/bin/env python3
# Fixture netlists for the check of SRAM writes after the core's entry into reset

from pathlib import Path

TEMPLATE = """// {title}, written by make_fixtures.py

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
  sg13g2_dfrbpq_1 \\source_reg  (
    .Q(source_q),
    .CLK(clk),
    .D(enable),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \\enable_reg  (
    .Q(enable_q),
    .CLK(clk),
    .D({enable_d}),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \\value_reg  (
    .Q(value_q),
    .CLK(clk),
    .D(value),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 value_inv (
    .Y(value_n),
    .A(value_q)
  );
  sg13g2_dfrbpq_1 \\data_reg  (
    .Q(data_q),
    .CLK(clk),
    .D(value_n),
    .RESET_B(one)
  );
  sg13g2_dfrbpq_1 \\load_reg  (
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
  sg13g2_dfrbpq_1 \\hold_reg  (
    .Q(hold_q),
    .CLK(clk),
    .D(hold_d),
    .RESET_B(one)
  );
{address_regs}
  RM_IHPSG13_1P_256x48_c2_bm_bist \\u_sram.u_macro  (
    .A_CLK(clk),
    .A_MEN(enable_q),
    .A_WEN(enable_q),
    .A_REN(zero),
    .A_ADDR(address_q),
    .A_DIN({{ {data} }}),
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
    # pipeline: the write enable register samples a register that rst_n clears, and a register
    # without reset loads only when another that rst_n clears allows it
    # free: the write enable register samples an input port, which no reset holds
    common = dict(address_regs="".join(ADDRESS_REG.format(bit=bit) for bit in range(8)),
                  data=", ".join(["data_q"] * 48), zeros=", ".join(["zero"] * 48),
                  ones=", ".join(["one"] * 48), zeros8=", ".join(["zero"] * 8))
    fixtures = {
        "pipeline": ("SRAM write enable behind a register that rst_n clears", "source_q"),
        "free": ("SRAM write enable from an input port", "enable"),
    }
    folder = Path(__file__).resolve().parent
    for name, (title, enable_d) in fixtures.items():
        (folder / f"{name}.v").write_text(TEMPLATE.format(title=title, enable_d=enable_d, **common))
        print(f"make_fixtures: wrote {name}.v")

    # name the outputs that the clearing reaches after the first edge
    # name the registers at which those outputs were timed, and others that miss the first edge
    registers = {"judged": ["enable_reg", "hold_reg"], "unjudged": [], "unsettled_data": ["data_reg"],
                 "unsettled_enable": ["data_reg", "enable_reg"]}
    for name, names in registers.items():
        text = "# written by make_fixtures.py\n" + "".join(f"write_pins {register}\n" for register in names)
        (folder / f"{name}.txt").write_text(text)
        print(f"make_fixtures: wrote {name}.txt")

    # Each list holds the outputs on the late paths, as the timer reports them.
    lists = {"data": ["value_reg Q", "value_inv Y"], "enable": ["source_reg Q"],
             "load": ["load_reg Q", "hold_mux X"], "missing": ["no_reg Q"]}
    for name, outputs in lists.items():
        text = "# written by make_fixtures.py\n" + "".join(f"write_pins {output}\n" for output in outputs)
        (folder / f"late_{name}.txt").write_text(text)
        print(f"make_fixtures: wrote late_{name}.txt")


if __name__ == "__main__":
    main()
