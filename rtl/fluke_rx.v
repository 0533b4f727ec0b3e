// Fluke-RX chip: pad ring and core
module fluke_rx (
    input  wire        clk_core,
    input  wire        rst_n,

    input  wire        clk_smp,
    input  wire [23:0] smp_iq,
    input  wire [2:0]  smp_ch,
    input  wire        smp_valid,

    output wire        clk_out,
    output wire [7:0]  out_data,
    output wire        out_valid,
    output wire        out_last,
    input  wire        out_ready,

    input  wire        clk_ring,
    input  wire        ring_in,
    input  wire        ring_en,
    output wire        ring_out,

    input  wire        scan_en,
    input  wire        test_mode
);

    // Core-side nets
    wire        core_clk_core;
    wire        core_rst_n;
    wire        core_clk_smp;
    wire [23:0] core_smp_iq;
    wire [2:0]  core_smp_ch;
    wire        core_smp_valid;
    wire        core_clk_out;
    wire [7:0]  core_out_data;
    wire        core_out_valid;
    wire        core_out_last;
    wire        core_out_ready;
    wire        core_clk_ring;
    wire        core_ring_in;
    wire        core_ring_en;
    wire        core_ring_out;
    wire        core_scan_en;
    wire        core_test_mode;
    wire [3:0]  core_scan_out_unused;

    fluke_rx_core u_core (
        .clk_core  (core_clk_core),
        .rst_n     (core_rst_n),
        .clk_smp   (core_clk_smp),
        .smp_iq    (core_smp_iq),
        .smp_ch    (core_smp_ch),
        .smp_valid (core_smp_valid),
        .clk_out   (core_clk_out),
        .out_data  (core_out_data),
        .out_valid (core_out_valid),
        .out_last  (core_out_last),
        .out_ready (core_out_ready),
        .clk_ring  (core_clk_ring),
        .ring_in   (core_ring_in),
        .ring_en   (core_ring_en),
        .ring_out  (core_ring_out),
        .scan_en   (core_scan_en),
        .test_mode (core_test_mode),
        .scan_in   (core_smp_iq[3:0]),
        .scan_out  (core_scan_out_unused)
    );

    // Input pads
    sg13g2_IOPadIn u_pad_clk_core  (.pad(clk_core),  .p2c(core_clk_core));
    sg13g2_IOPadIn u_pad_rst_n     (.pad(rst_n),     .p2c(core_rst_n));
    sg13g2_IOPadIn u_pad_clk_smp   (.pad(clk_smp),   .p2c(core_clk_smp));
    sg13g2_IOPadIn u_pad_smp_valid (.pad(smp_valid), .p2c(core_smp_valid));
    sg13g2_IOPadIn u_pad_out_ready (.pad(out_ready), .p2c(core_out_ready));
    sg13g2_IOPadIn u_pad_clk_ring  (.pad(clk_ring),  .p2c(core_clk_ring));
    sg13g2_IOPadIn u_pad_ring_in   (.pad(ring_in),   .p2c(core_ring_in));
    sg13g2_IOPadIn u_pad_ring_en   (.pad(ring_en),   .p2c(core_ring_en));
    sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en),   .p2c(core_scan_en));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));

    genvar i;
    generate
        for (i = 0; i < 24; i = i + 1) begin : g_smp_iq
            sg13g2_IOPadIn u_pad (.pad(smp_iq[i]), .p2c(core_smp_iq[i]));
        end

        for (i = 0; i < 3; i = i + 1) begin : g_smp_ch
            sg13g2_IOPadIn u_pad (.pad(smp_ch[i]), .p2c(core_smp_ch[i]));
        end

        for (i = 0; i < 8; i = i + 1) begin : g_out_data
            sg13g2_IOPadOut16mA u_pad (.pad(out_data[i]), .c2p(core_out_data[i]));
        end
    endgenerate

    // Output pads, 16 mA for the 10 pF board load
    sg13g2_IOPadOut16mA u_pad_clk_out   (.pad(clk_out),   .c2p(core_clk_out));
    sg13g2_IOPadOut16mA u_pad_out_valid (.pad(out_valid), .c2p(core_out_valid));
    sg13g2_IOPadOut16mA u_pad_out_last  (.pad(out_last),  .c2p(core_out_last));
    sg13g2_IOPadOut16mA u_pad_ring_out  (.pad(ring_out),  .c2p(core_ring_out));

    // Supply pads: core pairs on every edge, a second pair north and east
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_w   ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_s   ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0  ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_e0  ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e1  ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_e1  ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0  ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_n0  ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n1  ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_n1  ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

endmodule
