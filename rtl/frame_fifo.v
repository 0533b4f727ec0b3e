// Frame FIFO: 16 slots of 16 words in one SRAM, read out in commit order.
// A free mask hands out the lowest free slot, every channel owns at most one
// open slot, and a commit pushes that slot into a queue. The head slot is read
// one word at a time into the presentation register, and the next word is
// fetched when out_port toggles pw_ack_toggle. A BIST hold lets the frame in
// progress finish, and all slots are freed once the hold ends.
module frame_fifo (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        ff_open,
    input  wire [1:0]  ff_ch,
    output reg         ff_open_ack,
    output reg         ff_open_ok,
    input  wire        ff_wr,
    input  wire [3:0]  ff_wr_idx,
    input  wire [31:0] ff_wr_data,
    input  wire        ff_commit,
    input  wire        ff_abort,
    output wire [3:0]  ff_slot_kept,

    output reg         pw_valid,
    output reg  [31:0] pw_data,
    output reg         pw_last,
    output reg  [2:0]  pw_bytes,
    input  wire        pw_ack_toggle,
    input  wire        port_frame_idle,
    output reg         port_hold,

    input  wire        hold_req,
    output reg         hold_ack,
    output wire        busy,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [31:0] bist_din,
    output wire [31:0] bist_dout
);

    // Slot bookkeeping
    reg [15:0] free;
    reg [3:0]  open_valid;
    reg [3:0]  open_slot [0:3];
    reg [3:0]  queue [0:15];
    reg [3:0]  queue_wr;
    reg [3:0]  queue_rd;
    reg [4:0]  queue_count;

    // Lowest free slot
    reg [3:0] first_free;
    integer i;

    always @(*) begin
        first_free = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (free[i]) begin
                first_free = i[3:0];
            end
        end
    end

    wire       has_free = |free;
    wire       ch_open = open_valid[ff_ch];
    wire [3:0] ch_slot = open_slot[ff_ch];
    wire       grant = ff_open & has_free & ~port_hold;
    wire       do_write = ff_wr & ch_open;
    wire       do_commit = ff_commit & ch_open;
    wire       do_abort = ff_abort & ch_open;

    // Read side
    wire [3:0] head_slot = queue[queue_rd];
    wire       queue_empty = queue_count == 5'd0;
    reg  [3:0] read_idx;
    reg        read_need;
    reg  [2:0] read_pipe;
    reg  [3:0] last_idx;
    reg  [2:0] last_bytes;
    reg        ack_seen;
    wire       ack_event = pw_ack_toggle ^ ack_seen;
    wire       in_flight = |read_pipe;
    reg        port_mid_frame;

    // Opens are refused during a hold, and a new frame is not fetched
    wire       read_issue = read_need & ~queue_empty & ~ff_wr & (port_mid_frame | ~port_hold);
    wire       frame_done = ack_event & pw_last;

    // BIST hold: the frame at the port finishes, then the owner acknowledges
    wire       hold_flush = port_hold & ~hold_req;

    // Open slots in which a commit or abort that the framer serves now still
    // counts. It arrives next cycle, by when a hold asked for now has begun,
    // or the flush that ends a hold has freed every slot.
    assign ff_slot_kept = open_valid & ~{4{port_hold | hold_req}};

    // One-hot masks, so that no store uses a variable bit position
    wire [15:0] take_slot     = grant ? (16'd1 << first_free) : 16'd0;
    wire [15:0] give_slot     = (do_abort ? (16'd1 << ch_slot) : 16'd0) | (frame_done ? (16'd1 << head_slot) : 16'd0);
    wire [3:0]  open_channel  = grant ? (4'd1 << ff_ch) : 4'd0;
    wire [3:0]  close_channel = (do_commit | do_abort) ? (4'd1 << ff_ch) : 4'd0;

    // Frame length from header byte 1: the last word index and its byte count
    wire [31:0] sram_dout;
    wire [8:0]  frame_bytes_m1 = {1'b0, sram_dout[23:16]} + 9'd5;
    wire        frame_long = frame_bytes_m1[8:6] != 3'd0;
    wire [3:0]  word0_last_idx = frame_long ? 4'd15 : frame_bytes_m1[5:2];
    wire [2:0]  word0_last_bytes = frame_long ? 3'd4 : {1'b0, frame_bytes_m1[1:0]} + 3'd1;
    wire [3:0]  arriving_idx = read_idx - 4'd1;
    wire        arriving_first = arriving_idx == 4'd0;
    wire [3:0]  use_last_idx = arriving_first ? word0_last_idx : last_idx;
    wire        arriving_last = arriving_idx == use_last_idx;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free           <= 16'hFFFF;
            open_valid     <= 4'd0;
            queue_wr       <= 4'd0;
            queue_rd       <= 4'd0;
            queue_count    <= 5'd0;
            ff_open_ack    <= 1'b0;
            ff_open_ok     <= 1'b0;
            read_idx       <= 4'd0;
            read_need      <= 1'b1;
            read_pipe      <= 3'd0;
            port_mid_frame <= 1'b0;
            last_idx       <= 4'd0;
            last_bytes     <= 3'd0;
            ack_seen       <= 1'b0;
            pw_valid       <= 1'b0;
            pw_last        <= 1'b0;
            pw_bytes       <= 3'd0;
            port_hold      <= 1'b0;
            hold_ack       <= 1'b0;
        end else begin
            ff_open_ack <= ff_open;
            ff_open_ok  <= grant;
            ack_seen    <= pw_ack_toggle;
            read_pipe   <= {read_pipe[1:0], read_issue};

            // Slot allocation and release; a release wins over a grant of the same bit
            free       <= (free & ~take_slot) | give_slot;
            open_valid <= (open_valid | open_channel) & ~close_channel;

            // Committed queue
            if (do_commit) begin
                queue_wr <= queue_wr + 4'd1;
            end
            if (frame_done) begin
                queue_rd <= queue_rd + 4'd1;
            end
            queue_count <= queue_count + {4'd0, do_commit} - {4'd0, frame_done};

            // Word fetch
            if (read_issue) begin
                read_need <= 1'b0;
                read_idx  <= read_idx + 4'd1;
            end
            if (read_pipe[2]) begin
                pw_valid <= 1'b1;
                pw_last  <= arriving_last;
                pw_bytes <= arriving_last ? (arriving_first ? word0_last_bytes : last_bytes) : 3'd4;
                if (arriving_first) begin
                    last_idx   <= word0_last_idx;
                    last_bytes <= word0_last_bytes;
                end
            end
            if (ack_event) begin
                pw_valid       <= 1'b0;
                read_need      <= 1'b1;
                port_mid_frame <= ~pw_last;
                if (pw_last) begin
                    read_idx <= 4'd0;
                end
            end

            // BIST hold
            if (hold_req & ~port_hold) begin
                port_hold <= 1'b1;
            end
            if (port_hold & hold_req & port_frame_idle & ~port_mid_frame & ~in_flight) begin
                hold_ack <= 1'b1;
            end
            if (hold_flush) begin
                port_hold      <= 1'b0;
                hold_ack       <= 1'b0;
                free           <= 16'hFFFF;
                open_valid     <= 4'd0;
                queue_rd       <= 4'd0;
                queue_wr       <= 4'd0;
                queue_count    <= 5'd0;
                read_idx       <= 4'd0;
                read_need      <= 1'b1;
                read_pipe      <= 3'd0;
                port_mid_frame <= 1'b0;
                pw_valid       <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (grant) begin
            open_slot[ff_ch] <= first_free;
        end
        if (do_commit) begin
            queue[queue_wr] <= ch_slot;
        end
        if (read_pipe[2]) begin
            pw_data <= sram_dout;
        end
    end

    // One SRAM port: a framer write goes first, a read waits a cycle
    wire [7:0] sram_addr = ff_wr ? {ch_slot, ff_wr_idx} : {head_slot, read_idx};

    sram_sp #(.ADDR_W(8)) u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (do_write | read_issue),
        .wen       (do_write),
        .ren       (read_issue),
        .addr      (sram_addr),
        .din       (ff_wr_data),
        .dout      (sram_dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    assign bist_dout = sram_dout;

    // The wrapper needs two more edges to put a write into the array
    reg [1:0] write_tail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_tail <= 2'd0;
        end else begin
            write_tail <= {write_tail[0], do_write};
        end
    end

    assign busy = ~queue_empty | in_flight | ff_open_ack | port_hold | hold_req | (|write_tail);

endmodule
