// Four-state check of the control outputs after the pad reset, with sample traffic
`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_NS = 8.474;
  localparam real SMP_NS = 101.7;
  localparam real RING_NS = 100.0;
  localparam int  RING_LEN = 296;
  localparam int  CONFIG_BITS = 74;
  localparam real TWO_PI = 6.283185307179586;
  localparam [CONFIG_BITS-1:0] CONFIG_RESET = {3'd6, 3'd3, 16'h2DD4, 4'd8, 8'd64, 8'd16,
                                               16'h0100, 4'hF, 1'b0, 7'h00, 1'b0, 1'b0, 1'b0, 1'b0};

  reg         clk_core = 1'b0;
  reg         rst_n = 1'b1;
  reg         clk_smp = 1'b0;
  reg  [23:0] smp_iq = 24'd0;
  reg  [2:0]  smp_ch = 3'd0;
  reg         smp_valid = 1'b0;
  wire        clk_out;
  wire [7:0]  out_data;
  wire        out_valid;
  wire        out_last;
  reg         out_ready = 1'b1;
  reg         clk_ring = 1'b0;
  reg         ring_in = 1'b0;
  reg         ring_en = 1'b0;
  wire        ring_out;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;

  fluke_rx dut (
    .clk_core (clk_core), .rst_n (rst_n),
    .clk_smp (clk_smp), .smp_iq (smp_iq), .smp_ch (smp_ch), .smp_valid (smp_valid),
    .clk_out (clk_out), .out_data (out_data), .out_valid (out_valid), .out_last (out_last),
    .out_ready (out_ready),
    .clk_ring (clk_ring), .ring_in (ring_in), .ring_en (ring_en), .ring_out (ring_out),
    .scan_en (scan_en), .test_mode (test_mode)
  );

  always #(CORE_NS / 2) clk_core = ~clk_core;
  always #(SMP_NS / 2) clk_smp = ~clk_smp;
  always #(RING_NS / 2) clk_ring = ~clk_ring;

  // Checks, armed once the reset has been asserted
  reg     checking = 1'b0;
  integer bad_valid = 0;
  integer bad_last = 0;
  integer bad_ring = 0;
  integer bad_clock = 0;
  integer bad_data = 0;
  integer frames = 0;
  real    first_bad = -1.0;

  task note_bad(input string name, input string value);
    begin
      if (first_bad < 0.0) begin
        first_bad = $realtime;
        $display("first unknown output: %0s = %0s at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  // Checked on every change and on every core clock edge, because an output
  // that is unknown from the start never changes and raises no event
  always @(out_valid or out_last or ring_out or clk_out or out_data or posedge clk_core) begin
    if (checking) begin
      if (^out_valid === 1'bx) begin bad_valid = bad_valid + 1; note_bad("out_valid", $sformatf("%b", out_valid)); end
      if (^out_last === 1'bx) begin bad_last = bad_last + 1; note_bad("out_last", $sformatf("%b", out_last)); end
      if (^ring_out === 1'bx) begin bad_ring = bad_ring + 1; note_bad("ring_out", $sformatf("%b", ring_out)); end
      if (^clk_out === 1'bx) begin bad_clock = bad_clock + 1; note_bad("clk_out", $sformatf("%b", clk_out)); end
      if (^out_data === 1'bx) begin bad_data = bad_data + 1; note_bad("out_data", $sformatf("%b", out_data)); end
    end
  end

  always @(posedge clk_out)
    if (checking && out_valid === 1'b1 && out_ready && out_last === 1'b1)
      frames = frames + 1;

  // Sample port: a tone of amplitude 1900 at 2 kHz on every channel, one word a
  // clk_smp cycle in channel order, so every channel's RSSI trips within its first
  // few decimated samples and long before its buffer holds 512.
  reg     traffic = 1'b0;
  integer word = 0;
  real    phase;

  always @(posedge clk_smp) begin
    #25.0;
    if (traffic) begin
      phase = TWO_PI * 2000.0 * (word / 4) / 2457600.0;
      smp_iq[23:12] = $rtoi(1900.0 * $cos(phase));
      smp_iq[11:0] = $rtoi(1900.0 * $sin(phase));
      smp_ch = word % 4;
      smp_valid = 1'b1;
      word = word + 1;
    end else begin
      smp_valid = 1'b0;
    end
  end

  // Ring access: shift RING_LEN bits in and the last snapshot out, then update
  reg [RING_LEN-1:0] status;
  integer k;

  task ring_access;
    begin
      for (k = 0; k < RING_LEN; k = k + 1) begin
        @(posedge clk_ring);
        #10;
        ring_en = 1'b1;
        ring_in = (k < CONFIG_BITS) ? CONFIG_RESET[k] : 1'b0;
        #50;
        status[k] = ring_out;
      end
      @(posedge clk_ring);
      #10;
      ring_en = 1'b0;
      ring_in = 1'b0;
      @(posedge clk_ring);
    end
  endtask

  integer run_us;

  initial begin
    if (!$value$plusargs("run_us=%d", run_us))
      run_us = 400;

    // Pad reset with every input driven and every clock running
    #100;
    rst_n = 1'b0;
    #50;
    checking = 1'b1;
    #1000;
    rst_n = 1'b1;
    $display("reset released at %0.1f ns", $realtime);

    // Traffic from the first sample clock after reset, and one status read midway
    traffic = 1'b1;
    repeat (2) begin
      #(run_us * 500.0);
      ring_access;
      ring_access;
      $display("status read at %0.1f ns: chan_state %h, fft_count %0d, last_offset %h",
               $realtime, status[207:196], status[279:272], status[271:208]);
    end

    $display("words sent %0d, frames seen %0d", word, frames);
    $display("%0s out_valid: %0d unknown", bad_valid ? "FAIL" : "PASS", bad_valid);
    $display("%0s out_last: %0d unknown", bad_last ? "FAIL" : "PASS", bad_last);
    $display("%0s ring_out: %0d unknown", bad_ring ? "FAIL" : "PASS", bad_ring);
    $display("%0s clk_out: %0d unknown", bad_clock ? "FAIL" : "PASS", bad_clock);
    $display("%0s out_data: %0d unknown", bad_data ? "FAIL" : "PASS", bad_data);
    $display("xprop run ended at %0.1f ns", $realtime);
    $finish;
  end

endmodule
