// Functional simulation model of the IHP SG13G2 cell sg13g2_slgcp_1 (clock gate), no timing
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    // enable latch, transparent while CLK is low
    reg enable_latched;

    always @(*) begin
        if (!CLK)
            enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
