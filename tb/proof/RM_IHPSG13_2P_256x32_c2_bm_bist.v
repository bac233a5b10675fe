// Two-port 256x32 SRAM model for equivalence proofs

module RM_IHPSG13_2P_256x32_c2_bm_bist (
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
    A_BIST_BM,
    B_CLK,
    B_MEN,
    B_WEN,
    B_REN,
    B_ADDR,
    B_DIN,
    B_DLY,
    B_DOUT,
    B_BM,
    B_BIST_CLK,
    B_BIST_EN,
    B_BIST_MEN,
    B_BIST_WEN,
    B_BIST_REN,
    B_BIST_ADDR,
    B_BIST_DIN,
    B_BIST_BM
);

    input A_CLK;
    input A_MEN;
    input A_WEN;
    input A_REN;
    input [7:0] A_ADDR;
    input [31:0] A_DIN;
    input A_DLY;
    output [31:0] A_DOUT;
    input [31:0] A_BM;
    input A_BIST_CLK;
    input A_BIST_EN;
    input A_BIST_MEN;
    input A_BIST_WEN;
    input A_BIST_REN;
    input [7:0] A_BIST_ADDR;
    input [31:0] A_BIST_DIN;
    input [31:0] A_BIST_BM;
    input B_CLK;
    input B_MEN;
    input B_WEN;
    input B_REN;
    input [7:0] B_ADDR;
    input [31:0] B_DIN;
    input B_DLY;
    output [31:0] B_DOUT;
    input [31:0] B_BM;
    input B_BIST_CLK;
    input B_BIST_EN;
    input B_BIST_MEN;
    input B_BIST_WEN;
    input B_BIST_REN;
    input [7:0] B_BIST_ADDR;
    input [31:0] B_BIST_DIN;
    input [31:0] B_BIST_BM;

    reg [31:0] memory [0:255];
    reg [31:0] a_data;
    reg [31:0] b_data;

    // BIST selection
    wire a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
    wire b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [7:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

    wire [31:0] a_merged = (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    wire [31:0] b_merged = (memory[b_addr] & ~b_bm) | (b_din & b_bm);

    wire a_write = a_men && a_wen;
    wire b_write = b_men && b_wen;

    // The bench model stamps each access with its time, so that a read of the word that the
    // other port writes on the same edge returns x. Both ports run on A_CLK here, because the
    // wrapper gives them one clock, and the same edge is then the same clock tick.
    always @(posedge A_CLK) begin
        if (a_write) begin
            memory[a_addr] <= a_merged;
            if (a_ren)
                a_data <= a_merged;
        end
        else if (a_men && a_ren) begin
            if (b_write && b_addr == a_addr)
                a_data <= {32{1'bx}};
            else
                a_data <= memory[a_addr];
        end
        if (b_write) begin
            memory[b_addr] <= b_merged;
            if (b_ren)
                b_data <= b_merged;
        end
        else if (b_men && b_ren) begin
            if (a_write && a_addr == b_addr)
                b_data <= {32{1'bx}};
            else
                b_data <= memory[b_addr];
        end
    end

    assign A_DOUT = a_data;
    assign B_DOUT = b_data;

endmodule
