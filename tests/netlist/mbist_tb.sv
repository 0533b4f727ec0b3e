// Memory BIST of every SRAM on a netlist, started and read back through the ring pins
`timescale 1ns/1ps

module mbist_tb;

  localparam real CORE_NS = 8.474;
  localparam real SMP_NS = 101.7;
  localparam real RING_NS = 100.0;
  localparam int  RING_LEN = 296;
  localparam int  CONFIG_BITS = 74;
  localparam int  MEMS = 7;
  localparam int  F_MBIST_RUN = 3;
  localparam int  F_MBIST_MASK = 4;
  localparam int  F_MBIST_BUSY = 76;
  localparam int  F_MBIST_DONE = 77;
  localparam int  F_MBIST_FAIL = 78;
  localparam int  F_MBIST_FAIL_ADDR = 85;
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {3'd6, 3'd3, 16'h2DD4, 4'd8, 8'd64, 8'd16,
                                                     16'h0100, 4'hF, 1'b0, 7'h00, 1'b0, 1'b0, 1'b0, 1'b0};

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
  logic        out_ready = 1'b1;
  logic        clk_ring = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_en = 1'b0;
  wire         ring_out;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  fluke_rx dut (.*);

  always #(CORE_NS / 2) clk_core = ~clk_core;
  always #(SMP_NS / 2) clk_smp = ~clk_smp;
  always #(RING_NS / 2) clk_ring = ~clk_ring;

  logic [RING_LEN-1:0] status;

  // One ring access: shift RING_LEN bits in and the last snapshot out, then update
  task automatic ring_access(input logic [RING_LEN-1:0] write_data);
    for (int k = 0; k < RING_LEN; k++) begin
      @(posedge clk_ring);
      #10;
      ring_en = 1'b1;
      ring_in = write_data[k];
      #50;
      status[k] = ring_out;
    end
    @(posedge clk_ring);
    #10;
    ring_en = 1'b0;
    ring_in = 1'b0;
    @(posedge clk_ring);
  endtask

  logic [CONFIG_BITS-1:0] config_word;
  int wait_us;
  int passed;
  int limit_us;

  initial begin
    $timeformat(-6, 1, " us", 0);
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 2000;
    config_word = CONFIG_RESET;

    // Reset with every clock running
    #500;
    rst_n = 1'b1;
    #2000;

    // Start: mask 0x7F, then the 0 to 1 change of mbist_run
    config_word[F_MBIST_MASK +: 7] = 7'h7F;
    ring_access({{(RING_LEN - CONFIG_BITS){1'b0}}, config_word});
    config_word[F_MBIST_RUN] = 1'b1;
    ring_access({{(RING_LEN - CONFIG_BITS){1'b0}}, config_word});
    $display("mbist started at %t", $realtime);

    // Poll until done; each read is two accesses
    wait_us = 0;
    do begin
      #50us;
      wait_us += 50;
      ring_access({{(RING_LEN - CONFIG_BITS){1'b0}}, config_word});
      ring_access({{(RING_LEN - CONFIG_BITS){1'b0}}, config_word});
    end while (!status[F_MBIST_DONE] && wait_us < limit_us);

    if (!status[F_MBIST_DONE]) begin
      $display("FAIL mbist_done not set at %t (busy %0b)", $realtime, status[F_MBIST_BUSY]);
      $finish;
    end
    $display("mbist done by %t, busy %0b", $realtime, status[F_MBIST_BUSY]);

    passed = 0;
    for (int m = 0; m < MEMS; m++) begin
      if (status[F_MBIST_FAIL + m])
        $display("FAIL memory %0d: first failing address %0d", m, status[F_MBIST_FAIL_ADDR + 9 * m +: 9]);
      else begin
        $display("PASS memory %0d", m);
        passed++;
      end
    end
    $display("mbist summary: %0d of %0d memories pass", passed, MEMS);
    $finish;
  end

endmodule
