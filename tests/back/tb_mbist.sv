// Unit bench: memory BIST on the SRAM models, with owners that answer the hold
`timescale 1ns/1ps

module tb_mbist;

    localparam MEMS = 7;
    localparam N = 4;
    localparam real CORE_NS = 8.474;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #(CORE_NS / 2.0) clk = ~clk;

    reg               cfg_run = 1'b0;
    reg  [MEMS-1:0]   cfg_mask = {MEMS{1'b0}};
    wire [MEMS-1:0]   hold_req;
    reg  [MEMS-1:0]   hold_ack = {MEMS{1'b0}};
    wire [MEMS-1:0]   bist_en;
    wire              bist_men;
    wire              bist_wen;
    wire              bist_ren;
    wire [8:0]        bist_addr;
    wire [31:0]       bist_din;
    wire [32*MEMS-1:0] bist_dout;
    wire              busy;
    wire              done;
    wire [MEMS-1:0]   fail;
    wire [9*MEMS-1:0] fail_addr;
    wire              mbist_gclk;

    clock_gate u_gate (
        .clk       (clk),
        .enable    (cfg_run | busy),
        .test_mode (1'b0),
        .gclk      (mbist_gclk)
    );

    mbist #(.MEMS(MEMS), .N(N)) dut (
        .clk       (mbist_gclk),
        .rst_n     (rst_n),
        .cfg_run   (cfg_run),
        .cfg_mask  (cfg_mask),
        .hold_req  (hold_req),
        .hold_ack  (hold_ack),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din),
        .bist_dout (bist_dout),
        .busy      (busy),
        .done      (done),
        .fail      (fail),
        .fail_addr (fail_addr)
    );

    // Memories; the owners write random words whenever they are not held
    reg [MEMS-1:0] owner_wr;
    reg [8:0]      owner_addr;
    reg [31:0]     owner_data;

    genvar m;
    generate
        for (m = 0; m < MEMS; m = m + 1) begin : g_mem
            localparam AW = (m == 6) ? 8 : 9;
            sram_sp #(.ADDR_W(AW)) u_sram (
                .clk       (clk),
                .rst_n     (rst_n),
                .men       (owner_wr[m] & ~hold_req[m]),
                .wen       (1'b1),
                .ren       (1'b0),
                .addr      (owner_addr[AW-1:0]),
                .din       (owner_data),
                .dout      (bist_dout[32*m +: 32]),
                .bist_en   (bist_en[m]),
                .bist_men  (bist_men),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr[AW-1:0]),
                .bist_din  (bist_din)
            );
        end
    endgenerate

    always @(posedge clk) begin
        owner_wr   <= $urandom;
        owner_addr <= $urandom;
        owner_data <= $urandom;
    end

    // Owners acknowledge after a random delay and drop the acknowledge with the request
    integer ack_delay [0:MEMS-1];
    integer k;

    always @(posedge clk) begin
        for (k = 0; k < MEMS; k = k + 1) begin
            if (!hold_req[k]) begin
                hold_ack[k] <= 1'b0;
                ack_delay[k] = 3 + $urandom % 40;
            end else if (ack_delay[k] > 0) begin
                ack_delay[k] = ack_delay[k] - 1;
            end else begin
                hold_ack[k] <= 1'b1;
            end
        end
    end

    // Handshake rules
    integer errors = 0;
    integer since_en_fall [0:MEMS-1];
    integer since_en_rise [0:MEMS-1];
    integer since_access;
    integer accesses [0:MEMS-1];
    reg [MEMS-1:0] bist_en_q = {MEMS{1'b0}};

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            if (errors < 10) $display("FAIL %s at %0t", what, $time);
            errors = errors + 1;
        end
    endtask

    initial begin
        for (k = 0; k < MEMS; k = k + 1) begin
            since_en_fall[k] = 100;
            since_en_rise[k] = 0;
            accesses[k] = 0;
        end
        since_access = 100;
    end

    always @(posedge clk) begin
        if (rst_n) begin
            check($countones(hold_req) <= 1, "more than one memory held");
            check($countones(bist_en) <= 1, "more than one memory enabled");
            for (k = 0; k < MEMS; k = k + 1) begin
                if (bist_en[k]) check(hold_ack[k], "bist_en without hold_ack");
                if (bist_en[k] & ~bist_en_q[k]) since_en_rise[k] = 0;
                else since_en_rise[k] = since_en_rise[k] + 1;
                if (~bist_en[k] & bist_en_q[k]) begin
                    since_en_fall[k] = 0;
                    check(since_access >= 4, "bist_en fell within 4 cycles of an access");
                end else begin
                    since_en_fall[k] = since_en_fall[k] + 1;
                end
                if (~hold_req[k] & bist_en[k]) check(0, "hold released with bist_en high");
                if (bist_men & bist_en[k]) begin
                    check(since_en_rise[k] >= 4, "access within 4 cycles of bist_en rising");
                    accesses[k] = accesses[k] + 1;
                end
            end
            if (bist_men) since_access = 0;
            else since_access = since_access + 1;
            bist_en_q <= bist_en;
        end else begin
            bist_en_q <= {MEMS{1'b0}};
        end
    end

    // Faults: a bit stuck at 1 in memory 2 and a bit stuck at 0 in memory 6
    reg inject = 1'b0;

    always @(negedge clk) begin
        if (inject) begin
            g_mem[2].u_sram.g_512.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[291][5] = 1'b1;
            g_mem[6].u_sram.g_256.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200][31] = 1'b0;
        end
    end

    task automatic run(input [MEMS-1:0] mask, output integer cycles);
        integer guard;
        cfg_mask = mask;
        @(negedge clk);
        cfg_run = 1'b1;
        guard = 0;
        cycles = 0;
        @(posedge clk);
        #1;
        check(busy, "busy after the start");
        while (!done && guard < 100000) begin
            @(posedge clk);
            guard = guard + 1;
        end
        cycles = guard;
        #1;
        check(done && !busy, "run did not finish");
        check(hold_req == 0 && bist_en == 0, "hold or enable left on");
    endtask

    function automatic [8:0] first_fail(input integer mem);
        first_fail = fail_addr[9*mem +: 9];
    endfunction

    integer cycles;
    integer i;

    initial begin
        // Random contents, so that a lost BIST write shows as a read error
        for (i = 0; i < 512; i = i + 1) begin
            g_mem[0].u_sram.g_512.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = $urandom;
            g_mem[1].u_sram.g_512.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = $urandom;
            g_mem[2].u_sram.g_512.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = $urandom;
            g_mem[3].u_sram.g_512.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = $urandom;
            g_mem[4].u_sram.g_512.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = $urandom;
            g_mem[5].u_sram.g_512.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = $urandom;
            if (i < 256) g_mem[6].u_sram.g_256.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = $urandom;
        end
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (4) @(posedge clk);
        check(!busy && !done && hold_req == 0 && bist_en == 0, "idle after reset");

        // Every memory, two with faults
        inject = 1'b1;
        run(7'h7F, cycles);
        $display("run 1: %0d cycles, fail %b, first failing %0d and %0d", cycles, fail, first_fail(2), first_fail(6));
        check(fail == 7'b1000100, "fail bits with two faults");
        check(first_fail(2) == 9'd291, "first failing address of memory 2");
        check(first_fail(6) == 9'd200, "first failing address of memory 6");
        for (k = 0; k < MEMS; k = k + 1) begin
            check(accesses[k] == ((k == 6) ? 2560 : 5120), "access count of a memory");
        end

        // cfg_run held high starts nothing more
        repeat (50) @(posedge clk);
        #1;
        check(!busy && done, "a held cfg_run restarted the run");

        // Second run after cfg_run fell with the clock gated: faults gone, one memory
        inject = 1'b0;
        @(negedge clk);
        cfg_run = 1'b0;
        repeat (20) @(posedge clk);
        for (k = 0; k < MEMS; k = k + 1) accesses[k] = 0;
        run(7'h44, cycles);
        $display("run 2: %0d cycles, fail %b", cycles, fail);
        check(fail == 7'b0000000, "fail bits cleared and no fault");
        check(accesses[2] == 5120 && accesses[6] == 2560 && accesses[0] == 0, "masked memories only");

        // Reset in mid-run releases every hold
        @(negedge clk);
        cfg_run = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        cfg_mask = 7'h01;
        cfg_run = 1'b1;
        repeat (300) @(posedge clk);
        check(bist_en[0] && busy, "run under way");
        #2 rst_n = 1'b0;
        #1;
        check(hold_req == 0 && bist_en == 0 && !busy && !done, "reset in mid-run");
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(posedge clk);
        #1;
        check(!busy && hold_req == 0, "a run started from the reset alone");

        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #5ms;
        $display("FAIL watchdog");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
