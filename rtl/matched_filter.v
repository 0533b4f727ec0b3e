// Mark and space matched filters with chip timing, shared by all channels.
// Each sample is multiplied by the tone phasor of its place in the chip, and
// per-channel accumulators sum the mark and space products over the whole chip
// and over its early half. At a chip end the sums go down a short pipeline that
// sends the chip to the Viterbi detector and, by channel, either scores the
// chip-phase search or accumulates an early-late error that lengthens or
// shortens one chip by a sample. A search runs on the chip length that
// acq_ctrl took at its estimate, and its pass count restarts at that
// estimate's NCO load, so a search cut part-way leaves no count behind.
//
// out_corr packs the chip: [71:64] tone phase advance over the chip (units of
// 2 pi / 256), then mark imaginary [63:48], mark real [47:32], space imaginary
// [31:16] and space real [15:0], each a 14-bit sum sign-extended to 16 bits.
module matched_filter #(
    parameter N = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  cfg_tone_step,
    input  wire [3:0]  cfg_chip_len,
    input  wire [4*N-1:0] search_chip_len,
    input  wire        search_start,
    input  wire [1:0]  search_start_ch,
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

    // Chip timing per channel. The stream leaves the rotator from registers,
    // so it needs no input register here.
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
    wire [3:0] chip_length;
    wire [3:0] now_length;
    wire       now_last;
    wire       now_half;
    wire       now_middle;
    wire [7:0] now_advance;
    wire [7:0] table_phase;

    assign now_count = in_first ? 4'd0 : count[in_ch];
    assign now_position = in_first ? 4'd0 : position[in_ch];
    assign now_tone = in_first ? 8'd0 : tone[in_ch];
    assign now_first_chip = in_first ? ~in_search : first_chip[in_ch];
    assign chip_start = (now_count == 4'd0);
    // A block's early-late decision is applied to the third chip of the next
    // block. That chip starts at least 12 samples (24 cycles) after the block's
    // last sample, and the decision is written back 7 cycles after it.
    assign adjust_here = chip_start & (now_position == 4'd2) & ~in_search & ~in_first;
    assign chip_length = in_search ? search_chip_len[4*in_ch +: 4] : cfg_chip_len;
    assign now_length = adjust_here ? chip_length + {{2{adjust[in_ch][1]}}, adjust[in_ch]} :
                        chip_start ? chip_length : length[in_ch];
    assign now_last = (now_count == now_length - 4'd1);
    assign now_half = (now_count < {1'b0, now_length[3:1]});
    assign now_middle = now_length[0] & (now_count == {1'b0, now_length[3:1]});
    assign now_advance = now_tone + cfg_tone_step;

    // The tone reference is taken half a sample on. With the chip centred on
    // its samples, the correlator phase then matches the chip boundary on
    // average. Taken from the first sample, it reads up to a whole sample's tone
    // advance off, which at the top of the tone_step range passes the 45 degrees
    // that a Viterbi state allows.
    assign table_phase = now_tone + {1'b0, cfg_tone_step[7:1]};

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
            if (in_valid) begin
                count[in_ch] <= now_last ? 4'd0 : now_count + 4'd1;
                length[in_ch] <= now_length;
                position[in_ch] <= now_last ? now_position + 4'd1 : now_position;
                tone[in_ch] <= now_last ? 8'd0 : now_advance;
                first_chip[in_ch] <= now_last ? 1'b0 : now_first_chip;
            end
            for (i = 0; i < N; i = i + 1) begin
                if (in_valid && in_ch == i && (in_first || adjust_here))
                    adjust[i] <= 2'd0;
                else if (el_write && el_ch == i)
                    adjust[i] <= el_value;
            end
        end
    end

    // Sample tags through the product stages
    localparam DELAY = 2;

    reg [DELAY-1:0] tag_valid;
    reg [1:0]       tag_ch       [0:DELAY-1];
    reg             tag_search   [0:DELAY-1];
    reg             tag_start    [0:DELAY-1];
    reg             tag_half     [0:DELAY-1];
    reg             tag_middle   [0:DELAY-1];
    reg             tag_last     [0:DELAY-1];
    reg             tag_first    [0:DELAY-1];
    reg [3:0]       tag_position [0:DELAY-1];
    reg [7:0]       tag_advance  [0:DELAY-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tag_valid <= {DELAY{1'b0}};
        else
            tag_valid <= {tag_valid[DELAY-2:0], in_valid};
    end

    always @(posedge clk) begin : tag_ch_update
        integer i;

        tag_ch[0] <= in_ch;
        tag_search[0] <= in_search;
        tag_start[0] <= chip_start;
        tag_half[0] <= now_half;
        tag_middle[0] <= now_middle;
        tag_last[0] <= now_last;
        tag_first[0] <= now_first_chip;
        tag_position[0] <= now_position;
        tag_advance[0] <= now_advance;
        for (i = 1; i < DELAY; i = i + 1) begin
            tag_ch[i] <= tag_ch[i-1];
            tag_search[i] <= tag_search[i-1];
            tag_start[i] <= tag_start[i-1];
            tag_half[i] <= tag_half[i-1];
            tag_middle[i] <= tag_middle[i-1];
            tag_last[i] <= tag_last[i-1];
            tag_first[i] <= tag_first[i-1];
            tag_position[i] <= tag_position[i-1];
            tag_advance[i] <= tag_advance[i-1];
        end
    end

    // Tone table
    wire signed [5:0] table_cos;
    wire signed [5:0] table_sin;

    demod_tone_sincos u_table (
        .phase (table_phase),
        .cos   (table_cos),
        .sin   (table_sin)
    );

    // Upper twelve bits of the rotated sample, as in the rotator
    reg signed [5:0]  cos_q;
    reg signed [5:0]  sin_q;
    reg signed [11:0] real_q;
    reg signed [11:0] imag_q;

    always @(posedge clk) begin
        cos_q <= table_cos;
        sin_q <= table_sin;
        real_q <= in_data[31:20];
        imag_q <= in_data[15:4];
    end

    // Products, shared by mark and space
    wire signed [17:0] real_cos;
    wire signed [17:0] imag_sin;
    wire signed [17:0] imag_cos;
    wire signed [17:0] real_sin;

    demod_mult #(.WIDTH(12), .COEF(6)) u_real_cos (.a(real_q), .b(cos_q), .product(real_cos));
    demod_mult #(.WIDTH(12), .COEF(6)) u_imag_sin (.a(imag_q), .b(sin_q), .product(imag_sin));
    demod_mult #(.WIDTH(12), .COEF(6)) u_imag_cos (.a(imag_q), .b(cos_q), .product(imag_cos));
    demod_mult #(.WIDTH(12), .COEF(6)) u_real_sin (.a(real_q), .b(sin_q), .product(real_sin));

    // A term is the product sum divided by 128 and rounded, so it stays within
    // +-713 and a chip of up to 11 samples (chip_len 10 lengthened by one)
    // within 14 bits. The chip sums therefore never saturate.
    wire signed [18:0] term_sum [0:3];
    reg  signed [11:0] term     [0:3];

    assign term_sum[0] = real_cos + imag_sin + 19'sd64;
    assign term_sum[1] = imag_cos - real_sin + 19'sd64;
    assign term_sum[2] = real_cos - imag_sin + 19'sd64;
    assign term_sum[3] = imag_cos + real_sin + 19'sd64;

    always @(posedge clk) begin : term_update
        integer k;

        for (k = 0; k < 4; k = k + 1)
            term[k] <= term_sum[k][18:7];
    end

    // Chip and half-chip accumulators
    reg signed [13:0] total [0:4*N-1];
    reg signed [13:0] half  [0:4*N-1];

    wire [1:0] acc_ch;
    wire       acc_valid;
    wire       acc_start;
    wire       acc_half;
    wire       acc_middle;

    assign acc_ch = tag_ch[DELAY-1];
    assign acc_valid = tag_valid[DELAY-1];
    assign acc_start = tag_start[DELAY-1];
    assign acc_half = tag_half[DELAY-1];
    assign acc_middle = tag_middle[DELAY-1];

    wire signed [13:0] new_total [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_term
            assign new_total[g] = acc_start ? {{2{term[g][11]}}, term[g]} : total[4*acc_ch+g] + {{2{term[g][11]}}, term[g]};
        end
    endgenerate

    // Over the first half of a chip the half sum equals the chip sum, so it is
    // copied rather than accumulated. The middle sample of an odd chip counts
    // half into each half, so that early and late weigh the same number of
    // samples and an aligned chip reads no error.
    always @(posedge clk) begin : total_update
        integer k;

        if (acc_valid) begin
            for (k = 0; k < 4; k = k + 1) begin
                total[4*acc_ch+k] <= new_total[k];
                if (acc_half)
                    half[4*acc_ch+k] <= new_total[k];
                else if (acc_middle)
                    half[4*acc_ch+k] <= total[4*acc_ch+k] + {{3{term[k][11]}}, term[k][11:1]};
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
    reg signed [13:0] end_total [0:3];
    reg signed [13:0] end_half  [0:3];
    reg signed [13:0] end_late  [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            end_valid <= acc_valid & tag_last[DELAY-1];
            out_valid <= acc_valid & tag_last[DELAY-1] & ~tag_search[DELAY-1];
        end
    end

    always @(posedge clk) begin : end_ch_update
        integer k;

        end_ch <= acc_ch;
        end_search <= tag_search[DELAY-1];
        end_first <= tag_first[DELAY-1];
        end_position <= tag_position[DELAY-1];
        end_advance <= tag_advance[DELAY-1];
        out_ch <= acc_ch;
        out_first <= tag_first[DELAY-1];
        for (k = 0; k < 4; k = k + 1) begin
            end_total[k] <= new_total[k];
            if (acc_half) begin
                end_half[k] <= new_total[k];
                end_late[k] <= 14'd0;
            end else begin
                end_half[k] <= half[4*acc_ch+k];
                end_late[k] <= new_total[k] - half[4*acc_ch+k];
            end
        end
    end

    // Chip out, fields sign-extended to 16 bits
    function [15:0] widen;
        input signed [13:0] value;
        begin
            widen = {{2{value[13]}}, value};
        end
    endfunction

    assign out_corr = {end_advance, widen(end_total[1]), widen(end_total[0]), widen(end_total[3]), widen(end_total[2])};

    // Magnitudes, max plus half of min. The one's complement stands in for
    // the absolute value, so no negation is needed (a negative sum reads one
    // LSB low).
    function [12:0] absolute;
        input [13:0] value;
        begin
            absolute = value[12:0] ^ {13{value[13]}};
        end
    endfunction

    function [13:0] magnitude;
        input [13:0] a;
        input [13:0] b;
        reg [12:0] greater;
        reg [12:0] lesser;
        begin
            if (absolute(a) >= absolute(b)) begin
                greater = absolute(a);
                lesser = absolute(b);
            end else begin
                greater = absolute(b);
                lesser = absolute(a);
            end
            magnitude = {1'b0, greater} + {2'b00, lesser[12:1]};
        end
    endfunction

    reg        mag_valid;
    reg [1:0]  mag_ch;
    reg        mag_search;
    reg        mag_first;
    reg [3:0]  mag_position;
    reg [13:0] mag_mark;
    reg [13:0] mag_space;
    reg [13:0] mag_early_mark;
    reg [13:0] mag_late_mark;
    reg [13:0] mag_early_space;
    reg [13:0] mag_late_space;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mag_valid <= 1'b0;
        else
            mag_valid <= end_valid;
    end

    always @(posedge clk) begin
        mag_ch <= end_ch;
        mag_search <= end_search;
        mag_first <= end_first;
        mag_position <= end_position;
        mag_mark <= magnitude(end_total[0], end_total[1]);
        mag_space <= magnitude(end_total[2], end_total[3]);
        mag_early_mark <= magnitude(end_half[0], end_half[1]);
        mag_late_mark <= magnitude(end_late[0], end_late[1]);
        mag_early_space <= magnitude(end_half[2], end_half[3]);
        mag_late_space <= magnitude(end_late[2], end_late[3]);
    end

    // Per-chip score: search metric or early-late error. The tone decision
    // orders the operands, so each difference needs a single adder.
    wire        mark_wins;
    wire [13:0] tone_high;
    wire [13:0] tone_low;
    wire [13:0] early_chosen;
    wire [13:0] late_chosen;
    wire [13:0] early_other;
    wire [13:0] late_other;

    assign mark_wins = (mag_mark >= mag_space);
    assign tone_high = mark_wins ? mag_mark : mag_space;
    assign tone_low = mark_wins ? mag_space : mag_mark;
    assign early_chosen = mark_wins ? mag_early_mark : mag_early_space;
    assign late_chosen = mark_wins ? mag_late_mark : mag_late_space;
    assign early_other = mark_wins ? mag_early_space : mag_early_mark;
    assign late_other = mark_wins ? mag_late_space : mag_late_mark;

    reg               score_valid;
    reg [1:0]         score_ch;
    reg               score_search;
    reg               score_first;
    reg [3:0]         score_position;
    reg signed [15:0] score_value;
    reg [14:0]        score_energy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            score_valid <= 1'b0;
        else
            score_valid <= mag_valid;
    end

    always @(posedge clk) begin
        score_ch <= mag_ch;
        score_search <= mag_search;
        score_first <= mag_first;
        score_position <= mag_position;
        score_energy <= {1'b0, early_chosen} + {1'b0, late_chosen};
        if (mag_search)
            score_value <= {2'd0, tone_high} - {2'd0, tone_low};
        else
            score_value <= {2'd0, early_chosen} + {2'd0, late_other} - {2'd0, late_chosen} - {2'd0, early_other};
    end

    // Per-channel sums over a pass or a block of 16 chips
    reg signed [19:0] score_sum  [0:N-1];
    reg [18:0]        energy_sum [0:N-1];

    wire signed [19:0] next_score;
    wire [18:0]        next_energy;

    assign next_score = (score_position == 4'd0) ? {{4{score_value[15]}}, score_value} :
                        score_sum[score_ch] + {{4{score_value[15]}}, score_value};
    assign next_energy = (score_position == 4'd0) ? {4'd0, score_energy} :
                         energy_sum[score_ch] + {4'd0, score_energy};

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
    reg signed [19:0] block_score;
    reg [18:0]        block_energy;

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
    reg [19:0] best_sum   [0:N-1];
    reg [3:0]  best_phase [0:N-1];

    wire [3:0]         block_passes;
    wire               block_end;
    wire               block_better;
    wire signed [20:0] threshold;
    wire signed [20:0] late_margin;
    wire signed [20:0] early_margin;

    assign block_passes = passes[block_ch];
    assign block_end = (block_passes + 4'd1 == search_chip_len[4*block_ch +: 4]);
    assign block_better = (block_passes == 4'd0) | (block_score > best_sum[block_ch]);
    assign threshold = {5'd0, block_energy[18:3]};
    assign late_margin = threshold - {block_score[19], block_score};
    assign early_margin = {block_score[19], block_score} + threshold;

    assign el_write = block_valid & ~block_search & ~block_first;
    assign el_ch = block_ch;
    assign el_value = late_margin[20] ? 2'b11 : early_margin[20] ? 2'b01 : 2'b00;

    always @(posedge clk or negedge rst_n) begin : search_done_update
        integer i;

        if (!rst_n) begin
            search_done <= 1'b0;
            for (i = 0; i < N; i = i + 1)
                passes[i] <= 4'd0;
        end else begin
            search_done <= block_valid & block_search & block_end;
            for (i = 0; i < N; i = i + 1) begin
                if (search_start && search_start_ch == i)
                    passes[i] <= 4'd0;
                else if (block_valid && block_search && block_ch == i)
                    passes[i] <= block_passes + 4'd1;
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

    assign busy = (|tag_valid) | end_valid | out_valid | mag_valid | score_valid |
                  block_valid | search_done;

endmodule
