// Signed product by a short coefficient, radix-4 Booth, registered by the caller
module demod_mult #(
    parameter WIDTH = 16,
    parameter COEF = 8
) (
    input  wire signed [WIDTH-1:0]       a,
    input  wire signed [COEF-1:0]        b,
    output wire signed [WIDTH+COEF-1:0]  product
);

    localparam DIGITS = (COEF + 1) / 2;
    localparam OUT = WIDTH + COEF;

    // Coefficient recoded in overlapping triplets, sign-extended to an even width
    wire [2*DIGITS:0] code;

    assign code = {{(2*DIGITS-COEF){b[COEF-1]}}, b, 1'b0};

    // A negative digit takes the one's complement of its row and adds one at the row's LSB
    reg [WIDTH:0]  row;
    reg [2:0]      digit;
    reg [OUT-1:0]  ones;
    reg [OUT-1:0]  sum;

    always @(*) begin : rows
        integer i;

        ones = {OUT{1'b0}};
        sum = {OUT{1'b0}};
        for (i = 0; i < DIGITS; i = i + 1) begin
            digit = code[2*i +: 3];
            case (digit)
            3'b001, 3'b010: row = {a[WIDTH-1], a};
            3'b101, 3'b110: row = ~{a[WIDTH-1], a};
            3'b011: row = {a, 1'b0};
            3'b100: row = ~{a, 1'b0};
            default: row = {(WIDTH+1){1'b0}};
            endcase
            sum = sum + ({{(OUT-WIDTH-1){row[WIDTH]}}, row} << (2*i));
            ones[2*i] = digit[2] & ~(digit[1] & digit[0]);
        end
        sum = sum + ones;
    end

    assign product = sum;

endmodule
