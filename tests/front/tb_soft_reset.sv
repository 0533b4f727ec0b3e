// CDC FIFO pointers in the first cycle of each soft reset, in four states (Icarus)
`timescale 1ns/1ps
module tb_soft_reset;

    reg         clk_core = 1'b0;
    reg         clk_smp = 1'b0;
    reg         clk_ring = 1'b0;
    reg         rst_n = 1'b1;
    reg  [23:0] smp_iq = 24'd0;
    reg  [2:0]  smp_ch = 3'd0;
    reg         smp_valid = 1'b0;
    wire        clk_out;
    wire [7:0]  out_data;
    wire        out_valid;
    wire        out_last;
    wire        ring_out;
    wire [3:0]  scan_out;

    fluke_rx_core dut (
        .clk_core  (clk_core),
        .rst_n     (rst_n),
        .clk_smp   (clk_smp),
        .smp_iq    (smp_iq),
        .smp_ch    (smp_ch),
        .smp_valid (smp_valid),
        .clk_out   (clk_out),
        .out_data  (out_data),
        .out_valid (out_valid),
        .out_last  (out_last),
        .out_ready (1'b1),
        .clk_ring  (clk_ring),
        .ring_in   (1'b0),
        .ring_en   (1'b0),
        .ring_out  (ring_out),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (4'd0),
        .scan_out  (scan_out)
    );

    initial begin
        #1.3;
        forever #4.237 clk_core = ~clk_core;
    end

    initial begin
        #37.1;
        forever #50.85 clk_smp = ~clk_smp;
    end

    initial begin
        #13.7;
        forever #50.0 clk_ring = ~clk_ring;
    end

    // Channels in turn at every clk_smp edge
    always @(negedge clk_smp) begin
        smp_iq <= $random;
        smp_ch <= (smp_ch == 3'd3) ? 3'd0 : smp_ch + 3'd1;
        smp_valid <= rst_n;
    end

    integer errors = 0;

    // Pointers known, Gray and binary forms of one value
    task check_pointers(input [8*40-1:0] what);
        begin
            if (^{dut.g_ch[0].u_fifo.rd_bin, dut.g_ch[1].u_fifo.rd_bin, dut.g_ch[2].u_fifo.rd_bin, dut.g_ch[3].u_fifo.rd_bin,
                  dut.g_ch[0].u_fifo.wr_bin, dut.g_ch[1].u_fifo.wr_bin, dut.g_ch[2].u_fifo.wr_bin, dut.g_ch[3].u_fifo.wr_bin} === 1'bx) begin
                $display("ERROR %0t %0s: a FIFO pointer is unknown", $time, what);
                errors = errors + 1;
            end
            if (dut.g_ch[0].u_fifo.rd_gray !== (dut.g_ch[0].u_fifo.rd_bin ^ (dut.g_ch[0].u_fifo.rd_bin >> 1)) ||
                dut.g_ch[0].u_fifo.wr_gray !== (dut.g_ch[0].u_fifo.wr_bin ^ (dut.g_ch[0].u_fifo.wr_bin >> 1))) begin
                $display("ERROR %0t %0s: Gray and binary pointers of channel 0 differ", $time, what);
                errors = errors + 1;
            end
        end
    endtask

    // The reset needs a falling edge in simulation
    initial begin
        #5;
        rst_n = 1'b0;
        #500.3;
        rst_n = 1'b1;
        #20000;
        check_pointers("after rst_n");

        // Sample reset: in the cycle it asserts, every flop it clears is
        // unknown, and the write enables must not be
        force dut.u_clk_rst.ring_smp_reset = 1'b1;
        @(posedge dut.u_clk_rst.smp_request);
        #1;
        force dut.u_clk_rst.smp_run = 1'bx;
        force dut.u_smp_capture.fifo_wr = 4'bxxxx;
        force dut.u_smp_capture.valid_q = 1'bx;
        @(negedge clk_smp);
        #50.7;
        if ({dut.g_ch[0].u_fifo.push, dut.g_ch[1].u_fifo.push, dut.g_ch[2].u_fifo.push, dut.g_ch[3].u_fifo.push} !== 4'b0000) begin
            $display("ERROR %0t smp_reset: FIFO write enables %b in the first cycle, expected 0000", $time,
                     {dut.g_ch[3].u_fifo.push, dut.g_ch[2].u_fifo.push, dut.g_ch[1].u_fifo.push, dut.g_ch[0].u_fifo.push});
            errors = errors + 1;
        end
        #1;
        release dut.u_clk_rst.smp_run;
        release dut.u_smp_capture.fifo_wr;
        release dut.u_smp_capture.valid_q;
        #1000;
        check_pointers("smp_reset");
        release dut.u_clk_rst.ring_smp_reset;
        #5000;
        check_pointers("after smp_reset");

        // Core reset with full FIFOs: the decimators stop taking words, then
        // everything the reset clears is unknown in its first cycle, and the
        // read enables must still be known
        force dut.g_ch[0].u_dec.busy = 1'b1;
        force dut.g_ch[1].u_dec.busy = 1'b1;
        force dut.g_ch[2].u_dec.busy = 1'b1;
        force dut.g_ch[3].u_dec.busy = 1'b1;
        force dut.g_ch[0].u_dec.step = 3'd0;
        force dut.g_ch[1].u_dec.step = 3'd0;
        force dut.g_ch[2].u_dec.step = 3'd0;
        force dut.g_ch[3].u_dec.step = 3'd0;
        #5000;
        force dut.u_clk_rst.ring_core_reset = 1'b1;
        @(posedge dut.u_clk_rst.taken);
        #1;
        force dut.u_clk_rst.core_run = 1'bx;
        force dut.g_ch[0].u_dec.busy = 1'bx;
        force dut.g_ch[1].u_dec.busy = 1'bx;
        force dut.g_ch[2].u_dec.busy = 1'bx;
        force dut.g_ch[3].u_dec.busy = 1'bx;
        force dut.g_ch[0].u_dec.step = 3'bxxx;
        force dut.g_ch[1].u_dec.step = 3'bxxx;
        force dut.g_ch[2].u_dec.step = 3'bxxx;
        force dut.g_ch[3].u_dec.step = 3'bxxx;
        @(negedge clk_core);
        #4.1;
        if (^{dut.g_ch[0].u_fifo.pop, dut.g_ch[1].u_fifo.pop, dut.g_ch[2].u_fifo.pop, dut.g_ch[3].u_fifo.pop} === 1'bx) begin
            $display("ERROR %0t core_reset: FIFO read enables %b in the first cycle", $time,
                     {dut.g_ch[3].u_fifo.pop, dut.g_ch[2].u_fifo.pop, dut.g_ch[1].u_fifo.pop, dut.g_ch[0].u_fifo.pop});
            errors = errors + 1;
        end
        if (dut.g_ch[0].u_fifo.rd_gray === dut.g_ch[0].u_fifo.wr_gray_sync) begin
            $display("ERROR %0t core_reset: FIFO of channel 0 empty, so the case was not tried", $time);
            errors = errors + 1;
        end
        #1;
        release dut.u_clk_rst.core_run;
        release dut.g_ch[0].u_dec.busy;
        release dut.g_ch[1].u_dec.busy;
        release dut.g_ch[2].u_dec.busy;
        release dut.g_ch[3].u_dec.busy;
        release dut.g_ch[0].u_dec.step;
        release dut.g_ch[1].u_dec.step;
        release dut.g_ch[2].u_dec.step;
        release dut.g_ch[3].u_dec.step;
        #1000;
        check_pointers("core_reset");
        release dut.u_clk_rst.ring_core_reset;
        #5000;
        check_pointers("after core_reset");

        // Traffic stops and every FIFO drains
        smp_valid = 1'b0;
        force smp_valid = 1'b0;
        #3000;
        if (dut.g_ch[0].u_fifo.wr_bin !== dut.g_ch[0].u_fifo.rd_bin || dut.g_ch[1].u_fifo.wr_bin !== dut.g_ch[1].u_fifo.rd_bin ||
            dut.g_ch[2].u_fifo.wr_bin !== dut.g_ch[2].u_fifo.rd_bin || dut.g_ch[3].u_fifo.wr_bin !== dut.g_ch[3].u_fifo.rd_bin) begin
            $display("ERROR %0t FIFO pointers disagree after draining", $time);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("TEST PASS soft_reset");
        else
            $display("TEST FAIL soft_reset (%0d errors)", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("ERROR watchdog");
        $display("TEST FAIL soft_reset");
        $finish;
    end

endmodule
