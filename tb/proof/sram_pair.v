// Bank macro shared by the two designs of a miter

// One memory serves both designs. Its write port takes the golden's pins, which the miter
// asserts equal to the mutant's, so the memory can only part from either design after a failed
// assertion. Each design keeps its own read port and read data register.
module sram_pair (
    input             CLK,
    input             B_MEN,
    input             B_WEN,
    input      [7:0]  B_ADDR,
    input      [31:0] B_DIN,
    input             GOLD_MEN,
    input             GOLD_REN,
    input      [7:0]  GOLD_ADDR,
    output reg [31:0] GOLD_DOUT,
    input             MUTANT_MEN,
    input             MUTANT_REN,
    input      [7:0]  MUTANT_ADDR,
    output reg [31:0] MUTANT_DOUT
);

    reg [31:0] memory [0:255];

    // A read of the word being written returns x in the macro model. Both designs take the
    // same free value for it, as one simulator run would show the same x to both.
    (* anyseq *) wire [31:0] unknown;

    wire write = B_MEN && B_WEN;

    always @(posedge CLK) begin
        if (write)
            memory[B_ADDR] <= B_DIN;
        if (GOLD_MEN && GOLD_REN)
            GOLD_DOUT <= (write && B_ADDR == GOLD_ADDR) ? unknown : memory[GOLD_ADDR];
        if (MUTANT_MEN && MUTANT_REN)
            MUTANT_DOUT <= (write && B_ADDR == MUTANT_ADDR) ? unknown : memory[MUTANT_ADDR];
    end

endmodule
