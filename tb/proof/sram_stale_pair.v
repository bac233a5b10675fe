// Bank macro shared by the two designs of a miter, with stale words

// One memory holds the golden's words, written from the golden's port B. The mutant may write
// other words or skip some, so each word has a stale bit, set where the two writes of an edge
// leave the designs' copies of that word apart and cleared where both write it alike. A read of
// a stale word gives the mutant a free value of its own, so the mutant's memory is any memory
// that agrees with the golden's in every word that is not stale.
module sram_stale_pair (
    input              CLK,
    input              B_MEN,
    input              B_WEN,
    input      [7:0]   B_ADDR,
    input      [31:0]  B_DIN,
    input              MUTANT_B_MEN,
    input              MUTANT_B_WEN,
    input      [7:0]   MUTANT_B_ADDR,
    input      [31:0]  MUTANT_B_DIN,
    input              GOLD_MEN,
    input              GOLD_REN,
    input      [7:0]   GOLD_ADDR,
    output reg [31:0]  GOLD_DOUT,
    input              MUTANT_MEN,
    input              MUTANT_REN,
    input      [7:0]   MUTANT_ADDR,
    output reg [31:0]  MUTANT_DOUT,
    output reg [255:0] STALE
);

    reg [31:0] memory [0:255];

    // A read of the word being written returns x in the macro model. Both designs take the
    // same free value for it where they write that word alike.
    (* anyseq *) wire [31:0] unknown;
    (* anyseq *) wire [31:0] mutant_unknown;

    wire write = B_MEN && B_WEN;
    wire mutant_write = MUTANT_B_MEN && MUTANT_B_WEN;
    wire alike = write && mutant_write && B_ADDR == MUTANT_B_ADDR && B_DIN == MUTANT_B_DIN;

    // Both copies start with the same words, as the other inductions take them.
    initial STALE = 256'd0;

    // mark the words that the two writes leave apart
    always @(posedge CLK) begin
        if (alike)
            STALE[B_ADDR] <= 1'b0;
        else begin
            if (write)
                STALE[B_ADDR] <= 1'b1;
            if (mutant_write)
                STALE[MUTANT_B_ADDR] <= 1'b1;
        end
    end

    always @(posedge CLK) begin
        if (write)
            memory[B_ADDR] <= B_DIN;
        if (GOLD_MEN && GOLD_REN)
            GOLD_DOUT <= (write && B_ADDR == GOLD_ADDR) ? unknown : memory[GOLD_ADDR];
        if (MUTANT_MEN && MUTANT_REN) begin
            if (STALE[MUTANT_ADDR] || (mutant_write && MUTANT_B_ADDR == MUTANT_ADDR && !alike))
                MUTANT_DOUT <= mutant_unknown;
            else if (alike && B_ADDR == MUTANT_ADDR)
                MUTANT_DOUT <= unknown;
            else
                MUTANT_DOUT <= memory[MUTANT_ADDR];
        end
    end

endmodule
