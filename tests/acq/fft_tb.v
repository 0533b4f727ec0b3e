// FFT unit bench: one burst buffer, a stream case, spectrum and offset against the model
`timescale 1ns/1ps
module fft_tb;

    localparam PRELOAD = 600;
    localparam TRAILING = 40;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #4.237 clk = ~clk;

    reg [31:0] stream [0:PRELOAD + TRAILING];
    reg [31:0] reference [0:515];
    integer    error;

    reg         wr_valid = 1'b0;
    reg  [31:0] wr_data = 32'd0;
    wire        wr_done;
    wire [8:0]  wr_ptr;
    wire        fill_full;
    wire        fft_rd_req;
    wire [8:0]  fft_rd_addr;
    wire        fft_rd_gnt;
    wire [31:0] rd_data;
    wire        rd_valid;
    wire        rd_src;
    wire        rp_rd_gnt;
    wire        bb_hold_ack;
    wire [31:0] bb_bist_dout;

    burst_buffer u_bb (
        .clk         (clk),
        .rst_n       (rst_n),
        .restart     (1'b0),
        .wr_valid    (wr_valid),
        .wr_data     (wr_data),
        .wr_done     (wr_done),
        .wr_ptr      (wr_ptr),
        .fill_full   (fill_full),
        .fft_rd_req  (fft_rd_req),
        .fft_rd_addr (fft_rd_addr),
        .fft_rd_gnt  (fft_rd_gnt),
        .rp_rd_req   (1'b0),
        .rp_rd_addr  (9'd0),
        .rp_rd_gnt   (rp_rd_gnt),
        .rd_data     (rd_data),
        .rd_valid    (rd_valid),
        .rd_src      (rd_src),
        .hold_req    (1'b0),
        .hold_ack    (bb_hold_ack),
        .bist_en     (1'b0),
        .bist_men    (1'b0),
        .bist_wen    (1'b0),
        .bist_ren    (1'b0),
        .bist_addr   (9'd0),
        .bist_din    (32'd0),
        .bist_dout   (bb_bist_dout)
    );

    reg         req = 1'b0;
    reg         hold_req = 1'b0;
    integer     hold_test = 0;
    reg  [7:0]  line_spacing = 8'd64;
    wire [1:0]  rd_ch;
    wire        busy;
    wire        gnt;
    wire [1:0]  gnt_ch;
    wire        done;
    wire [1:0]  done_ch;
    wire [15:0] offset;
    wire [7:0]  count;
    wire [15:0] latency_max;
    wire        hold_ack;
    wire [31:0] dout_a;
    wire [31:0] dout_b;

    fft #(.N(1)) u_fft (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_line_spacing (line_spacing),
        .req              (req),
        .bb_wr_done       (wr_done),
        .bb_wr_ptr        (wr_ptr),
        .rd_req           (fft_rd_req),
        .rd_addr          (fft_rd_addr),
        .rd_ch            (rd_ch),
        .rd_gnt           (fft_rd_gnt),
        .rd_data          (rd_data),
        .rd_valid         (rd_valid & ~rd_src),
        .busy             (busy),
        .gnt              (gnt),
        .gnt_ch           (gnt_ch),
        .done             (done),
        .done_ch          (done_ch),
        .offset           (offset),
        .count            (count),
        .latency_max      (latency_max),
        .hold_req         (hold_req),
        .hold_ack         (hold_ack),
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

    integer errors = 0;
    integer cycle = 0;
    integer grant_cycle = -1;
    integer done_cycle = -1;
    integer index;
    integer k;
    string case_name;
    string case_dir = "tests/cases";

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (gnt) begin
            grant_cycle <= cycle;
            if (!wr_done) begin
                $display("FAIL grant outside a write cycle");
                errors = errors + 1;
            end
            if (wr_ptr != (PRELOAD % 512)) begin
                $display("FAIL grant on slot %0d, expected %0d", wr_ptr, PRELOAD % 512);
                errors = errors + 1;
            end
        end
        if (done) begin
            done_cycle <= cycle;
        end
        if (hold_ack && !done && done_cycle < 0 && grant_cycle >= 0) begin
            $display("FAIL hold acknowledged during the run");
            errors = errors + 1;
        end
        if (gnt && hold_req) begin
            $display("FAIL grant during a hold");
            errors = errors + 1;
        end
    end

    task write_word(input [31:0] word);
        begin
            @(negedge clk);
            wr_valid = 1'b1;
            wr_data  = word;
            @(negedge clk);
            wr_valid = 1'b0;
        end
    endtask

    initial begin
        if ($value$plusargs("cases=%s", case_dir)) begin
        end
        if (!$value$plusargs("case=%s", case_name)) begin
            $display("FAIL no +case");
            $finish;
        end
        $readmemh({case_dir, "/fft_", case_name, "_stream.hex"}, stream);
        $readmemh({case_dir, "/fft_", case_name, "_expect.hex"}, reference);
        line_spacing = reference[0][7:0];
        hold_test = $test$plusargs("hold");

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        for (index = 0; index < PRELOAD; index = index + 1) begin
            write_word(stream[index]);
        end

        req = 1'b1;
        repeat (20) @(negedge clk);
        write_word(stream[PRELOAD]);
        if (grant_cycle < 0) begin
            $display("FAIL no grant at the write");
            errors = errors + 1;
        end
        req = 1'b0;

        // A BIST hold during the run is acknowledged only once the estimate is out
        if (hold_test) begin
            repeat (100) @(negedge clk);
            hold_req = 1'b1;
            req = 1'b1;
        end

        // Writes during the passes: the oldest slots have been read by then
        for (index = PRELOAD + 1; index <= PRELOAD + TRAILING; index = index + 1) begin
            repeat (95) @(negedge clk);
            if (done_cycle < 0) begin
                write_word(stream[index]);
            end
        end

        k = 0;
        while (done_cycle < 0 && k < 8000) begin
            @(negedge clk);
            k = k + 1;
        end

        if (hold_test) begin
            repeat (1000) @(negedge clk);
            write_word(stream[PRELOAD]);
            if (!hold_ack || busy) begin
                $display("FAIL hold not acknowledged after the estimate");
                errors = errors + 1;
            end
            hold_req = 1'b0;
            req = 1'b0;
        end

        if (done_cycle < 0) begin
            $display("FAIL no estimate");
            errors = errors + 1;
        end else begin
            if (offset !== reference[1][15:0]) begin
                $display("FAIL offset %0d, model %0d", $signed(offset), $signed(reference[1][15:0]));
                errors = errors + 1;
            end

            // Accuracy against the burst's own offset, where the case has a burst
            if ($isunknown(reference[515])) begin
                $display("FAIL expect file without the burst offset");
                errors = errors + 1;
            end else if (reference[515] != 0) begin
                error = $signed(offset) - $signed(reference[514][15:0]);
                if (error > $signed(reference[515]) || error < -$signed(reference[515])) begin
                    $display("FAIL offset %0d, burst at %0d, more than %0d/64 bin away", $signed(offset),
                             $signed(reference[514][15:0]), reference[515]);
                    errors = errors + 1;
                end
            end

            if (latency_max != done_cycle - grant_cycle) begin
                $display("FAIL latency_max %0d, measured %0d", latency_max, done_cycle - grant_cycle);
                errors = errors + 1;
            end
            if (latency_max > 3500) begin
                $display("FAIL latency %0d over 3500", latency_max);
                errors = errors + 1;
            end
            if (count != 8'd1) begin
                $display("FAIL count %0d", count);
                errors = errors + 1;
            end
            for (k = 0; k < 512; k = k + 1) begin
                if (u_fft.u_mem_a.g_512.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] !== {16'd0, reference[2 + k][15:0]}) begin
                    if (errors < 10) begin
                        $display("FAIL bin %0d magnitude %0d, model %0d", k,
                                 u_fft.u_mem_a.g_512.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k][15:0], reference[2 + k][15:0]);
                    end
                    errors = errors + 1;
                end
            end
            $display("FIGURE offset %0d latency %0d", $signed(offset), latency_max);
        end

        if (errors == 0) begin
            $display("PASS fft_%0s", case_name);
        end else begin
            $display("FAIL fft_%0s with %0d errors", case_name, errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("FAIL watchdog");
        $finish;
    end

endmodule
