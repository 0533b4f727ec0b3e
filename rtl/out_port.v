// Output port: word-to-byte serializer on clk_port.
// Bytes launch on the rising edge of clk_port, one core cycle after clk_out
// rises at the reader, and out_ready is taken on the falling edge, so a byte
// moves on when out_valid and the captured out_ready were both high. A word
// is taken from the frame FIFO by toggling pw_ack_toggle; the FIFO sees the
// change within one core cycle, long before the next clk_port edge.
module out_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hold_new,

    input  wire        pw_valid,
    input  wire [31:0] pw_data,
    input  wire        pw_last,
    input  wire [2:0]  pw_bytes,
    output reg         pw_ack_toggle,
    output wire        frame_idle,

    output reg  [7:0]  out_data,
    output reg         out_valid,
    output reg         out_last,
    input  wire        out_ready
);

    reg        ready_q;
    reg [23:0] rest;
    reg [1:0]  rest_count;
    reg        word_last;
    reg        in_frame;

    // Captured half a port cycle after the reader's clk_out edge
    always @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= out_ready;
        end
    end

    wire sent = out_valid & ready_q;
    wire advance = ~out_valid | sent;
    wire frame_ends = sent & out_last;
    wire mid_frame = in_frame & ~frame_ends;
    wire take = advance & (rest_count == 2'd0) & pw_valid & (mid_frame | ~hold_new);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data      <= 8'd0;
            out_valid     <= 1'b0;
            out_last      <= 1'b0;
            rest          <= 24'd0;
            rest_count    <= 2'd0;
            word_last     <= 1'b0;
            in_frame      <= 1'b0;
            pw_ack_toggle <= 1'b0;
        end else begin
            if (frame_ends) begin
                in_frame <= 1'b0;
            end

            if (advance & (rest_count != 2'd0)) begin
                out_data   <= rest[23:16];
                out_valid  <= 1'b1;
                out_last   <= word_last & (rest_count == 2'd1);
                rest       <= {rest[15:0], 8'd0};
                rest_count <= rest_count - 2'd1;
            end else if (take) begin
                out_data      <= pw_data[31:24];
                out_valid     <= 1'b1;
                out_last      <= pw_last & (pw_bytes == 3'd1);
                rest          <= pw_data[23:0];
                rest_count    <= pw_bytes[1:0] - 2'd1;
                word_last     <= pw_last;
                in_frame      <= 1'b1;
                pw_ack_toggle <= ~pw_ack_toggle;
            end else if (advance) begin
                out_valid <= 1'b0;
                out_last  <= 1'b0;
            end
        end
    end

    assign frame_idle = ~in_frame;

endmodule
