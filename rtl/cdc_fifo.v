// Asynchronous FIFO in flops with Gray pointers through two-flop synchronizers.
// Neither soft reset touches the pointers. Instead each side sees the run state
// of the other through a synchronizer: the write side drops words unless both
// sides run, and the read side discards every word it sees unless both run.
// The pointers then only move by writes and reads and always agree. Each side
// stops on its own flush term, which comes from a register of the reset
// sequencer and rises with the soft reset, so that the pointer enables never
// depend on a flop that the reset is clearing.
module cdc_fifo #(
    parameter WIDTH = 24,
    parameter DEPTH = 8
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_run,
    input  wire             wr_flush,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output reg              wr_overflow,
    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             rd_run,
    input  wire             rd_flush,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_valid
);

    function integer log2;
        input integer value;
        integer shifted;
        begin
            log2 = 0;
            for (shifted = value - 1; shifted > 0; shifted = shifted >> 1)
                log2 = log2 + 1;
        end
    endfunction

    localparam ABITS = log2(DEPTH);

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    // Write side
    reg  [ABITS:0] wr_bin;
    reg  [ABITS:0] wr_gray;
    wire [ABITS:0] rd_gray_sync;
    wire           rd_run_sync;

    sync_2ff #(.RESET_VALUE(1'b0)) u_rd_run_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_run),
        .q     (rd_run_sync)
    );

    wire           wr_open = ~wr_flush & rd_run_sync;
    wire           full = (wr_gray == {~rd_gray_sync[ABITS:ABITS-1], rd_gray_sync[ABITS-2:0]});
    wire           push = wr_en & wr_open & ~full;
    wire [ABITS:0] wr_bin_next = wr_bin + 1'b1;

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin      <= {(ABITS + 1){1'b0}};
            wr_gray     <= {(ABITS + 1){1'b0}};
            wr_overflow <= 1'b0;
        end else begin
            if (push) begin
                wr_bin  <= wr_bin_next;
                wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
            end
            wr_overflow <= wr_en & wr_open & full;
        end
    end

    always @(posedge wr_clk) begin
        if (push)
            mem[wr_bin[ABITS-1:0]] <= wr_data;
    end

    // Read side
    reg  [ABITS:0] rd_bin;
    reg  [ABITS:0] rd_gray;
    wire [ABITS:0] wr_gray_sync;
    wire           wr_run_sync;

    sync_2ff #(.RESET_VALUE(1'b0)) u_wr_run_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_run),
        .q     (wr_run_sync)
    );

    wire           empty = (rd_gray == wr_gray_sync);
    wire           flushing = rd_flush | ~wr_run_sync;
    wire           pop = ~empty & (flushing | rd_en);
    wire [ABITS:0] rd_bin_next = rd_bin + 1'b1;

    assign rd_valid = ~empty & ~flushing;
    assign rd_data = mem[rd_bin[ABITS-1:0]];

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin  <= {(ABITS + 1){1'b0}};
            rd_gray <= {(ABITS + 1){1'b0}};
        end else if (pop) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // Pointer crossings
    genvar b;
    generate
        for (b = 0; b <= ABITS; b = b + 1) begin : g_sync
            sync_2ff #(.RESET_VALUE(1'b0)) u_rd_gray_sync (
                .clk   (wr_clk),
                .rst_n (wr_rst_n),
                .d     (rd_gray[b]),
                .q     (rd_gray_sync[b])
            );

            sync_2ff #(.RESET_VALUE(1'b0)) u_wr_gray_sync (
                .clk   (rd_clk),
                .rst_n (rd_rst_n),
                .d     (wr_gray[b]),
                .q     (wr_gray_sync[b])
            );
        end
    endgenerate

endmodule
