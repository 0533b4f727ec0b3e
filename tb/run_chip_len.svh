  // Bursts with a 40-bit preamble at chip_len 7, one on each channel, with chip_len,
  // tone_step and line_spacing set through the ring. The preamble's lines lie 512 / 7 bins
  // apart, so they fall between bins. Every frame must arrive, and every estimate must match
  // the model and lie within the specified accuracy of the burst's offset. The FFT unit bench
  // holds the other chip lengths, and the recovery run decodes a burst at chip_len 6.

  // Accuracy of the estimate at the nominal tone_step of a chip_len, in 1/64 bin
  localparam int ESTIMATE_ACCURACY = 8;

  // 16 more zero bits ahead of the 24 that build_chips writes
  task automatic lengthen_preamble(input int ch);
    for (int k = chip_count[ch] - 1; k >= 0; k--)
      chip_data[ch][k + 32] = chip_data[ch][k];
    for (int k = 0; k < 32; k++)
      chip_data[ch][k] = k[0];
    chip_count[ch] = chip_count[ch] + 32;
  endtask

  // Tones of 300 keep the RSSI near 700, so it is back under the threshold well before the
  // frame ends and the channel is armed again. A start moves to the next chip boundary of its
  // phase, so starts 8 + chip_len samples apart leave at least 8 between triggers, and each
  // channel finds the FFT free.
  task automatic chip_len_round(input int chip_len, input int tone_step, input int line_spacing,
                                input real offset_hz [NUM_CH], input int round);
    byte payload [];
    int  estimate;
    int  error;

    set_config(F_CHIP_LEN, 4, chip_len);
    set_config(F_TONE_STEP, 8, tone_step);
    set_config(F_LINE_SPACING, 8, line_spacing);
    ring_write();
    chip_inputs = 16 * chip_len;
    tone_hz = real'(tone_step) * 600.0;
    expect_count = 0;
    forget_headers();

    for (int c = 0; c < NUM_CH; c++) begin
      payload = new[1];
      payload[0] = byte'(8'h3C + 8'h51 * c + round);
      build_chips(c, 16'h2DD4, payload, 1, 1'b0, NO_ERROR);
      lengthen_preamble(c);
      start_fsk(c, (8 + chip_len) * c, (c + round) % chip_len, offset_hz[c], 300.0, 300.0);
      expect_frame(c, 1, payload, offset_hz[c]);
    end

    // Estimates, once the last channel's window is done
    wait_decimated((8 + chip_len) * NUM_CH + 520);
    ring_read();
    show_status($sformatf("chip_len %0d estimates", chip_len));
    for (int c = 0; c < NUM_CH; c++) begin
      estimate = int'($signed(16'(field(status, F_LAST_OFFSET + 16 * c, 16))));
      check_estimate(c, source_start[c], estimate);
      error = estimate - $rtoi(offset_hz[c] / 4.6875 + (offset_hz[c] < 0.0 ? -0.5 : 0.5));
      $display("chip_len %0d tone_step %0d D %0d channel %0d: burst at %0.1f Hz, estimate %0d, error %0d/64 bin",
               chip_len, tone_step, line_spacing, c, offset_hz[c], estimate, error);
      if (error > ESTIMATE_ACCURACY || error < -ESTIMATE_ACCURACY)
        fail($sformatf("chip_len %0d channel %0d estimate %0d is %0d/64 bin from the burst's offset",
                       chip_len, c, estimate, error));
    end

    wait_frames(burst_left(NUM_CH - 1) + 40 * chip_len);
    ring_read();
    show_status($sformatf("chip_len %0d frames", chip_len));
    expect_counters(NUM_CH * (round + 1), 0, 0);
    expect_field("fft_count", F_FFT_COUNT, 8, NUM_CH * (round + 1));
    expect_last_offsets();
  endtask

  task automatic run_chip_len();
    real offset_hz [NUM_CH];

    power_on();
    wait_decimated(500 - now_decimated());

    offset_hz = '{3500.0, -4500.0, 10500.0, 13400.0};
    chip_len_round(7, 18, 73, offset_hz, 0);

    report_latency();
    finish_run();
  endtask
