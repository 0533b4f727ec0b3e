// Signal strength of every channel: sample power through one shared multiplier, averaged over 32 samples
module acq_rssi #(
    parameter N = 4
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire [N-1:0]    dec_valid,
    input  wire [32*N-1:0] dec_data,
    output reg             upd_valid,
    output reg  [1:0]      upd_ch,
    output reg  [15:0]     upd_rssi
);

    // Service queue; the decimator holds its output word until the next one
    reg [N-1:0] pending;
    reg         serving;
    reg [1:0]   serve_ch;
    reg         serve_half;
    reg [1:0]   next_ch;

    always @(*) begin : next_pick
        integer k;

        next_ch = 2'd0;
        for (k = N - 1; k >= 0; k = k - 1) begin
            if (pending[k]) begin
                next_ch = k;
            end
        end
    end

    wire [31:0] serve_word = dec_data[32*serve_ch +: 32];
    wire        finish     = serving & serve_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending    <= {N{1'b0}};
            serving    <= 1'b0;
            serve_ch   <= 2'd0;
            serve_half <= 1'b0;
        end else begin
            pending <= (pending & ~({{(N-1){1'b0}}, finish} << serve_ch)) | dec_valid;
            if (serving) begin
                serve_half <= ~serve_half;
                if (serve_half) begin
                    serving <= 1'b0;
                end
            end else if (|pending) begin
                serving    <= 1'b1;
                serve_ch   <= next_ch;
                serve_half <= 1'b0;
            end
        end
    end

    // Operand, I then Q
    reg               op_valid;
    reg               op_half;
    reg [1:0]         op_ch;
    reg signed [15:0] op;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op_half  <= 1'b0;
            op_ch    <= 2'd0;
            op       <= 16'sd0;
        end else begin
            op_valid <= serving;
            op_half  <= serve_half;
            op_ch    <= serve_ch;
            op       <= serve_half ? serve_word[15:0] : serve_word[31:16];
        end
    end

    // Square in two stages
    wire signed [8:0] op_low  = {1'b0, op[7:0]};
    wire signed [7:0] op_high = op[15:8];

    reg               m1_valid;
    reg               m1_half;
    reg [1:0]         m1_ch;
    reg signed [24:0] part_low;
    reg signed [23:0] part_high;

    always @(posedge clk) begin
        part_low  <= op * op_low;
        part_high <= op * op_high;
    end

    wire signed [31:0] part_high_shifted = {part_high, 8'd0};

    reg               m2_valid;
    reg               m2_half;
    reg [1:0]         m2_ch;
    reg signed [31:0] square;

    always @(posedge clk) begin
        square <= part_high_shifted + part_low;
    end

    // Power (I*I + Q*Q) >> 15, saturated to 16 bits
    reg [31:0] square_i;
    reg        energy_valid;
    reg [1:0]  energy_ch;
    reg [31:0] energy;

    always @(posedge clk) begin
        if (m2_valid & ~m2_half) begin
            square_i <= square;
        end
        energy <= square_i + square;
    end

    reg        power_valid;
    reg [1:0]  power_ch;
    reg [15:0] power;

    always @(posedge clk) begin
        power <= energy[31] ? 16'hffff : energy[30:15];
    end

    // Exponential average: rssi += (power - rssi) >> 5
    reg [16*N-1:0]    rssi;
    reg               diff_valid;
    reg [1:0]         diff_ch;
    reg signed [16:0] diff;
    reg [15:0]        diff_base;

    wire [15:0]        base_now = rssi[16*power_ch +: 16];
    wire signed [16:0] step     = diff >>> 5;
    wire [16:0]        updated  = {1'b0, diff_base} + step;

    always @(posedge clk) begin
        diff      <= {1'b0, power} - {1'b0, base_now};
        diff_base <= base_now;
    end

    // Stores use a constant slice for each channel; a slice at a variable
    // offset in a flop with an asynchronous reset is read wrongly by some
    // synthesis front ends.
    always @(posedge clk or negedge rst_n) begin : average_update
        integer c;

        if (!rst_n) begin
            m1_valid     <= 1'b0;
            m1_half      <= 1'b0;
            m1_ch        <= 2'd0;
            m2_valid     <= 1'b0;
            m2_half      <= 1'b0;
            m2_ch        <= 2'd0;
            energy_valid <= 1'b0;
            energy_ch    <= 2'd0;
            power_valid  <= 1'b0;
            power_ch     <= 2'd0;
            diff_valid   <= 1'b0;
            diff_ch      <= 2'd0;
            rssi         <= {16*N{1'b0}};
            upd_valid    <= 1'b0;
            upd_ch       <= 2'd0;
            upd_rssi     <= 16'd0;
        end else begin
            m1_valid     <= op_valid;
            m1_half      <= op_half;
            m1_ch        <= op_ch;
            m2_valid     <= m1_valid;
            m2_half      <= m1_half;
            m2_ch        <= m1_ch;
            energy_valid <= m2_valid & m2_half;
            energy_ch    <= m2_ch;
            power_valid  <= energy_valid;
            power_ch     <= energy_ch;
            diff_valid   <= power_valid;
            diff_ch      <= power_ch;
            upd_valid    <= diff_valid;
            for (c = 0; c < N; c = c + 1) begin
                if (diff_valid & (diff_ch == c))
                    rssi[16*c +: 16] <= updated[15:0];
            end
            if (diff_valid) begin
                upd_ch   <= diff_ch;
                upd_rssi <= updated[15:0];
            end
        end
    end

endmodule
