// Clock gate cell for formal proofs

module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enabled;

    // latch the enable while the clock is low
    always @*
        if (!CLK)
            enabled = GATE | SCE;

    assign GCLK = CLK & enabled;

endmodule
