// Two-port 256x32 SRAM behavioural model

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

    // last read and write of each port, to find collisions on one edge
    realtime a_read_time = -1.0;
    realtime a_write_time = -1.0;
    realtime b_read_time = -1.0;
    realtime b_write_time = -1.0;
    reg [7:0] a_read_addr = 8'd0;
    reg [7:0] a_write_addr = 8'd0;
    reg [7:0] b_read_addr = 8'd0;
    reg [7:0] b_write_addr = 8'd0;

    // BIST selection
    wire a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
    wire b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [7:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
    wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

    wire [31:0] a_merged = (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    wire [31:0] b_merged = (memory[b_addr] & ~b_bm) | (b_din & b_bm);

    // The macro has no collision logic, so a read of the word that the
    // other port writes on the same edge returns X. Whichever port runs
    // second on the edge sees the other's time stamp and spoils the read.

    // port A
    always @(posedge a_clk) begin
        if (a_men && a_wen) begin
            memory[a_addr] <= a_merged;
            if (a_ren)
                a_data <= a_merged;
            a_write_time = $realtime;
            a_write_addr = a_addr;
            if (b_read_time == $realtime && b_read_addr == a_addr)
                b_data <= {32{1'bx}};
        end
        else if (a_men && a_ren) begin
            a_read_time = $realtime;
            a_read_addr = a_addr;
            if (b_write_time == $realtime && b_write_addr == a_addr)
                a_data <= {32{1'bx}};
            else
                a_data <= memory[a_addr];
        end
    end

    // port B
    always @(posedge b_clk) begin
        if (b_men && b_wen) begin
            memory[b_addr] <= b_merged;
            if (b_ren)
                b_data <= b_merged;
            b_write_time = $realtime;
            b_write_addr = b_addr;
            if (a_read_time == $realtime && a_read_addr == b_addr)
                a_data <= {32{1'bx}};
        end
        else if (b_men && b_ren) begin
            b_read_time = $realtime;
            b_read_addr = b_addr;
            if (a_write_time == $realtime && a_write_addr == b_addr)
                b_data <= {32{1'bx}};
            else
                b_data <= memory[b_addr];
        end
    end

    assign A_DOUT = a_data;
    assign B_DOUT = b_data;

endmodule
