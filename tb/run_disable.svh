  // Channel enable. Case B: channel 0 is disabled while armed and enabled
  // again, and must refill 512 samples before it arms, so a burst that starts
  // at once gives no trigger and one that starts after the refill decodes.
  // Case A: at full load every slot is sent while channels are disabled, and
  // the words of a disabled channel are dropped without being counted.

  // Traffic pauses for an update, so the model knows which words the chip took
  task automatic write_chan_enable(input logic [3:0] mask);
    traffic_on = 1'b0;
    set_config(F_CHAN_ENABLE, 4, int'(mask));
    ring_write();
    #1000;
    for (int c = 0; c < NUM_CH; c++)
      model_enable(c, mask[c]);
    traffic_on = 1'b1;
  endtask

  task automatic run_disable();
    byte preamble [];
    int  base;
    int  written;
    int  polls;
    bit  armed;
    bit  early;

    power_on();
    wait_decimated(530 - now_decimated());
    ring_read();
    show_status("filled");
    expect_chan_states("filled", 1);

    // Case B: 200 us disabled
    write_chan_enable(4'hE);
    #200000;
    ring_read();
    show_status("channel 0 disabled");
    expect_field("chan_state[0] disabled", F_CHAN_STATE, 3, 0);
    expect_field("fifo_overflow", F_FIFO_OVERFLOW, 8, 0);

    // A 100-sample tone burst from 20 samples after the enable must not
    // trigger, because the buffer holds none of its 512 new samples yet
    write_chan_enable(4'hF);
    base = input_count[0];
    preamble = new[1];
    preamble[0] = 8'h00;
    build_chips(0, 16'h2DD4, preamble, 1, 1'b0, NO_ERROR);
    start_fsk(0, 20, 0, 5000.0, 1200.0, 1200.0);
    source_length[0] = 100 * 16;

    // Every snapshot up to the 510th new sample reads filling, and the
    // channel arms within a few samples of the 512th. The first access
    // returns the snapshot of the enabling update itself, so it is skipped.
    ring_write();
    written = (input_count[0] - base) / 16;
    armed = 1'b0;
    early = 1'b0;
    polls = 0;
    while (!armed && written < 530) begin
      ring_write();
      status = ring_read_data;
      polls++;
      if (written < 510 && field(status, F_CHAN_STATE, 3) != 0 && !early) begin
        fail($sformatf("chan_state[0] is %0d %0d samples after the enable, expected 0 up to 512",
                       field(status, F_CHAN_STATE, 3), written));
        early = 1'b1;
      end
      if (written >= 514 && field(status, F_CHAN_STATE, 3) == 1)
        armed = 1'b1;
      written = (input_count[0] - base) / 16;
    end
    show_status("refilled");
    $display("channel 0: %0d snapshots after the enable, armed %0d at %0d new samples", polls, armed, written);
    if (!armed)
      fail("channel 0 not armed after 512 new samples");
    expect_field("fft_count after the refill", F_FFT_COUNT, 8, 0);

    send_frame(0, 10, 3, 7300.0, 1200.0, 1200.0, 1, 1'b0, NO_ERROR, FRAME_MUST);
    wait_frames(burst_left(0) + 300);
    ring_read();
    show_status("frame after the refill");
    expect_counters(1, 0, 0);
    expect_field("fft_count", F_FFT_COUNT, 8, 1);
    expect_field("fifo_overflow", F_FIFO_OVERFLOW, 8, 0);
    expect_field("smp_dropped", F_SMP_DROPPED, 8, 0);
    report_latency();

    // Case A: every slot sent through the updates. The model cannot tell
    // which words were taken at an update, so it gives up every channel.
    for (int c = 0; c < NUM_CH; c++)
      model_invalidate(c);
    for (int round = 0; round < 2; round++) begin
      set_config(F_CHAN_ENABLE, 4, 4'hD);
      ring_write();
      #200000;
      set_config(F_CHAN_ENABLE, 4, 4'hF);
      ring_write();
      set_config(F_CHAN_ENABLE, 4, 4'h0);
      ring_write();
      #200000;
      set_config(F_CHAN_ENABLE, 4, 4'hF);
      ring_write();
    end
    ring_read();
    show_status("after disabling at full load");
    expect_field("fifo_overflow", F_FIFO_OVERFLOW, 8, 0);
    expect_field("smp_dropped", F_SMP_DROPPED, 8, 0);
    expect_chan_states("refilling after the enable", 0);
    finish_run();
  endtask
