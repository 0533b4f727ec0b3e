// NCO and rotator shared by all channels.
// Every channel keeps its own phase accumulator, stepped by the frequency word
// -offset * 512 and cleared by the first sample of each pass. The phase is read,
// stepped and written back in one cycle, its top eight bits address one sine and
// cosine table, and one complex multiplier rotates one sample a cycle (latency 3).
module nco_rotator #(
    parameter N = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [1:0]  load_ch,
    input  wire [15:0] load_offset,
    input  wire        in_valid,
    input  wire [1:0]  in_ch,
    input  wire [31:0] in_data,
    input  wire        in_first,
    input  wire        in_search,
    output reg         out_valid,
    output reg  [1:0]  out_ch,
    output reg  [31:0] out_data,
    output reg         out_first,
    output reg         out_search,
    output wire        busy
);

    // Phase bits 23 to 9 only. The frequency word is a multiple of 512, so the
    // low nine bits of the accumulator stay zero and are not kept.
    reg [14:0] freq [0:N-1];
    wire [15:0] negated_offset;

    assign negated_offset = 16'd0 - load_offset;

    always @(posedge clk or negedge rst_n) begin : freq_update
        integer i;

        if (!rst_n) begin
            for (i = 0; i < N; i = i + 1)
                freq[i] <= 15'd0;
        end else if (load) begin
            freq[load_ch] <= negated_offset[14:0];
        end
    end

    // Phase accumulators. The stream leaves acq_ctrl from registers, so it
    // needs no input register here.
    reg [14:0] acc [0:N-1];

    wire [14:0] phase;

    assign phase = in_first ? 15'd0 : acc[in_ch];

    always @(posedge clk or negedge rst_n) begin : acc_update
        integer i;

        if (!rst_n) begin
            for (i = 0; i < N; i = i + 1)
                acc[i] <= 15'd0;
        end else if (in_valid) begin
            acc[in_ch] <= phase + freq[in_ch];
        end
    end

    // Table
    wire signed [7:0] table_cos;
    wire signed [7:0] table_sin;

    demod_sincos u_table (
        .phase (phase[14:7]),
        .cos   (table_cos),
        .sin   (table_sin)
    );

    // The multiplier takes the upper twelve bits of a sample. Bursts down to
    // an amplitude of about 700 decode as well as with all sixteen, because
    // their noise lies far above the dropped bits.
    reg signed [7:0]  cos_q;
    reg signed [7:0]  sin_q;
    reg signed [11:0] real_q;
    reg signed [11:0] imag_q;

    always @(posedge clk) begin
        cos_q <= table_cos;
        sin_q <= table_sin;
        real_q <= in_data[31:20];
        imag_q <= in_data[15:4];
    end

    // Complex multiplier
    wire signed [19:0] real_cos;
    wire signed [19:0] imag_sin;
    wire signed [19:0] real_sin;
    wire signed [19:0] imag_cos;

    demod_mult #(.WIDTH(12), .COEF(8)) u_real_cos (.a(real_q), .b(cos_q), .product(real_cos));
    demod_mult #(.WIDTH(12), .COEF(8)) u_imag_sin (.a(imag_q), .b(sin_q), .product(imag_sin));
    demod_mult #(.WIDTH(12), .COEF(8)) u_real_sin (.a(real_q), .b(sin_q), .product(real_sin));
    demod_mult #(.WIDTH(12), .COEF(8)) u_imag_cos (.a(imag_q), .b(cos_q), .product(imag_cos));

    reg signed [20:0] sum_real;
    reg signed [20:0] sum_imag;

    always @(posedge clk) begin
        sum_real <= real_cos - imag_sin;
        sum_imag <= real_sin + imag_cos;
    end

    // Twelve bits times a table of amplitude 127 is eight times the sample
    // scale, so three LSBs are dropped before the saturation.
    wire signed [17:0] scaled_real;
    wire signed [17:0] scaled_imag;

    assign scaled_real = sum_real[20:3];
    assign scaled_imag = sum_imag[20:3];

    function [15:0] saturate;
        input signed [17:0] value;
        begin
            if (value > 18'sd32767)
                saturate = 16'h7fff;
            else if (value < -18'sd32768)
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

    always @(posedge clk) begin
        out_data <= {saturate(scaled_real), saturate(scaled_imag)};
    end

    // Tags
    localparam DELAY = 2;

    reg [DELAY-1:0] tag_valid;
    reg [1:0]       tag_ch     [0:DELAY-1];
    reg             tag_first  [0:DELAY-1];
    reg             tag_search [0:DELAY-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tag_valid <= {DELAY{1'b0}};
        else
            tag_valid <= {tag_valid[DELAY-2:0], in_valid};
    end

    always @(posedge clk) begin : tag_ch_update
        integer i;

        tag_ch[0] <= in_ch;
        tag_first[0] <= in_first;
        tag_search[0] <= in_search;
        for (i = 1; i < DELAY; i = i + 1) begin
            tag_ch[i] <= tag_ch[i-1];
            tag_first[i] <= tag_first[i-1];
            tag_search[i] <= tag_search[i-1];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= tag_valid[DELAY-1];
    end

    always @(posedge clk) begin
        out_ch <= tag_ch[DELAY-1];
        out_first <= tag_first[DELAY-1];
        out_search <= tag_search[DELAY-1];
    end

    assign busy = (|tag_valid) | out_valid;

endmodule
