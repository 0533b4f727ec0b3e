// Signed multiplier by a short coefficient, split over two registered stages
module demod_mult #(
    parameter WIDTH = 16,
    parameter COEF = 8
) (
    input  wire                          clk,
    input  wire signed [WIDTH-1:0]       a,
    input  wire signed [COEF-1:0]        b,
    output reg  signed [WIDTH+COEF-1:0]  product
);

    localparam LOW = COEF / 2;
    localparam HIGH = COEF - LOW;

    // The low coefficient bits are taken as unsigned, so the high part
    // carries the sign and the two partial products add without correction.
    wire signed [LOW:0]    b_low;
    wire signed [HIGH-1:0] b_high;

    assign b_low = {1'b0, b[LOW-1:0]};
    assign b_high = b[COEF-1:LOW];

    reg signed [WIDTH+LOW:0]    part_low;
    reg signed [WIDTH+HIGH-1:0] part_high;

    always @(posedge clk) begin
        part_low <= a * b_low;
        part_high <= a * b_high;
    end

    always @(posedge clk) begin
        product <= (part_high <<< LOW) + part_low;
    end

endmodule
