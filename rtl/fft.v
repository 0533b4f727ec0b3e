// FFT and offset estimate
// A grant in the cycle of a channel's write takes the 512 slots ending at that write. Four
// radix-4 passes and one radix-2 pass run between u_mem_a and u_mem_b with block floating
// point, and the last pass leaves bin magnitudes in u_mem_a in natural order. The search then
// takes the centre whose two lines, D bins apart, sum highest, interpolates both lines from
// their neighbours and reports the midpoint in 1/64 bin.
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

    localparam P_IDLE   = 3'd0;
    localparam P_PASS   = 3'd1;
    localparam P_SEARCH = 3'd2;
    localparam P_INTERP = 3'd3;
    localparam P_DIVIDE = 3'd4;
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

    reg        running;
    reg        radix2;
    reg [2:0]  phase;
    reg [2:0]  stage;
    reg [1:0]  shift;
    reg        overflow;
    reg [8:0]  base;
    reg [6:0]  half;
    reg [15:0] latency;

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

    wire [8:0] rd_pos    = position(stage, rd_index);
    wire       pass      = (phase == P_PASS);
    wire       first     = (stage == 3'd0);
    wire       read_step = pass & reading & (first ? rd_gnt : 1'b1);
    wire       mem_read  = pass & reading & ~first;
    wire       src_a     = stage[0];

    assign rd_req  = pass & reading & first;
    assign rd_addr = base + rd_pos;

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
    wire        in_valid = pass & (first ? rd_valid : mem_pending[2]);
    wire [31:0] in_data  = first ? rd_data : (src_a ? dout_a : dout_b);

    // Leg collection
    reg [1:0]  leg_count;
    reg [31:0] leg0;
    reg [31:0] leg1;
    reg [31:0] leg2;
    reg [31:0] leg3;
    reg        bf1_go;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leg_count <= 2'd0;
            bf1_go    <= 1'b0;
        end else begin
            bf1_go <= in_valid & (leg_count == 2'd3);
            if (in_valid) begin
                leg_count <= leg_count + 2'd1;
            end
        end
    end

    // The radix-2 pass stores legs 1 and 2 swapped, so both passes use the same adder pairs
    wire [1:0] leg_slot = radix2 ? {leg_count[0], leg_count[1]} : leg_count;

    always @(posedge clk) begin
        if (in_valid) begin
            case (leg_slot)
                2'd0:    leg0 <= in_data;
                2'd1:    leg1 <= in_data;
                2'd2:    leg2 <= in_data;
                default: leg3 <= in_data;
            endcase
        end
    end

    // Butterfly, first adder rank
    wire signed [15:0] ax_re = leg0[31:16];
    wire signed [15:0] ax_im = leg0[15:0];
    wire signed [15:0] ay_re = leg2[31:16];
    wire signed [15:0] ay_im = leg2[15:0];
    wire signed [15:0] bx_re = leg1[31:16];
    wire signed [15:0] bx_im = leg1[15:0];
    wire signed [15:0] by_re = leg3[31:16];
    wire signed [15:0] by_im = leg3[15:0];

    reg signed [16:0] t0_re;
    reg signed [16:0] t0_im;
    reg signed [16:0] t1_re;
    reg signed [16:0] t1_im;
    reg signed [16:0] t2_re;
    reg signed [16:0] t2_im;
    reg signed [16:0] t3_re;
    reg signed [16:0] t3_im;
    reg               bf2_go;

    always @(posedge clk) begin
        if (bf1_go) begin
            t0_re <= ax_re + ay_re;
            t0_im <= ax_im + ay_im;
            t1_re <= ax_re - ay_re;
            t1_im <= ax_im - ay_im;
            t2_re <= bx_re + by_re;
            t2_im <= bx_im + by_im;
            t3_re <= bx_re - by_re;
            t3_im <= bx_im - by_im;
        end
    end

    // Butterfly, second rank; the radix-2 pass keeps the first rank
    reg signed [17:0] y0_re;
    reg signed [17:0] y0_im;
    reg signed [17:0] y1_re;
    reg signed [17:0] y1_im;
    reg signed [17:0] y2_re;
    reg signed [17:0] y2_im;
    reg signed [17:0] y3_re;
    reg signed [17:0] y3_im;

    always @(posedge clk) begin
        if (bf2_go) begin
            if (radix2) begin
                y0_re <= t0_re;
                y0_im <= t0_im;
                y1_re <= t1_re;
                y1_im <= t1_im;
                y2_re <= t2_re;
                y2_im <= t2_im;
                y3_re <= t3_re;
                y3_im <= t3_im;
            end else begin
                y0_re <= t0_re + t2_re;
                y0_im <= t0_im + t2_im;
                y2_re <= t0_re - t2_re;
                y2_im <= t0_im - t2_im;
                y1_re <= t1_re + t3_im;
                y1_im <= t1_im - t3_re;
                y3_re <= t1_re - t3_im;
                y3_im <= t1_im + t3_re;
            end
        end
    end

    // Serializer: one leg a cycle into the scaler and the multiplier
    reg       ser_busy;
    reg [1:0] ser_leg;
    reg [6:0] ser_group;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bf2_go    <= 1'b0;
            ser_busy  <= 1'b0;
            ser_leg   <= 2'd0;
            ser_group <= 7'd0;
        end else begin
            bf2_go   <= bf1_go;
            ser_busy <= bf2_go | (ser_busy & (ser_leg != 2'd3));
            if (ser_busy) begin
                ser_leg <= ser_leg + 2'd1;
            end
            if (~pass) begin
                ser_group <= 7'd0;
            end else if (ser_busy & (ser_leg == 2'd3)) begin
                ser_group <= ser_group + 7'd1;
            end
        end
    end

    reg signed [17:0] sel_re;
    reg signed [17:0] sel_im;

    always @(*) begin
        case (ser_leg)
            2'd0: begin
                sel_re = y0_re;
                sel_im = y0_im;
            end
            2'd1: begin
                sel_re = y1_re;
                sel_im = y1_im;
            end
            2'd2: begin
                sel_re = y2_re;
                sel_im = y2_im;
            end
            default: begin
                sel_re = y3_re;
                sel_im = y3_im;
            end
        endcase
    end

    // Block floating point: round half up, then saturate
    wire signed [18:0] round_bias = (shift == 2'd2) ? 19'sd2 : ((shift == 2'd1) ? 19'sd1 : 19'sd0);
    wire signed [18:0] biased_re  = sel_re + round_bias;
    wire signed [18:0] biased_im  = sel_im + round_bias;
    wire signed [18:0] scaled_re  = biased_re >>> shift;
    wire signed [18:0] scaled_im  = biased_im >>> shift;

    // Twiddle exponent (n * q) << 2s, with n the group index within its span
    reg [6:0] span_index;

    always @(*) begin
        case (stage)
            3'd0:    span_index = ser_group;
            3'd1:    span_index = {2'b00, ser_group[4:0]};
            3'd2:    span_index = {4'b0000, ser_group[2:0]};
            3'd3:    span_index = {6'b000000, ser_group[0]};
            default: span_index = 7'd0;
        endcase
    end

    reg [8:0] leg_product;

    always @(*) begin
        case (ser_leg)
            2'd0:    leg_product = 9'd0;
            2'd1:    leg_product = {2'b00, span_index};
            2'd2:    leg_product = {1'b0, span_index, 1'b0};
            default: leg_product = {2'b00, span_index} + {1'b0, span_index, 1'b0};
        endcase
    end

    reg               xs_valid;
    reg signed [15:0] xs_re;
    reg signed [15:0] xs_im;
    reg [8:0]         exponent;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xs_valid <= 1'b0;
        end else begin
            xs_valid <= ser_busy;
        end
    end

    always @(posedge clk) begin
        if (scaled_re > 19'sd32767) begin
            xs_re <= 16'sd32767;
        end else if (scaled_re < -19'sd32768) begin
            xs_re <= -16'sd32768;
        end else begin
            xs_re <= scaled_re[15:0];
        end
        if (scaled_im > 19'sd32767) begin
            xs_im <= 16'sd32767;
        end else if (scaled_im < -19'sd32768) begin
            xs_im <= -16'sd32768;
        end else begin
            xs_im <= scaled_im[15:0];
        end
        exponent <= leg_product << {stage[1:0], 1'b0};
    end

    // Twiddle lookup from the quarter-wave table
    wire [14:0] cos_direct;
    wire [14:0] cos_mirror;

    fft_cos_rom u_rom_direct (
        .index ({1'b0, exponent[6:0]}),
        .value (cos_direct)
    );

    fft_cos_rom u_rom_mirror (
        .index (8'd128 - {1'b0, exponent[6:0]}),
        .value (cos_mirror)
    );

    reg               xt_valid;
    reg signed [15:0] xt_re;
    reg signed [15:0] xt_im;
    reg [1:0]         quadrant;
    reg signed [15:0] c_direct;
    reg signed [15:0] c_mirror;

    always @(posedge clk) begin
        xt_re    <= xs_re;
        xt_im    <= xs_im;
        quadrant <= exponent[8:7];
        c_direct <= {1'b0, cos_direct};
        c_mirror <= {1'b0, cos_mirror};
    end

    reg               xw_valid;
    reg signed [15:0] xw_re;
    reg signed [15:0] xw_im;
    reg signed [15:0] w_re;
    reg signed [15:0] w_im;

    always @(posedge clk) begin
        xw_re <= xt_re;
        xw_im <= xt_im;
        case (quadrant)
            2'd0: begin
                w_re <= c_direct;
                w_im <= -c_mirror;
            end
            2'd1: begin
                w_re <= -c_mirror;
                w_im <= -c_direct;
            end
            2'd2: begin
                w_re <= -c_direct;
                w_im <= c_mirror;
            end
            default: begin
                w_re <= c_mirror;
                w_im <= c_direct;
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            xt_valid <= 1'b0;
            xw_valid <= 1'b0;
        end else begin
            xt_valid <= xs_valid;
            xw_valid <= xt_valid;
        end
    end

    wire               z_valid;
    wire signed [15:0] z_re;
    wire signed [15:0] z_im;

    fft_cmul u_cmul (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (xw_valid),
        .x_re      (xw_re),
        .x_im      (xw_im),
        .w_re      (w_re),
        .w_im      (w_im),
        .out_valid (z_valid),
        .z_re      (z_re),
        .z_im      (z_im)
    );

    // Magnitude max + 3/8 min, and the peak bound max + min/2 for the next pass's scaling
    reg        g1_valid;
    reg [15:0] abs_re;
    reg [15:0] abs_im;
    reg        g2_valid;
    reg [15:0] greater;
    reg [15:0] lesser;
    reg        g3_valid;
    reg [15:0] greater_d;
    reg [17:0] triple;
    reg        mag_valid;
    reg [15:0] magnitude;

    wire [16:0] bound = {1'b0, greater} + {2'b00, lesser[15:1]};
    wire        bound_high = (stage == 3'd3) ? (|bound[16:14]) : (|bound[16:13]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g1_valid  <= 1'b0;
            g2_valid  <= 1'b0;
            g3_valid  <= 1'b0;
            mag_valid <= 1'b0;
        end else begin
            g1_valid  <= z_valid;
            g2_valid  <= g1_valid;
            g3_valid  <= g2_valid;
            mag_valid <= g3_valid;
        end
    end

    always @(posedge clk) begin
        abs_re    <= z_re[15] ? -z_re : z_re;
        abs_im    <= z_im[15] ? -z_im : z_im;
        greater   <= (abs_re > abs_im) ? abs_re : abs_im;
        lesser    <= (abs_re > abs_im) ? abs_im : abs_re;
        greater_d <= greater;
        triple    <= {2'b00, lesser} + {1'b0, lesser, 1'b0};
        magnitude <= greater_d + triple[17:3];
    end

    // Pass writes: spectrum words in passes 1 to 4, magnitudes by bin after the last
    wire       last_pass = radix2;
    wire       wr_strobe = pass & (last_pass ? mag_valid : z_valid);
    wire [8:0] wr_pos    = position(stage, wr_count[8:0]);
    wire [8:0] wr_bin    = {wr_pos[0], wr_pos[2:1], wr_pos[4:3], wr_pos[6:5], wr_pos[8:7]};
    wire [8:0] wr_addr   = last_pass ? wr_bin : wr_pos;
    wire       wr_a      = wr_strobe & ~stage[0];
    wire       wr_b      = wr_strobe & stage[0];

    // Line search over centres -128 to 127, two reads a centre
    reg       s_reading;
    reg [8:0] s_index;

    wire signed [7:0] s_centre  = {~s_index[8], s_index[7:1]};
    wire [8:0]        s_centre9 = {s_centre[7], s_centre};
    wire [8:0]        s_addr    = s_index[0] ? (s_centre9 + {2'b00, half}) : (s_centre9 - {2'b00, half});
    wire              s_read    = (phase == P_SEARCH) & s_reading;

    reg [2:0] s_pending;
    reg [2:0] s_line;
    reg [7:0] s_centre_d0;
    reg [7:0] s_centre_d1;
    reg [7:0] s_centre_d2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_pending <= 3'b000;
        end else begin
            s_pending <= {s_pending[1:0], s_read};
        end
    end

    always @(posedge clk) begin
        s_line      <= {s_line[1:0], s_index[0]};
        s_centre_d0 <= s_centre;
        s_centre_d1 <= s_centre_d0;
        s_centre_d2 <= s_centre_d1;
    end

    reg [15:0]       m_low;
    reg              cand_valid;
    reg [16:0]       cand_sum;
    reg [15:0]       cand_low;
    reg [15:0]       cand_high;
    reg signed [7:0] cand_centre;
    reg [16:0]       best_sum;
    reg [15:0]       best_low;
    reg [15:0]       best_high;
    reg signed [7:0] best_centre;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
        end else begin
            cand_valid <= s_pending[2] & s_line[2];
        end
    end

    always @(posedge clk) begin
        if (s_pending[2] & ~s_line[2]) begin
            m_low <= dout_a[15:0];
        end
        cand_sum    <= {1'b0, m_low} + {1'b0, dout_a[15:0]};
        cand_low    <= m_low;
        cand_high   <= dout_a[15:0];
        cand_centre <= s_centre_d2;
    end

    // Neighbour reads for the interpolation: k1 - 1, k1 + 1, k2 - 1, k2 + 1
    reg       i_reading;
    reg [1:0] i_index;
    reg [8:0] k_low;
    reg [8:0] k_high;

    wire [8:0] i_line = i_index[1] ? k_high : k_low;
    wire [8:0] i_addr = i_index[0] ? (i_line + 9'd1) : (i_line - 9'd1);
    wire       i_read = (phase == P_INTERP) & i_reading;

    reg [2:0] i_pending;
    reg [1:0] i_tag0;
    reg [1:0] i_tag1;
    reg [1:0] i_tag2;
    reg [15:0] low_minus;
    reg [15:0] low_plus;
    reg [15:0] high_minus;
    reg [15:0] high_plus;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            i_pending <= 3'b000;
        end else begin
            i_pending <= {i_pending[1:0], i_read};
        end
    end

    always @(posedge clk) begin
        i_tag0 <= i_index;
        i_tag1 <= i_tag0;
        i_tag2 <= i_tag1;
        if (i_pending[2]) begin
            case (i_tag2)
                2'd0:    low_minus  <= dout_a[15:0];
                2'd1:    low_plus   <= dout_a[15:0];
                2'd2:    high_minus <= dout_a[15:0];
                default: high_plus  <= dout_a[15:0];
            endcase
        end
    end

    // Shared divider: delta = 64 * neighbour / (centre + neighbour), seven quotient bits
    reg              d_line;
    reg [3:0]        d_step;
    reg [15:0]       d_centre;
    reg [15:0]       d_num;
    reg              d_negative;
    reg              d_zero;
    reg [16:0]       d_den;
    reg [17:0]       d_rem;
    reg [6:0]        d_quotient;
    reg signed [7:0] delta_low;
    reg signed [7:0] delta_high;

    wire [15:0] d_minus = d_line ? high_minus : low_minus;
    wire [15:0] d_plus  = d_line ? high_plus : low_plus;
    wire [18:0] d_diff  = {1'b0, d_rem} - {2'b00, d_den};

    wire signed [7:0]  d_result   = d_zero ? 8'sd0 : (d_negative ? -{1'b0, d_quotient} : {1'b0, d_quotient});
    wire signed [8:0]  delta_sum  = delta_low + delta_high;
    wire signed [15:0] centre_q6  = {{2{best_centre[7]}}, best_centre, 6'd0};
    wire signed [15:0] delta_half = {{8{delta_sum[8]}}, delta_sum[8:1]};

    // Sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running     <= 1'b0;
            radix2      <= 1'b0;
            served      <= {N{1'b0}};
            phase       <= P_IDLE;
            stage       <= 3'd0;
            shift       <= 2'd0;
            overflow    <= 1'b0;
            base        <= 9'd0;
            half        <= 7'd0;
            rd_ch       <= 2'd0;
            reading     <= 1'b0;
            rd_index    <= 9'd0;
            wr_count    <= 10'd0;
            drain       <= 3'd0;
            s_reading   <= 1'b0;
            s_index     <= 9'd0;
            i_reading   <= 1'b0;
            i_index     <= 2'd0;
            k_low       <= 9'd0;
            k_high      <= 9'd0;
            best_sum    <= 17'd0;
            best_low    <= 16'd0;
            best_high   <= 16'd0;
            best_centre <= -8'sd128;
            d_line      <= 1'b0;
            d_step      <= 4'd0;
            d_centre    <= 16'd0;
            d_num       <= 16'd0;
            d_negative  <= 1'b0;
            d_zero      <= 1'b0;
            d_den       <= 17'd0;
            d_rem       <= 18'd0;
            d_quotient  <= 7'd0;
            delta_low   <= 8'sd0;
            delta_high  <= 8'sd0;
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
                running  <= 1'b1;
                phase    <= P_PASS;
                stage    <= 3'd0;
                radix2   <= 1'b0;
                shift    <= 2'd2;
                overflow <= 1'b0;
                base     <= grant_ptr + 9'd1;
                half     <= cfg_line_spacing[7:1];
                rd_ch    <= gnt_ch;
                reading  <= 1'b1;
                rd_index <= 9'd0;
                wr_count <= 10'd0;
                drain    <= 3'd0;
                latency  <= 16'd2;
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

            if (pass & g2_valid & ~last_pass & bound_high) begin
                overflow <= 1'b1;
            end

            if (pass & wr_count[9]) begin
                drain <= drain + 3'd1;
                if (drain == 3'd3) begin
                    drain    <= 3'd0;
                    wr_count <= 10'd0;
                    overflow <= 1'b0;
                    if (last_pass) begin
                        phase     <= P_SEARCH;
                        s_reading <= 1'b1;
                        s_index   <= 9'd0;
                        best_sum    <= 17'd0;
                        best_low    <= 16'd0;
                        best_high   <= 16'd0;
                        best_centre <= -8'sd128;
                    end else begin
                        stage    <= stage + 3'd1;
                        radix2   <= (stage == 3'd3);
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
                s_index <= s_index + 9'd1;
                if (s_index == 9'd511) begin
                    s_reading <= 1'b0;
                end
            end

            if (cand_valid & (cand_sum > best_sum)) begin
                best_sum    <= cand_sum;
                best_low    <= cand_low;
                best_high   <= cand_high;
                best_centre <= cand_centre;
            end

            if ((phase == P_SEARCH) & ~s_reading) begin
                drain <= drain + 3'd1;
                if (drain == 3'd6) begin
                    drain     <= 3'd0;
                    phase     <= P_INTERP;
                    i_reading <= 1'b1;
                    i_index   <= 2'd0;
                    k_low     <= {best_centre[7], best_centre} - {2'b00, half};
                    k_high    <= {best_centre[7], best_centre} + {2'b00, half};
                end
            end

            // Interpolation reads
            if (i_read) begin
                i_index <= i_index + 2'd1;
                if (i_index == 2'd3) begin
                    i_reading <= 1'b0;
                end
            end

            if ((phase == P_INTERP) & ~i_reading) begin
                drain <= drain + 3'd1;
                if (drain == 3'd3) begin
                    drain  <= 3'd0;
                    phase  <= P_DIVIDE;
                    d_line <= 1'b0;
                    d_step <= 4'd0;
                end
            end

            // Division, one line after the other
            if (phase == P_DIVIDE) begin
                d_step <= d_step + 4'd1;
                if (d_step == 4'd0) begin
                    d_centre   <= d_line ? best_high : best_low;
                    d_num      <= (d_plus > d_minus) ? d_plus : d_minus;
                    d_negative <= (d_minus > d_plus);
                    d_zero     <= (d_minus == d_plus);
                end else if (d_step == 4'd1) begin
                    d_den      <= {1'b0, d_centre} + {1'b0, d_num};
                    d_rem      <= {2'b00, d_num};
                    d_quotient <= 7'd0;
                end else if (d_step != 4'd9) begin
                    if (~d_diff[18]) begin
                        d_rem      <= {d_diff[16:0], 1'b0};
                        d_quotient <= {d_quotient[5:0], 1'b1};
                    end else begin
                        d_rem      <= {d_rem[16:0], 1'b0};
                        d_quotient <= {d_quotient[5:0], 1'b0};
                    end
                end else begin
                    d_step <= 4'd0;
                    if (d_line) begin
                        delta_high <= d_result;
                        phase      <= P_FINISH;
                    end else begin
                        delta_low <= d_result;
                        d_line    <= 1'b1;
                    end
                end
            end

            // Estimate out
            if (phase == P_FINISH) begin
                phase   <= P_IDLE;
                running <= 1'b0;
                done    <= 1'b1;
                done_ch <= rd_ch;
                offset  <= centre_q6 + delta_half;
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
    wire [8:0] rd_a_at = pass ? rd_pos : (s_read ? s_addr : i_addr);

    sram_sp #(.ADDR_W(9)) u_mem_a (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (rd_a | wr_a),
        .wen       (wr_a),
        .ren       (rd_a),
        .addr      (wr_a ? wr_addr : rd_a_at),
        .din       (last_pass ? {16'd0, magnitude} : {z_re, z_im}),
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
        .addr      (wr_b ? wr_addr : rd_pos),
        .din       ({z_re, z_im}),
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
