// Unit testbench: nco_rotator, matched_filter and viterbi chained, against model vectors
`timescale 1ns/1ps

module demod_tb;

    localparam N = 4;
    localparam MAX_IN = 32768;
    localparam MAX_OUT = 16384;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    // Case files
    reg [31:0] cfg [0:8];
    reg [39:0] stimulus [0:MAX_IN-1];
    reg [35:0] expect_rot [0:MAX_IN-1];
    reg [75:0] expect_mf [0:MAX_OUT-1];
    reg [7:0]  expect_search [0:15];
    reg [3:0]  expect_vit [0:MAX_OUT-1];

    reg [7:0] tone_step;
    reg [3:0] chip_len;
    reg [4*N-1:0] search_chip_len;
    reg [2:0] loop_kp;
    reg [2:0] loop_ki;

    // Stimulus
    reg        load;
    reg [1:0]  load_ch;
    reg [15:0] load_offset;
    reg        dm_valid;
    reg [1:0]  dm_ch;
    reg [31:0] dm_data;
    reg        dm_first;
    reg        dm_search;

    // Gated clock as in the core, enable latched while the clock is low
    wire demod_busy;
    reg  gate_open;
    wire gclk;

    always @(*) begin
        if (!clk)
            gate_open = load | dm_valid | demod_busy;
    end

    assign gclk = clk & gate_open;

    wire        rot_valid;
    wire [1:0]  rot_ch;
    wire [31:0] rot_data;
    wire        rot_first;
    wire        rot_search;
    wire        rot_busy;
    wire        mf_valid;
    wire [1:0]  mf_ch;
    wire        mf_first;
    wire [71:0] mf_corr;
    wire        search_done;
    wire [1:0]  search_ch;
    wire [3:0]  search_phase;
    wire        mf_busy;
    wire        chip_valid;
    wire [1:0]  chip_ch;
    wire        chip_bit;
    wire        chip_first;
    wire        vit_busy;

    assign demod_busy = rot_busy | mf_busy | vit_busy;

    nco_rotator #(.N(N)) u_nco (
        .clk         (gclk),
        .rst_n       (rst_n),
        .load        (load),
        .load_ch     (load_ch),
        .load_offset (load_offset),
        .in_valid    (dm_valid),
        .in_ch       (dm_ch),
        .in_data     (dm_data),
        .in_first    (dm_first),
        .in_search   (dm_search),
        .out_valid   (rot_valid),
        .out_ch      (rot_ch),
        .out_data    (rot_data),
        .out_first   (rot_first),
        .out_search  (rot_search),
        .busy        (rot_busy)
    );

    matched_filter #(.N(N)) u_mf (
        .clk           (gclk),
        .rst_n         (rst_n),
        .cfg_tone_step (tone_step),
        .cfg_chip_len  (chip_len),
        .search_chip_len (search_chip_len),
        .search_start  (load),
        .search_start_ch (load_ch),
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
        .clk         (gclk),
        .rst_n       (rst_n),
        .cfg_loop_kp (loop_kp),
        .cfg_loop_ki (loop_ki),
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

    // Checkers, each output matched in order within its channel
    integer errors = 0;
    integer rot_seen = 0;
    integer mf_seen = 0;
    integer search_seen = 0;
    integer vit_seen = 0;
    integer rot_next [0:N-1];
    integer mf_next [0:N-1];
    integer vit_next [0:N-1];
    integer search_next [0:N-1];
    integer c;

    task automatic report(input string what, input integer index, input [79:0] got, input [79:0] want);
        if (errors < 10)
            $display("MISMATCH %s #%0d: got %h expected %h", what, index, got, want);
        errors = errors + 1;
    endtask

    always @(posedge clk) begin
        if (rst_n && ^{rot_valid, mf_valid, search_done, chip_valid, rot_busy, mf_busy, vit_busy} === 1'bx)
            report("unknown control output", 0, {73'd0, rot_valid, mf_valid, search_done, chip_valid, rot_busy, mf_busy, vit_busy}, 80'd0);

        if (rst_n && rot_valid) begin
            while (rot_next[rot_ch] < cfg[5] && expect_rot[rot_next[rot_ch]][33:32] != rot_ch)
                rot_next[rot_ch] = rot_next[rot_ch] + 1;
            if (rot_next[rot_ch] >= cfg[5])
                report("rotator extra", rot_seen, {46'd0, rot_ch, rot_data}, 80'd0);
            else if (expect_rot[rot_next[rot_ch]][31:0] !== rot_data)
                report("rotator", rot_seen, {46'd0, rot_ch, rot_data}, {44'd0, expect_rot[rot_next[rot_ch]]});
            rot_next[rot_ch] = rot_next[rot_ch] + 1;
            rot_seen = rot_seen + 1;
        end

        if (rst_n && mf_valid) begin
            while (mf_next[mf_ch] < cfg[6] && expect_mf[mf_next[mf_ch]][74:73] != mf_ch)
                mf_next[mf_ch] = mf_next[mf_ch] + 1;
            if (mf_next[mf_ch] >= cfg[6])
                report("chip extra", mf_seen, {5'd0, mf_ch, mf_first, mf_corr}, 80'd0);
            else if (expect_mf[mf_next[mf_ch]][72:0] !== {mf_first, mf_corr})
                report("chip", mf_seen, {5'd0, mf_ch, mf_first, mf_corr}, {4'd0, expect_mf[mf_next[mf_ch]]});
            mf_next[mf_ch] = mf_next[mf_ch] + 1;
            mf_seen = mf_seen + 1;
        end

        if (rst_n && search_done) begin
            while (search_next[search_ch] < cfg[7] && expect_search[search_next[search_ch]][7:6] != search_ch)
                search_next[search_ch] = search_next[search_ch] + 1;
            if (search_next[search_ch] >= cfg[7])
                report("search extra", search_seen, {74'd0, search_ch, search_phase}, 80'd0);
            else if (expect_search[search_next[search_ch]][3:0] !== search_phase)
                report("search", search_seen, {74'd0, search_ch, search_phase}, {72'd0, expect_search[search_next[search_ch]]});
            else
                $display("search ch %0d phase %0d", search_ch, search_phase);
            search_next[search_ch] = search_next[search_ch] + 1;
            search_seen = search_seen + 1;
        end

        if (rst_n && chip_valid) begin
            while (vit_next[chip_ch] < cfg[8] && expect_vit[vit_next[chip_ch]][3:2] != chip_ch)
                vit_next[chip_ch] = vit_next[chip_ch] + 1;
            if (vit_next[chip_ch] >= cfg[8])
                report("decided extra", vit_seen, {76'd0, chip_ch, chip_first, chip_bit}, 80'd0);
            else if (expect_vit[vit_next[chip_ch]][1:0] !== {chip_first, chip_bit})
                report("decided", vit_seen, {76'd0, chip_ch, chip_first, chip_bit}, {76'd0, expect_vit[vit_next[chip_ch]]});
            vit_next[chip_ch] = vit_next[chip_ch] + 1;
            vit_seen = vit_seen + 1;
        end
    end

    // Drive the records, a random idle now and then, never one channel in two cycles running.
    // A load takes the chip length for the search as acq_ctrl does at the estimate. A chip_len
    // record waits until the samples before it have passed the chip timing.
    string name;
    integer seed;
    integer idle_percent;
    integer index;
    integer idle;
    reg [39:0] record;
    reg        last_valid;
    reg [1:0]  last_ch;

    initial begin
        if (!$value$plusargs("case=%s", name))
            name = "four";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("idle=%d", idle_percent))
            idle_percent = 25;
        $readmemh({"tests/cases/demod_", name, "_cfg.hex"}, cfg);
        $readmemh({"tests/cases/demod_", name, "_in.hex"}, stimulus);
        $readmemh({"tests/cases/demod_", name, "_rot.hex"}, expect_rot);
        $readmemh({"tests/cases/demod_", name, "_mf.hex"}, expect_mf);
        $readmemh({"tests/cases/demod_", name, "_search.hex"}, expect_search);
        $readmemh({"tests/cases/demod_", name, "_vit.hex"}, expect_vit);
        tone_step = cfg[0][7:0];
        chip_len = cfg[1][3:0];
        search_chip_len = {N{chip_len}};
        loop_kp = cfg[2][2:0];
        loop_ki = cfg[3][2:0];
        for (c = 0; c < N; c = c + 1) begin
            rot_next[c] = 0;
            mf_next[c] = 0;
            vit_next[c] = 0;
            search_next[c] = 0;
        end
        idle = $urandom(seed);

        load = 1'b0;
        load_ch = 2'd0;
        load_offset = 16'd0;
        dm_valid = 1'b0;
        dm_ch = 2'd0;
        dm_data = 32'd0;
        dm_first = 1'b0;
        dm_search = 1'b0;
        last_valid = 1'b0;
        last_ch = 2'd0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        index = 0;
        while (index < cfg[4]) begin
            record = stimulus[index];
            load = 1'b0;
            dm_valid = 1'b0;
            if ((last_valid && record[39:38] == 2'd0 && record[37:36] == last_ch) ||
                ($urandom % 100 < idle_percent)) begin
                last_valid = 1'b0;
            end else if (record[39:38] == 2'd1) begin
                load = 1'b1;
                load_ch = record[37:36];
                load_offset = record[15:0];
                search_chip_len[4*record[37:36] +: 4] = chip_len;
                last_valid = 1'b0;
                index = index + 1;
            end else if (record[39:38] == 2'd2) begin
                repeat (8) @(negedge clk);
                chip_len = record[3:0];
                last_valid = 1'b0;
                index = index + 1;
            end else begin
                dm_valid = 1'b1;
                dm_ch = record[37:36];
                dm_first = record[35];
                dm_search = record[34];
                dm_data = record[31:0];
                last_valid = 1'b1;
                last_ch = record[37:36];
                index = index + 1;
            end
            @(negedge clk);
        end
        load = 1'b0;
        dm_valid = 1'b0;

        // Drain, then the clock gate must close
        repeat (100) @(negedge clk);
        if (demod_busy) begin
            $display("MISMATCH busy still high after the drain");
            errors = errors + 1;
        end
        if (rot_seen != cfg[5] || mf_seen != cfg[6] || search_seen != cfg[7] || vit_seen != cfg[8]) begin
            $display("MISMATCH counts: rotator %0d/%0d chips %0d/%0d searches %0d/%0d decided %0d/%0d",
                     rot_seen, cfg[5], mf_seen, cfg[6], search_seen, cfg[7], vit_seen, cfg[8]);
            errors = errors + 1;
        end
        $display("case %s: %0d samples, %0d chips, %0d searches, %0d decided chips, %0d errors",
                 name, rot_seen, mf_seen, search_seen, vit_seen, errors);
        if (errors == 0)
            $display("CASE PASS %s", name);
        else
            $display("CASE FAIL %s", name);
        $finish;
    end

    // Watchdog
    initial begin
        #20ms;
        $display("CASE FAIL watchdog");
        $finish;
    end

endmodule
