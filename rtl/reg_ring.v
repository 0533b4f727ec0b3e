// Register ring: serial shift register, configuration, status and their crossings.
// The shift register moves toward bit 0 while ring_en is high; the first edge
// with ring_en low after a shift is the update edge, which takes the writable
// fields into the configuration and loads the shift register with the
// configuration and the ring-side status copy. Two request and acknowledge
// loops run without pause: one carries a held copy of the configuration into
// clk_core, the other a core-side status snapshot into clk_ring.
module reg_ring #(
    parameter N = 4
) (
    input  wire            clk_ring,
    input  wire            rst_ring_n,
    input  wire            ring_in,
    input  wire            ring_en,
    output wire            ring_out,

    input  wire            clk_core,
    input  wire            rst_core_pad_n,
    input  wire            core_clearing,

    output wire            ring_core_reset,
    output wire            ring_smp_reset,

    output wire            cfg_gates_open,
    output wire            cfg_mbist_run,
    output wire [6:0]      cfg_mbist_mask,
    output wire            cfg_fft_continuous,
    output wire [3:0]      cfg_chan_enable,
    output wire [15:0]     cfg_rssi_threshold,
    output wire [7:0]      cfg_tone_step,
    output wire [7:0]      cfg_line_spacing,
    output wire [3:0]      cfg_chip_len,
    output wire [15:0]     cfg_sync_word,
    output wire [2:0]      cfg_loop_kp,
    output wire [2:0]      cfg_loop_ki,

    input  wire            st_core_reset_pending,
    input  wire            st_core_reset_taken,
    input  wire            st_mbist_busy,
    input  wire            st_mbist_done,
    input  wire [6:0]      st_mbist_fail,
    input  wire [62:0]     st_mbist_fail_addr,
    input  wire [7:0]      st_smp_dropped_gray,
    input  wire [7:0]      st_fifo_overflow_gray,
    input  wire [7:0]      st_frames_ok,
    input  wire [7:0]      st_frames_crc_fail,
    input  wire [7:0]      st_frames_dropped,
    input  wire [7:0]      st_frames_aborted,
    input  wire [3*N-1:0]  st_chan_state,
    input  wire [16*N-1:0] st_last_offset,
    input  wire [7:0]      st_fft_count,
    input  wire [15:0]     st_fft_latency_max
);

    localparam RING_LEN = 296;
    localparam CFG_W = 74;
    localparam HOLD_W = 72;
    localparam STATUS_W = 206;

    // Writable fields at their reset values
    localparam [CFG_W-1:0] CFG_RESET = {3'd6, 3'd3, 16'h2DD4, 4'd8, 8'd64, 8'd16,
                                        16'h0100, 4'hF, 1'b0, 7'd0, 1'b0, 1'b0, 1'b0, 1'b0};

    // Ring side
    reg [RING_LEN-1:0] shift;
    reg                shifted;
    reg [CFG_W-1:0]    setting;
    reg [HOLD_W-1:0]   cfg_hold;
    reg                cfg_req;
    wire               cfg_ack_sync;
    reg [STATUS_W-1:0] status_copy;
    reg                st_req;
    wire               st_ack_sync;

    // Core side
    reg [HOLD_W-1:0]   cfg_core;
    reg                cfg_ack;
    wire               cfg_req_sync;
    reg [STATUS_W-1:0] st_snap;
    reg                st_ack;
    wire               st_req_sync;

    // Sample-domain counters, Gray coded
    wire [7:0] dropped_gray;
    wire [7:0] overflow_gray;
    reg  [7:0] dropped_bin;
    reg  [7:0] overflow_bin;
    integer g;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_gray
            sync_2ff u_dropped_sync (
                .clk   (clk_ring),
                .rst_n (rst_ring_n),
                .d     (st_smp_dropped_gray[j]),
                .q     (dropped_gray[j])
            );

            sync_2ff u_overflow_sync (
                .clk   (clk_ring),
                .rst_n (rst_ring_n),
                .d     (st_fifo_overflow_gray[j]),
                .q     (overflow_gray[j])
            );
        end
    endgenerate

    always @(*) begin
        dropped_bin[7] = dropped_gray[7];
        overflow_bin[7] = overflow_gray[7];
        for (g = 6; g >= 0; g = g - 1) begin
            dropped_bin[g] = dropped_bin[g+1] ^ dropped_gray[g];
            overflow_bin[g] = overflow_bin[g+1] ^ overflow_gray[g];
        end
    end

    // Shift and update
    wire update = ~ring_en & shifted;
    wire [RING_LEN-CFG_W-1:0] status_image = {status_copy[205:74], overflow_bin, dropped_bin, status_copy[73:0]};

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            shift   <= {{(RING_LEN-CFG_W){1'b0}}, CFG_RESET};
            shifted <= 1'b0;
            setting <= CFG_RESET;
        end else if (ring_en) begin
            shift   <= {ring_in, shift[RING_LEN-1:1]};
            shifted <= 1'b1;
        end else if (update) begin
            shifted <= 1'b0;
            setting <= shift[CFG_W-1:0];
            shift   <= {status_image, shift[CFG_W-1:0]};
        end
    end

    assign ring_out = shift[0];
    assign ring_core_reset = setting[0];
    assign ring_smp_reset = setting[1];

    // Configuration into clk_core: the held copy changes only after the core
    // has acknowledged the previous one
    sync_2ff u_cfg_ack_sync (
        .clk   (clk_ring),
        .rst_n (rst_ring_n),
        .d     (cfg_ack),
        .q     (cfg_ack_sync)
    );

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            cfg_req  <= 1'b0;
            cfg_hold <= CFG_RESET[CFG_W-1:2];
        end else if (cfg_ack_sync == cfg_req) begin
            cfg_req  <= ~cfg_req;
            cfg_hold <= setting[CFG_W-1:2];
        end
    end

    sync_2ff u_cfg_req_sync (
        .clk   (clk_core),
        .rst_n (rst_core_pad_n),
        .d     (cfg_req),
        .q     (cfg_req_sync)
    );

    always @(posedge clk_core or negedge rst_core_pad_n) begin
        if (!rst_core_pad_n) begin
            cfg_ack  <= 1'b0;
            cfg_core <= CFG_RESET[CFG_W-1:2];
        end else if (cfg_req_sync != cfg_ack) begin
            cfg_ack  <= cfg_req_sync;
            cfg_core <= cfg_hold;
        end
    end

    assign cfg_gates_open     = cfg_core[0];
    assign cfg_mbist_run      = cfg_core[1];
    assign cfg_mbist_mask     = cfg_core[8:2];
    assign cfg_fft_continuous = cfg_core[9];
    assign cfg_chan_enable    = cfg_core[13:10];
    assign cfg_rssi_threshold = cfg_core[29:14];
    assign cfg_tone_step      = cfg_core[37:30];
    assign cfg_line_spacing   = cfg_core[45:38];
    assign cfg_chip_len       = cfg_core[49:46];
    assign cfg_sync_word      = cfg_core[65:50];
    assign cfg_loop_kp        = cfg_core[68:66];
    assign cfg_loop_ki        = cfg_core[71:69];

    // Status into clk_ring: the snapshot holds until the ring side has taken it
    wire [3*4-1:0]  chan_state;
    wire [16*4-1:0] last_offset;

    generate
        if (N < 4) begin : g_pad
            assign chan_state = {{(3*(4-N)){1'b0}}, st_chan_state};
            assign last_offset = {{(16*(4-N)){1'b0}}, st_last_offset};
        end else begin : g_full
            assign chan_state = st_chan_state[11:0];
            assign last_offset = st_last_offset[63:0];
        end
    endgenerate

    // Bits 147:0 and 295:164 of the ring; the Gray counters go straight to the ring side
    wire [STATUS_W-1:0] status_now = {st_fft_latency_max, st_fft_count, last_offset, chan_state,
                                      st_frames_aborted, st_frames_dropped, st_frames_crc_fail, st_frames_ok,
                                      st_mbist_fail_addr, st_mbist_fail, st_mbist_done, st_mbist_busy,
                                      st_core_reset_taken, st_core_reset_pending};

    sync_2ff u_st_req_sync (
        .clk   (clk_core),
        .rst_n (rst_core_pad_n),
        .d     (st_req),
        .q     (st_req_sync)
    );

    // The snapshot waits out the first cycle of a core reset, in which the
    // status flops that the reset clears may still be changing
    always @(posedge clk_core or negedge rst_core_pad_n) begin
        if (!rst_core_pad_n) begin
            st_ack  <= 1'b0;
            st_snap <= {STATUS_W{1'b0}};
        end else if ((st_req_sync != st_ack) & ~core_clearing) begin
            st_ack  <= st_req_sync;
            st_snap <= status_now;
        end
    end

    sync_2ff u_st_ack_sync (
        .clk   (clk_ring),
        .rst_n (rst_ring_n),
        .d     (st_ack),
        .q     (st_ack_sync)
    );

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            st_req      <= 1'b0;
            status_copy <= {STATUS_W{1'b0}};
        end else if (st_ack_sync == st_req) begin
            st_req      <= ~st_req;
            status_copy <= st_snap;
        end
    end

endmodule
