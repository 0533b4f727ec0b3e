  // Chip-phase searches cut part-way: by a chip_len write on channel 2, by a
  // disable of channel 1 and by BIST of channel 0's buffer. Channel 2 must
  // decode until its sync timeout, and channels 0 and 1 must refill and
  // decode a later burst into a frame.

  // Ring update this many core cycles after the FFT grant, which is just
  // after the estimate and inside the search
  localparam int SEARCH_CUT_CYCLES = 3800;

  localparam int STATE_SEARCH = 4;

  // A later burst starts this many samples before its channel arms, so it
  // triggers at the 512th write of the refill and its sync word begins 24
  // samples after that, inside the decoded part of the window
  localparam int LEAD_SAMPLES = 24 * 16 - 24;

  // Waits for the trigger of the burst on ch, then returns in time for a
  // ring access started at once to update SEARCH_CUT_CYCLES after the grant.
  // The burst ends 40 samples before its grant. A disabled channel's RSSI
  // average stands still, and it must be below the threshold by then, or the
  // channel triggers again as soon as it is enabled.
  task automatic wait_search_cut(input int ch);
    int from;
    int trigger;
    int grant;

    from = (source_start[ch] - model_input_base[ch]) / 16 - 2;
    trigger = -1;
    while (trigger < 0) begin
      wait_decimated(1);
      trigger = model_trigger(ch, from, field(config_word, F_RSSI_THRESHOLD, 16));
    end
    grant = trigger + REQUEST_WRITES + 1;
    source_length[ch] = model_input_base[ch] + 16 * (grant - 40) - source_start[ch];
    if (model_outputs[ch] > grant)
      fatal($sformatf("ring still busy at the grant of channel %0d", ch));
    while (model_outputs[ch] <= grant)
      @(posedge clk_smp);
    #(real'(SEARCH_CUT_CYCLES) * period_ns - real'(RING_LEN + 1) * ring_period_ns);
  endtask

  // The snapshot taken at the cutting update comes out with the next access,
  // which also writes the configuration that ends the cut
  task automatic expect_cut_in_search(input int ch, input string cut);
    ring_write();
    status = ring_read_data;
    show_status($sformatf("%s cut", cut));
    if (field(status, F_CHAN_STATE + 3 * ch, 3) != STATE_SEARCH)
      fail($sformatf("%s did not meet the search of channel %0d, which read state %0d", cut, ch,
                     field(status, F_CHAN_STATE + 3 * ch, 3)));
  endtask

  task automatic expect_state_at_most(input int ch, input int highest, input string label);
    int code;
    code = field(status, F_CHAN_STATE + 3 * ch, 3);
    if (code > highest)
      fail($sformatf("channel %0d reads state %0d %s", ch, code, label));
  endtask

  task automatic send_cut_burst(input int ch, input int delay_decimated, input int chip_phase,
                                input real offset_hz);
    byte payload [];
    payload = new[1];
    payload[0] = byte'($urandom);
    build_chips(ch, 16'h2DD4, payload, 1, 1'b0, NO_ERROR);
    start_fsk(ch, delay_decimated, chip_phase, offset_hz, 1000.0, 1000.0);
  endtask

  // Starts a 1-byte burst on ch that leads the channel's arming at sample
  // armed by LEAD_SAMPLES
  task automatic send_burst_before_arm(input int ch, input int armed, input int chip_phase,
                                       input real offset_hz);
    int delay;
    delay = armed - LEAD_SAMPLES - now_decimated();
    if (delay < 0)
      fail($sformatf("later burst of channel %0d starts %0d samples late", ch, -delay));
    send_frame(ch, delay < 0 ? 0 : delay, chip_phase, offset_hz, 1000.0, 1000.0, 1, 1'b0, NO_ERROR,
               FRAME_MUST);
  endtask

  // Waits until `count` decimated samples of channel 0 have passed since `mark`
  task automatic wait_until_decimated(input int mark, input int count);
    if (now_decimated() < mark + count)
      wait_decimated(mark + count - now_decimated());
  endtask

  task automatic run_search();
    int      enable_again;
    int      bist_cut;
    int      chip_len_cut;
    realtime cut_time;

    power_on();
    set_config(F_RSSI_THRESHOLD, 16, 3300);
    ring_write();
    wait_decimated(514 - now_decimated());
    ring_read();
    show_status("filled");
    expect_chan_states("filled", 1);

    // Bursts 12 samples apart, so the cuts take turns on the ring
    send_cut_burst(2, 0, 3, 6200.0);
    send_cut_burst(1, 0, 0, 14700.0);
    source_start[1] = source_start[2] + 16 * 12;
    send_cut_burst(0, 0, 0, -9100.0);
    source_start[0] = source_start[1] + 16 * 12;

    // chip_len 6 in the search of channel 2, and 8 again with the next access
    wait_search_cut(2);
    set_config(F_CHIP_LEN, 4, 6);
    ring_write();
    cut_time = ring_update_time;
    chip_len_cut = now_decimated();
    set_config(F_CHIP_LEN, 4, 8);
    expect_cut_in_search(2, "chip_len 6");
    $display("chip_len 6 for %0.1f us", (ring_update_time - cut_time) / 1000.0);

    // Channel 1 disabled in its search for one access. Its buffer fills
    // again at a time the model does not follow.
    wait_search_cut(1);
    model_arm_lost(1);
    set_config(F_CHAN_ENABLE, 4, 4'hD);
    ring_write();
    cut_time = ring_update_time;
    set_config(F_CHAN_ENABLE, 4, 4'hF);
    expect_cut_in_search(1, "chan_enable");
    enable_again = now_decimated();
    $display("channel 1 disabled for %0.1f us", (ring_update_time - cut_time) / 1000.0);
    send_burst_before_arm(1, enable_again + 512, 5, -12300.0);

    // BIST of channel 0's buffer in its search. The refill starts when the
    // run ends, about 7 samples after the start.
    wait_search_cut(0);
    start_bist(7'h01);
    bist_cut = now_decimated();
    expect_cut_in_search(0, "BIST");
    finish_bist(7'h01);
    send_burst_before_arm(0, bist_cut + 7 + 512, 2, 4700.0);

    // Each channel has left the search
    ring_read();
    show_status("after the cuts");
    expect_state_at_most(0, 1, "after BIST");
    expect_state_at_most(1, 1, "after its enable");
    expect_field("chan_state[2] after the chip_len change", F_CHAN_STATE + 6, 3, 5);

    // Channel 2 loses its burst and decodes noise until its sync timeout,
    // 256 chips after the start of decoding, about 1,470 samples after the
    // cut. Each access brings out the snapshot of the one before.
    wait_until_decimated(chip_len_cut, 1440);
    ring_write();
    do begin
      ring_write();
      status = ring_read_data;
    end while (field(status, F_CHAN_STATE + 6, 3) == 5 && now_decimated() < chip_len_cut + 1700);
    show_status("channel 2 timed out");
    expect_field("chan_state[2] after the sync timeout", F_CHAN_STATE + 6, 3, 1);

    wait_frames(burst_left(0) + 300);
    ring_read();
    show_status("end");
    expect_counters(2, 0, 1);
    expect_field("fft_count", F_FFT_COUNT, 8, 5);
    expect_chan_states("at the end", 1);
    expect_last_offsets();
    report_latency();
    finish_run();
  endtask
