// Unit bench: register ring protocol, configuration and status crossings
`timescale 1ns/1ps

module tb_reg_ring;

    localparam N = 4;
    localparam RING_LEN = 296;
    localparam real CORE_NS = 8.474;
    localparam real RING_NS = 100.0;
    localparam real SMP_NS = 101.7;

    reg clk_core = 1'b0;
    reg clk_ring = 1'b0;
    reg clk_smp = 1'b0;
    reg rst_n = 1'b0;

    always #(CORE_NS / 2.0) clk_core = ~clk_core;
    initial begin
        #37.3;
        forever #(RING_NS / 2.0) clk_ring = ~clk_ring;
    end
    always #(SMP_NS / 2.0) clk_smp = ~clk_smp;

    reg ring_in = 1'b0;
    reg ring_en = 1'b0;
    wire ring_out;
    wire ring_core_reset;
    wire ring_smp_reset;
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

    // Status, as the core drives it
    reg [205:0] status;
    reg [7:0]   dropped = 8'd0;
    reg [7:0]   overflow = 8'd0;
    reg         smp_counting = 1'b0;
    wire [7:0]  dropped_gray = dropped ^ (dropped >> 1);
    wire [7:0]  overflow_gray = overflow ^ (overflow >> 1);

    always @(posedge clk_smp) begin
        if (smp_counting & ($urandom % 4 == 0)) dropped <= dropped + 8'd1;
        if (smp_counting & ($urandom % 3 == 0)) overflow <= overflow + 8'd1;
    end

    reg_ring #(.N(N)) dut (
        .clk_ring              (clk_ring),
        .rst_ring_n            (rst_n),
        .ring_in               (ring_in),
        .ring_en               (ring_en),
        .ring_out              (ring_out),
        .clk_core              (clk_core),
        .rst_core_pad_n        (rst_n),
        .core_clearing         (1'b0),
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
        .st_core_reset_pending (status[0]),
        .st_core_reset_taken   (status[1]),
        .st_mbist_busy         (status[2]),
        .st_mbist_done         (status[3]),
        .st_mbist_fail         (status[10:4]),
        .st_mbist_fail_addr    (status[73:11]),
        .st_smp_dropped_gray   (dropped_gray),
        .st_fifo_overflow_gray (overflow_gray),
        .st_frames_ok          (status[81:74]),
        .st_frames_crc_fail    (status[89:82]),
        .st_frames_dropped     (status[97:90]),
        .st_frames_aborted     (status[105:98]),
        .st_chan_state         (status[117:106]),
        .st_last_offset        (status[181:118]),
        .st_fft_count          (status[189:182]),
        .st_fft_latency_max    (status[205:190])
    );

    wire [71:0] cfg_seen = {cfg_loop_ki, cfg_loop_kp, cfg_sync_word, cfg_chip_len, cfg_line_spacing,
                            cfg_tone_step, cfg_rssi_threshold, cfg_chan_enable, cfg_fft_continuous,
                            cfg_mbist_mask, cfg_mbist_run, cfg_gates_open};

    localparam [73:0] CFG_RESET = {3'd6, 3'd3, 16'h2DD4, 4'd8, 8'd64, 8'd16,
                                   16'h0100, 4'hF, 1'b0, 7'd0, 1'b0, 1'b0, 1'b0, 1'b0};

    integer errors = 0;
    integer i;
    integer trial;
    reg [RING_LEN-1:0] image;
    reg [RING_LEN-1:0] readback;
    reg [73:0] setting;
    reg [73:0] prev_setting;
    reg [205:0] prev_status;
    reg [7:0] dropped_prev;
    real t_update;
    real t_seen;
    real worst_cfg = 0.0;
    real worst_status = 0.0;

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            $display("FAIL %s at %0t", what, $time);
            errors = errors + 1;
        end
    endtask

    // One access: shift RING_LEN bits in, bit 0 first, and read what comes out
    task automatic access(input [RING_LEN-1:0] bits_in, output [RING_LEN-1:0] bits_out);
        integer k;
        for (k = 0; k < RING_LEN; k = k + 1) begin
            @(negedge clk_ring);
            bits_out[k] = ring_out;
            ring_en = 1'b1;
            ring_in = bits_in[k];
        end
        @(negedge clk_ring);
        ring_en = 1'b0;
        @(posedge clk_ring);
        t_update = $realtime;
        #1;
    endtask

    // Expected read-only part for the current status
    function automatic [RING_LEN-1:74] status_image(input [205:0] s, input [7:0] d, input [7:0] o);
        status_image = {s[205:74], o, d, s[73:0]};
    endfunction

    // Measure how long a written configuration takes to reach the core copy
    task automatic wait_cfg(input [71:0] value);
        integer guard;
        guard = 0;
        while (cfg_seen !== value && guard < 2000) begin
            @(posedge clk_core);
            guard = guard + 1;
        end
        #0.1;
        t_seen = $realtime;
        check(cfg_seen === value, "configuration did not reach the core");
        if (t_seen - t_update > worst_cfg) worst_cfg = t_seen - t_update;
    endtask

    initial begin
        status = {7{$urandom}};

        // Reset values, in the core and in the ring, and the first shift after reset
        #300;
        check(ring_out === 1'b0, "ring_out after reset");
        check(cfg_seen === CFG_RESET[73:2], "core configuration in reset");
        check(cfg_chan_enable === 4'hF && cfg_rssi_threshold === 16'h0100 && cfg_tone_step === 8'd16
              && cfg_line_spacing === 8'd64 && cfg_chip_len === 4'd8 && cfg_sync_word === 16'h2DD4
              && cfg_loop_kp === 3'd3 && cfg_loop_ki === 3'd6 && cfg_gates_open === 1'b0
              && cfg_mbist_run === 1'b0 && cfg_mbist_mask === 7'd0 && cfg_fft_continuous === 1'b0,
              "reset values of the named fields");
        @(negedge clk_ring);
        rst_n = 1'b1;
        access({RING_LEN{1'b0}} | CFG_RESET, readback);
        check(readback[73:0] === CFG_RESET, "reset values read back");
        check(readback[RING_LEN-1:74] === {(RING_LEN-74){1'b0}}, "status reads zero before the first update");
        $display("reset image %h", readback[73:0]);

        // Writes of random settings, each read back by the next access
        for (trial = 0; trial < 6; trial = trial + 1) begin
            status = {7{$urandom}};
            repeat (30) @(posedge clk_ring);
            setting = {$urandom, $urandom, $urandom};
            setting[3] = 1'b0;
            image = {{$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom}, setting};
            access(image, readback);
            check(ring_core_reset === setting[0] && ring_smp_reset === setting[1], "ring-domain reset bits at the update edge");
            wait_cfg(setting[73:2]);
            if (trial > 0) begin
                check(readback[73:0] === prev_setting, "writable fields read back");
                check(readback[RING_LEN-1:74] === status_image(prev_status, dropped, overflow), "status read back");
            end
            prev_setting = setting;
            prev_status = status;
        end

        // No update without a shift: a long idle keeps the image
        repeat (20) @(posedge clk_ring);
        check(ring_out === setting[0], "idle edges changed the image");

        // Status age: change a field and time its arrival in the ring-side copy
        for (trial = 0; trial < 40; trial = trial + 1) begin
            repeat ($urandom % 7) @(posedge clk_core);
            status[81:74] = status[81:74] + 8'd1;
            t_update = $realtime;
            while (dut.status_copy[81:74] !== status[81:74]) @(posedge clk_ring);
            if ($realtime - t_update > worst_status) worst_status = $realtime - t_update;
        end

        // Sample-domain counters while they count, then settled
        smp_counting = 1'b1;
        access({{(RING_LEN-74){1'b0}}, setting}, readback);
        dropped_prev = dropped;
        repeat (5) @(posedge clk_ring);
        smp_counting = 1'b0;
        repeat (10) @(posedge clk_ring);
        access({{(RING_LEN-74){1'b0}}, setting}, readback);
        check(readback[155:148] <= dropped_prev && readback[155:148] + 8'd4 >= dropped_prev, "dropped count while counting");
        access({{(RING_LEN-74){1'b0}}, setting}, readback);
        check(readback[155:148] === dropped && readback[163:156] === overflow, "settled Gray counters");
        $display("dropped %0d overflow %0d read %0d %0d", dropped, overflow, readback[155:148], readback[163:156]);

        // Ring reset in mid-shift, then a shift in the first edge after release
        fork
            begin
                for (i = 0; i < 100; i = i + 1) begin
                    @(negedge clk_ring);
                    ring_en = 1'b1;
                    ring_in = 1'b1;
                end
            end
            begin
                repeat (40) @(posedge clk_ring);
                #3 rst_n = 1'b0;
                @(posedge clk_ring);
                #1;
                check(ring_out === 1'b0 && ring_core_reset === 1'b0, "ring not held in reset");
                check(dut.shift[RING_LEN-1] === 1'b0, "ring shifted in reset");
                #10;
                check(cfg_seen === CFG_RESET[73:2], "core copy not reset by the pad reset");
            end
        join
        @(negedge clk_ring);
        ring_en = 1'b1;
        ring_in = 1'b1;
        rst_n = 1'b1;
        @(posedge clk_ring);
        #1;
        check(dut.shift[RING_LEN-1] === 1'b1, "no shift in the first edge after reset");
        ring_en = 1'b0;
        repeat (3) @(posedge clk_ring);

        $display("config in use at most %0.1f ns after the update edge", worst_cfg);
        $display("status copy at most %0.1f ns behind a status change", worst_status);
        check(worst_cfg < 1000.0, "configuration later than 1 us");
        check(worst_status < 2000.0, "status older than 2 us");
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
