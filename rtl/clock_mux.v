// Clock multiplexer: sel = 1 picks clk1
module clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire sel,
    output wire clk
);

    sg13g2_mux2_2 u_mux (
        .A0 (clk0),
        .A1 (clk1),
        .S  (sel),
        .X  (clk)
    );

endmodule
