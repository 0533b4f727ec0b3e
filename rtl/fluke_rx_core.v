// Fluke-RX core: every unit between the pad cells
module fluke_rx_core #(
    parameter NUM_CHANNELS = 4
) (
    input  wire        clk_core,
    input  wire        rst_n,

    input  wire        clk_smp,
    input  wire [23:0] smp_iq,
    input  wire [2:0]  smp_ch,
    input  wire        smp_valid,

    output wire        clk_out,
    output wire [7:0]  out_data,
    output wire        out_valid,
    output wire        out_last,
    input  wire        out_ready,

    input  wire        clk_ring,
    input  wire        ring_in,
    input  wire        ring_en,
    output wire        ring_out,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    localparam N = NUM_CHANNELS;
    localparam MEMS = 7;

    // Clocks and resets
    wire clk_smp_tree;
    wire clk_ring_tree;
    wire clk_port;
    wire rst_core_n;
    wire rst_core_pad_n;
    wire rst_port_n;
    wire rst_smp_n;
    wire rst_smp_pad_n;
    wire rst_ring_n;
    wire core_run;
    wire smp_run;
    wire core_flush;
    wire core_clearing;
    wire smp_flush;
    wire stop_commit;
    wire core_reset_pending;
    wire core_reset_taken;
    wire ring_core_reset;
    wire ring_smp_reset;
    wire port_frame_idle;

    clk_rst u_clk_rst (
        .clk_core           (clk_core),
        .clk_smp_in         (clk_smp),
        .clk_ring_in        (clk_ring),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .ring_core_reset    (ring_core_reset),
        .ring_smp_reset     (ring_smp_reset),
        .port_frame_idle    (port_frame_idle),
        .clk_smp            (clk_smp_tree),
        .clk_ring           (clk_ring_tree),
        .clk_port           (clk_port),
        .clk_out            (clk_out),
        .rst_core_n         (rst_core_n),
        .rst_core_pad_n     (rst_core_pad_n),
        .rst_port_n         (rst_port_n),
        .rst_smp_n          (rst_smp_n),
        .rst_smp_pad_n      (rst_smp_pad_n),
        .rst_ring_n         (rst_ring_n),
        .core_run           (core_run),
        .smp_run            (smp_run),
        .core_flush         (core_flush),
        .core_clearing      (core_clearing),
        .smp_flush          (smp_flush),
        .stop_commit        (stop_commit),
        .core_reset_pending (core_reset_pending),
        .core_reset_taken   (core_reset_taken)
    );

    // Ring configuration, core-domain copies
    wire        cfg_gates_open;
    wire        cfg_mbist_run;
    wire [6:0]  cfg_mbist_mask;
    wire        cfg_fft_continuous;
    wire [3:0]  cfg_chan_enable;
    wire [15:0] cfg_rssi_threshold;
    wire [7:0]  cfg_tone_step;
    wire [7:0]  cfg_line_spacing;
    wire [3:0]  cfg_chip_len;
    wire [15:0] cfg_sync_word;
    wire [2:0]  cfg_loop_kp;
    wire [2:0]  cfg_loop_ki;

    // Status
    wire        mbist_busy;
    wire        mbist_done;
    wire [6:0]  mbist_fail;
    wire [62:0] mbist_fail_addr;
    wire [7:0]  smp_dropped_gray;
    wire [7:0]  fifo_overflow_gray;
    wire [7:0]  frames_ok;
    wire [7:0]  frames_crc_fail;
    wire [7:0]  frames_dropped;
    wire [7:0]  frames_aborted;
    wire [3*N-1:0]  chan_state;
    wire [16*N-1:0] last_offset;
    wire [7:0]  fft_count;
    wire [15:0] fft_latency_max;

    // The MBIST state is cleared in a core reset, so the status field takes
    // its busy reading from the reset itself while the reset is held
    wire        status_mbist_busy = mbist_busy | core_reset_taken;

    reg_ring #(.N(N)) u_reg_ring (
        .clk_ring              (clk_ring_tree),
        .rst_ring_n            (rst_ring_n),
        .ring_in               (ring_in),
        .ring_en               (ring_en),
        .ring_out              (ring_out),
        .clk_core              (clk_core),
        .rst_core_pad_n        (rst_core_pad_n),
        .core_clearing         (core_clearing),
        .ring_core_reset       (ring_core_reset),
        .ring_smp_reset        (ring_smp_reset),
        .cfg_gates_open        (cfg_gates_open),
        .cfg_mbist_run         (cfg_mbist_run),
        .cfg_mbist_mask        (cfg_mbist_mask),
        .cfg_fft_continuous    (cfg_fft_continuous),
        .cfg_chan_enable       (cfg_chan_enable),
        .cfg_rssi_threshold    (cfg_rssi_threshold),
        .cfg_tone_step         (cfg_tone_step),
        .cfg_line_spacing      (cfg_line_spacing),
        .cfg_chip_len          (cfg_chip_len),
        .cfg_sync_word         (cfg_sync_word),
        .cfg_loop_kp           (cfg_loop_kp),
        .cfg_loop_ki           (cfg_loop_ki),
        .st_core_reset_pending (core_reset_pending),
        .st_core_reset_taken   (core_reset_taken),
        .st_mbist_busy         (status_mbist_busy),
        .st_mbist_done         (mbist_done),
        .st_mbist_fail         (mbist_fail),
        .st_mbist_fail_addr    (mbist_fail_addr),
        .st_smp_dropped_gray   (smp_dropped_gray),
        .st_fifo_overflow_gray (fifo_overflow_gray),
        .st_frames_ok          (frames_ok),
        .st_frames_crc_fail    (frames_crc_fail),
        .st_frames_dropped     (frames_dropped),
        .st_frames_aborted     (frames_aborted),
        .st_chan_state         (chan_state),
        .st_last_offset        (last_offset),
        .st_fft_count          (fft_count),
        .st_fft_latency_max    (fft_latency_max)
    );

    // Sample capture
    wire [N-1:0] fifo_wr;
    wire [23:0]  fifo_wr_data;
    wire [N-1:0] fifo_overflow;

    smp_capture #(.N(N)) u_smp_capture (
        .clk              (clk_smp_tree),
        .rst_n            (rst_smp_n),
        .smp_iq           (smp_iq),
        .smp_ch           (smp_ch),
        .smp_valid        (smp_valid),
        .fifo_wr          (fifo_wr),
        .fifo_wr_data     (fifo_wr_data),
        .fifo_overflow    (fifo_overflow),
        .dropped_gray     (smp_dropped_gray),
        .overflow_gray    (fifo_overflow_gray)
    );

    // MBIST buses
    wire [MEMS-1:0] bist_en;
    wire            bist_men;
    wire            bist_wen;
    wire            bist_ren;
    wire [8:0]      bist_addr;
    wire [31:0]     bist_din;
    wire [32*MEMS-1:0] bist_dout;
    wire [MEMS-1:0] hold_req;
    wire [MEMS-1:0] hold_ack;

    // Per-channel front end and burst buffers. Every clock gate also opens
    // while the core is in reset, so that the gated flops see clock edges then:
    // a reset that is already low when simulation starts has no falling edge.
    // core_flush holds the gates open from the edge that asserts a soft reset,
    // before the cleared flops in their enables change.
    wire            gates_reset = ~core_run | core_flush;
    wire [N-1:0]    dec_gclk;
    wire [N-1:0]    fifo_rd;
    wire [N-1:0]    fifo_valid;
    wire [24*N-1:0] fifo_rd_data;
    wire [N-1:0]    dec_out_valid;
    wire [N-1:0]    dec_valid;
    wire [32*N-1:0] dec_data;
    wire [N-1:0]    bb_wr_done;
    wire [9*N-1:0]  bb_wr_ptr;
    wire [N-1:0]    bb_fill_full;
    wire [N-1:0]    bb_fft_rd_req;
    wire [N-1:0]    bb_fft_rd_gnt;
    wire [N-1:0]    bb_rp_rd_req;
    wire [9*N-1:0]  bb_rp_rd_addr;
    wire [N-1:0]    bb_rp_rd_gnt;
    wire [32*N-1:0] bb_rd_data;
    wire [N-1:0]    bb_rd_valid;
    wire [N-1:0]    bb_rd_src;
    wire [N-1:0]    acq_hold_ack;
    wire [N-1:0]    bb_hold_ack;
    wire [8:0]      fft_rd_addr;
    wire            fft_rd_req;
    wire [1:0]      fft_ch;
    wire            fft_busy;

    genvar c;
    generate
        for (c = 0; c < N; c = c + 1) begin : g_ch
            clock_gate u_dec_gate (
                .clk       (clk_core),
                .enable    (cfg_chan_enable[c] | hold_req[c] | cfg_gates_open | (fft_busy & (fft_ch == c)) | gates_reset),
                .test_mode (test_mode),
                .gclk      (dec_gclk[c])
            );

            cdc_fifo #(.WIDTH(24), .DEPTH(8)) u_fifo (
                .wr_clk      (clk_smp_tree),
                .wr_rst_n    (rst_smp_pad_n),
                .wr_run      (smp_run),
                .wr_flush    (smp_flush),
                .wr_en       (fifo_wr[c]),
                .wr_data     (fifo_wr_data),
                .wr_overflow (fifo_overflow[c]),
                .rd_clk      (clk_core),
                .rd_rst_n    (rst_core_pad_n),
                .rd_run      (core_run),
                .rd_flush    (core_flush | ~cfg_chan_enable[c]),
                .rd_en       (fifo_rd[c]),
                .rd_data     (fifo_rd_data[24*c +: 24]),
                .rd_valid    (fifo_valid[c])
            );

            decimator u_dec (
                .clk        (dec_gclk[c]),
                .rst_n      (rst_core_n),
                .in_valid   (fifo_valid[c]),
                .in_data    (fifo_rd_data[24*c +: 24]),
                .in_pop     (fifo_rd[c]),
                .out_valid  (dec_out_valid[c]),
                .out_data   (dec_data[32*c +: 32])
            );

            // A disabled channel's decimator is frozen by its gate and may
            // hold out_valid high, so the output is masked for the buffer and
            // the RSSI.
            assign dec_valid[c] = dec_out_valid[c] & cfg_chan_enable[c];

            // The buffer's gated clock stops while the channel is disabled, so
            // the enable is watched on clk_core, and the buffer restarts at the
            // first gated edge after the bit is set again.
            reg enable_seen;

            always @(posedge clk_core or negedge rst_core_n) begin
                if (!rst_core_n)
                    enable_seen <= 1'b0;
                else
                    enable_seen <= cfg_chan_enable[c];
            end

            burst_buffer u_bb (
                .clk          (dec_gclk[c]),
                .rst_n        (rst_core_n),
                .restart      (cfg_chan_enable[c] & ~enable_seen),
                .wr_valid     (dec_valid[c]),
                .wr_data      (dec_data[32*c +: 32]),
                .wr_done      (bb_wr_done[c]),
                .wr_ptr       (bb_wr_ptr[9*c +: 9]),
                .fill_full    (bb_fill_full[c]),
                .fft_rd_req   (bb_fft_rd_req[c]),
                .fft_rd_addr  (fft_rd_addr),
                .fft_rd_gnt   (bb_fft_rd_gnt[c]),
                .rp_rd_req    (bb_rp_rd_req[c]),
                .rp_rd_addr   (bb_rp_rd_addr[9*c +: 9]),
                .rp_rd_gnt    (bb_rp_rd_gnt[c]),
                .rd_data      (bb_rd_data[32*c +: 32]),
                .rd_valid     (bb_rd_valid[c]),
                .rd_src       (bb_rd_src[c]),
                .hold_req     (hold_req[c]),
                .hold_ack     (bb_hold_ack[c]),
                .bist_en      (bist_en[c]),
                .bist_men     (bist_men),
                .bist_wen     (bist_wen),
                .bist_ren     (bist_ren),
                .bist_addr    (bist_addr),
                .bist_din     (bist_din),
                .bist_dout    (bist_dout[32*c +: 32])
            );

            assign bb_fft_rd_req[c] = fft_rd_req & (fft_ch == c);
            assign hold_ack[c] = bb_hold_ack[c] & acq_hold_ack[c];
        end

        for (c = N; c < 4; c = c + 1) begin : g_no_ch
            assign hold_ack[c] = hold_req[c];
            assign bist_dout[32*c +: 32] = 32'd0;
        end
    endgenerate

    // Acquisition
    wire            fft_gnt;
    wire [1:0]      fft_gnt_ch;
    wire            fft_done;
    wire [1:0]      fft_done_ch;
    wire [15:0]     fft_offset;
    wire [N-1:0]    fft_req;
    wire            fft_hold_ack;
    wire            dm_valid;
    wire [1:0]      dm_ch;
    wire [31:0]     dm_data;
    wire            dm_first;
    wire            dm_search;
    wire            nco_load;
    wire [1:0]      nco_ch;
    wire [15:0]     nco_offset;
    wire [4*N-1:0]  search_chip_len;
    wire            search_done;
    wire [1:0]      search_ch;
    wire [3:0]      search_phase;
    wire            frame_end;
    wire [1:0]      frame_end_ch;
    wire [16*N-1:0] rssi_trig;
    wire            demod_active;
    wire            demod_busy;

    acq_ctrl #(.N(N)) u_acq (
        .clk                (clk_core),
        .rst_n              (rst_core_n),
        .cfg_chan_enable    (cfg_chan_enable[N-1:0]),
        .cfg_rssi_threshold (cfg_rssi_threshold),
        .cfg_fft_continuous (cfg_fft_continuous),
        .cfg_chip_len       (cfg_chip_len),
        .dec_valid          (dec_valid),
        .dec_data           (dec_data),
        .bb_wr_done         (bb_wr_done),
        .bb_wr_ptr          (bb_wr_ptr),
        .bb_fill_full       (bb_fill_full),
        .rp_rd_req          (bb_rp_rd_req),
        .rp_rd_addr         (bb_rp_rd_addr),
        .rp_rd_gnt          (bb_rp_rd_gnt),
        .bb_rd_data         (bb_rd_data),
        .bb_rd_valid        (bb_rd_valid),
        .bb_rd_src          (bb_rd_src),
        .fft_req            (fft_req),
        .fft_gnt            (fft_gnt),
        .fft_gnt_ch         (fft_gnt_ch),
        .fft_done           (fft_done),
        .fft_done_ch        (fft_done_ch),
        .fft_offset         (fft_offset),
        .nco_load           (nco_load),
        .nco_ch             (nco_ch),
        .nco_offset         (nco_offset),
        .dm_valid           (dm_valid),
        .dm_ch              (dm_ch),
        .dm_data            (dm_data),
        .dm_first           (dm_first),
        .dm_search          (dm_search),
        .search_chip_len    (search_chip_len),
        .search_done        (search_done),
        .search_ch          (search_ch),
        .search_phase       (search_phase),
        .frame_end          (frame_end),
        .frame_end_ch       (frame_end_ch),
        .hold_req           (hold_req[N-1:0]),
        .hold_ack           (acq_hold_ack),
        .rssi_trig          (rssi_trig),
        .last_offset        (last_offset),
        .chan_state         (chan_state),
        .demod_active       (demod_active)
    );

    // FFT and offset estimate
    wire fft_gclk;

    clock_gate u_fft_gate (
        .clk       (clk_core),
        .enable    ((|fft_req) | fft_busy | hold_req[4] | hold_req[5] | cfg_gates_open | gates_reset),
        .test_mode (test_mode),
        .gclk      (fft_gclk)
    );

    fft #(.N(N)) u_fft (
        .clk              (fft_gclk),
        .rst_n            (rst_core_n),
        .cfg_line_spacing (cfg_line_spacing),
        .req              (fft_req),
        .bb_wr_done       (bb_wr_done),
        .bb_wr_ptr        (bb_wr_ptr),
        .rd_req           (fft_rd_req),
        .rd_addr          (fft_rd_addr),
        .rd_ch            (fft_ch),
        .rd_gnt           (|bb_fft_rd_gnt),
        .rd_data          (bb_rd_data[32*fft_ch +: 32]),
        .rd_valid         (bb_rd_valid[fft_ch] & ~bb_rd_src[fft_ch]),
        .busy             (fft_busy),
        .gnt              (fft_gnt),
        .gnt_ch           (fft_gnt_ch),
        .done             (fft_done),
        .done_ch          (fft_done_ch),
        .offset           (fft_offset),
        .count            (fft_count),
        .latency_max      (fft_latency_max),
        .hold_req         (hold_req[4] | hold_req[5]),
        .hold_ack         (fft_hold_ack),
        .bist_en_a        (bist_en[4]),
        .bist_en_b        (bist_en[5]),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_ren         (bist_ren),
        .bist_addr        (bist_addr),
        .bist_din         (bist_din),
        .bist_dout_a      (bist_dout[32*4 +: 32]),
        .bist_dout_b      (bist_dout[32*5 +: 32])
    );

    assign hold_ack[4] = fft_hold_ack & hold_req[4];
    assign hold_ack[5] = fft_hold_ack & hold_req[5];

    // Rotator, matched filters and Viterbi
    wire demod_gclk;
    wire        rot_valid;
    wire [1:0]  rot_ch;
    wire [31:0] rot_data;
    wire        rot_first;
    wire        rot_search;
    wire        chip_valid;
    wire [1:0]  chip_ch;
    wire        chip_bit;
    wire        chip_first;
    wire        mf_valid;
    wire [1:0]  mf_ch;
    wire        mf_first;
    wire [71:0] mf_corr;
    wire        mf_busy;
    wire        rot_busy;
    wire        vit_busy;

    clock_gate u_demod_gate (
        .clk       (clk_core),
        .enable    (demod_active | nco_load | dm_valid | demod_busy | cfg_gates_open | gates_reset),
        .test_mode (test_mode),
        .gclk      (demod_gclk)
    );

    assign demod_busy = rot_busy | mf_busy | vit_busy;

    nco_rotator #(.N(N)) u_nco (
        .clk        (demod_gclk),
        .rst_n      (rst_core_n),
        .load       (nco_load),
        .load_ch    (nco_ch),
        .load_offset(nco_offset),
        .in_valid   (dm_valid),
        .in_ch      (dm_ch),
        .in_data    (dm_data),
        .in_first   (dm_first),
        .in_search  (dm_search),
        .out_valid  (rot_valid),
        .out_ch     (rot_ch),
        .out_data   (rot_data),
        .out_first  (rot_first),
        .out_search (rot_search),
        .busy       (rot_busy)
    );

    matched_filter #(.N(N)) u_mf (
        .clk           (demod_gclk),
        .rst_n         (rst_core_n),
        .cfg_tone_step (cfg_tone_step),
        .cfg_chip_len  (cfg_chip_len),
        .search_chip_len (search_chip_len),
        .search_start  (nco_load),
        .search_start_ch (nco_ch),
        .in_valid      (rot_valid),
        .in_ch         (rot_ch),
        .in_data       (rot_data),
        .in_first      (rot_first),
        .in_search     (rot_search),
        .out_valid     (mf_valid),
        .out_ch        (mf_ch),
        .out_first     (mf_first),
        .out_corr      (mf_corr),
        .search_done   (search_done),
        .search_ch     (search_ch),
        .search_phase  (search_phase),
        .busy          (mf_busy)
    );

    viterbi #(.N(N)) u_vit (
        .clk         (demod_gclk),
        .rst_n       (rst_core_n),
        .cfg_loop_kp (cfg_loop_kp),
        .cfg_loop_ki (cfg_loop_ki),
        .in_valid    (mf_valid),
        .in_ch       (mf_ch),
        .in_first    (mf_first),
        .in_corr     (mf_corr),
        .out_valid   (chip_valid),
        .out_ch      (chip_ch),
        .out_bit     (chip_bit),
        .out_first   (chip_first),
        .busy        (vit_busy)
    );

    // Framer and frame FIFO
    wire frame_gclk;
    wire        ff_open;
    wire [1:0]  ff_ch;
    wire        ff_open_ack;
    wire        ff_open_ok;
    wire        ff_wr;
    wire [3:0]  ff_wr_idx;
    wire [31:0] ff_wr_data;
    wire        ff_commit;
    wire        ff_abort;
    wire [3:0]  ff_slot_kept;
    wire        framer_busy;
    wire        ff_busy;
    wire        pw_valid;
    wire [31:0] pw_data;
    wire        pw_last;
    wire [2:0]  pw_bytes;
    wire        pw_ack_toggle;
    wire        port_hold;

    clock_gate u_frame_gate (
        .clk       (clk_core),
        .enable    (demod_active | chip_valid | framer_busy | ff_busy | hold_req[6] | cfg_gates_open | gates_reset),
        .test_mode (test_mode),
        .gclk      (frame_gclk)
    );

    framer #(.N(N)) u_framer (
        .clk           (frame_gclk),
        .rst_n         (rst_core_n),
        .cfg_sync_word (cfg_sync_word),
        .stop_commit   (stop_commit),
        .in_valid      (chip_valid),
        .in_ch         (chip_ch),
        .in_bit        (chip_bit),
        .in_first      (chip_first),
        .rssi_trig     (rssi_trig),
        .last_offset   (last_offset),
        .ff_open       (ff_open),
        .ff_ch         (ff_ch),
        .ff_open_ack   (ff_open_ack),
        .ff_open_ok    (ff_open_ok),
        .ff_wr         (ff_wr),
        .ff_wr_idx     (ff_wr_idx),
        .ff_wr_data    (ff_wr_data),
        .ff_commit     (ff_commit),
        .ff_abort      (ff_abort),
        .ff_slot_kept  (ff_slot_kept),
        .frame_end     (frame_end),
        .frame_end_ch  (frame_end_ch),
        .frames_ok     (frames_ok),
        .frames_crc_fail (frames_crc_fail),
        .frames_dropped  (frames_dropped),
        .frames_aborted  (frames_aborted),
        .busy          (framer_busy)
    );

    frame_fifo u_frame_fifo (
        .clk           (frame_gclk),
        .rst_n         (rst_core_n),
        .ff_open       (ff_open),
        .ff_ch         (ff_ch),
        .ff_open_ack   (ff_open_ack),
        .ff_open_ok    (ff_open_ok),
        .ff_wr         (ff_wr),
        .ff_wr_idx     (ff_wr_idx),
        .ff_wr_data    (ff_wr_data),
        .ff_commit     (ff_commit),
        .ff_abort      (ff_abort),
        .ff_slot_kept  (ff_slot_kept),
        .pw_valid      (pw_valid),
        .pw_data       (pw_data),
        .pw_last       (pw_last),
        .pw_bytes      (pw_bytes),
        .pw_ack_toggle (pw_ack_toggle),
        .port_frame_idle (port_frame_idle),
        .port_hold     (port_hold),
        .hold_req      (hold_req[6]),
        .hold_ack      (hold_ack[6]),
        .busy          (ff_busy),
        .bist_en       (bist_en[6]),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr[7:0]),
        .bist_din      (bist_din),
        .bist_dout     (bist_dout[32*6 +: 32])
    );

    // Output port
    wire [7:0] port_data;

    out_port u_out_port (
        .clk             (clk_port),
        .rst_n           (rst_port_n),
        .hold_new        (port_hold | stop_commit),
        .pw_valid        (pw_valid),
        .pw_data         (pw_data),
        .pw_last         (pw_last),
        .pw_bytes        (pw_bytes),
        .pw_ack_toggle   (pw_ack_toggle),
        .frame_idle      (port_frame_idle),
        .out_data        (port_data),
        .out_valid       (out_valid),
        .out_last        (out_last),
        .out_ready       (out_ready)
    );

    // Scan outputs share out_data[3:0]; chains are stitched in layout
    assign scan_out = 4'b0000;
    assign out_data[7:4] = port_data[7:4];
    assign out_data[3:0] = test_mode ? scan_out : port_data[3:0];

    // Memory BIST
    wire mbist_gclk;

    clock_gate u_mbist_gate (
        .clk       (clk_core),
        .enable    (cfg_mbist_run | mbist_busy | cfg_gates_open | gates_reset),
        .test_mode (test_mode),
        .gclk      (mbist_gclk)
    );

    mbist #(.MEMS(MEMS), .N(N)) u_mbist (
        .clk         (mbist_gclk),
        .rst_n       (rst_core_n),
        .cfg_run     (cfg_mbist_run),
        .cfg_mask    (cfg_mbist_mask),
        .hold_req    (hold_req),
        .hold_ack    (hold_ack),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_din    (bist_din),
        .bist_dout   (bist_dout),
        .busy        (mbist_busy),
        .done        (mbist_done),
        .fail        (mbist_fail),
        .fail_addr   (mbist_fail_addr)
    );

endmodule
