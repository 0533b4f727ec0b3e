// Acquisition control
// Each channel fills its buffer, arms, triggers on the RSSI and, 512 - L writes later, asks the
// FFT for an offset. The estimate loads the NCO and starts replay from the slot after the write
// pointer: chip_len search passes of 16 chips, then decoding from the chosen phase, running on
// into live samples until the framer ends the frame. The chip length taken at the estimate also
// times the matched filter's search, whose search_done ends it. Replay reads of all channels
// share one round-robin slot a cycle, and their data come back three cycles later on the dm stream.
module acq_ctrl #(
    parameter N = 4
) (
    input  wire            clk,
    input  wire            rst_n,

    input  wire [N-1:0]    cfg_chan_enable,
    input  wire [15:0]     cfg_rssi_threshold,
    input  wire            cfg_fft_continuous,
    input  wire [3:0]      cfg_chip_len,

    input  wire [N-1:0]    dec_valid,
    input  wire [32*N-1:0] dec_data,

    input  wire [N-1:0]    bb_wr_done,
    input  wire [9*N-1:0]  bb_wr_ptr,
    input  wire [N-1:0]    bb_fill_full,
    output wire [N-1:0]    rp_rd_req,
    output wire [9*N-1:0]  rp_rd_addr,
    input  wire [N-1:0]    rp_rd_gnt,
    input  wire [32*N-1:0] bb_rd_data,
    input  wire [N-1:0]    bb_rd_valid,
    input  wire [N-1:0]    bb_rd_src,

    output wire [N-1:0]    fft_req,
    input  wire            fft_gnt,
    input  wire [1:0]      fft_gnt_ch,
    input  wire            fft_done,
    input  wire [1:0]      fft_done_ch,
    input  wire [15:0]     fft_offset,

    output reg             nco_load,
    output reg  [1:0]      nco_ch,
    output reg  [15:0]     nco_offset,

    output reg             dm_valid,
    output reg  [1:0]      dm_ch,
    output reg  [31:0]     dm_data,
    output reg             dm_first,
    output reg             dm_search,

    output wire [4*N-1:0]  search_chip_len,
    input  wire            search_done,
    input  wire [1:0]      search_ch,
    input  wire [3:0]      search_phase,

    input  wire            frame_end,
    input  wire [1:0]      frame_end_ch,

    input  wire [N-1:0]    hold_req,
    output wire [N-1:0]    hold_ack,

    output wire [16*N-1:0] rssi_trig,
    output wire [16*N-1:0] last_offset,
    output wire [3*N-1:0]  chan_state,
    output wire            demod_active
);

    localparam S_FILL   = 3'd0;
    localparam S_ARMED  = 3'd1;
    localparam S_TRIG   = 3'd2;
    localparam S_WAIT   = 3'd3;
    localparam S_SEARCH = 3'd4;
    localparam S_DECODE = 3'd5;
    localparam S_HOLD   = 3'd6;

    // 512 - L writes after the trigger
    localparam [9:0] REQUEST_COUNT = 10'd480;

    // Signal strength
    wire        upd_valid;
    wire [1:0]  upd_ch;
    wire [15:0] upd_rssi;

    acq_rssi #(.N(N)) u_rssi (
        .clk       (clk),
        .rst_n     (rst_n),
        .dec_valid (dec_valid),
        .dec_data  (dec_data),
        .upd_valid (upd_valid),
        .upd_ch    (upd_ch),
        .upd_rssi  (upd_rssi)
    );

    wire upd_high = upd_valid & (upd_rssi > cfg_rssi_threshold);

    // Replay slot, round robin; a channel read in the last cycle waits one
    wire [N-1:0] eligible;
    wire [N-1:0] first_flag;
    wire [N-1:0] in_search;
    wire [N-1:0] streaming;
    wire [N-1:0] issue = rp_rd_req & rp_rd_gnt;
    reg  [1:0]   pointer;

    // Eligible channels seen from the pointer, then the first of them
    wire [2*N-1:0] eligible_twice = {eligible, eligible};
    wire [N-1:0]   eligible_turned = eligible_twice[pointer +: N];
    wire [3:0]     eligible_four = {{(4-N){1'b0}}, eligible_turned};
    wire           found = |eligible_turned;
    reg  [1:0]     step;

    always @(*) begin
        if (eligible_four[0])
            step = 2'd0;
        else if (eligible_four[1])
            step = 2'd1;
        else if (eligible_four[2])
            step = 2'd2;
        else
            step = 2'd3;
    end

    wire [2:0] pick_sum = {1'b0, pointer} + {1'b0, step};
    wire [2:0] pick_wrapped = pick_sum - N;
    wire [1:0] pick = (pick_sum >= N) ? pick_wrapped[1:0] : pick_sum[1:0];

    assign rp_rd_req = found ? ({{(N-1){1'b0}}, 1'b1} << pick) : {N{1'b0}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer <= 2'd0;
        end else if (|issue) begin
            pointer <= (pick == N - 1) ? 2'd0 : pick + 2'd1;
        end
    end

    // Read tags, aligned with the buffer's three-cycle return
    reg [2:0] tag_valid;
    reg [1:0] tag_ch0;
    reg [1:0] tag_ch1;
    reg [1:0] tag_ch2;
    reg [2:0] tag_first;
    reg [2:0] tag_search;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid  <= 3'b000;
            tag_ch0    <= 2'd0;
            tag_ch1    <= 2'd0;
            tag_ch2    <= 2'd0;
            tag_first  <= 3'b000;
            tag_search <= 3'b000;
        end else begin
            tag_valid  <= {tag_valid[1:0], |issue};
            tag_ch0    <= pick;
            tag_ch1    <= tag_ch0;
            tag_ch2    <= tag_ch1;
            tag_first  <= {tag_first[1:0], first_flag[pick]};
            tag_search <= {tag_search[1:0], in_search[pick]};
        end
    end

    wire back = tag_valid[2] & streaming[tag_ch2] & bb_rd_valid[tag_ch2] & bb_rd_src[tag_ch2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dm_valid  <= 1'b0;
            dm_ch     <= 2'd0;
            dm_data   <= 32'd0;
            dm_first  <= 1'b0;
            dm_search <= 1'b0;
        end else begin
            dm_valid <= back;
            if (back) begin
                dm_ch     <= tag_ch2;
                dm_data   <= bb_rd_data[32*tag_ch2 +: 32];
                dm_first  <= tag_first[2];
                dm_search <= tag_search[2];
            end
        end
    end

    // Estimate accepted for replay loads the NCO
    wire [N-1:0] accept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_load   <= 1'b0;
            nco_ch     <= 2'd0;
            nco_offset <= 16'd0;
        end else begin
            nco_load <= |accept;
            if (|accept) begin
                nco_ch     <= fft_done_ch;
                nco_offset <= fft_offset;
            end
        end
    end

    // Per-channel state
    genvar c;
    generate
        for (c = 0; c < N; c = c + 1) begin : g_ch
            reg [2:0]  state;
            reg        granted;
            reg [9:0]  count;
            reg [8:0]  start;
            reg [8:0]  address;
            reg [3:0]  pass;
            reg [7:0]  pass_left;
            reg [9:0]  remaining;
            reg        aligning;
            reg [9:0]  align;
            reg        first;
            reg [3:0]  chip_len;
            reg [2:0]  inflight;
            reg [15:0] trigger_level;
            reg [15:0] offset;

            wire enabled   = cfg_chan_enable[c];
            wire hold      = hold_req[c];
            wire write     = bb_wr_done[c];
            wire gnt_here  = fft_gnt & (fft_gnt_ch == c);
            wire done_here = fft_done & (fft_done_ch == c) & granted;
            wire find_here = search_done & (search_ch == c) & (state == S_SEARCH) & ~aligning;
            wire end_here  = frame_end & (frame_end_ch == c);
            wire stop      = hold | ~enabled;
            wire [9:0] count_now = count + {9'd0, write};
            wire [8:0] wr_ptr    = bb_wr_ptr[9*c +: 9];

            assign fft_req[c]  = (state == S_WAIT) & ~granted & ~stop;
            assign accept[c]   = done_here & ~stop;
            assign eligible[c] = ~stop & ~inflight[0] & (((state == S_SEARCH) & ~aligning & (pass != chip_len)) |
                                                          ((state == S_DECODE) & (remaining != 10'd0) & ~end_here));
            assign first_flag[c] = first;
            assign in_search[c]  = (state == S_SEARCH);
            assign streaming[c]  = (state == S_SEARCH) | (state == S_DECODE);
            assign hold_ack[c]   = (state == S_HOLD) & hold & ~(|inflight);
            assign rp_rd_addr[9*c +: 9]   = address;
            assign search_chip_len[4*c +: 4] = chip_len;
            assign chan_state[3*c +: 3]   = state;
            assign rssi_trig[16*c +: 16]  = trigger_level;
            assign last_offset[16*c +: 16] = offset;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    state         <= S_FILL;
                    granted       <= 1'b0;
                    count         <= 10'd0;
                    start         <= 9'd0;
                    address       <= 9'd0;
                    pass          <= 4'd0;
                    pass_left     <= 8'd0;
                    remaining     <= 10'd0;
                    aligning      <= 1'b0;
                    align         <= 10'd0;
                    first         <= 1'b0;
                    chip_len      <= 4'd8;
                    inflight      <= 3'b000;
                    trigger_level <= 16'd0;
                    offset        <= 16'd0;
                end else begin
                    inflight <= {inflight[1:0], issue[c]};

                    if (gnt_here) begin
                        granted <= 1'b1;
                    end

                    case (state)
                        S_FILL: begin
                            if (hold) begin
                                state <= S_HOLD;
                            end else if (enabled & bb_fill_full[c]) begin
                                state <= S_ARMED;
                            end
                        end

                        S_ARMED: begin
                            if (stop) begin
                                state <= hold ? S_HOLD : S_FILL;
                            end else if (upd_high & (upd_ch == c)) begin
                                state         <= S_TRIG;
                                trigger_level <= upd_rssi;
                                count         <= 10'd0;
                            end
                        end

                        S_TRIG: begin
                            if (stop) begin
                                state <= hold ? S_HOLD : S_FILL;
                            end else if ((count == REQUEST_COUNT) & bb_fill_full[c]) begin
                                state <= S_WAIT;
                            end else if (write & (count != REQUEST_COUNT)) begin
                                count <= count + 10'd1;
                            end
                        end

                        // A granted run is always waited for; its estimate is dropped on a hold or disable
                        S_WAIT: begin
                            if (done_here) begin
                                granted <= 1'b0;
                                if (stop) begin
                                    state <= hold ? S_HOLD : S_FILL;
                                end else begin
                                    offset    <= fft_offset;
                                    state     <= S_SEARCH;
                                    start     <= wr_ptr + {8'd0, write} + 9'd1;
                                    address   <= wr_ptr + {8'd0, write} + 9'd1;
                                    count     <= 10'd0;
                                    pass      <= 4'd0;
                                    chip_len  <= cfg_chip_len;
                                    pass_left <= {cfg_chip_len, 4'd0};
                                    first     <= 1'b1;
                                    aligning  <= 1'b0;
                                end
                            end else if (~granted & ~gnt_here & stop) begin
                                state <= hold ? S_HOLD : S_FILL;
                            end
                        end

                        S_SEARCH: begin
                            if (stop) begin
                                state <= hold ? S_HOLD : S_FILL;
                            end else begin
                                if (count_now[9] == 1'b0) begin
                                    count <= count_now;
                                end
                                if (issue[c]) begin
                                    first <= 1'b0;
                                    if (pass_left == 8'd1) begin
                                        pass      <= pass + 4'd1;
                                        address   <= start + {5'd0, pass} + 9'd1;
                                        pass_left <= {chip_len, 4'd0};
                                        first     <= 1'b1;
                                    end else begin
                                        address   <= address + 9'd1;
                                        pass_left <= pass_left - 8'd1;
                                    end
                                end
                                // Writes during the search overwrite the oldest slots, so decoding
                                // starts whole chips later if the chosen phase is already gone.
                                if (find_here) begin
                                    aligning <= 1'b1;
                                    align    <= {6'd0, search_phase};
                                end
                                if (aligning) begin
                                    if (align < count_now) begin
                                        align <= align + {6'd0, chip_len};
                                    end else begin
                                        state     <= S_DECODE;
                                        aligning  <= 1'b0;
                                        address   <= start + align[8:0];
                                        remaining <= 10'd511 + count_now - align;
                                        first     <= 1'b1;
                                    end
                                end
                            end
                        end

                        S_DECODE: begin
                            if (stop) begin
                                state <= hold ? S_HOLD : S_FILL;
                            end else if (end_here) begin
                                state <= S_ARMED;
                            end else if (cfg_fft_continuous & (remaining == 10'd0)) begin
                                // Power workload: once the replay has caught up, the next
                                // estimate is requested at once, without a trigger or refill.
                                state <= S_WAIT;
                            end else begin
                                if (write & ~issue[c]) begin
                                    remaining <= remaining + 10'd1;
                                end else if (~write & issue[c]) begin
                                    remaining <= remaining - 10'd1;
                                end
                                if (issue[c]) begin
                                    address <= address + 9'd1;
                                    first   <= 1'b0;
                                end
                            end
                        end

                        S_HOLD: begin
                            granted <= 1'b0;
                            if (~hold) begin
                                state <= S_FILL;
                            end
                        end

                        default: begin
                            state <= S_FILL;
                        end
                    endcase
                end
            end
        end
    endgenerate

    assign demod_active = |streaming;

endmodule
