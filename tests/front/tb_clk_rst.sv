// Clock muxes, divider phases, deferred core reset and test-mode resets
`timescale 1ns/1ps
module tb_clk_rst;

    reg clk_core = 1'b0;
    reg clk_smp_pad = 1'b0;
    reg clk_ring_pad = 1'b0;
    reg rst_n = 1'b0;
    reg test_mode = 1'b0;
    reg ring_core_reset = 1'b0;
    reg ring_smp_reset = 1'b0;
    reg port_frame_idle = 1'b1;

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

    clk_rst dut (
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

    real core_half = 4.237;

    initial begin
        #1.3;
        forever #(core_half) clk_core = ~clk_core;
    end

    initial begin
        #29.3;
        forever #50.85 clk_smp_pad = ~clk_smp_pad;
    end

    initial begin
        #71.9;
        forever #50.0 clk_ring_pad = ~clk_ring_pad;
    end

    integer errors = 0;
    integer k;
    integer cycles;
    integer smp_edges;
    reg [3:0] out_history;
    reg [3:0] port_history;
    integer phase;
    reg taken_before;
    reg port_before;

    task fail(input [8*80-1:0] text);
        begin
            $display("ERROR %0t %0s", $time, text);
            errors = errors + 1;
        end
    endtask

    // Divider phase: sampled just after each core edge
    task check_divider;
        begin
            out_history = 4'd0;
            port_history = 4'd0;
            for (k = 0; k < 40; k = k + 1) begin
                @(posedge clk_core);
                #0.5;
                out_history = {out_history[2:0], clk_out};
                port_history = {port_history[2:0], clk_port};
                if (k >= 4) begin
                    if (out_history != 4'b0011 && out_history != 4'b0110 && out_history != 4'b1100 && out_history != 4'b1001)
                        fail("clk_out is not high two core cycles of four");
                    if (port_history[0] != out_history[1])
                        fail("clk_port does not trail clk_out by one core cycle");
                end
            end
        end
    endtask

    task check_follow(input reg test_clocks);
        begin
            for (k = 0; k < 200; k = k + 1) begin
                if (test_clocks)
                    @(clk_core);
                else
                    @(clk_smp_pad or clk_ring_pad);
                #0.01;
                if (test_clocks) begin
                    if (clk_smp !== clk_core || clk_ring !== clk_core || clk_port !== clk_core || clk_out !== clk_core)
                        fail("test mode: a clock tree is not on clk_core");
                end else begin
                    if (clk_smp !== clk_smp_pad || clk_ring !== clk_ring_pad)
                        fail("func mode: clk_smp or clk_ring is not its pad");
                end
            end
        end
    endtask

    initial begin
        // Functional mode after the pad reset
        #200.7;
        rst_n = 1'b1;
        #300;
        if (!rst_core_n || !rst_core_pad_n || !rst_port_n || !rst_smp_n || !rst_smp_pad_n || !rst_ring_n)
            fail("a reset is still asserted 300 ns after rst_n");
        if (!core_run || !smp_run || stop_commit)
            fail("run levels wrong after reset");
        check_follow(1'b0);
        check_divider;

        // Deferred core reset waits while the port is inside a frame
        port_frame_idle = 1'b0;
        @(posedge clk_ring_pad);
        ring_core_reset <= 1'b1;
        cycles = 0;
        while (!stop_commit && cycles < 10) begin
            @(posedge clk_core);
            cycles = cycles + 1;
        end
        $display("core_reset: stop_commit %0d core cycles after the ring edge", cycles);
        for (k = 0; k < 500; k = k + 1) begin
            @(posedge clk_core);
            if (!core_reset_pending || core_reset_taken || !rst_core_n || !rst_port_n || !core_run)
                fail("core_reset: taken while the port is inside a frame");
        end
        port_frame_idle = 1'b1;
        cycles = 0;
        while (!core_reset_taken && cycles < 20) begin
            @(posedge clk_core);
            cycles = cycles + 1;
        end
        #0.5;
        $display("core_reset: taken %0d core cycles after frame_idle", cycles);
        if (!core_reset_taken || core_reset_pending || rst_core_n || rst_port_n || core_run || !stop_commit)
            fail("core_reset: not taken after frame_idle");
        if (!rst_core_pad_n || !rst_smp_n || !rst_ring_n)
            fail("core_reset: reached another domain");
        check_divider;
        #2000;
        @(posedge clk_ring_pad);
        ring_core_reset <= 1'b0;
        cycles = 0;
        while (!rst_core_n && cycles < 20) begin
            @(posedge clk_core);
            cycles = cycles + 1;
        end
        $display("core_reset: core released %0d core cycles after the ring edge", cycles);
        @(posedge clk_core);
        #0.5;
        if (!rst_core_n || !rst_port_n || !core_run || stop_commit || core_reset_taken)
            fail("core_reset: not released");

        // A frame that starts just as stop_commit rises keeps the reset pending
        @(posedge clk_ring_pad);
        ring_core_reset <= 1'b1;
        wait (stop_commit);
        repeat (3) @(posedge clk_core);
        port_frame_idle = 1'b0;
        for (k = 0; k < 100; k = k + 1) begin
            @(posedge clk_core);
            if (core_reset_taken)
                fail("core_reset: taken although a frame started after stop_commit");
        end
        port_frame_idle = 1'b1;
        repeat (10) @(posedge clk_core);
        if (!core_reset_taken)
            fail("core_reset: not taken after the late frame ended");
        @(posedge clk_ring_pad);
        ring_core_reset <= 1'b0;
        #500;

        // Requests at every divider phase: the reset is taken only at a
        // rising edge of clk_port, where the port registers launch
        for (phase = 0; phase < 8; phase = phase + 1) begin
            repeat (phase + 1) @(posedge clk_core);
            #1;
            ring_core_reset = 1'b1;
            taken_before = 1'b0;
            port_before = clk_port;
            cycles = 0;
            while (!core_reset_taken && cycles < 30) begin
                @(posedge clk_core);
                #0.5;
                cycles = cycles + 1;
                if (core_reset_taken && (!clk_port || port_before))
                    fail("core_reset: taken away from a rising edge of clk_port");
                if (core_reset_taken && rst_port_n)
                    fail("core_reset: port reset not asserted with core_reset_taken");
                port_before = clk_port;
            end
            $display("core_reset: request phase %0d taken after %0d core cycles", phase, cycles);
            if (!core_reset_taken)
                fail("core_reset: not taken with the port idle");
            repeat (5) @(posedge clk_core);
            #1;
            ring_core_reset = 1'b0;
            repeat (5) @(posedge clk_core);
            #0.5;
            if (!rst_core_n || !rst_port_n || core_reset_taken || stop_commit)
                fail("core_reset: not released");
        end

        // Sample soft reset
        @(posedge clk_ring_pad);
        ring_smp_reset <= 1'b1;
        smp_edges = 0;
        while (rst_smp_n && smp_edges < 5) begin
            @(posedge clk_smp_pad);
            #0.1;
            smp_edges = smp_edges + 1;
        end
        $display("smp_reset: asserted at clk_smp edge %0d after the ring edge", smp_edges);
        if (smp_edges != 2 || smp_run || !rst_smp_pad_n || !rst_core_n)
            fail("smp_reset: wrong assertion");
        #1000;
        @(posedge clk_ring_pad);
        ring_smp_reset <= 1'b0;
        smp_edges = 0;
        while (!rst_smp_n && smp_edges < 5) begin
            @(posedge clk_smp_pad);
            #0.1;
            smp_edges = smp_edges + 1;
        end
        $display("smp_reset: released at clk_smp edge %0d after the update edge", smp_edges);
        if (smp_edges != 2)
            fail("smp_reset: wrong release");

        // Shift mode: trees on clk_core, every reset is rst_n itself
        test_mode = 1'b1;
        core_half = 25.0;
        ring_core_reset <= 1'b1;
        ring_smp_reset <= 1'b1;
        #1000;
        check_follow(1'b1);
        if (!rst_core_n || !rst_core_pad_n || !rst_port_n || !rst_smp_n || !rst_smp_pad_n || !rst_ring_n)
            fail("test mode: a soft reset bit reached a domain reset");
        #13.3;
        rst_n = 1'b0;
        #1;
        if (rst_core_n || rst_core_pad_n || rst_port_n || rst_smp_n || rst_smp_pad_n || rst_ring_n)
            fail("test mode: a domain reset does not follow rst_n");
        #200;
        rst_n = 1'b1;
        #1;
        if (!rst_core_n || !rst_core_pad_n || !rst_port_n || !rst_smp_n || !rst_smp_pad_n || !rst_ring_n)
            fail("test mode: a domain reset does not follow rst_n");
        #500;

        if (errors == 0)
            $display("TEST PASS clk_rst");
        else
            $display("TEST FAIL clk_rst (%0d errors)", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("ERROR watchdog");
        $display("TEST FAIL clk_rst");
        $finish;
    end

endmodule
