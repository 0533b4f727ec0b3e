// Tone cosine and sine of phase * 2 pi / 256, amplitude 31, from a quarter-wave table
module demod_tone_sincos (
    input  wire [7:0]        phase,
    output wire signed [5:0] cos,
    output wire signed [5:0] sin
);

    // round(31 * sin(2 pi k / 256)) for k = 0 to 64
    function [4:0] quarter;
        input [6:0] index;
        begin
            case (index)
            7'd0: quarter = 5'd0;
            7'd1: quarter = 5'd1;
            7'd2: quarter = 5'd2;
            7'd3: quarter = 5'd2;
            7'd4: quarter = 5'd3;
            7'd5: quarter = 5'd4;
            7'd6: quarter = 5'd5;
            7'd7: quarter = 5'd5;
            7'd8: quarter = 5'd6;
            7'd9: quarter = 5'd7;
            7'd10: quarter = 5'd8;
            7'd11: quarter = 5'd8;
            7'd12: quarter = 5'd9;
            7'd13: quarter = 5'd10;
            7'd14: quarter = 5'd10;
            7'd15: quarter = 5'd11;
            7'd16: quarter = 5'd12;
            7'd17: quarter = 5'd13;
            7'd18: quarter = 5'd13;
            7'd19: quarter = 5'd14;
            7'd20: quarter = 5'd15;
            7'd21: quarter = 5'd15;
            7'd22: quarter = 5'd16;
            7'd23: quarter = 5'd17;
            7'd24: quarter = 5'd17;
            7'd25: quarter = 5'd18;
            7'd26: quarter = 5'd18;
            7'd27: quarter = 5'd19;
            7'd28: quarter = 5'd20;
            7'd29: quarter = 5'd20;
            7'd30: quarter = 5'd21;
            7'd31: quarter = 5'd21;
            7'd32: quarter = 5'd22;
            7'd33: quarter = 5'd22;
            7'd34: quarter = 5'd23;
            7'd35: quarter = 5'd23;
            7'd36: quarter = 5'd24;
            7'd37: quarter = 5'd24;
            7'd38: quarter = 5'd25;
            7'd39: quarter = 5'd25;
            7'd40: quarter = 5'd26;
            7'd41: quarter = 5'd26;
            7'd42: quarter = 5'd27;
            7'd43: quarter = 5'd27;
            7'd44: quarter = 5'd27;
            7'd45: quarter = 5'd28;
            7'd46: quarter = 5'd28;
            7'd47: quarter = 5'd28;
            7'd48: quarter = 5'd29;
            7'd49: quarter = 5'd29;
            7'd50: quarter = 5'd29;
            7'd51: quarter = 5'd29;
            7'd52: quarter = 5'd30;
            7'd53: quarter = 5'd30;
            7'd54: quarter = 5'd30;
            7'd55: quarter = 5'd30;
            7'd56: quarter = 5'd30;
            7'd57: quarter = 5'd31;
            7'd58: quarter = 5'd31;
            7'd59: quarter = 5'd31;
            7'd60: quarter = 5'd31;
            7'd61: quarter = 5'd31;
            7'd62: quarter = 5'd31;
            7'd63: quarter = 5'd31;
            7'd64: quarter = 5'd31;
            default: quarter = 5'd0;
            endcase
        end
    endfunction

    function [5:0] sine;
        input [7:0] angle;
        reg [6:0] index;
        reg [4:0] value;
        begin
            if (angle[6])
                index = 7'd64 - {1'b0, angle[5:0]};
            else
                index = {1'b0, angle[5:0]};
            value = quarter(index);
            if (angle[7])
                sine = 6'd0 - {1'b0, value};
            else
                sine = {1'b0, value};
        end
    endfunction

    wire [7:0] cos_phase;

    assign cos_phase = phase + 8'd64;
    assign cos = sine(cos_phase);
    assign sin = sine(phase);

endmodule
