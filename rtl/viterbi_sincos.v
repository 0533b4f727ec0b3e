// Cosine and sine of phase * 2 pi / 64, amplitude 31, for the loop phase rotation
module viterbi_sincos (
    input  wire [5:0]        phase,
    output wire signed [5:0] cos,
    output wire signed [5:0] sin
);

    // round(31 * sin(2 pi k / 64)) for k = 0 to 16
    function [4:0] quarter;
        input [4:0] index;
        begin
            case (index)
            5'd0: quarter = 5'd0;
            5'd1: quarter = 5'd3;
            5'd2: quarter = 5'd6;
            5'd3: quarter = 5'd9;
            5'd4: quarter = 5'd12;
            5'd5: quarter = 5'd15;
            5'd6: quarter = 5'd17;
            5'd7: quarter = 5'd20;
            5'd8: quarter = 5'd22;
            5'd9: quarter = 5'd24;
            5'd10: quarter = 5'd26;
            5'd11: quarter = 5'd27;
            5'd12: quarter = 5'd29;
            5'd13: quarter = 5'd30;
            5'd14: quarter = 5'd30;
            5'd15: quarter = 5'd31;
            5'd16: quarter = 5'd31;
            default: quarter = 5'd0;
            endcase
        end
    endfunction

    function [5:0] sine;
        input [5:0] angle;
        reg [4:0] index;
        reg [4:0] value;
        begin
            if (angle[4])
                index = 5'd16 - {1'b0, angle[3:0]};
            else
                index = {1'b0, angle[3:0]};
            value = quarter(index);
            if (angle[5])
                sine = 6'd0 - {1'b0, value};
            else
                sine = {1'b0, value};
        end
    endfunction

    wire [5:0] cos_phase;

    assign cos_phase = phase + 6'd16;
    assign cos = sine(cos_phase);
    assign sin = sine(phase);

endmodule
