// Noncoherent multi-symbol Viterbi detector with a decision-directed tracking loop.
// Each channel has four phase states a quarter turn apart, a register-exchange
// survivor memory 16 chips deep and a loop phase and frequency. A chip is
// rotated by its channel's loop phase (space, then mark, through one complex
// multiplier), the states add, compare and select, and the best state's branch
// then drives the loop. A channel's next chip waits in its own slot until the
// loop update of the previous one is written back, 9 cycles after its issue.
module viterbi #(
    parameter N = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [2:0]  cfg_loop_kp,
    input  wire [2:0]  cfg_loop_ki,
    input  wire        in_valid,
    input  wire [1:0]  in_ch,
    input  wire        in_first,
    input  wire [71:0] in_corr,
    output reg         out_valid,
    output reg  [1:0]  out_ch,
    output reg         out_bit,
    output reg         out_first,
    output wire        busy
);

    localparam METRIC = 16;
    localparam DEPTH = 16;

    // Waiting chips, one slot per channel
    reg [N-1:0] slot_full;
    reg [63:0]  slot_corr  [0:N-1];
    reg         slot_first [0:N-1];
    reg [N-1:0] channel_busy;
    reg         issue_valid;

    wire [N-1:0] ready;
    reg  [1:0]   pick;
    reg          pick_valid;

    assign ready = slot_full & ~channel_busy;

    // The multiplier takes two cycles a chip, so a chip issues at most every other cycle.
    always @(*) begin : pick_search
        integer i;

        pick = 2'd0;
        pick_valid = 1'b0;
        for (i = N - 1; i >= 0; i = i - 1) begin
            if (ready[i] && !issue_valid) begin
                pick = i;
                pick_valid = 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin : slot_full_update
        integer i;

        if (!rst_n) begin
            slot_full <= {N{1'b0}};
        end else begin
            for (i = 0; i < N; i = i + 1) begin
                if (in_valid && in_ch == i)
                    slot_full[i] <= 1'b1;
                else if (pick_valid && pick == i)
                    slot_full[i] <= 1'b0;
            end
        end
    end

    // The matched filter's fields are 14-bit sums sign-extended to 16 bits,
    // so a slot keeps the low 14 bits of each.
    always @(posedge clk) begin
        if (in_valid) begin
            slot_corr[in_ch] <= {in_corr[71:64], in_corr[61:48], in_corr[45:32], in_corr[29:16], in_corr[13:0]};
            slot_first[in_ch] <= in_first;
        end
    end

    // Loop state per channel
    reg [15:0] loop_phase [0:N-1];
    reg [15:0] loop_freq  [0:N-1];

    // Issue: loop phase table, chip held for two cycles
    wire [5:0]        table_phase;
    wire signed [5:0] table_cos;
    wire signed [5:0] table_sin;

    assign table_phase = slot_first[pick] ? 6'd0 : loop_phase[pick][15:10];

    viterbi_sincos u_table (
        .phase (table_phase),
        .cos   (table_cos),
        .sin   (table_sin)
    );

    reg signed [13:0] field_real;
    reg signed [13:0] field_imag;
    reg [27:0]        issue_mark;
    reg signed [5:0]  issue_cos;
    reg signed [5:0]  issue_sin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            issue_valid <= 1'b0;
        else
            issue_valid <= pick_valid;
    end

    // Multiplier inputs: space fields in the first cycle, mark fields in the second
    always @(posedge clk) begin
        issue_mark <= slot_corr[pick][55:28];
        if (issue_valid) begin
            field_real <= issue_mark[13:0];
            field_imag <= issue_mark[27:14];
        end else begin
            field_real <= slot_corr[pick][13:0];
            field_imag <= slot_corr[pick][27:14];
        end
        if (pick_valid) begin
            issue_cos <= table_cos;
            issue_sin <= table_sin;
        end
    end

    wire signed [19:0] real_cos;
    wire signed [19:0] imag_sin;
    wire signed [19:0] imag_cos;
    wire signed [19:0] real_sin;

    demod_mult #(.WIDTH(14), .COEF(6)) u_real_cos (.a(field_real), .b(issue_cos), .product(real_cos));
    demod_mult #(.WIDTH(14), .COEF(6)) u_imag_sin (.a(field_imag), .b(issue_sin), .product(imag_sin));
    demod_mult #(.WIDTH(14), .COEF(6)) u_imag_cos (.a(field_imag), .b(issue_cos), .product(imag_cos));
    demod_mult #(.WIDTH(14), .COEF(6)) u_real_sin (.a(field_real), .b(issue_sin), .product(real_sin));

    // Tags, tag[0] in the cycle after issue
    localparam TAGS = 8;

    reg [TAGS-1:0] tag_valid;
    reg [1:0]      tag_ch      [0:TAGS-1];
    reg            tag_first   [0:TAGS-1];
    reg [1:0]      tag_quarters [0:TAGS-1];
    reg [5:0]      tag_residual [0:TAGS-1];

    // The chip's phase advance in whole quarter turns for the trellis, and the rest for the loop
    wire [7:0] rounded_advance;

    assign rounded_advance = slot_corr[pick][63:56] + 8'd32;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tag_valid <= {TAGS{1'b0}};
        else
            tag_valid <= {tag_valid[TAGS-2:0], pick_valid};
    end

    always @(posedge clk) begin : tag_ch_update
        integer i;

        tag_ch[0] <= pick;
        tag_first[0] <= slot_first[pick];
        tag_quarters[0] <= rounded_advance[7:6];
        tag_residual[0] <= rounded_advance[5:0] - 6'd32;
        for (i = 1; i < TAGS; i = i + 1) begin
            tag_ch[i] <= tag_ch[i-1];
            tag_first[i] <= tag_first[i-1];
            tag_quarters[i] <= tag_quarters[i-1];
            tag_residual[i] <= tag_residual[i-1];
        end
    end

    // Branch metrics: the chip rotated back by the loop phase. The space and
    // mark halves leave the multipliers in consecutive cycles and run down a
    // delay line, so a stage finds its chip at a fixed depth whatever follows.
    wire signed [20:0] rotate_real;
    wire signed [20:0] rotate_imag;

    assign rotate_real = real_cos + imag_sin;
    assign rotate_imag = imag_cos - real_sin;

    localparam LINE = 4;

    reg signed [15:0] line_real [0:LINE-1];
    reg signed [15:0] line_imag [0:LINE-1];

    always @(posedge clk) begin : line_update
        integer i;

        line_real[0] <= rotate_real[20:5];
        line_imag[0] <= rotate_imag[20:5];
        for (i = 1; i < LINE; i = i + 1) begin
            line_real[i] <= line_real[i-1];
            line_imag[i] <= line_imag[i-1];
        end
    end

    // Add: state s is a phase of s quarter turns, its metric the real part
    // turned back by it. One set of adders takes the space half of a chip in
    // tag 1 and the mark half in tag 2, and the sums are turned by the chip's
    // quarter turns (forward for space, back for mark).
    // A stored metric lies between the floor and zero, so it is kept in one
    // bit fewer than the sums and sign-extended when read.
    reg signed [METRIC-2:0] metric [0:4*N-1];

    wire       add_mark_half;
    wire [1:0] add_ch;
    wire       add_first;
    wire [1:0] add_turn;

    assign add_mark_half = tag_valid[2];
    assign add_ch = add_mark_half ? tag_ch[2] : tag_ch[1];
    assign add_first = add_mark_half ? tag_first[2] : tag_first[1];
    assign add_turn = add_mark_half ? 2'd0 - tag_quarters[2] : tag_quarters[1];

    reg signed [METRIC-1:0] old_metric [0:3];
    reg signed [METRIC-1:0] path       [0:3];

    always @(*) begin : path_sums
        integer j;

        for (j = 0; j < 4; j = j + 1)
            old_metric[j] = add_first ? {METRIC{1'b0}} : {metric[4*add_ch+j][METRIC-2], metric[4*add_ch+j]};
        path[0] = old_metric[0] + line_real[0];
        path[1] = old_metric[1] + line_imag[0];
        path[2] = old_metric[2] - line_real[0];
        path[3] = old_metric[3] - line_imag[0];
    end

    reg signed [METRIC-1:0] add_mark  [0:3];
    reg signed [METRIC-1:0] add_space [0:3];

    always @(posedge clk) begin : add_update
        integer   k;
        reg [1:0] from;

        for (k = 0; k < 4; k = k + 1) begin
            from = k + add_turn;
            add_mark[k] <= path[from];
            add_space[k] <= add_mark[k];
        end
    end

    // Compare and select, survivor exchange
    reg [DEPTH-1:0] survivor [0:4*N-1];

    wire [1:0] select_ch;
    wire       select_first;

    assign select_ch = tag_ch[3];
    assign select_first = tag_first[3];

    reg signed [METRIC-1:0] select_metric   [0:3];
    reg [3:0]               select_decision;
    reg [1:0]               select_source   [0:3];
    reg [DEPTH-1:0]         select_survivor [0:3];

    reg [DEPTH-1:0] channel_survivor [0:3];

    always @(*) begin : survivor_read
        integer j;

        for (j = 0; j < 4; j = j + 1)
            channel_survivor[j] = select_first ? {DEPTH{1'b0}} : survivor[4*select_ch+j];
    end

    always @(posedge clk) begin : select_update
        integer         k;
        reg             take_mark;
        reg [1:0]       source;
        reg [DEPTH-1:0] old_survivor;

        for (k = 0; k < 4; k = k + 1) begin
            take_mark = (add_mark[k] >= add_space[k]);
            source = take_mark ? k - tag_quarters[3] : k + tag_quarters[3];
            old_survivor = channel_survivor[source];
            select_metric[k] <= take_mark ? add_mark[k] : add_space[k];
            select_decision[k] <= take_mark;
            select_source[k] <= source;
            select_survivor[k] <= {old_survivor[DEPTH-2:0], take_mark};
        end
    end

    // Best state, its decided chip and its branch turned by its source state
    wire [1:0] best_ch;

    assign best_ch = tag_ch[4];

    always @(posedge clk) begin : survivor_update
        integer k;

        if (tag_valid[4]) begin
            for (k = 0; k < 4; k = k + 1)
                survivor[4*best_ch+k] <= select_survivor[k];
        end
    end

    wire [1:0] best_low;
    wire [1:0] best_high;
    wire [1:0] best;
    wire       best_bit;
    wire [1:0] best_source;

    // All six comparisons run in parallel, so the winner takes one compare and a mux.
    wire above_10;
    wire above_32;
    wire above_20;
    wire above_21;
    wire above_30;
    wire above_31;
    wire high_wins;

    assign above_10 = select_metric[1] > select_metric[0];
    assign above_32 = select_metric[3] > select_metric[2];
    assign above_20 = select_metric[2] > select_metric[0];
    assign above_21 = select_metric[2] > select_metric[1];
    assign above_30 = select_metric[3] > select_metric[0];
    assign above_31 = select_metric[3] > select_metric[1];
    assign high_wins = above_32 ? (above_10 ? above_31 : above_30) : (above_10 ? above_21 : above_20);
    assign best_low = above_10 ? 2'd1 : 2'd0;
    assign best_high = above_32 ? 2'd3 : 2'd2;
    assign best = high_wins ? best_high : best_low;
    assign best_bit = select_decision[best];
    assign best_source = select_source[best];

    wire signed [15:0] chosen_real;
    wire signed [15:0] chosen_imag;
    wire [14:0]        chosen_real_ones;
    wire [14:0]        chosen_imag_ones;

    assign chosen_real = best_bit ? line_real[2] : line_real[3];
    assign chosen_imag = best_bit ? line_imag[2] : line_imag[3];

    // The phase detector uses one's complements in place of negation, to keep
    // adders out of this stage. The error is then biased by one LSB at most.
    assign chosen_real_ones = chosen_real[14:0] ^ {15{chosen_real[15]}};
    assign chosen_imag_ones = chosen_imag[14:0] ^ {15{chosen_imag[15]}};

    reg signed [METRIC-1:0] best_metric [0:3];
    reg [1:0]               best_state;
    reg                     best_decided;
    reg                     best_chip;
    reg [14:0]              best_spread;
    reg signed [15:0]       best_imag;

    always @(posedge clk) begin : best_update
        integer k;

        for (k = 0; k < 4; k = k + 1)
            best_metric[k] <= select_metric[k];
        best_state <= best;
        best_chip <= best_bit;
        best_decided <= select_survivor[best][DEPTH-1];
        best_spread <= chosen_real_ones | chosen_imag_ones;
        case (best_source)
        2'd0: best_imag <= chosen_imag;
        2'd1: best_imag <= ~chosen_real;
        2'd2: best_imag <= ~chosen_imag;
        default: best_imag <= chosen_real;
        endcase
    end

    // Metrics made relative to the best state, decided chip out
    wire [1:0] norm_ch;
    wire       norm_first;

    assign norm_ch = tag_ch[5];
    assign norm_first = tag_first[5];

    localparam signed [METRIC:0] FLOOR = -(1 <<< 14);

    wire signed [METRIC:0] relative [0:3];

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_norm
            assign relative[g] = best_metric[g] - best_metric[best_state];
        end
    endgenerate

    always @(posedge clk) begin : metric_update
        integer k;

        if (tag_valid[5]) begin
            for (k = 0; k < 4; k = k + 1)
                metric[4*norm_ch+k] <= (relative[k] < FLOOR) ? FLOOR[METRIC-2:0] : relative[k][METRIC-2:0];
        end
    end

    reg [4:0] chip_count [0:N-1];

    wire [4:0] old_count;

    assign old_count = norm_first ? 5'd0 : chip_count[norm_ch];

    always @(posedge clk or negedge rst_n) begin : chip_count_update
        integer i;

        if (!rst_n) begin
            out_valid <= 1'b0;
            for (i = 0; i < N; i = i + 1)
                chip_count[i] <= 5'd0;
        end else begin
            out_valid <= tag_valid[5] & (old_count >= DEPTH - 1);
            if (tag_valid[5])
                chip_count[norm_ch] <= (old_count == DEPTH) ? old_count : old_count + 5'd1;
        end
    end

    always @(posedge clk) begin
        out_ch <= norm_ch;
        out_bit <= best_decided;
        out_first <= (old_count == DEPTH - 1);
    end

    // Phase error: imaginary part * 2^13 / 2^(leading one of the magnitude),
    // times 11/16 when the bit below the leading one is set. The extra factor
    // keeps the detector's gain within 0.8 to 1.2 per radian, where a shift
    // alone spans 0.8 to 1.6 and leaves the loop at loop_kp 0 close to
    // oscillation.
    reg [4:0] leading;

    always @(*) begin : leading_search
        integer i;

        leading = 5'd0;
        for (i = 0; i < 15; i = i + 1) begin
            if (best_spread[i])
                leading = i;
        end
    end

    wire signed [28:0] widened;
    wire signed [28:0] shifted;
    wire               upper_half;
    wire signed [28:0] scaled;

    assign widened = {best_imag, 13'd0};
    assign shifted = widened >>> leading;
    assign upper_half = (leading != 5'd0) & best_spread[leading - 5'd1];
    assign scaled = upper_half ? (shifted >>> 1) + (shifted >>> 3) + (shifted >>> 4) : shifted;

    reg signed [14:0] error;
    reg               error_chip;

    always @(posedge clk) begin
        error <= scaled[14:0];
        error_chip <= best_chip;
    end

    // Loop filter: frequency, then phase
    wire [1:0]         freq_ch;
    wire               freq_first;
    wire signed [15:0] error_wide;
    wire signed [15:0] old_freq;
    wire signed [5:0]  residual;
    wire signed [15:0] step;

    assign freq_ch = tag_ch[6];
    assign freq_first = tag_first[6];
    assign error_wide = {error[14], error};
    assign old_freq = freq_first ? 16'sd0 : loop_freq[freq_ch];
    assign residual = tag_residual[6];
    assign step = error_chip ? {{2{residual[5]}}, residual, 8'd0} :
                  16'sd0 - {{2{residual[5]}}, residual, 8'd0};

    reg [15:0] new_freq;
    reg [15:0] correction;

    always @(posedge clk) begin
        new_freq <= old_freq + (error_wide >>> cfg_loop_ki);
        correction <= (error_wide >>> cfg_loop_kp) + step;
    end

    wire [1:0]  phase_ch;
    wire        phase_first;
    wire [15:0] old_phase;

    assign phase_ch = tag_ch[7];
    assign phase_first = tag_first[7];
    assign old_phase = phase_first ? 16'd0 : loop_phase[phase_ch];

    always @(posedge clk or negedge rst_n) begin : loop_phase_update
        integer i;

        if (!rst_n) begin
            for (i = 0; i < N; i = i + 1) begin
                loop_phase[i] <= 16'd0;
                loop_freq[i] <= 16'd0;
            end
        end else if (tag_valid[7]) begin
            loop_phase[phase_ch] <= old_phase + new_freq + correction;
            loop_freq[phase_ch] <= new_freq;
        end
    end

    always @(posedge clk or negedge rst_n) begin : channel_busy_update
        integer i;

        if (!rst_n) begin
            channel_busy <= {N{1'b0}};
        end else begin
            for (i = 0; i < N; i = i + 1) begin
                if (pick_valid && pick == i)
                    channel_busy[i] <= 1'b1;
                else if (tag_valid[7] && phase_ch == i)
                    channel_busy[i] <= 1'b0;
            end
        end
    end

    assign busy = (|slot_full) | (|tag_valid) | out_valid;

endmodule
