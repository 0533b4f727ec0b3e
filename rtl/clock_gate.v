// Integrated clock gate, test pin on test_mode
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire gclk
);

    sg13g2_slgcp_1 u_icg (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_mode),
        .GCLK (gclk)
    );

endmodule
