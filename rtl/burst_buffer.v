// Burst buffer of one channel: 512 newest decimated samples in a circular SRAM
module burst_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        restart,

    input  wire        wr_valid,
    input  wire [31:0] wr_data,
    output wire        wr_done,
    output reg  [8:0]  wr_ptr,
    output wire        fill_full,

    input  wire        fft_rd_req,
    input  wire [8:0]  fft_rd_addr,
    output wire        fft_rd_gnt,
    input  wire        rp_rd_req,
    input  wire [8:0]  rp_rd_addr,
    output wire        rp_rd_gnt,
    output wire [31:0] rd_data,
    output wire        rd_valid,
    output wire        rd_src,

    input  wire        hold_req,
    output wire        hold_ack,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [31:0] bist_din,
    output wire [31:0] bist_dout
);

    // Arbitration: the decimator write always wins, then the FFT, then replay
    wire write = wr_valid & ~hold_req;

    assign wr_done    = write;
    assign fft_rd_gnt = fft_rd_req & ~write & ~bist_en;
    assign rp_rd_gnt  = rp_rd_req & ~write & ~fft_rd_req & ~bist_en;

    wire read = fft_rd_gnt | rp_rd_gnt;

    wire [8:0] address = write ? wr_ptr : (fft_rd_req ? fft_rd_addr : rp_rd_addr);

    // Write pointer and fill count
    reg [9:0] fill;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_ptr <= 9'd0;
        end else if (write) begin
            wr_ptr <= wr_ptr + 9'd1;
        end
    end

    // BIST destroys the contents, so a hold empties the buffer, and so does a
    // restart of the channel. fill_full falls with restart at once, because
    // acquisition control sees the enable in the same cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= 10'd0;
        end else if (hold_req | restart) begin
            fill <= 10'd0;
        end else if (write & ~fill[9]) begin
            fill <= fill + 10'd1;
        end
    end

    assign fill_full = fill[9] & ~restart;

    // Read return, three cycles after the grant
    reg [2:0] pending;
    reg [2:0] source;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 3'b000;
            source  <= 3'b000;
        end else begin
            pending <= {pending[1:0], read};
            source  <= {source[1:0], rp_rd_gnt};
        end
    end

    assign rd_valid = pending[2];
    assign rd_src   = source[2];
    assign hold_ack = hold_req & ~(|pending) & ~fft_rd_req & ~rp_rd_req;

    sram_sp #(.ADDR_W(9)) u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .men       (write | read),
        .wen       (write),
        .ren       (read),
        .addr      (address),
        .din       (wr_data),
        .dout      (rd_data),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    assign bist_dout = rd_data;

endmodule
