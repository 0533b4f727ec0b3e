// Framer: sync search, Manchester decoding, length and CRC check, slot writes.
// Every channel keeps its own decoding state and reacts to its own chips. A
// channel never talks to the frame FIFO directly: it queues a token (open,
// write, commit, abort) in one shared queue, and tokens are served one at a
// time in the order of the chips that caused them, so frames commit in the
// order in which their CRC checks complete.
module framer #(
    parameter N = 4
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire [15:0]     cfg_sync_word,
    input  wire            stop_commit,

    input  wire            in_valid,
    input  wire [1:0]      in_ch,
    input  wire            in_bit,
    input  wire            in_first,
    input  wire [16*N-1:0] rssi_trig,
    input  wire [16*N-1:0] last_offset,

    output reg             ff_open,
    output reg  [1:0]      ff_ch,
    input  wire            ff_open_ack,
    input  wire            ff_open_ok,
    output reg             ff_wr,
    output reg  [3:0]      ff_wr_idx,
    output reg  [31:0]     ff_wr_data,
    output reg             ff_commit,
    output reg             ff_abort,
    input  wire [3:0]      ff_slot_kept,

    output reg             frame_end,
    output reg  [1:0]      frame_end_ch,
    output reg  [7:0]      frames_ok,
    output reg  [7:0]      frames_crc_fail,
    output reg  [7:0]      frames_dropped,
    output reg  [7:0]      frames_aborted,
    output wire            busy
);

    localparam MAX_LENGTH = 58;

    localparam [2:0] ST_IDLE    = 3'd0;
    localparam [2:0] ST_SYNC    = 3'd1;
    localparam [2:0] ST_LENGTH  = 3'd2;
    localparam [2:0] ST_PAYLOAD = 3'd3;
    localparam [2:0] ST_CHECK   = 3'd4;

    localparam [2:0] TK_OPEN    = 3'd0;
    localparam [2:0] TK_WRITE   = 3'd1;
    localparam [2:0] TK_COMMIT  = 3'd2;
    localparam [2:0] TK_CRCFAIL = 3'd3;
    localparam [2:0] TK_ABORT   = 3'd4;
    localparam [2:0] TK_END     = 3'd5;
    localparam [2:0] TK_DISCARD = 3'd6;

    // Manchester image of the sync word, first chip in bit 31
    reg [31:0] sync_image;
    integer b;

    always @(*) begin
        for (b = 0; b < 16; b = b + 1) begin
            sync_image[2*b+1] = cfg_sync_word[b];
            sync_image[2*b]   = ~cfg_sync_word[b];
        end
    end

    // Token queue
    reg  [4:0] queue [0:7];
    reg  [2:0] queue_wr;
    reg  [2:0] queue_rd;
    reg  [3:0] queue_count;
    wire       queue_push;
    wire [4:0] queue_token;
    wire [4:0] head = queue[queue_rd];
    wire [2:0] head_kind = head[4:2];
    wire [1:0] head_ch = head[1:0];

    // Token server
    reg        open_wait;
    reg [1:0]  open_ch;
    wire       serve = (queue_count != 4'd0) & ~ff_open & ~open_wait;
    wire       drop = open_wait & ff_open_ack & ~ff_open_ok;

    // Per-channel decoding
    wire [N-1:0]    drop_ch;
    wire [N-1:0]    token_valid;
    wire [3*N-1:0]  token_kind;
    wire [32*N-1:0] pending_word;
    wire [4*N-1:0]  pending_index;

    genvar c;
    generate
        for (c = 0; c < N; c = c + 1) begin : g_ch
            localparam [1:0] CH = c;

            reg [2:0]  state;
            reg [8:0]  count;
            reg [30:0] shift;
            reg        half;
            reg        half_bit;
            reg [15:0] crc;
            reg [5:0]  length;
            reg [31:0] pending;
            reg [3:0]  pending_idx;
            reg        token;
            reg [2:0]  kind;

            wire        chip = in_valid & (in_ch == CH);
            wire        in_frame = (state == ST_LENGTH) | (state == ST_PAYLOAD) | (state == ST_CHECK);
            wire [8:0]  count_next = count + 9'd1;
            wire [31:0] chip_shift = {shift[30:0], in_bit};
            wire        sync_hit = (count_next[8:5] != 4'd0) & (chip_shift == sync_image);
            wire        coding_error = half_bit == in_bit;
            wire        data_bit = half_bit;
            wire        crc_feedback = crc[15] ^ data_bit;
            wire [15:0] crc_next = {crc[14:0], 1'b0} ^ (crc_feedback ? 16'h1021 : 16'h0000);
            wire [31:0] data_shift = {shift[30:0], data_bit};
            wire [7:0]  byte_next = data_shift[7:0];
            wire        byte_done = count[2:0] == 3'd7;
            wire [5:0]  byte_index = count[8:3];
            wire        length_bad = (byte_next == 8'd0) | (byte_next > MAX_LENGTH);
            wire        last_byte = byte_index == length - 6'd1;
            wire        word_full = byte_index[1:0] == 2'd1;
            wire [3:0]  word_index = byte_index[5:2] + {3'd0, byte_index[1]} + 4'd1;
            reg  [31:0] word_aligned;

            // Left-align a partial last word
            always @(*) begin
                case (byte_index[1:0])
                    2'd2:    word_aligned = {data_shift[7:0], 24'd0};
                    2'd3:    word_aligned = {data_shift[15:0], 16'd0};
                    2'd0:    word_aligned = {data_shift[23:0], 8'd0};
                    default: word_aligned = data_shift;
                endcase
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    state       <= ST_IDLE;
                    count       <= 9'd0;
                    shift       <= 31'd0;
                    half        <= 1'b0;
                    half_bit    <= 1'b0;
                    crc         <= 16'hFFFF;
                    length      <= 6'd0;
                    pending     <= 32'd0;
                    pending_idx <= 4'd0;
                    token       <= 1'b0;
                    kind        <= TK_OPEN;
                end else begin
                    token <= 1'b0;

                    if (drop_ch[c]) begin
                        state <= ST_IDLE;
                    end else if (chip & in_first) begin
                        state <= ST_SYNC;
                        count <= 9'd1;
                        shift <= {30'd0, in_bit};
                        token <= in_frame;
                        kind  <= TK_DISCARD;
                    end else if (chip & (state == ST_SYNC)) begin
                        count <= count_next;
                        shift <= chip_shift[30:0];
                        if (sync_hit) begin
                            state <= ST_LENGTH;
                            count <= 9'd0;
                            half  <= 1'b0;
                            crc   <= 16'hFFFF;
                        end else if (count_next[8]) begin
                            state <= ST_IDLE;
                            token <= 1'b1;
                            kind  <= TK_END;
                        end
                    end else if (chip & in_frame & ~half) begin
                        half     <= 1'b1;
                        half_bit <= in_bit;
                    end else if (chip & in_frame & coding_error) begin
                        state <= ST_IDLE;
                        token <= 1'b1;
                        kind  <= TK_ABORT;
                    end else if (chip & in_frame) begin
                        half  <= 1'b0;
                        crc   <= crc_next;
                        shift <= data_shift[30:0];
                        count <= count_next;

                        // Length byte: header word and slot request
                        if ((state == ST_LENGTH) & byte_done) begin
                            count <= 9'd0;
                            token <= 1'b1;
                            if (length_bad) begin
                                state <= ST_IDLE;
                                kind  <= TK_END;
                            end else begin
                                state       <= ST_PAYLOAD;
                                length      <= byte_next[5:0];
                                shift       <= {15'd0, last_offset[16*c +: 16]};
                                pending     <= {6'd0, CH, byte_next, rssi_trig[16*c +: 16]};
                                pending_idx <= 4'd0;
                                kind        <= TK_OPEN;
                            end
                        end

                        // Payload byte: full or last word
                        if ((state == ST_PAYLOAD) & byte_done) begin
                            if (word_full | last_byte) begin
                                pending     <= word_aligned;
                                pending_idx <= word_index;
                                token       <= 1'b1;
                                kind        <= TK_WRITE;
                            end
                            if (last_byte) begin
                                state <= ST_CHECK;
                                count <= 9'd0;
                            end
                        end

                        // CRC over length, payload and the received CRC leaves zero
                        if ((state == ST_CHECK) & (count[3:0] == 4'd15)) begin
                            state <= ST_IDLE;
                            token <= 1'b1;
                            kind  <= (crc_next == 16'd0) ? TK_COMMIT : TK_CRCFAIL;
                        end
                    end
                end
            end

            assign drop_ch[c] = drop & (open_ch == CH);
            assign token_valid[c] = token;
            assign token_kind[3*c +: 3] = kind;
            assign pending_word[32*c +: 32] = pending;
            assign pending_index[4*c +: 4] = pending_idx;
        end
    endgenerate

    // Chips come at most one a cycle, so at most one channel has a new token
    reg       push_any;
    reg [4:0] push_token;
    integer k;

    always @(*) begin
        push_any = 1'b0;
        push_token = 5'd0;
        for (k = 0; k < N; k = k + 1) begin
            if (token_valid[k]) begin
                push_any = 1'b1;
                push_token = {token_kind[3*k +: 3], k[1:0]};
            end
        end
    end

    assign queue_push = push_any;
    assign queue_token = push_token;

    // A channel makes at most one token per 16 of its own chips and a token
    // takes at most three cycles, so eight entries never fill.
    always @(posedge clk) begin
        if (queue_push) begin
            queue[queue_wr] <= queue_token;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_wr    <= 3'd0;
            queue_rd    <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (queue_push) begin
                queue_wr <= queue_wr + 3'd1;
            end
            if (serve) begin
                queue_rd <= queue_rd + 3'd1;
            end
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, serve};
        end
    end

    // Serve one token
    wire [31:0] head_word = pending_word[32*head_ch +: 32];
    wire [3:0]  head_idx = pending_index[4*head_ch +: 4];
    wire [31:0] open_word = pending_word[32*open_ch +: 32];
    wire [3:0]  open_idx = pending_index[4*open_ch +: 4];

    // Channels whose frame holds a slot. A frame that ends while its slot is
    // held or freed for BIST is lost, and no counter takes it.
    reg  [3:0]  slot_granted;
    wire [3:0]  grant_channel = (open_wait & ff_open_ok) ? (4'd1 << open_ch) : 4'd0;
    wire        head_ends = serve & (head_kind != TK_OPEN) & (head_kind != TK_WRITE);
    wire [3:0]  end_channel = head_ends ? (4'd1 << head_ch) : 4'd0;
    wire        head_lost = slot_granted[head_ch] & ~ff_slot_kept[head_ch];
    wire [7:0]  head_count = {7'd0, ~head_lost};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ff_open         <= 1'b0;
            ff_ch           <= 2'd0;
            ff_wr           <= 1'b0;
            ff_wr_idx       <= 4'd0;
            ff_wr_data      <= 32'd0;
            ff_commit       <= 1'b0;
            ff_abort        <= 1'b0;
            frame_end       <= 1'b0;
            frame_end_ch    <= 2'd0;
            open_wait       <= 1'b0;
            open_ch         <= 2'd0;
            frames_ok       <= 8'd0;
            frames_crc_fail <= 8'd0;
            frames_dropped  <= 8'd0;
            frames_aborted  <= 8'd0;
            slot_granted    <= 4'd0;
        end else begin
            slot_granted  <= (slot_granted | grant_channel) & ~end_channel;
            ff_open       <= 1'b0;
            ff_wr         <= 1'b0;
            ff_commit     <= 1'b0;
            ff_abort      <= 1'b0;
            frame_end     <= 1'b0;

            if (ff_open) begin
                open_wait <= 1'b1;
            end

            // Header word goes in once the slot is granted
            if (open_wait) begin
                open_wait <= 1'b0;
                if (ff_open_ok) begin
                    ff_wr      <= 1'b1;
                    ff_ch      <= open_ch;
                    ff_wr_idx  <= open_idx;
                    ff_wr_data <= open_word;
                end else begin
                    frame_end      <= 1'b1;
                    frame_end_ch   <= open_ch;
                    frames_dropped <= frames_dropped + 8'd1;
                end
            end

            if (serve) begin
                ff_ch <= head_ch;
                case (head_kind)
                    TK_OPEN: begin
                        ff_open <= 1'b1;
                        open_ch <= head_ch;
                    end
                    TK_WRITE: begin
                        ff_wr      <= 1'b1;
                        ff_wr_idx  <= head_idx;
                        ff_wr_data <= head_word;
                    end
                    TK_COMMIT: begin
                        frame_end    <= 1'b1;
                        frame_end_ch <= head_ch;
                        if (stop_commit) begin
                            ff_abort       <= 1'b1;
                            frames_aborted <= frames_aborted + head_count;
                        end else begin
                            ff_commit <= 1'b1;
                            frames_ok <= frames_ok + head_count;
                        end
                    end
                    TK_CRCFAIL: begin
                        ff_abort        <= 1'b1;
                        frame_end       <= 1'b1;
                        frame_end_ch    <= head_ch;
                        frames_crc_fail <= frames_crc_fail + head_count;
                    end
                    TK_ABORT: begin
                        ff_abort       <= 1'b1;
                        frame_end      <= 1'b1;
                        frame_end_ch   <= head_ch;
                        frames_aborted <= frames_aborted + head_count;
                    end
                    TK_END: begin
                        frame_end      <= 1'b1;
                        frame_end_ch   <= head_ch;
                        frames_aborted <= frames_aborted + 8'd1;
                    end
                    default: begin
                        ff_abort       <= 1'b1;
                        frames_aborted <= frames_aborted + head_count;
                    end
                endcase
            end
        end
    end

    assign busy = (queue_count != 4'd0) | open_wait | ff_open | ff_wr | ff_commit | ff_abort | frame_end | push_any;

endmodule
