// Mark and space matched filters with chip timing, shared by all channels.
// Each sample is multiplied by the tone phasor of its place in the chip, and
// per-channel accumulators sum the mark and space products over the whole chip
// and over its first half. At a chip end the sums go down a short pipeline that
// sends the chip to the Viterbi detector and, by channel, either scores the
// chip-phase search or accumulates an early-late error that lengthens or
// shortens one chip by a sample.
//
// out_corr packs the chip: [71:64] tone phase advance over the chip (units of
// 2 pi / 256), then mark imaginary [63:48], mark real [47:32], space imaginary
// [31:16] and space real [15:0], each saturated to 16 bits.
module matched_filter #(
    parameter N = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  cfg_tone_step,
    input  wire [3:0]  cfg_chip_len,
    input  wire        in_valid,
    input  wire [1:0]  in_ch,
    input  wire [31:0] in_data,
    input  wire        in_first,
    input  wire        in_search,
    output reg         out_valid,
    output reg  [1:0]  out_ch,
    output reg         out_first,
    output wire [71:0] out_corr,
    output reg         search_done,
    output reg  [1:0]  search_ch,
    output reg  [3:0]  search_phase,
    output wire        busy
);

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

    // Chip timing per channel
    reg [3:0] count      [0:N-1];
    reg [3:0] length     [0:N-1];
    reg [3:0] position   [0:N-1];
    reg [7:0] tone       [0:N-1];
    reg       first_chip [0:N-1];
    reg [1:0] adjust     [0:N-1];

    wire [3:0] now_count;
    wire [3:0] now_position;
    wire [7:0] now_tone;
    wire       now_first_chip;
    wire       chip_start;
    wire       adjust_here;
    wire [3:0] now_length;
    wire       now_last;
    wire       now_half;
    wire [7:0] now_advance;

    assign now_count = in_first_q ? 4'd0 : count[in_ch_q];
    assign now_position = in_first_q ? 4'd0 : position[in_ch_q];
    assign now_tone = in_first_q ? 8'd0 : tone[in_ch_q];
    assign now_first_chip = in_first_q ? ~in_search_q : first_chip[in_ch_q];
    assign chip_start = (now_count == 4'd0);
    // A block's early-late decision is applied to the third chip of the next
    // block. That chip starts at least 12 samples (24 cycles) after the block's
    // last sample, and the decision is written back 12 cycles after it.
    assign adjust_here = chip_start & (now_position == 4'd2) & ~in_search_q & ~in_first_q;
    assign now_length = adjust_here ? cfg_chip_len + {{2{adjust[in_ch_q][1]}}, adjust[in_ch_q]} :
                        chip_start ? cfg_chip_len : length[in_ch_q];
    assign now_last = (now_count == now_length - 4'd1);
    assign now_half = (now_count < {1'b0, cfg_chip_len[3:1]});
    assign now_advance = now_tone + cfg_tone_step;

    // adjust: 01 lengthens, 11 shortens; written back from the early-late stage
    wire       el_write;
    wire [1:0] el_ch;
    wire [1:0] el_value;

    always @(posedge clk or negedge rst_n) begin : count_update
        integer i;

        if (!rst_n) begin
            for (i = 0; i < N; i = i + 1) begin
                count[i] <= 4'd0;
                length[i] <= 4'd0;
                position[i] <= 4'd0;
                tone[i] <= 8'd0;
                first_chip[i] <= 1'b0;
                adjust[i] <= 2'd0;
            end
        end else begin
            if (in_valid_q) begin
                count[in_ch_q] <= now_last ? 4'd0 : now_count + 4'd1;
                length[in_ch_q] <= now_length;
                position[in_ch_q] <= now_last ? now_position + 4'd1 : now_position;
                tone[in_ch_q] <= now_last ? 8'd0 : now_advance;
                first_chip[in_ch_q] <= now_last ? 1'b0 : now_first_chip;
            end
            for (i = 0; i < N; i = i + 1) begin
                if (in_valid_q && in_ch_q == i && (in_first_q || adjust_here))
                    adjust[i] <= 2'd0;
                else if (el_write && el_ch == i)
                    adjust[i] <= el_value;
            end
        end
    end

    // Sample tags through the product stages
    localparam DELAY = 4;

    reg [DELAY-1:0] tag_valid;
    reg [1:0]       tag_ch       [0:DELAY-1];
    reg             tag_search   [0:DELAY-1];
    reg             tag_start    [0:DELAY-1];
    reg             tag_half     [0:DELAY-1];
    reg             tag_last     [0:DELAY-1];
    reg             tag_first    [0:DELAY-1];
    reg [3:0]       tag_position [0:DELAY-1];
    reg [7:0]       tag_advance  [0:DELAY-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tag_valid <= {DELAY{1'b0}};
        else
            tag_valid <= {tag_valid[DELAY-2:0], in_valid_q};
    end

    always @(posedge clk) begin : tag_ch_update
        integer i;

        tag_ch[0] <= in_ch_q;
        tag_search[0] <= in_search_q;
        tag_start[0] <= chip_start;
        tag_half[0] <= now_half;
        tag_last[0] <= now_last;
        tag_first[0] <= now_first_chip;
        tag_position[0] <= now_position;
        tag_advance[0] <= now_advance;
        for (i = 1; i < DELAY; i = i + 1) begin
            tag_ch[i] <= tag_ch[i-1];
            tag_search[i] <= tag_search[i-1];
            tag_start[i] <= tag_start[i-1];
            tag_half[i] <= tag_half[i-1];
            tag_last[i] <= tag_last[i-1];
            tag_first[i] <= tag_first[i-1];
            tag_position[i] <= tag_position[i-1];
            tag_advance[i] <= tag_advance[i-1];
        end
    end

    // Tone table
    wire signed [7:0] table_cos;
    wire signed [7:0] table_sin;

    demod_sincos u_table (
        .phase (now_tone),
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
        real_q <= in_data_q[31:16];
        imag_q <= in_data_q[15:0];
    end

    // Products, shared by mark and space
    wire signed [23:0] real_cos;
    wire signed [23:0] imag_sin;
    wire signed [23:0] imag_cos;
    wire signed [23:0] real_sin;

    demod_mult #(.WIDTH(16), .COEF(8)) u_real_cos (.clk(clk), .a(real_q), .b(cos_q), .product(real_cos));
    demod_mult #(.WIDTH(16), .COEF(8)) u_imag_sin (.clk(clk), .a(imag_q), .b(sin_q), .product(imag_sin));
    demod_mult #(.WIDTH(16), .COEF(8)) u_imag_cos (.clk(clk), .a(imag_q), .b(cos_q), .product(imag_cos));
    demod_mult #(.WIDTH(16), .COEF(8)) u_real_sin (.clk(clk), .a(real_q), .b(sin_q), .product(real_sin));

    // Tone terms: mark real, mark imaginary, space real, space imaginary
    wire signed [24:0] term_sum [0:3];
    reg  signed [14:0] term     [0:3];

    assign term_sum[0] = real_cos + imag_sin;
    assign term_sum[1] = imag_cos - real_sin;
    assign term_sum[2] = real_cos - imag_sin;
    assign term_sum[3] = imag_cos + real_sin;

    always @(posedge clk) begin : term_update
        integer k;

        for (k = 0; k < 4; k = k + 1)
            term[k] <= term_sum[k][24:10];
    end

    // Chip and half-chip accumulators
    reg signed [17:0] total [0:4*N-1];
    reg signed [17:0] half  [0:4*N-1];

    wire [1:0] acc_ch;
    wire       acc_valid;
    wire       acc_start;
    wire       acc_half;

    assign acc_ch = tag_ch[DELAY-1];
    assign acc_valid = tag_valid[DELAY-1];
    assign acc_start = tag_start[DELAY-1];
    assign acc_half = tag_half[DELAY-1];

    wire signed [17:0] new_total [0:3];
    wire signed [17:0] new_half  [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_term
            assign new_total[g] = acc_start ? {{3{term[g][14]}}, term[g]} : total[4*acc_ch+g] + {{3{term[g][14]}}, term[g]};
            assign new_half[g] = acc_start ? {{3{term[g][14]}}, term[g]} : half[4*acc_ch+g] + {{3{term[g][14]}}, term[g]};
        end
    endgenerate

    always @(posedge clk) begin : total_update
        integer k;

        if (acc_valid) begin
            for (k = 0; k < 4; k = k + 1) begin
                total[4*acc_ch+k] <= new_total[k];
                if (acc_half)
                    half[4*acc_ch+k] <= new_half[k];
            end
        end
    end

    // Chip end
    reg               end_valid;
    reg [1:0]         end_ch;
    reg               end_search;
    reg               end_first;
    reg [3:0]         end_position;
    reg [7:0]         end_advance;
    reg signed [17:0] end_total [0:3];
    reg signed [17:0] end_half  [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            end_valid <= 1'b0;
        else
            end_valid <= acc_valid & tag_last[DELAY-1];
    end

    always @(posedge clk) begin : end_ch_update
        integer k;

        end_ch <= acc_ch;
        end_search <= tag_search[DELAY-1];
        end_first <= tag_first[DELAY-1];
        end_position <= tag_position[DELAY-1];
        end_advance <= tag_advance[DELAY-1];
        for (k = 0; k < 4; k = k + 1) begin
            end_total[k] <= new_total[k];
            if (acc_half)
                end_half[k] <= new_half[k];
            else
                end_half[k] <= half[4*acc_ch+k];
        end
    end

    // Saturate to 16 bits, chip out
    function [15:0] scale;
        input signed [17:0] value;
        begin
            if (value[17:15] != {3{value[17]}})
                scale = value[17] ? 16'h8000 : 16'h7fff;
            else
                scale = value[15:0];
        end
    endfunction

    reg               chip_valid;
    reg [1:0]         chip_ch;
    reg               chip_search;
    reg [3:0]         chip_position;
    reg [7:0]         chip_advance;
    reg signed [15:0] chip_full  [0:3];
    reg signed [15:0] chip_early [0:3];
    reg signed [17:0] chip_rest  [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            chip_valid <= end_valid;
            out_valid <= end_valid & ~end_search;
        end
    end

    always @(posedge clk) begin : chip_ch_update
        integer k;

        chip_ch <= end_ch;
        chip_search <= end_search;
        chip_position <= end_position;
        chip_advance <= end_advance;
        out_ch <= end_ch;
        out_first <= end_first;
        for (k = 0; k < 4; k = k + 1) begin
            chip_full[k] <= scale(end_total[k]);
            chip_early[k] <= scale(end_half[k]);
            chip_rest[k] <= end_total[k] - end_half[k];
        end
    end

    assign out_corr = {chip_advance, chip_full[1], chip_full[0], chip_full[3], chip_full[2]};

    // Magnitudes, max plus half of min
    function [16:0] absolute;
        input signed [15:0] value;
        begin
            if (value[15])
                absolute = 17'd0 - {value[15], value};
            else
                absolute = {1'b0, value};
        end
    endfunction

    function [17:0] magnitude;
        input [16:0] a;
        input [16:0] b;
        begin
            if (a >= b)
                magnitude = {1'b0, a} + {2'b00, b[16:1]};
            else
                magnitude = {1'b0, b} + {2'b00, a[16:1]};
        end
    endfunction

    reg        abs_valid;
    reg [1:0]  abs_ch;
    reg        abs_search;
    reg        abs_first;
    reg [3:0]  abs_position;
    reg [16:0] abs_full  [0:3];
    reg [16:0] abs_early [0:3];
    reg [16:0] abs_late  [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            abs_valid <= 1'b0;
        else
            abs_valid <= chip_valid;
    end

    always @(posedge clk) begin : abs_ch_update
        integer k;

        abs_ch <= chip_ch;
        abs_search <= chip_search;
        abs_first <= out_first;
        abs_position <= chip_position;
        for (k = 0; k < 4; k = k + 1) begin
            abs_full[k] <= absolute(chip_full[k]);
            abs_early[k] <= absolute(chip_early[k]);
            abs_late[k] <= absolute(scale(chip_rest[k]));
        end
    end

    reg        mag_valid;
    reg [1:0]  mag_ch;
    reg        mag_search;
    reg        mag_first;
    reg [3:0]  mag_position;
    reg [17:0] mag_mark;
    reg [17:0] mag_space;
    reg [17:0] mag_early_mark;
    reg [17:0] mag_late_mark;
    reg [17:0] mag_early_space;
    reg [17:0] mag_late_space;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mag_valid <= 1'b0;
        else
            mag_valid <= abs_valid;
    end

    always @(posedge clk) begin
        mag_ch <= abs_ch;
        mag_search <= abs_search;
        mag_first <= abs_first;
        mag_position <= abs_position;
        mag_mark <= magnitude(abs_full[0], abs_full[1]);
        mag_space <= magnitude(abs_full[2], abs_full[3]);
        mag_early_mark <= magnitude(abs_early[0], abs_early[1]);
        mag_late_mark <= magnitude(abs_late[0], abs_late[1]);
        mag_early_space <= magnitude(abs_early[2], abs_early[3]);
        mag_late_space <= magnitude(abs_late[2], abs_late[3]);
    end

    // Tone decision and half-chip differences
    wire mark_wins;

    assign mark_wins = (mag_mark >= mag_space);

    reg               diff_valid;
    reg [1:0]         diff_ch;
    reg               diff_search;
    reg               diff_first;
    reg [3:0]         diff_position;
    reg signed [18:0] diff_tones;
    reg signed [18:0] diff_chosen;
    reg signed [18:0] diff_other;
    reg [18:0]        diff_energy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            diff_valid <= 1'b0;
        else
            diff_valid <= mag_valid;
    end

    always @(posedge clk) begin
        diff_ch <= mag_ch;
        diff_search <= mag_search;
        diff_first <= mag_first;
        diff_position <= mag_position;
        diff_tones <= {1'b0, mag_mark} - {1'b0, mag_space};
        if (mark_wins) begin
            diff_chosen <= {1'b0, mag_early_mark} - {1'b0, mag_late_mark};
            diff_other <= {1'b0, mag_early_space} - {1'b0, mag_late_space};
            diff_energy <= {1'b0, mag_early_mark} + {1'b0, mag_late_mark};
        end else begin
            diff_chosen <= {1'b0, mag_early_space} - {1'b0, mag_late_space};
            diff_other <= {1'b0, mag_early_mark} - {1'b0, mag_late_mark};
            diff_energy <= {1'b0, mag_early_space} + {1'b0, mag_late_space};
        end
    end

    // Per-chip score: search metric or early-late error
    reg               score_valid;
    reg [1:0]         score_ch;
    reg               score_search;
    reg               score_first;
    reg [3:0]         score_position;
    reg signed [19:0] score_value;
    reg [18:0]        score_energy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            score_valid <= 1'b0;
        else
            score_valid <= diff_valid;
    end

    always @(posedge clk) begin
        score_ch <= diff_ch;
        score_search <= diff_search;
        score_first <= diff_first;
        score_position <= diff_position;
        score_energy <= diff_energy;
        if (diff_search)
            score_value <= diff_tones[18] ? 20'd0 - {diff_tones[18], diff_tones} : {diff_tones[18], diff_tones};
        else
            score_value <= {diff_chosen[18], diff_chosen} - {diff_other[18], diff_other};
    end

    // Per-channel sums over a pass or a block of 16 chips
    reg signed [23:0] score_sum  [0:N-1];
    reg [23:0]        energy_sum [0:N-1];

    wire signed [23:0] next_score;
    wire [23:0]        next_energy;

    assign next_score = (score_position == 4'd0) ? {{4{score_value[19]}}, score_value} :
                        score_sum[score_ch] + {{4{score_value[19]}}, score_value};
    assign next_energy = (score_position == 4'd0) ? {5'd0, score_energy} :
                         energy_sum[score_ch] + {5'd0, score_energy};

    always @(posedge clk) begin
        if (score_valid) begin
            score_sum[score_ch] <= next_score;
            energy_sum[score_ch] <= next_energy;
        end
    end

    reg               block_valid;
    reg [1:0]         block_ch;
    reg               block_search;
    reg               block_first;
    reg signed [23:0] block_score;
    reg [23:0]        block_energy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            block_valid <= 1'b0;
        else
            block_valid <= score_valid & ((score_position == 4'd15) | (score_first & ~score_search));
    end

    always @(posedge clk) begin
        block_ch <= score_ch;
        block_search <= score_search;
        block_first <= score_first & ~score_search & (score_position != 4'd15);
        block_score <= next_score;
        block_energy <= next_energy;
    end

    // Pass result and early-late decision
    reg [3:0]  passes     [0:N-1];
    reg [23:0] best_sum   [0:N-1];
    reg [3:0]  best_phase [0:N-1];

    wire [3:0]         block_passes;
    wire               block_better;
    wire signed [24:0] threshold;
    wire signed [24:0] late_margin;
    wire signed [24:0] early_margin;

    assign block_passes = passes[block_ch];
    assign block_better = (block_passes == 4'd0) | (block_score > best_sum[block_ch]);
    assign threshold = {4'd0, block_energy[23:3]};
    assign late_margin = threshold - {block_score[23], block_score};
    assign early_margin = {block_score[23], block_score} + threshold;

    assign el_write = block_valid & ~block_search & ~block_first;
    assign el_ch = block_ch;
    assign el_value = late_margin[24] ? 2'b11 : early_margin[24] ? 2'b01 : 2'b00;

    always @(posedge clk or negedge rst_n) begin : search_done_update
        integer i;

        if (!rst_n) begin
            search_done <= 1'b0;
            for (i = 0; i < N; i = i + 1)
                passes[i] <= 4'd0;
        end else begin
            search_done <= 1'b0;
            if (block_valid && block_first) begin
                passes[block_ch] <= 4'd0;
            end else if (block_valid && block_search) begin
                if (block_passes + 4'd1 == cfg_chip_len) begin
                    passes[block_ch] <= 4'd0;
                    search_done <= 1'b1;
                end else begin
                    passes[block_ch] <= block_passes + 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (block_valid && block_search && block_better) begin
            best_sum[block_ch] <= block_score;
            best_phase[block_ch] <= block_passes;
        end
        search_ch <= block_ch;
        if (block_valid && block_search && block_better)
            search_phase <= block_passes;
        else
            search_phase <= best_phase[block_ch];
    end

    assign busy = in_valid_q | (|tag_valid) | end_valid | chip_valid | out_valid | abs_valid |
                  mag_valid | diff_valid | score_valid | block_valid | search_done;

endmodule
