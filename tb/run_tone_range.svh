  // Noiseless bursts at one chip_len and tone_step of the supported range

  // Bursts of amplitude 1000 read an RSSI of about 7,800
  localparam int  TONE_RANGE_THRESHOLD = 3300;
  localparam real TONE_RANGE_AMPLITUDE = 1000.0;
  localparam real TONE_RANGE_OFFSET_HZ = 15000.0;
  localparam int  TONE_RANGE_PREAMBLE_BITS = 40;
  localparam int  TONE_RANGE_STAGGER = 8;

  // Payloads are cut so that frames end by sample 1830 (11.9 ms) where the chip length
  // allows, which keeps the runs short. A frame leaves about 16 chips after its CRC, once
  // the detector has decided its last chips.
  localparam int TONE_RANGE_END = 1830;
  localparam int TONE_RANGE_DECISION_CHIPS = 16;

  // The draws come from a generator of the run's own, so that a reseeded $urandom
  // leaves the bursts as they are
  int unsigned tone_range_state;

  function automatic int tone_range_draw(input int range);
    tone_range_state = tone_range_state * 32'd1664525 + 32'd1013904223;
    return int'((tone_range_state >> 8) % range);
  endfunction

  task automatic run_tone_range();
    int  chip_len;
    int  tone_step;
    int  line_spacing;
    int  seed;
    int  first_start;
    int  start;
    int  length;
    int  longest;
    int  waited;
    int  estimate;
    real offset_hz;
    byte payload [];

    // Setting and draws from +chip_len, +tone_step and +seed
    chip_len = 8;
    tone_step = 16;
    seed = 1;
    void'($value$plusargs("chip_len=%d", chip_len));
    void'($value$plusargs("tone_step=%d", tone_step));
    void'($value$plusargs("seed=%d", seed));
    if (chip_len < 6 || chip_len > 10 || tone_step * chip_len < 126 || tone_step * chip_len > 248)
      fatal($sformatf("chip_len %0d tone_step %0d is not a supported setting", chip_len, tone_step));
    line_spacing = (1024 + chip_len) / (2 * chip_len);
    tone_range_state = seed;

    quiet_amp = 0;
    power_on();
    set_config(F_CHIP_LEN, 4, chip_len);
    set_config(F_TONE_STEP, 8, tone_step);
    set_config(F_LINE_SPACING, 8, line_spacing);
    set_config(F_RSSI_THRESHOLD, 16, TONE_RANGE_THRESHOLD);
    ring_write();
    chip_inputs = 16 * chip_len;
    tone_hz = real'(tone_step) * 600.0;

    // Channels armed at sample 511 take the window of samples 481 to 992, later by up to
    // 15 samples while the FFT serves the others. Bursts that start before the arming
    // trigger there, and those that start later trigger on their own RSSI. Either way a
    // window holds at most about 20 samples after the preamble.
    first_start = 980 - 2 * TONE_RANGE_PREAMBLE_BITS * chip_len;

    for (int c = 0; c < NUM_CH; c++) begin
      offset_hz = real'(tone_range_draw(2 * int'(TONE_RANGE_OFFSET_HZ) + 1)) - TONE_RANGE_OFFSET_HZ;

      // Start in input words, never on a decimator boundary
      start = 16 * (first_start + TONE_RANGE_STAGGER * c + tone_range_draw(chip_len))
              + 1 + tone_range_draw(15);

      // Payload of 1 to 4 bytes, fewer where the frame would end late
      length = (TONE_RANGE_END - start / 16 - (160 + TONE_RANGE_DECISION_CHIPS) * chip_len)
               / (16 * chip_len);
      length = length < 1 ? 1 : (length > 4 ? 4 : length);
      length = 1 + tone_range_draw(length);
      payload = new[length];
      foreach (payload[k])
        payload[k] = byte'(tone_range_draw(256));

      build_chips(c, 16'h2DD4, payload, length, 1'b0, NO_ERROR, -1, TONE_RANGE_PREAMBLE_BITS);
      start_fsk(c, 0, 0, offset_hz, TONE_RANGE_AMPLITUDE, TONE_RANGE_AMPLITUDE);
      source_start[c] = model_input_base[c] + start;
      expect_frame(c, length, payload, offset_hz);
      $display("chip_len %0d tone_step %0d seed %0d channel %0d: offset %0.0f Hz, start at input %0d (sample %0d, word %0d), %0d payload bytes",
               chip_len, tone_step, seed, c, offset_hz, start, start / 16, start % 16, length);
    end

    // Frames, or the end of the last burst and 24 chips
    longest = 0;
    for (int c = 0; c < NUM_CH; c++)
      if (burst_left(c) > longest)
        longest = burst_left(c);
    waited = 0;
    while (!expected_frames_seen() && waited < longest + 24 * chip_len) begin
      wait_decimated(1);
      waited++;
    end

    // Counters and estimates
    ring_read();
    show_status($sformatf("chip_len %0d tone_step %0d", chip_len, tone_step));
    for (int c = 0; c < NUM_CH; c++) begin
      estimate = int'($signed(16'(field(status, F_LAST_OFFSET + 16 * c, 16))));
      $display("channel %0d: burst at %0.0f Hz, last_offset %0d, error %0d/64 bin", c,
               source_offset_hz[c], estimate,
               estimate - $rtoi(source_offset_hz[c] / 4.6875 + (source_offset_hz[c] < 0.0 ? -0.5 : 0.5)));
    end
    expect_counters(NUM_CH, 0, 0);
    expect_field("fft_count", F_FFT_COUNT, 8, NUM_CH);
    expect_last_offsets();
    report_latency();
    finish_run();
  endtask
