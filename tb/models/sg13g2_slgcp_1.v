// Clock gate cell model

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input GATE;
    input CLK;
    input SCE;

    reg enable;

    // enable latch, open while the clock is low
    always_latch begin
        if (!CLK)
            enable <= GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
