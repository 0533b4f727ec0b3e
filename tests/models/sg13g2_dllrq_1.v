// Functional simulation model of the IHP SG13G2 cell sg13g2_dllrq_1 (low-transparent latch, active-low reset), no timing
module sg13g2_dllrq_1 (
    output reg  Q,
    input  wire D,
    input  wire GATE_N,
    input  wire RESET_B
);

    always @(*) begin
        if (!RESET_B)
            Q = 1'b0;
        else if (!GATE_N)
            Q = D;
    end

endmodule
