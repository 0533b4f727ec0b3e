// FFT twiddle multiplier: three real products, result rounded by 2^14 and saturated
// We use re = wr*(xr + xi) - xi*(wr + wi) and im = wr*(xr + xi) + xr*(wi - wr), which is
// exact in integers and saves one multiplier against the direct form.
module fft_cmul (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               in_valid,
    input  wire signed [15:0] x_re,
    input  wire signed [15:0] x_im,
    input  wire signed [15:0] w_re,
    input  wire signed [15:0] w_im,
    output reg                out_valid,
    output reg  signed [15:0] z_re,
    output reg  signed [15:0] z_im
);

    // Operand sums
    reg signed [16:0] x_sum;
    reg signed [15:0] x_re_d;
    reg signed [15:0] x_im_d;
    reg signed [15:0] w_re_d;
    reg signed [16:0] w_sum;
    reg signed [16:0] w_dif;

    always @(posedge clk) begin
        x_sum  <= x_re + x_im;
        x_re_d <= x_re;
        x_im_d <= x_im;
        w_re_d <= w_re;
        w_sum  <= w_re + w_im;
        w_dif  <= w_im - w_re;
    end

    // Partial products on the low byte and the high part of the data operand
    wire signed [8:0] sum_low  = {1'b0, x_sum[7:0]};
    wire signed [8:0] sum_high = x_sum[16:8];
    wire signed [8:0] re_low   = {1'b0, x_re_d[7:0]};
    wire signed [7:0] re_high  = x_re_d[15:8];
    wire signed [8:0] im_low   = {1'b0, x_im_d[7:0]};
    wire signed [7:0] im_high  = x_im_d[15:8];

    reg signed [24:0] k1_low;
    reg signed [24:0] k1_high;
    reg signed [25:0] k2_low;
    reg signed [24:0] k2_high;
    reg signed [25:0] k3_low;
    reg signed [24:0] k3_high;

    always @(posedge clk) begin
        k1_low  <= sum_low * w_re_d;
        k1_high <= sum_high * w_re_d;
        k2_low  <= re_low * w_dif;
        k2_high <= re_high * w_dif;
        k3_low  <= im_low * w_sum;
        k3_high <= im_high * w_sum;
    end

    // Whole products
    wire signed [32:0] k1_shifted = {k1_high, 8'd0};
    wire signed [32:0] k2_shifted = {k2_high, 8'd0};
    wire signed [32:0] k3_shifted = {k3_high, 8'd0};

    reg signed [32:0] k1;
    reg signed [32:0] k2;
    reg signed [32:0] k3;

    always @(posedge clk) begin
        k1 <= k1_shifted + k1_low;
        k2 <= k2_shifted + k2_low;
        k3 <= k3_shifted + k3_low;
    end

    // Complex result
    reg signed [32:0] sum_re;
    reg signed [32:0] sum_im;

    always @(posedge clk) begin
        sum_re <= k1 - k3;
        sum_im <= k1 + k2;
    end

    // Round and saturate
    wire signed [19:0] round_re = sum_re[32:13] + 20'sd1;
    wire signed [19:0] round_im = sum_im[32:13] + 20'sd1;
    wire signed [18:0] half_re  = round_re[19:1];
    wire signed [18:0] half_im  = round_im[19:1];

    always @(posedge clk) begin
        if (half_re > 19'sd32767) begin
            z_re <= 16'sd32767;
        end else if (half_re < -19'sd32768) begin
            z_re <= -16'sd32768;
        end else begin
            z_re <= half_re[15:0];
        end
        if (half_im > 19'sd32767) begin
            z_im <= 16'sd32767;
        end else if (half_im < -19'sd32768) begin
            z_im <= -16'sd32768;
        end else begin
            z_im <= half_im[15:0];
        end
    end

    reg [3:0] stage_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 4'b0000;
            out_valid   <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[2:0], in_valid};
            out_valid   <= stage_valid[3];
        end
    end

endmodule
