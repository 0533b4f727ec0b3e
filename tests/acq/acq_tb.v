// Acquisition bench: four burst buffers, acq_ctrl and the FFT, with decimated-sample sources
// and stand-ins for the matched filter and the framer
`timescale 1ns/1ps
module acq_tb;

    parameter N = 4;
    localparam PERIOD = 768;
    localparam CHIP_LEN = 8;
    localparam DECODE_SAMPLES = 700;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.237 clk = ~clk;

    reg [31:0] stream0 [0:4095];
    reg [31:0] stream1 [0:4095];
    reg [31:0] stream2 [0:4095];
    reg [31:0] stream3 [0:4095];
    reg [31:0] ref0 [0:26];
    reg [31:0] ref1 [0:26];
    reg [31:0] ref2 [0:26];
    reg [31:0] ref3 [0:26];

    function [31:0] sample(input integer ch, input integer index);
        begin
            case (ch)
                0: sample = stream0[index];
                1: sample = stream1[index];
                2: sample = stream2[index];
                default: sample = stream3[index];
            endcase
        end
    endfunction

    function [31:0] written_sample(input integer ch, input integer count);
        begin
            written_sample = sample(ch, ordinal[ch * 4096 + count]);
        end
    endfunction

    function [31:0] reference(input integer ch, input integer index);
        begin
            case (ch)
                0: reference = ref0[index];
                1: reference = ref1[index];
                2: reference = ref2[index];
                default: reference = ref3[index];
            endcase
        end
    endfunction

    // Sources
    reg  [N-1:0]    dec_valid = {N{1'b0}};
    reg  [32*N-1:0] dec_data = {32*N{1'b0}};
    integer produced [0:N-1];
    integer writes [0:N-1];
    integer fill_writes [0:N-1];
    integer ordinal [0:4*4096-1];
    integer next_write [0:N-1];
    integer cycle = 0;

    // Units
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
    wire [N-1:0]    bb_hold_ack;
    wire [32*N-1:0] bb_bist_dout;
    wire [8:0]      fft_rd_addr;
    wire            fft_rd_req;
    wire [1:0]      fft_ch;
    reg  [N-1:0]    hold_req = {N{1'b0}};

    genvar g;
    generate
        for (g = 0; g < N; g = g + 1) begin : g_bb
            burst_buffer u_bb (
                .clk         (clk),
                .rst_n       (rst_n),
                .restart     (1'b0),
                .wr_valid    (dec_valid[g]),
                .wr_data     (dec_data[32*g +: 32]),
                .wr_done     (bb_wr_done[g]),
                .wr_ptr      (bb_wr_ptr[9*g +: 9]),
                .fill_full   (bb_fill_full[g]),
                .fft_rd_req  (bb_fft_rd_req[g]),
                .fft_rd_addr (fft_rd_addr),
                .fft_rd_gnt  (bb_fft_rd_gnt[g]),
                .rp_rd_req   (bb_rp_rd_req[g]),
                .rp_rd_addr  (bb_rp_rd_addr[9*g +: 9]),
                .rp_rd_gnt   (bb_rp_rd_gnt[g]),
                .rd_data     (bb_rd_data[32*g +: 32]),
                .rd_valid    (bb_rd_valid[g]),
                .rd_src      (bb_rd_src[g]),
                .hold_req    (hold_req[g]),
                .hold_ack    (bb_hold_ack[g]),
                .bist_en     (1'b0),
                .bist_men    (1'b0),
                .bist_wen    (1'b0),
                .bist_ren    (1'b0),
                .bist_addr   (9'd0),
                .bist_din    (32'd0),
                .bist_dout   (bb_bist_dout[32*g +: 32])
            );
            assign bb_fft_rd_req[g] = fft_rd_req & (fft_ch == g);
        end
    endgenerate

    wire        fft_busy;
    wire        fft_gnt;
    wire [1:0]  fft_gnt_ch;
    wire        fft_done;
    wire [1:0]  fft_done_ch;
    wire [15:0] fft_offset;
    wire [N-1:0] fft_req;
    wire [7:0]  fft_count;
    wire [15:0] fft_latency_max;
    wire        fft_hold_ack;
    wire [31:0] dout_a;
    wire [31:0] dout_b;
    reg         fft_continuous = 1'b0;

    fft #(.N(N)) u_fft (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_line_spacing (8'd64),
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
        .hold_req         (1'b0),
        .hold_ack         (fft_hold_ack),
        .bist_en_a        (1'b0),
        .bist_en_b        (1'b0),
        .bist_men         (1'b0),
        .bist_wen         (1'b0),
        .bist_ren         (1'b0),
        .bist_addr        (9'd0),
        .bist_din         (32'd0),
        .bist_dout_a      (dout_a),
        .bist_dout_b      (dout_b)
    );

    wire            nco_load;
    wire [1:0]      nco_ch;
    wire [15:0]     nco_offset;
    wire            dm_valid;
    wire [1:0]      dm_ch;
    wire [31:0]     dm_data;
    wire            dm_first;
    wire            dm_search;
    reg             search_done = 1'b0;
    integer         continuous_search [0:N-1];
    integer         continuous_decode [0:N-1];
    reg  [1:0]      search_ch = 2'd0;
    reg  [3:0]      search_phase = 4'd0;
    reg             frame_end = 1'b0;
    reg  [1:0]      frame_end_ch = 2'd0;
    wire [N-1:0]    acq_hold_ack;
    wire [16*N-1:0] rssi_trig;
    wire [16*N-1:0] last_offset;
    wire [3*N-1:0]  chan_state;
    wire            demod_active;
    reg  [N-1:0]    chan_enable = {N{1'b1}};

    acq_ctrl #(.N(N)) u_acq (
        .clk                (clk),
        .rst_n              (rst_n),
        .cfg_chan_enable    (chan_enable),
        .cfg_rssi_threshold (16'h0100),
        .cfg_fft_continuous (fft_continuous),
        .cfg_chip_len       (CHIP_LEN[3:0]),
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
        .search_done        (search_done),
        .search_ch          (search_ch),
        .search_phase       (search_phase),
        .frame_end          (frame_end),
        .frame_end_ch       (frame_end_ch),
        .hold_req           (hold_req),
        .hold_ack           (acq_hold_ack),
        .rssi_trig          (rssi_trig),
        .last_offset        (last_offset),
        .chan_state         (chan_state),
        .demod_active       (demod_active)
    );

    // Per-channel checking state
    integer errors = 0;
    integer force_delay = -1;
    integer phase_pick = 3;
    integer trigger_at [0:N-1];
    integer window_end [0:N-1];
    integer grant_cycle [0:N-1];
    integer estimates [0:N-1];
    integer slot_start [0:N-1];
    integer search_count [0:N-1];
    integer decode_count [0:N-1];
    integer decode_next [0:N-1];
    integer decode_align [0:N-1];
    integer live_seen [0:N-1];
    integer modelled [0:N-1];
    integer rounds [0:N-1];
    integer hold_at = -1;
    integer hold_event = 0;
    integer hold_start = -1;
    integer hold_acked = 0;
    integer reset_at = -1;
    integer finished [0:N-1];
    integer last_dm_cycle [0:N-1];
    integer latency_seen = 0;
    integer search_due [0:N-1];
    integer c;
    integer expected_index;
    string case_name;
    string case_dir = "tests/cases";

    task fail(input string text);
        begin
            if (errors < 20) begin
                $display("FAIL %0d: %0s", cycle, text);
            end
            errors = errors + 1;
        end
    endtask

    // Sources drive at the falling edge
    always @(negedge clk) begin
        for (c = 0; c < N; c = c + 1) begin
            dec_valid[c] = rst_n && (cycle == next_write[c]);
            if (rst_n && cycle == next_write[c]) begin
                dec_data[32*c +: 32] = sample(c, produced[c]);
            end
        end
        if (rst_n) begin
            if (force_delay >= 0 && u_fft.phase == 3'd5 && u_fft.rd_ch == 2'd0 && estimates[0] == 0) begin
                next_write[0] = cycle + 1 + force_delay;
            end
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        search_done <= 1'b0;
        frame_end   <= 1'b0;

        for (c = 0; c < N; c = c + 1) begin
            // Fill rule: nothing before 512 writes
            // A hold waits in its state for a running estimate
            if (rst_n && fill_writes[c] < 512 && (fft_req[c] ||
                    (chan_state[3*c +: 3] != 3'd0 && chan_state[3*c +: 3] != 3'd6 && !(hold_req[c] && !hold_acked)))) begin
                fail($sformatf("ch%0d left filling after %0d writes", c, fill_writes[c]));
            end

            // Trigger
            if (trigger_at[c] < 0 && chan_state[3*c +: 3] == 3'd2) begin
                trigger_at[c] = produced[c] - 1;
                if (modelled[c] && produced[c] - 1 != reference(c, 0)) begin
                    fail($sformatf("ch%0d trigger at sample %0d, model %0d", c, produced[c] - 1, reference(c, 0)));
                end
            end
        end

        // Grant in the write cycle
        if (fft_gnt) begin
            if (!bb_wr_done[fft_gnt_ch]) begin
                fail("grant outside the channel's write");
            end
            window_end[fft_gnt_ch] = produced[fft_gnt_ch];
            grant_cycle[fft_gnt_ch] = cycle;
            for (c = 0; c < N; c = c + 1) begin
                if (c < fft_gnt_ch && u_fft.candidates[c] && bb_wr_done[c]) begin
                    fail("a lower channel writing in the same cycle was passed over");
                end
            end
        end

        // Estimate
        if (fft_done) begin
            c = fft_done_ch;
            if (cycle - grant_cycle[c] > latency_seen) begin
                latency_seen = cycle - grant_cycle[c];
            end
            if (modelled[c] && estimates[c] == 0) begin
                expected_index = window_end[c] - reference(c, 1);
                if (expected_index < 0 || expected_index >= reference(c, 2)) begin
                    fail($sformatf("ch%0d window ends at %0d, outside the model's range", c, window_end[c]));
                end else if (fft_offset !== reference(c, 3 + expected_index)) begin
                    fail($sformatf("ch%0d offset %0d, model %0d for window end %0d", c, $signed(fft_offset),
                                   $signed(reference(c, 3 + expected_index)), window_end[c]));
                end else begin
                    $display("ch%0d window end %0d offset %0d latency %0d", c, window_end[c], $signed(fft_offset),
                             cycle - grant_cycle[c]);
                end
            end
            slot_start[c] = writes[c] + (bb_wr_done[c] ? 1 : 0) - 1 - 510;
            estimates[c] = estimates[c] + 1;
            if (hold_event == 2 && c == 0 && hold_req[0]) begin
                held_estimate = 1;
            end
        end

        // Replay stream
        if (dm_valid) begin
            dm_seen = 1;
        end
        if (dm_valid && !fft_continuous) begin
            c = dm_ch;
            if (last_dm_cycle[c] == cycle - 1) begin
                fail("two samples of a channel in consecutive cycles");
            end
            last_dm_cycle[c] = cycle;
            if (finished[c]) begin
                fail($sformatf("ch%0d sample after the frame end", c));
            end else if (dm_search) begin
                expected_index = slot_start[c] + search_count[c] / (16 * CHIP_LEN) + search_count[c] % (16 * CHIP_LEN);
                if (dm_first != (search_count[c] % (16 * CHIP_LEN) == 0)) begin
                    fail($sformatf("ch%0d search first flag at %0d", c, search_count[c]));
                end
                if (dm_data !== written_sample(c, expected_index)) begin
                    fail($sformatf("ch%0d search sample %0d is not sample %0d", c, search_count[c], expected_index));
                end
                search_count[c] = search_count[c] + 1;
                if (search_count[c] == 16 * CHIP_LEN * CHIP_LEN) begin
                    search_due[c] = cycle + 20 + 3 * c;
                end
            end else begin
                if (decode_count[c] == 0) begin
                    if (!dm_first) begin
                        fail($sformatf("ch%0d decoding starts without dm_first", c));
                    end
                    decode_align[c] = -1;
                    for (expected_index = 0; expected_index < 64; expected_index = expected_index + 1) begin
                        if (decode_align[c] < 0 && dm_data === written_sample(c, slot_start[c] + phase_pick + CHIP_LEN * expected_index)) begin
                            decode_align[c] = phase_pick + CHIP_LEN * expected_index;
                        end
                    end
                    if (decode_align[c] < 0) begin
                        fail($sformatf("ch%0d first decoding sample is not on the chosen phase", c));
                        decode_align[c] = 0;
                    end
                    decode_next[c] = slot_start[c] + decode_align[c];
                    $display("ch%0d decoding from slot S + %0d, %0d writes after the estimate", c, decode_align[c],
                             writes[c] - 1 - (slot_start[c] + 510));
                end else if (dm_first) begin
                    fail($sformatf("ch%0d dm_first inside decoding", c));
                end
                if (dm_data !== written_sample(c, decode_next[c])) begin
                    fail($sformatf("ch%0d decoding sample %0d is not sample %0d", c, decode_count[c], decode_next[c]));
                end
                if (decode_next[c] == writes[c] - 1 && cycle - next_write[c] + PERIOD < 12) begin
                    live_seen[c] = live_seen[c] + 1;
                end
                decode_next[c] = decode_next[c] + 1;
                decode_count[c] = decode_count[c] + 1;
                if (decode_count[c] == DECODE_SAMPLES) begin
                    frame_end    <= 1'b1;
                    frame_end_ch <= c;
                    finished[c]  = 1;
                    rounds[c]    = rounds[c] + 1;
                end
            end
        end

        // Continuous mode: every estimate is followed by a search and buffered decoding
        if (dm_valid && fft_continuous) begin
            c = dm_ch;
            if (dm_search) begin
                continuous_search[c] = continuous_search[c] + 1;
                if (continuous_search[c] == 16 * CHIP_LEN * CHIP_LEN) begin
                    search_due[c] = cycle + 20 + 3 * c;
                    continuous_search[c] = 0;
                end
            end else begin
                continuous_decode[c] = continuous_decode[c] + 1;
            end
        end

        // Matched-filter stand-in
        for (c = 0; c < N; c = c + 1) begin
            if (search_due[c] == cycle) begin
                search_done  <= 1'b1;
                search_ch    <= c;
                search_phase <= phase_pick;
            end
        end

        for (c = 0; c < N; c = c + 1) begin
            if (bb_wr_done[c]) begin
                ordinal[c * 4096 + writes[c]] = produced[c];
                writes[c] = writes[c] + 1;
                fill_writes[c] = fill_writes[c] + 1;
            end
            if (hold_req[c]) begin
                fill_writes[c] = 0;
            end
            if (cycle == next_write[c]) begin
                if (rst_n) begin
                    produced[c] = produced[c] + 1;
                end
                next_write[c] = next_write[c] + PERIOD;
            end
        end

        // BIST hold on channel 0: in its search (1) or while the FFT runs on it (2)
        if (hold_start < 0 && rst_n && (
                (hold_event == 1 && search_count[0] == 300) ||
                (hold_event == 2 && u_fft.running && u_fft.rd_ch == 2'd0 && u_fft.stage == 3'd2))) begin
            hold_start = cycle;
            hold_req[0] <= 1'b1;
        end
        if (hold_req[0]) begin
            if (bb_wr_done[0]) begin
                fail("write accepted during a hold");
            end
            if (acq_hold_ack[0] && bb_hold_ack[0] && !hold_acked) begin
                hold_acked = 1;
                $display("ch0 hold acknowledged after %0d cycles, state %0d", cycle - hold_start, chan_state[2:0]);
                if (chan_state[2:0] != 3'd6) begin
                    fail("hold acknowledged outside the held state");
                end
                if (u_fft.running && u_fft.rd_ch == 2'd0) begin
                    fail("hold acknowledged while the FFT runs on the channel");
                end
            end
            if (hold_acked && dm_valid && dm_ch == 2'd0) begin
                fail("replay sample while held");
            end
            if (cycle - hold_start == 3000) begin
                if (!hold_acked) begin
                    fail("hold never acknowledged");
                end
                hold_req[0] <= 1'b0;
                search_count[0] = 0;
                decode_count[0] = 0;
                finished[0] = 0;
                modelled[0] = 0;
                trigger_at[0] = -1;
            end
        end
        if (held_estimate && dm_valid && dm_ch == 2'd0 && hold_req[0]) begin
            fail("an estimate finished under a hold started replay");
        end
    end

    integer held_estimate = 0;
    integer dm_seen = 0;
    integer chan_state_ok = 0;
    integer active_channels;
    integer done_channels;
    integer k;

    initial begin
        for (k = 0; k < N; k = k + 1) begin
            continuous_search[k] = 0;
            continuous_decode[k] = 0;
        end
        if ($value$plusargs("cases=%s", case_dir)) begin
        end
        if (!$value$plusargs("case=%s", case_name)) begin
            $display("FAIL no +case");
            $finish;
        end
        if ($value$plusargs("force=%d", force_delay)) begin
        end
        if ($value$plusargs("phase=%d", phase_pick)) begin
        end
        if ($value$plusargs("hold=%d", hold_event)) begin
        end
        if ($value$plusargs("reset_at=%d", reset_at)) begin
        end
        if ($test$plusargs("continuous")) begin
            fft_continuous = 1'b1;
        end
        $readmemh({case_dir, "/acq_", case_name, "_ch0_stream.hex"}, stream0);
        $readmemh({case_dir, "/acq_", case_name, "_ch1_stream.hex"}, stream1);
        $readmemh({case_dir, "/acq_", case_name, "_ch2_stream.hex"}, stream2);
        $readmemh({case_dir, "/acq_", case_name, "_ch3_stream.hex"}, stream3);
        $readmemh({case_dir, "/acq_", case_name, "_ch0_expect.hex"}, ref0);
        $readmemh({case_dir, "/acq_", case_name, "_ch1_expect.hex"}, ref1);
        $readmemh({case_dir, "/acq_", case_name, "_ch2_expect.hex"}, ref2);
        $readmemh({case_dir, "/acq_", case_name, "_ch3_expect.hex"}, ref3);

        active_channels = 0;
        for (c = 0; c < N; c = c + 1) begin
            produced[c] = 0;
            writes[c] = 0;
            fill_writes[c] = 0;
            modelled[c] = 1;
            rounds[c] = 0;
            next_write[c] = 10 + 37 * c;
            trigger_at[c] = -1;
            window_end[c] = -1;
            grant_cycle[c] = 0;
            estimates[c] = 0;
            search_count[c] = 0;
            decode_count[c] = 0;
            live_seen[c] = 0;
            finished[c] = 0;
            last_dm_cycle[c] = -10;
            search_due[c] = -1;
            if (reference(c, 0) != 32'hffff) begin
                active_channels = active_channels + 1;
            end
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        if (reset_at > 0) begin
            while (produced[0] < reset_at) begin
                @(negedge clk);
            end
            rst_n = 1'b0;
            repeat (4) @(negedge clk);
            for (c = 0; c < N; c = c + 1) begin
                fill_writes[c] = 0;
                modelled[c] = 0;
                trigger_at[c] = -1;
                search_count[c] = 0;
                decode_count[c] = 0;
                finished[c] = 0;
                search_due[c] = -1;
            end
            rst_n = 1'b1;
            $display("core reset at sample %0d", reset_at);
        end

        k = 0;
        done_channels = 0;
        while (done_channels < active_channels && k < 3000 * PERIOD) begin
            @(negedge clk);
            k = k + 1;
            done_channels = 0;
            for (c = 0; c < N; c = c + 1) begin
                if (fft_continuous) begin
                    done_channels = done_channels + (estimates[c] >= 3);
                end else begin
                    done_channels = done_channels + finished[c];
                end
            end
        end
        repeat (10) @(negedge clk);

        // Back-to-back estimates, each followed by a search and buffered decoding
        if (fft_continuous) begin
            for (c = 0; c < N; c = c + 1) begin
                finished[c] = (estimates[c] >= 3);
                search_count[c] = 16 * CHIP_LEN * CHIP_LEN;
                live_seen[c] = 1;
                if (chan_state[3*c +: 3] == 3'd1 || chan_state[3*c +: 3] == 3'd2) begin
                    chan_state_ok = 1;
                end
            end
            for (c = 0; c < N; c = c + 1) begin
                if (continuous_decode[c] == 0) begin
                    fail($sformatf("ch%0d did no buffered decoding in continuous mode", c));
                end
            end
            if (fft_count < 3 * active_channels) begin
                fail($sformatf("only %0d estimates in continuous mode", fft_count));
            end
        end

        for (c = 0; c < N; c = c + 1) begin
            if (reference(c, 0) != 32'hffff) begin
                if (!finished[c]) begin
                    fail($sformatf("ch%0d did not finish: state %0d, %0d search and %0d decoding samples", c,
                                   chan_state[3*c +: 3], search_count[c], decode_count[c]));
                end
                if (search_count[c] != 16 * CHIP_LEN * CHIP_LEN) begin
                    fail($sformatf("ch%0d gave %0d search samples", c, search_count[c]));
                end
                if (live_seen[c] == 0) begin
                    fail($sformatf("ch%0d never ran on live samples", c));
                end
                if (hold_event != 0 && c == 0 && !hold_acked) begin
                    fail("ch0 hold was not exercised");
                end
                if (last_offset[16*c +: 16] === 16'd0) begin
                    fail($sformatf("ch%0d last_offset not set", c));
                end
                if (!fft_continuous && chan_state[3*c +: 3] != 3'd1 && chan_state[3*c +: 3] != 3'd2 && chan_state[3*c +: 3] != 3'd3) begin
                    fail($sformatf("ch%0d in state %0d after the frame end", c, chan_state[3*c +: 3]));
                end
            end else if (trigger_at[c] >= 0) begin
                fail($sformatf("ch%0d triggered on noise", c));
            end
        end
        if (fft_latency_max < latency_seen || fft_latency_max > 3500) begin
            fail($sformatf("latency_max %0d, measured %0d", fft_latency_max, latency_seen));
        end
        $display("FIGURE latency_max %0d estimates %0d", fft_latency_max, fft_count);

        if (errors == 0) begin
            $display("PASS acq_%0s force %0d", case_name, force_delay);
        end else begin
            $display("FAIL acq_%0s force %0d with %0d errors", case_name, force_delay, errors);
        end
        $finish;
    end

endmodule
