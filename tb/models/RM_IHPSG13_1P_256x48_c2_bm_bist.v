// Single-port 256x48 SRAM behavioural model

module RM_IHPSG13_1P_256x48_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);

    input A_CLK;
    input A_MEN;
    input A_WEN;
    input A_REN;
    input [7:0] A_ADDR;
    input [47:0] A_DIN;
    input A_DLY;
    output [47:0] A_DOUT;
    input [47:0] A_BM;
    input A_BIST_CLK;
    input A_BIST_EN;
    input A_BIST_MEN;
    input A_BIST_WEN;
    input A_BIST_REN;
    input [7:0] A_BIST_ADDR;
    input [47:0] A_BIST_DIN;
    input [47:0] A_BIST_BM;

    reg [47:0] memory [0:255];
    reg [47:0] data;

    // BIST selection
    wire clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire ren = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0] addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [47:0] din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [47:0] bm = A_BIST_EN ? A_BIST_BM : A_BM;

    wire [47:0] merged = (memory[addr] & ~bm) | (din & bm);

    // a write with the read enable also set shows the new word
    always @(posedge clk) begin
        if (men && wen) begin
            memory[addr] <= merged;
            if (ren)
                data <= merged;
        end
        else if (men && ren) begin
            data <= memory[addr];
        end
    end

    assign A_DOUT = data;

endmodule
