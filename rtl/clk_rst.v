// Clock muxes, port clock divider, reset synchronizers and the deferred core reset.
// The ring's core_reset bit first stops frame commits, waits until the output
// port is between frames, and then holds the core and port domains in reset
// for as long as the bit stays set. The ring's smp_reset bit resets sample
// capture and the FIFO write control, never the FIFO pointers.
module clk_rst (
    input  wire clk_core,
    input  wire clk_smp_in,
    input  wire clk_ring_in,
    input  wire rst_n,
    input  wire test_mode,
    input  wire ring_core_reset,
    input  wire ring_smp_reset,
    input  wire port_frame_idle,
    output wire clk_smp,
    output wire clk_ring,
    output wire clk_port,
    output wire clk_out,
    output wire rst_core_n,
    output wire rst_core_pad_n,
    output wire rst_port_n,
    output wire rst_smp_n,
    output wire rst_smp_pad_n,
    output wire rst_ring_n,
    output reg  core_run,
    output reg  smp_run,
    output wire core_flush,
    output wire core_clearing,
    output wire smp_flush,
    output wire stop_commit,
    output wire core_reset_pending,
    output wire core_reset_taken
);

    // Core pad reset
    reset_sync u_core_reset (
        .clk        (clk_core),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_core_pad_n)
    );

    // Port clock divider: a two-flop Johnson counter, so clk_out and the port
    // clock are high two core cycles in four and the port clock trails by one.
    // Each register feeds a mux cell, on whose output the generated clocks are
    // defined, and the divider runs through a core soft reset.
    //
    // The pad reset loads clk_out high and clk_port low, so the first edge after
    // the release is a clk_port rising edge while the port is still in reset, three
    // core cycles ahead of the reader's first clk_out edge. A simulator whose reset
    // net starts low clears the port flops only on that edge. The reset is
    // synchronous because the kit has no plain flop with an asynchronous set.
    reg divider_out;
    reg divider_port;

    always @(posedge clk_core) begin
        if (!rst_core_pad_n) begin
            divider_out  <= 1'b1;
            divider_port <= 1'b0;
        end else begin
            divider_out  <= ~divider_port;
            divider_port <= divider_out;
        end
    end

    // Test clock muxes: shift mode runs every tree on clk_core. clk_out then
    // forwards clk_core, which the tester sees beside scan_out.
    clock_mux u_out_mux (
        .clk0 (divider_out),
        .clk1 (clk_core),
        .sel  (test_mode),
        .clk  (clk_out)
    );

    clock_mux u_port_mux (
        .clk0 (divider_port),
        .clk1 (clk_core),
        .sel  (test_mode),
        .clk  (clk_port)
    );

    clock_mux u_smp_mux (
        .clk0 (clk_smp_in),
        .clk1 (clk_core),
        .sel  (test_mode),
        .clk  (clk_smp)
    );

    clock_mux u_ring_mux (
        .clk0 (clk_ring_in),
        .clk1 (clk_core),
        .sel  (test_mode),
        .clk  (clk_ring)
    );

    // Deferred core reset
    wire core_request_sync;
    reg  port_idle;
    reg  pending;
    reg  taken;
    reg  [2:0] settle;

    sync_2ff #(.RESET_VALUE(1'b0)) u_core_request_sync (
        .clk   (clk_core),
        .rst_n (rst_core_pad_n),
        .d     (ring_core_reset),
        .q     (core_request_sync)
    );

    wire core_request = core_request_sync & ~test_mode;

    // port_frame_idle is launched on clk_port, derived from clk_core, so this
    // register is an ordinary timed path and needs no synchronizer. The port
    // samples stop_commit only on its own edges, so we wait eight core cycles
    // (two port cycles) before trusting frame_idle, which rules out a frame
    // started in the cycle that stop_commit rose. The reset is then taken only
    // in the core cycle that ends with a clk_port rising edge, so the port
    // outputs clear on an edge where they may launch anyway. port_idle is
    // masked while the reset is taken, since the reset clears the port flops
    // behind port_frame_idle through their clear pins.
    wire port_rise_next = divider_out & ~divider_port;

    always @(posedge clk_core or negedge rst_core_pad_n) begin
        if (!rst_core_pad_n) begin
            port_idle <= 1'b0;
            pending   <= 1'b0;
            taken     <= 1'b0;
            settle    <= 3'd0;
        end else begin
            port_idle <= port_frame_idle & ~taken;
            if (!core_request) begin
                pending <= 1'b0;
                taken   <= 1'b0;
                settle  <= 3'd0;
            end else if (!taken) begin
                if (settle != 3'd7)
                    settle <= settle + 3'd1;
                if ((settle == 3'd7) & port_idle & port_rise_next) begin
                    pending <= 1'b0;
                    taken   <= 1'b1;
                end else begin
                    pending <= 1'b1;
                end
            end
        end
    end

    assign stop_commit = pending | taken;
    assign core_reset_pending = pending;
    assign core_reset_taken = taken;

    // Core and port resets. taken is a clk_core register and clk_port is
    // derived from clk_core, so the release of the soft term is a timed
    // recovery path and needs no synchronizer of its own. Its assertion acts
    // through clear pins, which static timing does not check, so no register
    // that the soft reset leaves alone may depend on a cleared flop in that
    // cycle. Such registers take the flush terms below instead.
    wire soft_core = taken & ~test_mode;

    assign rst_core_n = rst_core_pad_n & ~soft_core;

    wire rst_port_pad_n;

    reset_sync u_port_reset (
        .clk        (clk_port),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_port_pad_n)
    );

    assign rst_port_n = rst_port_pad_n & ~soft_core;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            core_run <= 1'b0;
        else
            core_run <= 1'b1;
    end

    // Core flush terms, from sequencer registers only. core_flush rises at
    // the edge that asserts the soft reset, and core_clearing marks its first
    // cycle, in which cleared flops may still be changing.
    reg taken_seen;

    always @(posedge clk_core or negedge rst_core_pad_n) begin
        if (!rst_core_pad_n)
            taken_seen <= 1'b0;
        else
            taken_seen <= soft_core;
    end

    assign core_flush = soft_core;
    assign core_clearing = soft_core & ~taken_seen;

    // Sample resets. The soft term is synchronized to clk_smp in both
    // directions, because the FIFO write pointers stay out of it and must
    // never see fifo_wr fall at an arbitrary time.
    reset_sync u_smp_reset (
        .clk        (clk_smp),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_smp_pad_n)
    );

    wire smp_request;

    sync_2ff #(.RESET_VALUE(1'b0)) u_smp_request_sync (
        .clk   (clk_smp),
        .rst_n (rst_smp_pad_n),
        .d     (ring_smp_reset),
        .q     (smp_request)
    );

    // The FIFO write side stops on the synchronizer's register, not on
    // cleared flops
    assign smp_flush = smp_request & ~test_mode;
    assign rst_smp_n = rst_smp_pad_n & ~smp_flush;

    always @(posedge clk_smp or negedge rst_smp_n) begin
        if (!rst_smp_n)
            smp_run <= 1'b0;
        else
            smp_run <= 1'b1;
    end

    // Ring reset
    reset_sync u_ring_reset (
        .clk        (clk_ring),
        .arst_n     (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_ring_n)
    );

endmodule
