// FFT and offset estimate
// A grant in the cycle of a channel's write takes the 512 slots ending at that write. Four
// radix-4 passes and one radix-2 pass run between u_mem_a and u_mem_b with block floating
// point, one sample a cycle through a butterfly that adds leg pairs as they arrive and
// issues its four outputs serially. The last pass leaves bin magnitudes in u_mem_a in natural
// order. The search takes the centre whose two lines, D bins apart, sum highest, where a line
// counts the larger of the two bins it falls between plus half the smaller. It interpolates
// both lines around their peak bins and reports the midpoint in 1/64 bin.
module fft #(
    parameter N = 4
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire [7:0]     cfg_line_spacing,

    input  wire [N-1:0]   req,
    input  wire [N-1:0]   bb_wr_done,
    input  wire [9*N-1:0] bb_wr_ptr,

    output wire           rd_req,
    output wire [8:0]     rd_addr,
    output reg  [1:0]     rd_ch,
    input  wire           rd_gnt,
    input  wire [31:0]    rd_data,
    input  wire           rd_valid,

    output wire           busy,
    output wire           gnt,
    output reg  [1:0]     gnt_ch,
    output reg            done,
    output reg  [1:0]     done_ch,
    output reg  [15:0]    offset,
    output reg  [7:0]     count,
    output reg  [15:0]    latency_max,

    input  wire           hold_req,
    output wire           hold_ack,

    input  wire           bist_en_a,
    input  wire           bist_en_b,
    input  wire           bist_men,
    input  wire           bist_wen,
    input  wire           bist_ren,
    input  wire [8:0]     bist_addr,
    input  wire [31:0]    bist_din,
    output wire [31:0]    bist_dout_a,
    output wire [31:0]    bist_dout_b
);

    // The acquisition testbench watches for phase 5 to place a write against the estimate,
    // so P_FINISH keeps that encoding.
    localparam P_IDLE   = 3'd0;
    localparam P_PASS   = 3'd1;
    localparam P_SEARCH = 3'd2;
    localparam P_INTERP = 3'd3;
    localparam P_FINISH = 3'd5;

    // Slot order of one pass: leg q of group g, digit q inserted above the butterfly span
    function [8:0] position;
        input [2:0] stage;
        input [8:0] index;
        begin
            case (stage)
                3'd0:    position = {index[1:0], index[8:2]};
                3'd1:    position = {index[8:7], index[1:0], index[6:2]};
                3'd2:    position = {index[8:5], index[1:0], index[4:2]};
                3'd3:    position = {index[8:3], index[1:0], index[2]};
                default: position = index;
            endcase
        end
    endfunction

    reg [2:0]  phase;
    reg [2:0]  stage;
    reg [1:0]  shift;
    reg        overflow;
    reg [8:0]  base;
    reg [8:0]  low_edge;
    reg [8:0]  high_edge;
    reg        spacing_odd;
    reg [15:0] latency;

    wire running = (phase != P_IDLE);
    wire radix2  = stage[2];

    // Grant, aligned to the requesting channel's write. A channel served in this round waits
    // while another one that was not requests, so back-to-back requests cannot starve a channel.
    reg  [N-1:0] served;
    wire [N-1:0] fresh      = req & ~served;
    wire [N-1:0] candidates = (|fresh) ? fresh : req;
    wire [N-1:0] hits       = candidates & bb_wr_done;
    wire [N-1:0] gnt_mask   = {{(N-1){1'b0}}, 1'b1} << gnt_ch;

    integer i;

    always @(*) begin
        gnt_ch = 2'd0;
        for (i = N - 1; i >= 0; i = i - 1) begin
            if (hits[i]) begin
                gnt_ch = i[1:0];
            end
        end
    end

    assign gnt      = ~running & ~hold_req & (|hits);
    assign hold_ack = hold_req & ~running;
    assign busy     = running | done;

    wire [8:0] grant_ptr = bb_wr_ptr[9*gnt_ch +: 9];

    // Pass reads
    reg       reading;
    reg [8:0] rd_index;
    reg [9:0] wr_count;
    reg [2:0] drain;

    wire [8:0] rd_pos = position(stage, rd_index);
    wire       pass   = (phase == P_PASS);
    wire       first  = (stage == 3'd0);
    wire       src_a  = stage[0];

    // Read issue register. The burst-buffer address crosses the core, so every read leaves
    // from this register, and a read refused for a decimator write waits here for its grant.
    reg       issue_valid;
    reg [8:0] issue_pos;
    reg [8:0] issue_addr;

    wire issue_taken = issue_valid & (first ? rd_gnt : 1'b1);
    wire read_step   = pass & reading & (~issue_valid | issue_taken);
    wire mem_read    = issue_valid & ~first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_pos   <= 9'd0;
            issue_addr  <= 9'd0;
        end else if (read_step) begin
            issue_valid <= 1'b1;
            issue_pos   <= rd_pos;
            issue_addr  <= base + rd_pos;
        end else if (issue_taken) begin
            issue_valid <= 1'b0;
        end
    end

    assign rd_req  = issue_valid & first;
    assign rd_addr = issue_addr;

    reg [2:0] mem_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_pending <= 3'b000;
        end else begin
            mem_pending <= {mem_pending[1:0], mem_read};
        end
    end

    wire [31:0] dout_a;
    wire [31:0] dout_b;
    wire        arrival_valid = pass & (first ? rd_valid : mem_pending[2]);
    wire [31:0] arrival_data  = first ? rd_data : (src_a ? dout_a : dout_b);

    // Butterfly input register. The burst-buffer data reach us through the core's channel mux,
    // whose select is buffered across the chip, so they must not go on into the adders.
    reg        in_valid;
    reg [31:0] in_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= arrival_valid;
        end
    end

    always @(posedge clk) begin
        in_data <= arrival_data;
    end

    // First rank: a leg that completes a pair is added to its held partner on arrival.
    // Radix-4 pairs legs 0 with 2 and 1 with 3, radix-2 pairs 0 with 1 and 2 with 3.
    reg [1:0] leg_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leg_count <= 2'd0;
        end else if (in_valid) begin
            leg_count <= leg_count + 2'd1;
        end
    end

    wire pair_second = radix2 ? leg_count[0] : leg_count[1];
    wire pair_index  = radix2 ? leg_count[1] : leg_count[0];

    // The partner of the next leg is loaded ahead, the previous leg in radix 2 and the one
    // before it in radix 4, so that no select lies between this register and the adders.
    reg [31:0] previous;
    reg [31:0] partner;

    always @(posedge clk) begin
        if (in_valid) begin
            previous <= in_data;
            partner  <= radix2 ? in_data : previous;
        end
    end

    wire signed [15:0] p_re    = partner[31:16];
    wire signed [15:0] p_im    = partner[15:0];
    wire signed [15:0] n_re    = in_data[31:16];
    wire signed [15:0] n_im    = in_data[15:0];
    wire signed [16:0] sum_re  = p_re + n_re;
    wire signed [16:0] sum_im  = p_im + n_im;
    wire signed [16:0] dif_re  = p_re - n_re;
    wire signed [16:0] dif_im  = p_im - n_im;

    reg signed [16:0] t0_re;
    reg signed [16:0] t0_im;
    reg signed [16:0] t1_re;
    reg signed [16:0] t1_im;
    reg signed [16:0] t2_re;
    reg signed [16:0] t2_im;
    reg signed [16:0] t3_re;
    reg signed [16:0] t3_im;

    always @(posedge clk) begin
        if (in_valid & pair_second & ~pair_index) begin
            t0_re <= sum_re;
            t0_im <= sum_im;
            t1_re <= dif_re;
            t1_im <= dif_im;
        end
        if (in_valid & pair_second & pair_index) begin
            t2_re <= sum_re;
            t2_im <= sum_im;
            t3_re <= dif_re;
            t3_im <= dif_im;
        end
    end

    // Second rank, one output a cycle from the arrival of leg 3 on. Output 0 takes t2 straight
    // from the first-rank adders, because t2 is only being written in that cycle.
    reg [1:0] out_leg;
    reg [6:0] out_group;

    wire out_start = in_valid & (leg_count == 2'd3);
    wire out_busy  = out_start | (out_leg != 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_leg   <= 2'd0;
            out_group <= 7'd0;
        end else if (out_busy) begin
            out_leg <= out_leg + 2'd1;
            if (out_leg == 2'd3) begin
                out_group <= out_group + 7'd1;
            end
        end
    end

    reg signed [16:0] a_re;
    reg signed [16:0] a_im;
    reg signed [16:0] b_re;
    reg signed [16:0] b_im;

    always @(*) begin
        case ({radix2, out_leg})
            3'b100:  {a_re, a_im} = {t0_re, t0_im};
            3'b101:  {a_re, a_im} = {t1_re, t1_im};
            3'b110:  {a_re, a_im} = {t2_re, t2_im};
            3'b111:  {a_re, a_im} = {t3_re, t3_im};
            3'b001:  {a_re, a_im} = {t1_re, t1_im};
            3'b011:  {a_re, a_im} = {t1_re, t1_im};
            default: {a_re, a_im} = {t0_re, t0_im};
        endcase
        case ({radix2, out_leg})
            3'b000:  {b_re, b_im} = {sum_re, sum_im};
            3'b001:  {b_re, b_im} = {t3_im, t3_re};
            3'b010:  {b_re, b_im} = {t2_re, t2_im};
            3'b011:  {b_re, b_im} = {t3_im, t3_re};
            default: {b_re, b_im} = 34'd0;
        endcase
    end

    wire subtract_re = out_leg[1];
    wire subtract_im = out_leg[1] ^ out_leg[0];

    // The rounding bias of the block floating point goes into the second-rank adders, so the
    // scaling after this register is a shift and a saturation only.
    wire signed [18:0] round_bias = (shift == 2'd2) ? 19'sd2 : ((shift == 2'd1) ? 19'sd1 : 19'sd0);

    reg               y_valid;
    reg signed [18:0] y_re;
    reg signed [18:0] y_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= out_busy;
        end
    end

    always @(posedge clk) begin
        y_re <= (subtract_re ? (a_re - b_re) : (a_re + b_re)) + round_bias;
        y_im <= (subtract_im ? (a_im - b_im) : (a_im + b_im)) + round_bias;
    end

    // Twiddle exponent (n * q) << 2s, with n the group index within its span
    reg [6:0] span_index;

    always @(*) begin
        case (stage)
            3'd0:    span_index = out_group;
            3'd1:    span_index = {2'b00, out_group[4:0]};
            3'd2:    span_index = {4'b0000, out_group[2:0]};
            3'd3:    span_index = {6'b000000, out_group[0]};
            default: span_index = 7'd0;
        endcase
    end

    reg [8:0] leg_product;

    always @(*) begin
        case (out_leg)
            2'd0:    leg_product = 9'd0;
            2'd1:    leg_product = {2'b00, span_index};
            2'd2:    leg_product = {1'b0, span_index, 1'b0};
            default: leg_product = {2'b00, span_index} + {1'b0, span_index, 1'b0};
        endcase
    end

    reg [8:0] exponent;

    always @(posedge clk) begin
        exponent <= leg_product << {stage[1:0], 1'b0};
    end

    // Block floating point: round half up, then saturate
    wire signed [18:0] scaled_re = y_re >>> shift;
    wire signed [18:0] scaled_im = y_im >>> shift;

    reg signed [15:0] x_re;
    reg signed [15:0] x_im;

    always @(*) begin
        if (scaled_re > 19'sd32767) begin
            x_re = 16'sd32767;
        end else if (scaled_re < -19'sd32768) begin
            x_re = -16'sd32768;
        end else begin
            x_re = scaled_re[15:0];
        end
        if (scaled_im > 19'sd32767) begin
            x_im = 16'sd32767;
        end else if (scaled_im < -19'sd32768) begin
            x_im = -16'sd32768;
        end else begin
            x_im = scaled_im[15:0];
        end
    end

    // Twiddle from the eighth-wave table. Offsets above 64 within a quadrant read the
    // table at 128 - r with cosine and sine exchanged.
    wire [1:0]  quadrant  = exponent[8:7];
    wire [6:0]  rotation  = exponent[6:0];
    wire        upper     = rotation[6] & (|rotation[5:0]);
    wire [6:0]  rom_index = upper ? (7'd0 - rotation) : rotation;
    wire [16:0] rom_value;

    fft_cos_rom u_rom (
        .index (rom_index),
        .value (rom_value)
    );

    wire signed [9:0] cosine = {1'b0, rom_value[16:8]};
    wire signed [9:0] sine   = {2'b00, rom_value[7:0]};
    wire signed [9:0] near   = upper ? sine : cosine;
    wire signed [9:0] far    = upper ? cosine : sine;

    reg signed [9:0] w_re;
    reg signed [9:0] w_im;

    always @(*) begin
        case (quadrant)
            2'd0: begin
                w_re = near;
                w_im = -far;
            end
            2'd1: begin
                w_re = -far;
                w_im = -near;
            end
            2'd2: begin
                w_re = -near;
                w_im = far;
            end
            default: begin
                w_re = far;
                w_im = near;
            end
        endcase
    end

    wire               z_valid;
    wire signed [15:0] z_re;
    wire signed [15:0] z_im;

    fft_cmul u_cmul (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (y_valid),
        .x_re      (x_re),
        .x_im      (x_im),
        .w_re      (w_re),
        .w_im      (w_im),
        .out_valid (z_valid),
        .z_re      (z_re),
        .z_im      (z_im)
    );

    // Magnitude max + 3/8 min in the last pass, and in the others the peak bound max + min/2
    // for the next pass's scaling. Both share one adder. The absolute values are registered,
    // then ordered into a second register, because the multiplier's saturation now sits in
    // front of the negation.
    reg        absolute_valid;
    reg [15:0] abs_re;
    reg [15:0] abs_im;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            absolute_valid <= 1'b0;
        end else begin
            absolute_valid <= z_valid;
        end
    end

    always @(posedge clk) begin
        abs_re <= z_re[15] ? -z_re : z_re;
        abs_im <= z_im[15] ? -z_im : z_im;
    end

    wire re_greater = (abs_re > abs_im);

    reg        order_valid;
    reg [15:0] greater;
    reg [15:0] lesser;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_valid <= 1'b0;
        end else begin
            order_valid <= absolute_valid;
        end
    end

    always @(posedge clk) begin
        greater <= re_greater ? abs_re : abs_im;
        lesser  <= re_greater ? abs_im : abs_re;
    end

    wire [17:0] triple     = {2'b00, lesser} + {1'b0, lesser, 1'b0};
    wire [14:0] addend     = radix2 ? triple[17:3] : lesser[15:1];
    wire [16:0] mag_sum    = {1'b0, greater} + {2'b00, addend};
    wire [15:0] magnitude  = mag_sum[15:0];
    wire        bound_high = (stage == 3'd3) ? (|mag_sum[16:14]) : (|mag_sum[16:13]);

    // Pass writes: spectrum words in passes 1 to 4, magnitudes by bin after the last. Passes 1
    // to 4 write the product as it leaves the multiplier, and their bound sets the overflow flag
    // two cycles after the write strobe, still two cycles before the pass end reads the flag.
    wire       last_pass = radix2;
    wire       wr_strobe = pass & (last_pass ? order_valid : z_valid);
    wire       bound_hit = pass & order_valid & ~last_pass & bound_high;
    wire [8:0] wr_pos    = position(stage, wr_count[8:0]);
    wire [8:0] wr_bin    = {wr_pos[0], wr_pos[2:1], wr_pos[4:3], wr_pos[6:5], wr_pos[8:7]};
    wire [8:0] wr_addr   = last_pass ? wr_bin : wr_pos;

    // Write register, because the magnitude adder and the wire to the memory pins do not fit in
    // one cycle. The pass still ends on wr_count while its last write sits in this register,
    // and the drain cycles cover that before the next pass reads the memory.
    reg        wr_a;
    reg        wr_b;
    reg [8:0]  wr_at;
    reg [31:0] wr_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_a  <= 1'b0;
            wr_b  <= 1'b0;
            wr_at <= 9'd0;
        end else begin
            wr_a  <= wr_strobe & ~stage[0];
            wr_b  <= wr_strobe & stage[0];
            wr_at <= wr_addr;
        end
    end

    always @(posedge clk) begin
        wr_data <= last_pass ? {16'd0, magnitude} : {z_re, z_im};
    end

    // Line search. With D = 2h + odd, the low line of centre c lies in bins c - h - 1 and c - h,
    // the high line in c + h + odd - 1 and c + h + odd. Each centre reads the upper bin of both
    // windows and takes the lower one from the centre before, so the reads start at centre -129.
    reg              s_reading;
    reg              s_side;
    reg signed [8:0] s_centre;

    wire [8:0] s_addr = s_centre + (s_side ? high_edge : low_edge) + 9'd1;
    wire       s_read = (phase == P_SEARCH) & s_reading;

    reg [4:0]        s_pending;
    reg [4:0]        s_line;
    reg [15:0]       s_newest;
    reg [15:0]       s_other;
    reg [15:0]       s_older;
    reg [17:0]       best_sum;
    reg signed [8:0] best_centre;
    reg              best_low_upper;
    reg              best_high_upper;
    reg signed [8:0] s_result;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_pending <= 5'b00000;
        end else begin
            s_pending <= {s_pending[3:0], s_read};
        end
    end

    // The reads alternate between the lines, so s_older holds the same line's lower bin
    always @(posedge clk) begin
        s_line   <= {s_line[3:0], s_side};
        s_newest <= dout_a[15:0];
        s_other  <= s_newest;
        s_older  <= s_other;
    end

    // Line power
    wire        s_upper   = (s_newest > s_older);
    wire [15:0] s_larger  = s_upper ? s_newest : s_older;
    wire [15:0] s_smaller = s_upper ? s_older : s_newest;

    reg [16:0] line_power;
    reg [16:0] line_power_low;
    reg        line_upper;
    reg        line_upper_low;

    always @(posedge clk) begin
        line_power     <= {1'b0, s_larger} + {2'b00, s_smaller[15:1]};
        line_upper     <= s_upper;
        line_power_low <= line_power;
        line_upper_low <= line_upper;
    end

    // The pair of centre -129 holds a stale lower bin and is not scored
    wire        s_high   = s_pending[4] & s_line[4];
    wire        s_scored = s_high & (s_result != -9'sd129);
    wire [17:0] s_sum    = {1'b0, line_power_low} + {1'b0, line_power};

    // Interpolation of one line, then the other, on a step count. Steps 0 to 2 read bins
    // k - 1, k + 1 and k, whose data arrive in steps 3 to 5, and steps 6 to 12 divide
    // 64 * neighbour by (centre + neighbour) for seven quotient bits.
    reg              i_line;
    reg [3:0]        i_step;
    reg [17:0]       d_rem;
    reg [16:0]       d_den;
    reg [6:0]        d_quotient;
    reg              d_negative;
    reg              d_zero;
    reg signed [7:0] delta_low;

    wire [8:0] i_edge   = i_line ? high_edge : low_edge;
    wire       i_upper  = i_line ? best_high_upper : best_low_upper;
    wire [8:0] i_bin    = best_centre + i_edge + {8'd0, i_upper};
    wire [8:0] i_addr   = (i_step == 4'd0) ? (i_bin - 9'd1) : ((i_step == 4'd1) ? (i_bin + 9'd1) : i_bin);
    wire       i_read   = (phase == P_INTERP) & (i_step < 4'd3);

    wire [15:0] i_data  = dout_a[15:0];
    wire        i_lower = (d_rem[15:0] > i_data);
    wire [18:0] d_diff  = {1'b0, d_rem} - {2'b00, d_den};

    wire signed [7:0]  d_result   = d_zero ? 8'sd0 : (d_negative ? -{1'b0, d_quotient} : {1'b0, d_quotient});
    wire signed [8:0]  delta_sum  = delta_low + d_result;
    wire signed [15:0] delta_half = {{8{delta_sum[8]}}, delta_sum[8:1]};

    // Sum of the two peak bins, 2c + odd - 2 plus the upper flags, so the midpoint is 32 times it
    wire signed [9:0]  peak_sum   = {best_centre, 1'b0} + {9'd0, spacing_odd} + {9'd0, best_low_upper}
                                  + {9'd0, best_high_upper} - 10'sd2;
    wire signed [15:0] peak_q6    = {peak_sum[9], peak_sum, 5'd0};

    // Sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            served      <= {N{1'b0}};
            phase       <= P_IDLE;
            stage       <= 3'd0;
            shift       <= 2'd0;
            overflow    <= 1'b0;
            base        <= 9'd0;
            low_edge    <= 9'd0;
            high_edge   <= 9'd0;
            spacing_odd <= 1'b0;
            rd_ch       <= 2'd0;
            reading     <= 1'b0;
            rd_index    <= 9'd0;
            wr_count    <= 10'd0;
            drain       <= 3'd0;
            s_reading   <= 1'b0;
            s_side      <= 1'b0;
            s_centre    <= -9'sd129;
            s_result    <= -9'sd129;
            best_sum    <= 18'd0;
            best_centre <= -9'sd128;
            best_low_upper  <= 1'b0;
            best_high_upper <= 1'b0;
            i_line      <= 1'b0;
            i_step      <= 4'd0;
            d_rem       <= 18'd0;
            d_den       <= 17'd0;
            d_quotient  <= 7'd0;
            d_negative  <= 1'b0;
            d_zero      <= 1'b0;
            delta_low   <= 8'sd0;
            latency     <= 16'd0;
            done        <= 1'b0;
            done_ch     <= 2'd0;
            offset      <= 16'd0;
            count       <= 8'd0;
            latency_max <= 16'd0;
        end else begin
            done <= 1'b0;

            if (running & (latency != 16'hffff)) begin
                latency <= latency + 16'd1;
            end

            if (gnt) begin
                served   <= ((|fresh) ? served : {N{1'b0}}) | gnt_mask;
                phase    <= P_PASS;
                stage    <= 3'd0;
                shift    <= 2'd2;
                overflow <= 1'b0;
                base     <= grant_ptr + 9'd1;
                rd_ch    <= gnt_ch;
                reading  <= 1'b1;
                rd_index <= 9'd0;
                wr_count <= 10'd0;
                drain    <= 3'd0;
                latency  <= 16'd2;

                // Lower bin of each line window from the centre, -h - 1 and h + odd - 1
                low_edge    <= ~{2'b00, cfg_line_spacing[7:1]};
                high_edge   <= {2'b00, cfg_line_spacing[7:1]} - {8'd0, ~cfg_line_spacing[0]};
                spacing_odd <= cfg_line_spacing[0];
            end

            // Passes
            if (read_step) begin
                rd_index <= rd_index + 9'd1;
                if (rd_index == 9'd511) begin
                    reading <= 1'b0;
                end
            end

            if (wr_strobe) begin
                wr_count <= wr_count + 10'd1;
            end

            if (bound_hit) begin
                overflow <= 1'b1;
            end

            if (pass & wr_count[9]) begin
                drain <= drain + 3'd1;
                if (drain == 3'd3) begin
                    drain    <= 3'd0;
                    wr_count <= 10'd0;
                    overflow <= 1'b0;
                    if (last_pass) begin
                        phase       <= P_SEARCH;
                        s_reading   <= 1'b1;
                        s_side      <= 1'b0;
                        s_centre    <= -9'sd129;
                        s_result    <= -9'sd129;
                        best_sum    <= 18'd0;
                        best_centre <= -9'sd128;
                        best_low_upper  <= 1'b0;
                        best_high_upper <= 1'b0;
                    end else begin
                        stage    <= stage + 3'd1;
                        reading  <= 1'b1;
                        rd_index <= 9'd0;
                        if (~overflow) begin
                            shift <= 2'd0;
                        end else if (stage == 3'd3) begin
                            shift <= 2'd1;
                        end else begin
                            shift <= 2'd2;
                        end
                    end
                end
            end

            // Search
            if (s_read) begin
                s_side <= ~s_side;
                if (s_side) begin
                    s_centre <= s_centre + 9'sd1;
                    if (s_centre == 9'sd127) begin
                        s_reading <= 1'b0;
                    end
                end
            end

            if (s_high) begin
                s_result <= s_result + 9'sd1;
            end

            if (s_scored & (s_sum > best_sum)) begin
                best_sum        <= s_sum;
                best_centre     <= s_result;
                best_low_upper  <= line_upper_low;
                best_high_upper <= line_upper;
            end

            // The last pair is scored in the fifth cycle after its read
            if ((phase == P_SEARCH) & ~s_reading) begin
                drain <= drain + 3'd1;
                if (drain == 3'd4) begin
                    drain  <= 3'd0;
                    phase  <= P_INTERP;
                    i_line <= 1'b0;
                    i_step <= 4'd0;
                end
            end

            // Interpolation and division
            if (phase == P_INTERP) begin
                i_step <= i_step + 4'd1;
                case (i_step)
                    4'd3: begin
                        d_rem <= {2'b00, i_data};
                    end
                    4'd4: begin
                        d_negative <= i_lower;
                        d_zero     <= (d_rem[15:0] == i_data);
                        if (~i_lower) begin
                            d_rem <= {2'b00, i_data};
                        end
                    end
                    4'd5: begin
                        d_den      <= {1'b0, i_data} + {1'b0, d_rem[15:0]};
                        d_quotient <= 7'd0;
                    end
                    4'd13: begin
                        i_step <= 4'd0;
                        if (~i_line) begin
                            delta_low <= d_result;
                            i_line    <= 1'b1;
                        end else begin
                            phase <= P_FINISH;
                        end
                    end
                    default: begin
                        if (i_step > 4'd5) begin
                            if (~d_diff[18]) begin
                                d_rem      <= {d_diff[16:0], 1'b0};
                                d_quotient <= {d_quotient[5:0], 1'b1};
                            end else begin
                                d_rem      <= {d_rem[16:0], 1'b0};
                                d_quotient <= {d_quotient[5:0], 1'b0};
                            end
                        end
                    end
                endcase
            end

            // Estimate out
            if (phase == P_FINISH) begin
                phase   <= P_IDLE;
                done    <= 1'b1;
                done_ch <= rd_ch;
                offset  <= peak_q6 + delta_half;
                count   <= count + 8'd1;
                if (latency > latency_max) begin
                    latency_max <= latency;
                end
            end
        end
    end

    // Working memories
    wire       rd_a    = (mem_read & src_a) | s_read | i_read;
    wire       rd_b    = mem_read & ~src_a;
    wire [8:0] rd_a_at = pass ? issue_pos : (s_read ? s_addr : i_addr);

    sram_sp #(.ADDR_W(9)) u_mem_a (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (rd_a | wr_a),
        .wen       (wr_a),
        .ren       (rd_a),
        .addr      (wr_a ? wr_at : rd_a_at),
        .din       (wr_data),
        .dout      (dout_a),
        .bist_en   (bist_en_a),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    sram_sp #(.ADDR_W(9)) u_mem_b (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (rd_b | wr_b),
        .wen       (wr_b),
        .ren       (rd_b),
        .addr      (wr_b ? wr_at : issue_pos),
        .din       (wr_data),
        .dout      (dout_b),
        .bist_en   (bist_en_b),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    assign bist_dout_a = dout_a;
    assign bist_dout_b = dout_b;

endmodule
