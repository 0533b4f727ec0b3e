// Sample port registers, channel steering and the drop and overflow counters
module smp_capture #(
    parameter N = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [23:0]  smp_iq,
    input  wire [2:0]   smp_ch,
    input  wire         smp_valid,
    output reg  [N-1:0] fifo_wr,
    output reg  [23:0]  fifo_wr_data,
    input  wire [N-1:0] fifo_overflow,
    output reg  [7:0]   dropped_gray,
    output reg  [7:0]   overflow_gray
);

    // Pad registers
    reg        valid_q;
    reg  [2:0] ch_q;
    reg [23:0] iq_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_q <= 1'b0;
        else
            valid_q <= smp_valid;
    end

    always @(posedge clk) begin
        ch_q <= smp_ch;
        iq_q <= smp_iq;
    end

    // Steering
    wire in_range = (ch_q < N);

    integer c;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_wr <= {N{1'b0}};
        end else begin
            for (c = 0; c < N; c = c + 1)
                fifo_wr[c] <= valid_q & (ch_q == c);
        end
    end

    always @(posedge clk) begin
        fifo_wr_data <= iq_q;
    end

    // Saturating counters, read by the ring as Gray code. Only one FIFO is
    // written per cycle, so at most one overflow pulse arrives per cycle.
    reg  [7:0] dropped;
    reg  [7:0] overflows;
    wire       drop = valid_q & ~in_range;
    wire       overflow = |fifo_overflow;
    wire [7:0] dropped_next = dropped + 8'd1;
    wire [7:0] overflows_next = overflows + 8'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped       <= 8'd0;
            dropped_gray  <= 8'd0;
            overflows     <= 8'd0;
            overflow_gray <= 8'd0;
        end else begin
            if (drop & (dropped != 8'hff)) begin
                dropped      <= dropped_next;
                dropped_gray <= dropped_next ^ (dropped_next >> 1);
            end
            if (overflow & (overflows != 8'hff)) begin
                overflows     <= overflows_next;
                overflow_gray <= overflows_next ^ (overflows_next >> 1);
            end
        end
    end

endmodule
