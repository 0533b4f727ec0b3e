// Memory BIST: March C- on every selected SRAM, one memory after another.
// For each memory the owner is asked to hold, the wrapper's BIST port is
// enabled, the six March elements run with one access a cycle, and the port
// is disabled again before the hold is released. Read data come back three
// cycles after the request; they are registered and compared a cycle later,
// and the first failing address of each memory is kept.
module mbist #(
    parameter MEMS = 7,
    parameter N = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               cfg_run,
    input  wire [MEMS-1:0]    cfg_mask,

    output reg  [MEMS-1:0]    hold_req,
    input  wire [MEMS-1:0]    hold_ack,

    output reg  [MEMS-1:0]    bist_en,
    output reg                bist_men,
    output reg                bist_wen,
    output reg                bist_ren,
    output reg  [8:0]         bist_addr,
    output wire [31:0]        bist_din,
    input  wire [32*MEMS-1:0] bist_dout,

    output wire               busy,
    output reg                done,
    output reg  [MEMS-1:0]    fail,
    output reg  [9*MEMS-1:0]  fail_addr
);

    // Burst buffers of absent channels are never tested
    localparam [MEMS-1:0] PRESENT = ~(((7'b0001111 >> N) << N) & 7'b0001111);

    localparam [2:0] ST_IDLE    = 3'd0;
    localparam [2:0] ST_SELECT  = 3'd1;
    localparam [2:0] ST_HOLD    = 3'd2;
    localparam [2:0] ST_ENABLE  = 3'd3;
    localparam [2:0] ST_MARCH   = 3'd4;
    localparam [2:0] ST_DRAIN   = 3'd5;
    localparam [2:0] ST_RELEASE = 3'd6;

    reg [2:0]      state;
    reg            run_q;
    reg [MEMS-1:0] todo;
    reg [2:0]      mem;
    reg [3:0]      wait_count;
    reg [2:0]      element;
    reg            second;
    reg [8:0]      addr;
    reg            din_bit;
    reg            bist_expect;

    // Next memory of the run, lowest first
    reg       next_found;
    reg [2:0] next_mem;
    integer m;

    always @(*) begin
        next_found = 1'b0;
        next_mem = 3'd0;
        for (m = MEMS - 1; m >= 0; m = m - 1) begin
            if (todo[m]) begin
                next_found = 1'b1;
                next_mem = m[2:0];
            end
        end
    end

    // One-hot selects, so that no store uses a variable bit position
    wire [MEMS-1:0] next_one = {{(MEMS-1){1'b0}}, 1'b1} << next_mem;
    wire [MEMS-1:0] mem_one  = {{(MEMS-1){1'b0}}, 1'b1} << mem;

    // March C-: element 0 up w0; 1 up r0 w1; 2 up r1 w0; 3 down r0 w1;
    // 4 down r1 w0; 5 up r0
    wire       start = cfg_run & ~run_q;
    wire       short_mem = mem == 3'd6;
    wire [8:0] top = short_mem ? 9'd255 : 9'd511;
    wire       down = (element == 3'd3) | (element == 3'd4);
    wire       read_op = (element != 3'd0) & ~second;
    wire       write_op = (element == 3'd0) | second;
    wire       read_value = (element == 3'd2) | (element == 3'd4);
    wire       write_value = (element == 3'd1) | (element == 3'd3);
    wire       two_ops = (element != 3'd0) & (element != 3'd5);
    wire       addr_last = down ? (addr == 9'd0) : (addr == top);
    wire       op_last = ~two_ops | second;
    wire       march_end = (element == 3'd5) & addr_last;
    wire [8:0] addr_next = down ? addr - 9'd1 : addr + 9'd1;
    wire       next_down = (element == 3'd2) | (element == 3'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= ST_IDLE;
            run_q       <= 1'b1;
            todo        <= {MEMS{1'b0}};
            mem         <= 3'd0;
            wait_count  <= 4'd0;
            element     <= 3'd0;
            second      <= 1'b0;
            addr        <= 9'd0;
            hold_req    <= {MEMS{1'b0}};
            bist_en     <= {MEMS{1'b0}};
            bist_men    <= 1'b0;
            bist_wen    <= 1'b0;
            bist_ren    <= 1'b0;
            bist_addr   <= 9'd0;
            din_bit     <= 1'b0;
            bist_expect <= 1'b0;
            done        <= 1'b0;
        end else begin
            run_q    <= cfg_run;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;

            case (state)
                ST_IDLE: begin
                    if (start) begin
                        todo  <= cfg_mask & PRESENT;
                        done  <= 1'b0;
                        state <= ST_SELECT;
                    end
                end

                ST_SELECT: begin
                    if (next_found) begin
                        mem                <= next_mem;
                        todo               <= todo & ~next_one;
                        hold_req           <= hold_req | next_one;
                        state              <= ST_HOLD;
                    end else begin
                        done  <= 1'b1;
                        state <= ST_IDLE;
                    end
                end

                // The wrapper blocks accesses for four cycles after A_BIST_EN rises
                ST_HOLD: begin
                    wait_count <= 4'd0;
                    if (hold_ack[mem]) begin
                        bist_en      <= bist_en | mem_one;
                        state        <= ST_ENABLE;
                    end
                end

                ST_ENABLE: begin
                    wait_count <= wait_count + 4'd1;
                    element    <= 3'd0;
                    second     <= 1'b0;
                    addr       <= 9'd0;
                    if (wait_count == 4'd2) begin
                        state <= ST_MARCH;
                    end
                end

                ST_MARCH: begin
                    bist_men    <= 1'b1;
                    bist_wen    <= write_op;
                    bist_ren    <= read_op;
                    bist_addr   <= addr;
                    din_bit     <= write_value;
                    bist_expect <= read_value;
                    second      <= two_ops & ~second;
                    if (op_last) begin
                        if (march_end) begin
                            wait_count <= 4'd0;
                            state      <= ST_DRAIN;
                        end else if (addr_last) begin
                            element <= element + 3'd1;
                            addr    <= next_down ? top : 9'd0;
                        end else begin
                            addr <= addr_next;
                        end
                    end
                end

                // Last compare, then four quiet cycles before and after A_BIST_EN falls
                ST_DRAIN: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == 4'd4) begin
                        bist_en      <= bist_en & ~mem_one;
                        wait_count   <= 4'd0;
                        state        <= ST_RELEASE;
                    end
                end

                ST_RELEASE: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == 4'd4) begin
                        hold_req      <= hold_req & ~mem_one;
                        state         <= ST_SELECT;
                    end
                end

                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    assign bist_din = {32{din_bit}};

    // Compare pipeline: request, three cycles to the wrapper's output, one to register it
    reg [2:0]  check_valid;
    reg [2:0]  check_value;
    reg [26:0] check_addr;
    reg        compare_valid;
    reg        compare_value;
    reg [8:0]  compare_addr;
    reg [31:0] read_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid   <= 3'd0;
            check_value   <= 3'd0;
            check_addr    <= 27'd0;
            compare_valid <= 1'b0;
            compare_value <= 1'b0;
            compare_addr  <= 9'd0;
            read_data     <= 32'd0;
        end else begin
            check_valid   <= {check_valid[1:0], bist_ren & bist_men};
            check_value   <= {check_value[1:0], bist_expect};
            check_addr    <= {check_addr[17:0], bist_addr};
            compare_valid <= check_valid[2];
            compare_value <= check_value[2];
            compare_addr  <= check_addr[26:18];
            read_data     <= bist_dout[32*mem +: 32];
        end
    end

    wire mismatch = compare_value ? ~(&read_data) : |read_data;

    always @(posedge clk or negedge rst_n) begin : fail_update
        integer m;

        if (!rst_n) begin
            fail      <= {MEMS{1'b0}};
            fail_addr <= {9*MEMS{1'b0}};
        end else if (start & (state == ST_IDLE)) begin
            fail      <= {MEMS{1'b0}};
            fail_addr <= {9*MEMS{1'b0}};
        end else begin
            for (m = 0; m < MEMS; m = m + 1) begin
                if (compare_valid & mismatch & ~fail[m] & (mem == m)) begin
                    fail[m]             <= 1'b1;
                    fail_addr[9*m +: 9] <= compare_addr;
                end
            end
        end
    end

    // A change of cfg_run counts as busy for one cycle, so that the gated
    // clock runs long enough to see cfg_run fall between two runs. run_q
    // leaves reset at 1, so a run never starts from a reset alone.
    assign busy = (state != ST_IDLE) | (cfg_run ^ run_q);

endmodule
