// Single-port SRAM wrapper: registered pins, registered read data, BIST port
module sram_sp #(
    parameter ADDR_W = 9
) (
    input  wire              clk,
    input  wire              rst_n,

    input  wire              men,
    input  wire              wen,
    input  wire              ren,
    input  wire [ADDR_W-1:0] addr,
    input  wire [31:0]       din,
    output reg  [31:0]       dout,

    input  wire              bist_en,
    input  wire              bist_men,
    input  wire              bist_wen,
    input  wire              bist_ren,
    input  wire [ADDR_W-1:0] bist_addr,
    input  wire [31:0]       bist_din
);

    // Pin registers
    reg              men_q;
    reg              wen_q;
    reg              ren_q;
    reg [ADDR_W-1:0] addr_q;
    reg [31:0]       din_q;
    reg              bist_en_q;
    reg              bist_men_q;
    reg              bist_wen_q;
    reg              bist_ren_q;
    reg [ADDR_W-1:0] bist_addr_q;
    reg [31:0]       bist_din_q;
    reg [2:0]        bist_en_hist;

    // The macro forbids any access for a cycle on each side of an
    // A_BIST_EN change; we keep both enables low for two cycles instead.
    wire func_allowed = ~bist_en & ~bist_en_q & ~(|bist_en_hist);
    wire bist_allowed =  bist_en &  bist_en_q &  (&bist_en_hist);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q        <= 1'b0;
            wen_q        <= 1'b0;
            ren_q        <= 1'b0;
            bist_en_q    <= 1'b0;
            bist_men_q   <= 1'b0;
            bist_wen_q   <= 1'b0;
            bist_ren_q   <= 1'b0;
            bist_en_hist <= 3'b000;
        end else begin
            men_q        <= men & func_allowed;
            wen_q        <= wen;
            ren_q        <= ren;
            bist_en_q    <= bist_en;
            bist_men_q   <= bist_men & bist_allowed;
            bist_wen_q   <= bist_wen;
            bist_ren_q   <= bist_ren;
            bist_en_hist <= {bist_en_hist[1:0], bist_en_q};
        end
    end

    always @(posedge clk) begin
        addr_q      <= addr;
        din_q       <= din;
        bist_addr_q <= bist_addr;
        bist_din_q  <= bist_din;
    end

    wire [31:0] macro_dout;

    generate
        if (ADDR_W == 9) begin : g_512
            RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (men_q),
                .A_WEN       (wen_q),
                .A_REN       (ren_q),
                .A_ADDR      (addr_q),
                .A_DIN       (din_q),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (32'hffffffff),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_en_q),
                .A_BIST_MEN  (bist_men_q),
                .A_BIST_WEN  (bist_wen_q),
                .A_BIST_REN  (bist_ren_q),
                .A_BIST_ADDR (bist_addr_q),
                .A_BIST_DIN  (bist_din_q),
                .A_BIST_BM   (32'hffffffff)
            );
        end else begin : g_256
            RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
                .A_CLK       (clk),
                .A_MEN       (men_q),
                .A_WEN       (wen_q),
                .A_REN       (ren_q),
                .A_ADDR      (addr_q),
                .A_DIN       (din_q),
                .A_DLY       (1'b1),
                .A_DOUT      (macro_dout),
                .A_BM        (32'hffffffff),
                .A_BIST_CLK  (clk),
                .A_BIST_EN   (bist_en_q),
                .A_BIST_MEN  (bist_men_q),
                .A_BIST_WEN  (bist_wen_q),
                .A_BIST_REN  (bist_ren_q),
                .A_BIST_ADDR (bist_addr_q),
                .A_BIST_DIN  (bist_din_q),
                .A_BIST_BM   (32'hffffffff)
            );
        end
    endgenerate

    // A_DOUT goes straight into this register at the pin edge
    always @(posedge clk) begin
        dout <= macro_dout;
    end

endmodule
