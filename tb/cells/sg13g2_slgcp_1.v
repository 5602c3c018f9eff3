// simulation stand-in for the kit cell, used by the project's own quick runs only
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  SCE,
    input  CLK
);

    reg enable_latch;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule
