// Scan shift through the four chains at the pads, shift mode at 50 ns
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_NS = 50.0;
  localparam real STROBE_NS = 20.0;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        clk_smp = 1'b0;
  logic [23:0] smp_iq = '0;
  logic [2:0]  smp_ch = '0;
  logic        smp_valid = 1'b0;
  wire         clk_out;
  wire  [7:0]  out_data;
  wire         out_valid;
  wire         out_last;
  logic        out_ready = 1'b0;
  logic        clk_ring = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_en = 1'b0;
  wire         ring_out;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;

  fluke_rx dut (.*);

  int cycles;
  int alternating;
  int seed;
  int trace;
  logic [3:0] scan_in;
  logic [3:0] strobed;
  string trace_file;

  // As the tester does, each cycle strobes the outputs and then drives the next
  // bit 20 ns after the rising edge, so a bit driven in cycle n shows in cycle
  // n + length.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("alternating=%d", alternating)
        || !$value$plusargs("trace=%s", trace_file)) begin
      $display("FAIL bench needs +cycles, +alternating and +trace");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace = $fopen(trace_file, "w");

    // Pad reset in shift mode, then rst_n stays high for the whole shift
    repeat (4) begin
      #(SHIFT_NS / 2) clk_core = 1'b1;
      #(SHIFT_NS / 2) clk_core = 1'b0;
    end
    rst_n = 1'b1;
    repeat (4) begin
      #(SHIFT_NS / 2) clk_core = 1'b1;
      #(SHIFT_NS / 2) clk_core = 1'b0;
    end
    #(SHIFT_NS / 2);

    for (int n = 0; n < cycles; n++) begin
      clk_core = 1'b1;
      #(STROBE_NS);
      strobed = out_data[3:0];
      if (n < alternating)
        scan_in = n[0] ? 4'b1111 : 4'b0000;
      else
        scan_in = 4'($urandom);
      smp_iq[3:0] = scan_in;
      smp_iq[23:4] = 20'($urandom);
      $fwrite(trace, "%0d %h %h\n", n, smp_iq[3:0], strobed);
      #(SHIFT_NS / 2 - STROBE_NS) clk_core = 1'b0;
      #(SHIFT_NS / 2);
    end
    $fclose(trace);
    $display("scan shift: %0d cycles recorded", cycles);
    $finish;
  end

endmodule
