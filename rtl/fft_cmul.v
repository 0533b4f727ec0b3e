// FFT twiddle multiplier, radix-4 Booth on the 10-bit twiddle, one complex product a cycle
// The input register holds the data and the Booth digits of the twiddle, so the digit
// decode is off the tree's path. Each real product is five Booth rows of the data operand,
// and the rows of the two products that form one output go into a single adder tree with
// one carry-propagate adder. Row sign extension is replaced by an inverted sign bit and one
// constant, which also carries the rounding half.
module fft_cmul (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               in_valid,
    input  wire signed [15:0] x_re,
    input  wire signed [15:0] x_im,
    input  wire signed [9:0]  w_re,
    input  wire signed [9:0]  w_im,
    output reg                out_valid,
    output wire signed [15:0] z_re,
    output wire signed [15:0] z_im
);

    // -2^16 per row at weights 4^0 to 4^4, twice, plus 2^7 for rounding, modulo 2^26
    localparam [25:0] ROW_OFFSET = 26'h1560080;

    // Booth digits of the twiddles: sign, times one, times two
    wire [10:0] re_bits = {w_re, 1'b0};
    wire [10:0] im_bits = {w_im, 1'b0};

    reg               valid;
    reg signed [15:0] x_re_q;
    reg signed [15:0] x_im_q;
    reg [4:0]         re_neg;
    reg [4:0]         re_one;
    reg [4:0]         re_two;
    reg [4:0]         im_neg;
    reg [4:0]         im_one;
    reg [4:0]         im_two;

    integer k;

    always @(posedge clk) begin
        x_re_q <= x_re;
        x_im_q <= x_im;
        for (k = 0; k < 5; k = k + 1) begin
            re_neg[k] <= re_bits[2 * k + 2];
            re_one[k] <= re_bits[2 * k + 1] ^ re_bits[2 * k];
            re_two[k] <= (re_bits[2 * k +: 3] == 3'b011) | (re_bits[2 * k +: 3] == 3'b100);
            im_neg[k] <= im_bits[2 * k + 2];
            im_one[k] <= im_bits[2 * k + 1] ^ im_bits[2 * k];
            im_two[k] <= (im_bits[2 * k +: 3] == 3'b011) | (im_bits[2 * k +: 3] == 3'b100);
        end
    end

    // Rows, each the 17-bit signed multiple with its sign bit inverted
    wire [16:0] row_rr [0:4];
    wire [16:0] row_ii [0:4];
    wire [16:0] row_ri [0:4];
    wire [16:0] row_ir [0:4];

    genvar j;

    generate
        for (j = 0; j < 5; j = j + 1) begin : g_digit
            wire [16:0] xr_by_re = re_one[j] ? {x_re_q[15], x_re_q} : (re_two[j] ? {x_re_q, 1'b0} : 17'd0);
            wire [16:0] xi_by_im = im_one[j] ? {x_im_q[15], x_im_q} : (im_two[j] ? {x_im_q, 1'b0} : 17'd0);
            wire [16:0] xr_by_im = im_one[j] ? {x_re_q[15], x_re_q} : (im_two[j] ? {x_re_q, 1'b0} : 17'd0);
            wire [16:0] xi_by_re = re_one[j] ? {x_im_q[15], x_im_q} : (re_two[j] ? {x_im_q, 1'b0} : 17'd0);

            // The x_im * w_im rows are subtracted, so their digit sign is flipped
            wire [16:0] rr = xr_by_re ^ {17{re_neg[j]}};
            wire [16:0] ii = xi_by_im ^ {17{~im_neg[j]}};
            wire [16:0] ri = xr_by_im ^ {17{im_neg[j]}};
            wire [16:0] ir = xi_by_re ^ {17{re_neg[j]}};

            assign row_rr[j] = {~rr[16], rr[15:0]};
            assign row_ii[j] = {~ii[16], ii[15:0]};
            assign row_ri[j] = {~ri[16], ri[15:0]};
            assign row_ir[j] = {~ir[16], ir[15:0]};
        end
    endgenerate

    // Adder trees, one accumulation per output, with the negated rows' carries at bit 2j
    wire [25:0] sum_re [0:5];
    wire [25:0] sum_im [0:5];

    assign sum_re[0] = ROW_OFFSET;
    assign sum_im[0] = ROW_OFFSET;

    generate
        for (j = 0; j < 5; j = j + 1) begin : g_sum
            wire [25:0] rr_term = {{(9 - 2 * j){1'b0}}, row_rr[j], {(2 * j){1'b0}}};
            wire [25:0] ii_term = {{(9 - 2 * j){1'b0}}, row_ii[j], {(2 * j){1'b0}}};
            wire [25:0] ri_term = {{(9 - 2 * j){1'b0}}, row_ri[j], {(2 * j){1'b0}}};
            wire [25:0] ir_term = {{(9 - 2 * j){1'b0}}, row_ir[j], {(2 * j){1'b0}}};
            wire [1:0]  re_pair  = {1'b0, re_neg[j]} + {1'b0, ~im_neg[j]};
            wire [1:0]  im_pair  = {1'b0, im_neg[j]} + {1'b0, re_neg[j]};
            wire [25:0] re_carry = {{(24 - 2 * j){1'b0}}, re_pair, {(2 * j){1'b0}}};
            wire [25:0] im_carry = {{(24 - 2 * j){1'b0}}, im_pair, {(2 * j){1'b0}}};

            assign sum_re[j + 1] = sum_re[j] + rr_term + ii_term + re_carry;
            assign sum_im[j + 1] = sum_im[j] + ri_term + ir_term + im_carry;
        end
    endgenerate

    // Scale by 2^-8 and saturate. We saturate after the output register, because the tree's
    // carry-propagate adder leaves no time for the range check and its fanout to 32 bits.
    reg signed [17:0] product_re;
    reg signed [17:0] product_im;

    always @(posedge clk) begin
        product_re <= sum_re[5][25:8];
        product_im <= sum_im[5][25:8];
    end

    assign z_re = (product_re > 18'sd32767) ? 16'sd32767 : ((product_re < -18'sd32768) ? -16'sd32768 : product_re[15:0]);
    assign z_im = (product_im > 18'sd32767) ? 16'sd32767 : ((product_im < -18'sd32768) ? -16'sd32768 : product_im[15:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid     <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid     <= in_valid;
            out_valid <= valid;
        end
    end

endmodule
