// NCO and rotator shared by all channels.
// Every channel keeps its own 24-bit phase accumulator, stepped by the frequency
// word -offset * 512 and cleared by the first sample of each pass. The top eight
// phase bits address one sine and cosine table, and one pipelined complex
// multiplier rotates one sample a cycle (latency 7 cycles).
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

    localparam DELAY = 5;

    // Frequency words
    reg [23:0] freq [0:N-1];
    wire [15:0] negated_offset;

    assign negated_offset = 16'd0 - load_offset;

    always @(posedge clk or negedge rst_n) begin : freq_update
        integer i;

        if (!rst_n) begin
            for (i = 0; i < N; i = i + 1)
                freq[i] <= 24'd0;
        end else if (load) begin
            freq[load_ch] <= {negated_offset[14:0], 9'd0};
        end
    end

    // Input register
    reg        in_valid_q;
    reg [1:0]  in_ch_q;
    reg [31:0] in_data_q;
    reg        in_first_q;
    reg        in_search_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_valid_q <= 1'b0;
        else
            in_valid_q <= in_valid;
    end

    always @(posedge clk) begin
        in_ch_q <= in_ch;
        in_data_q <= in_data;
        in_first_q <= in_first;
        in_search_q <= in_search;
    end

    // Phase read, accumulator written one cycle later
    reg [23:0] acc [0:N-1];
    reg [23:0] phase;
    reg [1:0]  phase_ch;
    reg [31:0] phase_data;
    reg [DELAY-1:0] tag_valid;

    always @(posedge clk) begin
        if (in_first_q)
            phase <= 24'd0;
        else
            phase <= acc[in_ch_q];
        phase_ch <= in_ch_q;
        phase_data <= in_data_q;
    end

    always @(posedge clk or negedge rst_n) begin : acc_update
        integer i;

        if (!rst_n) begin
            for (i = 0; i < N; i = i + 1)
                acc[i] <= 24'd0;
        end else begin
            if (tag_valid[0])
                acc[phase_ch] <= phase + freq[phase_ch];
        end
    end

    // Table
    wire signed [7:0] table_cos;
    wire signed [7:0] table_sin;

    demod_sincos u_table (
        .phase (phase[23:16]),
        .cos   (table_cos),
        .sin   (table_sin)
    );

    reg signed [7:0]  cos_q;
    reg signed [7:0]  sin_q;
    reg signed [15:0] real_q;
    reg signed [15:0] imag_q;

    always @(posedge clk) begin
        cos_q <= table_cos;
        sin_q <= table_sin;
        real_q <= phase_data[31:16];
        imag_q <= phase_data[15:0];
    end

    // Complex multiplier
    wire signed [23:0] real_cos;
    wire signed [23:0] imag_sin;
    wire signed [23:0] real_sin;
    wire signed [23:0] imag_cos;

    demod_mult #(.WIDTH(16), .COEF(8)) u_real_cos (.clk(clk), .a(real_q), .b(cos_q), .product(real_cos));
    demod_mult #(.WIDTH(16), .COEF(8)) u_imag_sin (.clk(clk), .a(imag_q), .b(sin_q), .product(imag_sin));
    demod_mult #(.WIDTH(16), .COEF(8)) u_real_sin (.clk(clk), .a(real_q), .b(sin_q), .product(real_sin));
    demod_mult #(.WIDTH(16), .COEF(8)) u_imag_cos (.clk(clk), .a(imag_q), .b(cos_q), .product(imag_cos));

    reg signed [24:0] sum_real;
    reg signed [24:0] sum_imag;

    always @(posedge clk) begin
        sum_real <= real_cos - imag_sin;
        sum_imag <= real_sin + imag_cos;
    end

    // Scale and saturate
    wire signed [17:0] scaled_real;
    wire signed [17:0] scaled_imag;

    assign scaled_real = sum_real[24:7];
    assign scaled_imag = sum_imag[24:7];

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
    reg [1:0]       tag_ch     [0:DELAY-1];
    reg             tag_first  [0:DELAY-1];
    reg             tag_search [0:DELAY-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tag_valid <= {DELAY{1'b0}};
        else
            tag_valid <= {tag_valid[DELAY-2:0], in_valid_q};
    end

    always @(posedge clk) begin : tag_ch_update
        integer i;

        tag_ch[0] <= in_ch_q;
        tag_first[0] <= in_first_q;
        tag_search[0] <= in_search_q;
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

    assign busy = in_valid_q | (|tag_valid) | out_valid;

endmodule
