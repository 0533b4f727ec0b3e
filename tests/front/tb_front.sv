// Sample capture, CDC FIFOs and resets, with clk_smp and clk_core unrelated
`timescale 1ns/1ps
module tb_front;

    localparam N = 4;
    localparam WORDS = 4096;

    reg clk_core = 1'b0;
    reg clk_smp_pad = 1'b0;
    reg clk_ring_pad = 1'b0;
    reg rst_n = 1'b0;
    reg test_mode = 1'b0;
    reg ring_core_reset = 1'b0;
    reg ring_smp_reset = 1'b0;
    reg port_frame_idle = 1'b1;

    reg [23:0] smp_iq = 24'd0;
    reg  [2:0] smp_ch = 3'd0;
    reg        smp_valid = 1'b0;

    wire clk_smp;
    wire clk_ring;
    wire clk_port;
    wire clk_out;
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

    clk_rst u_clk_rst (
        .clk_core           (clk_core),
        .clk_smp_in         (clk_smp_pad),
        .clk_ring_in        (clk_ring_pad),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .ring_core_reset    (ring_core_reset),
        .ring_smp_reset     (ring_smp_reset),
        .port_frame_idle    (port_frame_idle),
        .clk_smp            (clk_smp),
        .clk_ring           (clk_ring),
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

    wire [N-1:0]    fifo_wr;
    wire [23:0]     fifo_wr_data;
    wire [N-1:0]    fifo_overflow;
    wire [7:0]      dropped_gray;
    wire [7:0]      overflow_gray;
    wire [N-1:0]    fifo_valid;
    wire [24*N-1:0] fifo_rd_data;
    reg  [N-1:0]    stall = {N{1'b0}};
    wire [N-1:0]    fifo_rd = fifo_valid & ~stall;

    smp_capture #(.N(N)) u_smp_capture (
        .clk           (clk_smp),
        .rst_n         (rst_smp_n),
        .smp_iq        (smp_iq),
        .smp_ch        (smp_ch),
        .smp_valid     (smp_valid),
        .fifo_wr       (fifo_wr),
        .fifo_wr_data  (fifo_wr_data),
        .fifo_overflow (fifo_overflow),
        .dropped_gray  (dropped_gray),
        .overflow_gray (overflow_gray)
    );

    genvar c;
    generate
        for (c = 0; c < N; c = c + 1) begin : g_ch
            cdc_fifo #(.WIDTH(24), .DEPTH(8)) u_fifo (
                .wr_clk      (clk_smp),
                .wr_rst_n    (rst_smp_pad_n),
                .wr_run      (smp_run),
                .wr_flush    (smp_flush),
                .wr_en       (fifo_wr[c]),
                .wr_data     (fifo_wr_data),
                .wr_overflow (fifo_overflow[c]),
                .rd_clk      (clk_core),
                .rd_rst_n    (rst_core_pad_n),
                .rd_run      (core_run),
                .rd_flush    (core_flush),
                .rd_en       (fifo_rd[c]),
                .rd_data     (fifo_rd_data[24*c +: 24]),
                .rd_valid    (fifo_valid[c])
            );
        end
    endgenerate

    // Clocks, unrelated phases
    initial begin
        #1.3;
        forever #4.237 clk_core = ~clk_core;
    end

    real smp_phase;
    real ring_phase;

    initial begin
        if (!$value$plusargs("smp_phase=%f", smp_phase))
            smp_phase = 37.1;
        #(smp_phase);
        forever #50.85 clk_smp_pad = ~clk_smp_pad;
    end

    initial begin
        if (!$value$plusargs("ring_phase=%f", ring_phase))
            ring_phase = 13.7;
        #(ring_phase);
        forever #50.0 clk_ring_pad = ~clk_ring_pad;
    end

    // Traffic: one word at every clk_smp edge, channels in turn. A word
    // carries its number and a check field tied to its channel.
    integer word_edge [0:WORDS-1];
    integer word_ch [0:WORDS-1];
    reg     received [0:WORDS-1];
    integer next_word = 0;
    integer presented = -1;
    integer edge_count = 0;
    integer errors = 0;
    integer last_word [0:N-1];
    reg     sending = 1'b1;
    reg     out_of_range = 1'b0;
    integer k;

    function [11:0] check_field(input integer word, input integer ch);
        check_field = word[11:0] ^ 12'ha5c ^ ch[11:0];
    endfunction

    always @(negedge clk_smp_pad) begin
        if (sending && next_word < WORDS) begin
            word_ch[next_word] = out_of_range ? 4 + (next_word % 4) : next_word % N;
            smp_iq <= {next_word[11:0], check_field(next_word, word_ch[next_word])};
            smp_ch <= word_ch[next_word];
            smp_valid <= 1'b1;
            presented = next_word;
            next_word = next_word + 1;
        end else begin
            smp_valid <= 1'b0;
            presented = -1;
        end
    end

    always @(posedge clk_smp_pad) begin
        edge_count = edge_count + 1;
        if (presented >= 0)
            word_edge[presented] = edge_count;
    end

    // Readers: every word must be new, in order and intact
    integer r;
    integer word;

    always @(posedge clk_core) begin
        for (r = 0; r < N; r = r + 1) begin
            if (fifo_rd[r]) begin
                word = fifo_rd_data[24*r + 12 +: 12];
                if (fifo_rd_data[24*r +: 12] !== check_field(word, r) || word_ch[word] != r) begin
                    $display("ERROR %0t channel %0d: corrupted word %h", $time, r, fifo_rd_data[24*r +: 24]);
                    errors = errors + 1;
                end else if (word <= last_word[r]) begin
                    $display("ERROR %0t channel %0d: word %0d after %0d", $time, r, word, last_word[r]);
                    errors = errors + 1;
                end else begin
                    received[word] = 1'b1;
                    last_word[r] = word;
                end
            end
        end
    end

    function [7:0] from_gray(input [7:0] gray);
        integer bit_index;
        begin
            from_gray[7] = gray[7];
            for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1)
                from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
        end
    endfunction

    task fail(input [8*80-1:0] text);
        begin
            $display("ERROR %0t %0s", $time, text);
            errors = errors + 1;
        end
    endtask

    // Words on edges first..last (inclusive) of in-range channels: all
    // received, or none
    task expect_words(input integer first, input integer last, input reg wanted, input [8*40-1:0] what);
        integer w;
        integer wrong;
        begin
            wrong = 0;
            for (w = 0; w < next_word; w = w + 1)
                if (word_edge[w] >= first && word_edge[w] <= last && word_ch[w] < N && received[w] != wanted) begin
                    wrong = wrong + 1;
                    if (wrong < 4)
                        $display("  word %0d on edge %0d, channel %0d", w, word_edge[w], word_ch[w]);
                end
            if (wrong != 0) begin
                $display("ERROR %0s: %0d words on edges %0d to %0d %0s", what, wrong, first, last, wanted ? "lost" : "accepted");
                errors = errors + 1;
            end
        end
    endtask

    // First edge after base whose word was accepted, counted from base
    function integer first_accepted(input integer base, input integer from_edge);
        integer w;
        begin
            first_accepted = 1000000;
            for (w = 0; w < next_word; w = w + 1)
                if (received[w] && word_edge[w] >= from_edge && word_edge[w] - base < first_accepted)
                    first_accepted = word_edge[w] - base;
        end
    endfunction

    task pointers_agree(input [8*40-1:0] what);
        begin
            if (g_ch[0].u_fifo.wr_bin !== g_ch[0].u_fifo.rd_bin || g_ch[1].u_fifo.wr_bin !== g_ch[1].u_fifo.rd_bin ||
                g_ch[2].u_fifo.wr_bin !== g_ch[2].u_fifo.rd_bin || g_ch[3].u_fifo.wr_bin !== g_ch[3].u_fifo.rd_bin ||
                fifo_valid !== 4'b0000) begin
                $display("ERROR %0s: FIFO pointers disagree after draining", what);
                errors = errors + 1;
            end
        end
    endtask

    task drain;
        begin
            sending = 1'b0;
            repeat (6) @(posedge clk_smp_pad);
            repeat (20) @(posedge clk_core);
        end
    endtask

    integer base;
    integer good_from;
    integer assert_edge;
    integer first;
    integer lost;
    integer overflow_before;
    integer dropped_before;
    integer stall_start;
    integer stall_end;
    integer cycles;

    initial begin
        for (k = 0; k < WORDS; k = k + 1) begin
            word_edge[k] = -1;
            word_ch[k] = 7;
            received[k] = 1'b0;
        end
        for (k = 0; k < N; k = k + 1)
            last_word[k] = -1;

        // Pad reset with traffic running
        #1000.3;
        base = edge_count;
        rst_n = 1'b1;
        #20000;
        first = first_accepted(base, 0);
        $display("rst_n: first accepted word at clk_smp edge %0d after release", first);
        if (first < 3 || first > 4)
            fail("rst_n: first accepted word not at the third or fourth edge");
        expect_words(0, base + first - 1, 1'b0, "rst_n");
        expect_words(base + first, edge_count - 3, 1'b1, "rst_n");
        good_from = base + first;

        // Sample soft reset in mid-traffic
        @(posedge clk_ring_pad);
        ring_smp_reset <= 1'b1;
        assert_edge = edge_count;
        #3000;
        @(posedge clk_ring_pad);
        ring_smp_reset <= 1'b0;
        base = edge_count;
        #20000;
        first = first_accepted(base, assert_edge + 3);
        $display("smp_reset: first accepted word at clk_smp edge %0d after the update edge", first);
        if (first < 3 || first > 4)
            fail("smp_reset: first accepted word not at the third or fourth edge");
        // the word of the edge before the update edge is pushed as the reset
        // asserts, and the read side discards it
        expect_words(good_from, assert_edge - 1, 1'b1, "smp_reset, before");
        expect_words(assert_edge, base + first - 1, 1'b0, "smp_reset, during");
        expect_words(base + first, edge_count - 3, 1'b1, "smp_reset, after");
        if (u_clk_rst.rst_core_n !== 1'b1)
            fail("smp_reset reached the core");

        // Core soft reset: pending while the port is inside a frame
        port_frame_idle = 1'b0;
        @(posedge clk_ring_pad);
        ring_core_reset <= 1'b1;
        #2000;
        if (!core_reset_pending || core_reset_taken || !stop_commit || !rst_core_n || !rst_port_n)
            fail("core_reset: not pending while the port is inside a frame");
        port_frame_idle = 1'b1;
        cycles = 0;
        while (!core_reset_taken && cycles < 20) begin
            @(posedge clk_core);
            cycles = cycles + 1;
        end
        assert_edge = edge_count;
        $display("core_reset: taken %0d core cycles after the port went idle", cycles);
        #1;
        if (!core_reset_taken || core_reset_pending || !stop_commit || rst_core_n || rst_port_n || core_run)
            fail("core_reset: not taken once the port is idle");
        if (!rst_core_pad_n || !rst_smp_n)
            fail("core_reset: reached the pad reset or the sample domain");
        #3000;
        @(posedge clk_ring_pad);
        ring_core_reset <= 1'b0;
        base = edge_count;
        #20000;
        if (core_reset_taken || stop_commit || !rst_core_n || !rst_port_n)
            fail("core_reset: not released");
        first = first_accepted(base, assert_edge + 3);
        $display("core_reset: first accepted word at clk_smp edge %0d after the update edge", first);
        if (first < 1 || first > 2)
            fail("core_reset: first accepted word not at the first or second edge");
        expect_words(assert_edge + 3, base + first - 1, 1'b0, "core_reset, during");
        expect_words(base + first, edge_count - 3, 1'b1, "core_reset, after");

        // Core reset cancelled while pending costs nothing
        port_frame_idle = 1'b0;
        assert_edge = edge_count;
        @(posedge clk_ring_pad);
        ring_core_reset <= 1'b1;
        #1000;
        @(posedge clk_ring_pad);
        ring_core_reset <= 1'b0;
        #300;
        if (core_reset_pending || core_reset_taken || stop_commit)
            fail("core_reset: cancel while pending left state behind");
        port_frame_idle = 1'b1;
        #5000;
        expect_words(assert_edge, edge_count - 3, 1'b1, "core_reset cancelled");

        // Overflow: channel 2 stops reading for 10 us
        overflow_before = from_gray(overflow_gray);
        @(posedge clk_core);
        stall_start = edge_count;
        stall <= 4'b0100;
        #10000;
        @(posedge clk_core);
        stall <= 4'b0000;
        stall_end = edge_count;
        #5000;
        lost = 0;
        for (k = 0; k < next_word; k = k + 1)
            if (word_ch[k] < N && !received[k] && word_edge[k] > stall_start - 5 && word_edge[k] < edge_count - 3)
                lost = lost + 1;
        $display("overflow: %0d words lost, counter %0d", lost, from_gray(overflow_gray) - overflow_before);
        if (lost == 0 || lost != from_gray(overflow_gray) - overflow_before)
            fail("overflow: lost words and counter disagree");
        expect_words(stall_end + 3, edge_count - 3, 1'b1, "after overflow");

        // Dropped channels count and saturate
        dropped_before = from_gray(dropped_gray);
        @(negedge clk_smp_pad);
        out_of_range = 1'b1;
        repeat (10) @(negedge clk_smp_pad);
        out_of_range = 1'b0;
        #1000;
        if (from_gray(dropped_gray) - dropped_before != 10)
            fail("dropped: counter did not count 10 words");
        @(negedge clk_smp_pad);
        out_of_range = 1'b1;
        repeat (300) @(negedge clk_smp_pad);
        out_of_range = 1'b0;
        #1000;
        if (from_gray(dropped_gray) != 255)
            fail("dropped: counter did not saturate at 255");
        $display("dropped: counter %0d", from_gray(dropped_gray));

        // Pad reset in mid-traffic
        @(posedge clk_core);
        #2.1;
        rst_n = 1'b0;
        assert_edge = edge_count;
        #1500.7;
        base = edge_count;
        rst_n = 1'b1;
        if (from_gray(dropped_gray) != 0 || from_gray(overflow_gray) != 0)
            fail("rst_n: counters not cleared");
        #15000;
        first = first_accepted(base, assert_edge + 1);
        $display("rst_n again: first accepted word at clk_smp edge %0d after release", first);
        if (first < 3 || first > 4)
            fail("rst_n again: first accepted word not at the third or fourth edge");
        expect_words(assert_edge + 1, base + first - 1, 1'b0, "rst_n again, during");
        expect_words(base + first, edge_count - 3, 1'b1, "rst_n again, after");

        drain;
        pointers_agree("end of traffic");
        $display("%0d words sent", next_word);
        if (next_word >= WORDS)
            fail("ran out of word numbers");
        if (errors == 0)
            $display("TEST PASS front");
        else
            $display("TEST FAIL front (%0d errors)", errors);
        $finish;
    end

    initial begin
        #500000;
        $display("ERROR watchdog");
        $display("TEST FAIL front");
        $finish;
    end

endmodule
