// Unit bench: framer, frame FIFO and output port against the frame model
`timescale 1ns/1ps

module tb_frame_path;

    localparam N = 4;
    localparam real CORE_NS = 8.474;
    localparam MAX_WORDS = 40000;

    reg clk_core = 1'b0;
    reg clk_port = 1'b0;
    reg clk_out = 1'b0;
    reg rst_n = 1'b0;
    reg [1:0] phase = 2'd0;

    always #(CORE_NS / 2.0) clk_core = ~clk_core;

    // Divider as in clk_rst: clk_out high two core cycles of four, clk_port one cycle later.
    // Blocking updates keep both edges in the same step as the clk_core edge.
    always @(posedge clk_core) begin
        phase = phase + 2'd1;
        clk_out = (phase == 2'd0) | (phase == 2'd1);
        clk_port = (phase == 2'd1) | (phase == 2'd2);
    end

    // Stimulus
    reg         in_valid = 1'b0;
    reg  [1:0]  in_ch = 2'd0;
    reg         in_bit = 1'b0;
    reg         in_first = 1'b0;
    reg  [15:0] sync_word;
    reg  [63:0] rssi_trig;
    reg  [63:0] last_offset;
    reg         stop_commit = 1'b0;
    reg         hold_req = 1'b0;
    reg         out_ready = 1'b0;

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
    wire        frame_end;
    wire [1:0]  frame_end_ch;
    wire [7:0]  frames_ok;
    wire [7:0]  frames_crc_fail;
    wire [7:0]  frames_dropped;
    wire [7:0]  frames_aborted;
    wire        framer_busy;
    wire        ff_busy;
    wire        pw_valid;
    wire [31:0] pw_data;
    wire        pw_last;
    wire [2:0]  pw_bytes;
    wire        pw_ack_toggle;
    wire        port_frame_idle;
    wire        port_hold;
    wire        hold_ack;
    wire [31:0] bist_dout;
    wire [7:0]  out_data;
    wire        out_valid;
    wire        out_last;
    wire        frame_gclk;

    clock_gate u_frame_gate (
        .clk       (clk_core),
        .enable    (in_valid | framer_busy | ff_busy | hold_req),
        .test_mode (1'b0),
        .gclk      (frame_gclk)
    );

    framer #(.N(N)) u_framer (
        .clk             (frame_gclk),
        .rst_n           (rst_n),
        .cfg_sync_word   (sync_word),
        .stop_commit     (stop_commit),
        .in_valid        (in_valid),
        .in_ch           (in_ch),
        .in_bit          (in_bit),
        .in_first        (in_first),
        .rssi_trig       (rssi_trig),
        .last_offset     (last_offset),
        .ff_open         (ff_open),
        .ff_ch           (ff_ch),
        .ff_open_ack     (ff_open_ack),
        .ff_open_ok      (ff_open_ok),
        .ff_wr           (ff_wr),
        .ff_wr_idx       (ff_wr_idx),
        .ff_wr_data      (ff_wr_data),
        .ff_commit       (ff_commit),
        .ff_abort        (ff_abort),
        .ff_slot_kept    (ff_slot_kept),
        .frame_end       (frame_end),
        .frame_end_ch    (frame_end_ch),
        .frames_ok       (frames_ok),
        .frames_crc_fail (frames_crc_fail),
        .frames_dropped  (frames_dropped),
        .frames_aborted  (frames_aborted),
        .busy            (framer_busy)
    );

    frame_fifo u_frame_fifo (
        .clk             (frame_gclk),
        .rst_n           (rst_n),
        .ff_open         (ff_open),
        .ff_ch           (ff_ch),
        .ff_open_ack     (ff_open_ack),
        .ff_open_ok      (ff_open_ok),
        .ff_wr           (ff_wr),
        .ff_wr_idx       (ff_wr_idx),
        .ff_wr_data      (ff_wr_data),
        .ff_commit       (ff_commit),
        .ff_abort        (ff_abort),
        .ff_slot_kept    (ff_slot_kept),
        .pw_valid        (pw_valid),
        .pw_data         (pw_data),
        .pw_last         (pw_last),
        .pw_bytes        (pw_bytes),
        .pw_ack_toggle   (pw_ack_toggle),
        .port_frame_idle (port_frame_idle),
        .port_hold       (port_hold),
        .hold_req        (hold_req),
        .hold_ack        (hold_ack),
        .busy            (ff_busy),
        .bist_en         (1'b0),
        .bist_men        (1'b0),
        .bist_wen        (1'b0),
        .bist_ren        (1'b0),
        .bist_addr       (8'd0),
        .bist_din        (32'd0),
        .bist_dout       (bist_dout)
    );

    out_port u_out_port (
        .clk           (clk_port),
        .rst_n         (rst_n),
        .hold_new      (port_hold | stop_commit),
        .pw_valid      (pw_valid),
        .pw_data       (pw_data),
        .pw_last       (pw_last),
        .pw_bytes      (pw_bytes),
        .pw_ack_toggle (pw_ack_toggle),
        .frame_idle    (port_frame_idle),
        .out_data      (out_data),
        .out_valid     (out_valid),
        .out_last      (out_last),
        .out_ready     (out_ready)
    );

    // Case files
    reg [31:0] chips [0:MAX_WORDS-1];
    reg [31:0] model_data [0:MAX_WORDS-1];
    integer chip_count;
    integer expect_bytes;
    integer expect_ends;
    integer errors = 0;
    string  case_name;
    integer seed = 1;
    integer ready_pct = 70;
    integer hold_at = -1;
    integer stop_at = -1;
    integer flags;

    // Reader: random out_ready, hold check, byte log
    reg [8:0]  got [0:MAX_WORDS-1];
    integer    got_count = 0;
    reg        reader_blocked = 1'b0;
    reg        last_stalled = 1'b0;
    reg [8:0]  stalled_byte;

    always @(posedge clk_out) begin
        if (rst_n & (out_valid === 1'bx)) begin
            $display("FAIL out_valid unknown after reset");
            errors = errors + 1;
        end
        if (last_stalled & ~(out_valid & ({out_last, out_data} == stalled_byte))) begin
            $display("FAIL byte changed while out_ready was low at %0t", $time);
            errors = errors + 1;
        end
        last_stalled = out_valid & ~out_ready;
        stalled_byte = {out_last, out_data};
        if (out_valid & out_ready) begin
            got[got_count] = {out_last, out_data};
            got_count = got_count + 1;
        end
        out_ready <= ~reader_blocked & (($urandom % 100) < ready_pct);
    end

    // Frame ends
    reg [1:0] ends [0:1023];
    integer   end_count = 0;

    always @(posedge frame_gclk) begin
        if (frame_end) begin
            ends[end_count] = frame_end_ch;
            end_count = end_count + 1;
        end
    end

    task automatic core_cycles(input integer count);
        repeat (count) @(posedge clk_core);
    endtask

    // Received frames must be whole frames of the model, in order, with gaps allowed
    task automatic check_subsequence;
        integer g;
        integer e;
        integer start;
        integer length;
        integer found;
        integer matched;
        integer k;
        g = 0;
        e = 0;
        matched = 0;
        while (g < got_count) begin
            length = 0;
            while ((g + length < got_count) && !got[g + length][8]) length = length + 1;
            length = length + 1;
            found = 0;
            while (!found && e < expect_bytes) begin
                start = e;
                while (!model_data[6 + e][8]) e = e + 1;
                e = e + 1;
                if (e - start == length) begin
                    found = 1;
                    for (k = 0; k < length; k = k + 1)
                        if (got[g + k] !== model_data[6 + start + k][8:0]) found = 0;
                end
            end
            if (!found) begin
                $display("FAIL received frame at byte %0d is no frame of the model", g);
                errors = errors + 1;
                g = got_count;
            end else begin
                matched = matched + 1;
                g = g + length;
            end
        end
        $display("frames received %0d, all whole frames of the model", matched);
    endtask

    integer i;
    integer word;
    integer gap;
    integer timeout;
    integer hold_seen;
    integer bytes_at_release = -1;
    integer ok_at_hold = -1;
    integer frames_after_release;
    integer hold_done = 0;
    integer stop_done = 0;

    initial begin
        if (!$value$plusargs("case=%s", case_name)) case_name = "tests/cases/back_good";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("ready=%d", ready_pct));
        void'($value$plusargs("hold_at=%d", hold_at));
        void'($value$plusargs("stop_at=%d", stop_at));
        void'($urandom(seed));
        for (i = 0; i < MAX_WORDS; i = i + 1) begin
            chips[i] = 32'hFFFFFFFF;
            model_data[i] = 32'hFFFFFFFF;
        end
        $readmemh({case_name, ".chips"}, chips);
        $readmemh({case_name, ".expect"}, model_data);
        if (chips[10] === 32'hFFFFFFFF || model_data[0] === 32'hFFFFFFFF) begin
            $display("FAIL cannot read case %s", case_name);
            $display("BENCH FAIL");
            $finish;
        end
        sync_word = chips[0][15:0];
        for (i = 0; i < N; i = i + 1) begin
            rssi_trig[16*i +: 16] = chips[1 + i][15:0];
            last_offset[16*i +: 16] = chips[5 + i][15:0];
        end
        flags = chips[9];
        chip_count = chips[10];
        expect_bytes = model_data[0];
        expect_ends = model_data[1];
        reader_blocked = flags[0];

        core_cycles(5);
        #1 rst_n = 1'b1;
        core_cycles(3);

        for (i = 0; i < chip_count; i = i + 1) begin
            word = chips[11 + i];
            gap = (word >> 4) & 8'hFF;
            if (gap > 0) begin
                in_valid <= 1'b0;
                core_cycles(gap);
            end
            in_valid <= 1'b1;
            in_ch    <= word[3:2];
            in_bit   <= word[1];
            in_first <= word[0];
            core_cycles(1);

            // BIST hold in mid-traffic, as mbist asks for it
            if (hold_at >= 0 && i >= hold_at && !hold_done && !port_frame_idle) begin
                hold_done = 1;
                hold_req <= 1'b1;
                #1;
                ok_at_hold = frames_ok;
                $display("hold requested with a frame at the port: %0d", !port_frame_idle);
                hold_seen = 0;
                timeout = 0;
                while (!hold_ack && timeout < 20000) begin
                    in_valid <= 1'b0;
                    core_cycles(1);
                    timeout = timeout + 1;
                    if (out_valid & port_frame_idle) hold_seen = 1;
                end
                if (!hold_ack) begin
                    $display("FAIL no hold_ack");
                    errors = errors + 1;
                end
                if (!port_frame_idle | hold_seen) begin
                    $display("FAIL port not idle at hold_ack");
                    errors = errors + 1;
                end
                core_cycles(200);
                if (out_valid) begin
                    $display("FAIL out_valid high during the hold");
                    errors = errors + 1;
                end
                hold_req <= 1'b0;
                core_cycles(1);
                bytes_at_release = got_count;
            end

            // Deferred core reset: stop committing, wait for the frame boundary, reset
            if (stop_at >= 0 && i >= stop_at && !stop_done && !port_frame_idle) begin
                stop_done = 1;
                stop_commit <= 1'b1;
                in_valid <= 1'b0;
                timeout = 0;
                core_cycles(2);
                while (!port_frame_idle && timeout < 20000) begin
                    core_cycles(1);
                    timeout = timeout + 1;
                end
                $display("core reset taken after %0d cycles", timeout);
                @(negedge clk_core);
                rst_n = 1'b0;
                stop_commit <= 1'b0;
                core_cycles(4);
                @(negedge clk_core);
                rst_n = 1'b1;
                end_count = 0;
            end
        end
        in_valid <= 1'b0;
        reader_blocked = 1'b0;
        core_cycles(4);
        #1;

        timeout = 0;
        while (timeout < 200000 && (((hold_at < 0 && stop_at < 0) && got_count < expect_bytes)
                                    || framer_busy || ff_busy || !port_frame_idle)) begin
            core_cycles(1);
            timeout = timeout + 1;
        end
        core_cycles(100);
        $display("end: wait %0d, framer busy %b, fifo busy %b, port idle %b, out_valid %b, pw_valid %b",
                 timeout, framer_busy, ff_busy, port_frame_idle, out_valid, pw_valid);

        if (hold_at >= 0 || stop_at >= 0) begin
            check_subsequence;
            if (!hold_done && !stop_done) begin
                $display("FAIL hold or reset never met a frame at the port");
                errors = errors + 1;
            end
            if (bytes_at_release >= 0 && got_count == bytes_at_release) begin
                $display("FAIL no traffic after the hold");
                errors = errors + 1;
            end

            // Frames still open at the hold are lost and not counted, so every
            // frame counted from the hold on leaves the port after the flush
            if (hold_done) begin
                frames_after_release = 0;
                for (i = bytes_at_release; i < got_count; i = i + 1)
                    if (got[i][8]) frames_after_release = frames_after_release + 1;
                $display("frames_ok %0d at the hold and %0d at the end, %0d frames after the flush",
                         ok_at_hold, frames_ok, frames_after_release);
                if (((frames_ok - ok_at_hold) & 8'hFF) != frames_after_release) begin
                    $display("FAIL frames_ok counted %0d frames from the hold on, %0d left the port",
                             (frames_ok - ok_at_hold) & 8'hFF, frames_after_release);
                    errors = errors + 1;
                end
            end
            if (got_count == 0 || !got[got_count - 1][8]) begin
                $display("FAIL stream does not end on a whole frame: last %03h of %0d", got[got_count - 1], got_count);
                errors = errors + 1;
            end
        end else begin
            if (got_count != expect_bytes) begin
                $display("FAIL bytes: got %0d, model %0d", got_count, expect_bytes);
                errors = errors + 1;
            end
            for (i = 0; i < got_count && i < expect_bytes; i = i + 1) begin
                if (got[i] !== model_data[6 + i][8:0]) begin
                    if (errors < 10) $display("FAIL byte %0d: got %03h, model %03h", i, got[i], model_data[6 + i][8:0]);
                    errors = errors + 1;
                end
            end
            if (end_count != expect_ends) begin
                $display("FAIL frame ends: got %0d, model %0d", end_count, expect_ends);
                errors = errors + 1;
            end
            for (i = 0; i < end_count && i < expect_ends; i = i + 1) begin
                if (ends[i] !== model_data[6 + expect_bytes + i][1:0]) begin
                    $display("FAIL frame end %0d: channel %0d, model %0d", i, ends[i], model_data[6 + expect_bytes + i][1:0]);
                    errors = errors + 1;
                end
            end
            if ({frames_ok, frames_crc_fail, frames_dropped, frames_aborted} !==
                {model_data[2][7:0], model_data[3][7:0], model_data[4][7:0], model_data[5][7:0]}) begin
                $display("FAIL counters ok/crc/dropped/aborted %0d/%0d/%0d/%0d, model %0d/%0d/%0d/%0d",
                         frames_ok, frames_crc_fail, frames_dropped, frames_aborted,
                         model_data[2], model_data[3], model_data[4], model_data[5]);
                errors = errors + 1;
            end
        end

        $display("case %s: %0d bytes, %0d frame ends, counters %0d/%0d/%0d/%0d",
                 case_name, got_count, end_count, frames_ok, frames_crc_fail, frames_dropped, frames_aborted);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
