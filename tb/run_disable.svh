  // Channel enable. Case B: channel 0 is disabled while armed and enabled
  // again, and must refill 512 samples before it arms, so a burst that starts
  // at once gives no trigger and one that starts after the refill decodes.
  // Case A: at full load every slot is sent while channels are disabled
  // (0x0 while channel 0 is off, 0xD in rounds during its refill), and the
  // words of a disabled channel are dropped without being counted.

  localparam int SHORT_PREAMBLE_BITS = 8;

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

  // Channel 1 is disabled at full load for seven accesses in every round of
  // eight. A word of channel 1 keeps its decimator busy for 7 of every 48
  // core cycles (59 ns). Each round starts 37 ring periods late, so its
  // disabling update falls 54 ns later in that period than the one before,
  // and eight rounds must meet a busy decimator at least once.
  localparam int OFF_ROUNDS = 8;
  localparam int ROUND_ACCESSES = 8;
  localparam int ROUND_DELAY_PERIODS = 37;

  task automatic run_disable();
    byte preamble [];
    byte payload [];
    int  base;
    int  written;
    int  polls;
    bit  armed;
    bit  early [NUM_CH];

    power_on();
    wait_decimated(514 - now_decimated());
    ring_read();
    show_status("filled");
    expect_chan_states("filled", 1);

    // Channel 0 off, then every channel off at full load for 200 us. The
    // model cannot tell which words of channels 1 to 3 were taken at the
    // updates, so it gives them up.
    for (int c = 1; c < NUM_CH; c++)
      model_invalidate(c);
    write_chan_enable(4'hE);
    set_config(F_CHAN_ENABLE, 4, 4'h0);
    ring_write();
    #(200000.0 - 2.0 * real'(RING_LEN + 1) * ring_period_ns);
    ring_read();
    show_status("channels disabled");
    expect_chan_states("disabled", 0);
    expect_field("fifo_overflow", F_FIFO_OVERFLOW, 8, 0);
    expect_field("smp_dropped", F_SMP_DROPPED, 8, 0);

    // A 100-sample tone burst from 20 samples after the enable must not
    // trigger, because the buffer holds none of its 512 new samples yet
    write_chan_enable(4'hF);
    base = input_count[0];
    preamble = new[1];
    preamble[0] = 8'h00;
    build_chips(0, 16'h2DD4, preamble, 1, 1'b0, NO_ERROR);
    start_fsk(0, 20, 0, 5000.0, 1200.0, 1200.0);
    source_length[0] = 100 * 16;

    // Every snapshot up to the 510th new sample reads filling on every
    // channel, and channel 0 arms within a few samples of the 512th. The
    // first access returns the snapshot of the enabling update itself, so
    // it is skipped.
    ring_write();
    written = (input_count[0] - base) / 16;
    armed = 1'b0;
    early = '{default: 1'b0};
    polls = 0;
    while (!armed && written < 530) begin
      if (polls > 0 && polls % ROUND_ACCESSES == 0 && polls / ROUND_ACCESSES < OFF_ROUNDS)
        repeat (ROUND_DELAY_PERIODS) @(posedge clk_ring);
      if (polls / ROUND_ACCESSES < OFF_ROUNDS && polls % ROUND_ACCESSES < ROUND_ACCESSES - 1)
        set_config(F_CHAN_ENABLE, 4, 4'hD);
      else
        set_config(F_CHAN_ENABLE, 4, 4'hF);
      ring_write();
      status = ring_read_data;
      polls++;
      for (int c = 0; c < NUM_CH; c++)
        if (written < 510 && field(status, F_CHAN_STATE + 3 * c, 3) != 0 && !early[c]) begin
          fail($sformatf("chan_state[%0d] is %0d %0d samples after the enable, expected 0 up to 512",
                         c, field(status, F_CHAN_STATE + 3 * c, 3), written));
          early[c] = 1'b1;
        end
      if (written >= 514 && field(status, F_CHAN_STATE, 3) == 1)
        armed = 1'b1;
      written = (input_count[0] - base) / 16;
    end
    show_status("refilled");
    $display("channel 0: %0d snapshots after the enable, armed %0d at %0d new samples", polls, armed, written);
    if (!armed)
      fail("channel 0 not armed after 512 new samples");
    if (polls < OFF_ROUNDS * ROUND_ACCESSES)
      fail($sformatf("refill over after %0d accesses, before every round with channel 1 off", polls));
    expect_field("fft_count after the refill", F_FFT_COUNT, 8, 0);
    expect_field("fifo_overflow after the refill", F_FIFO_OVERFLOW, 8, 0);
    expect_field("smp_dropped after the refill", F_SMP_DROPPED, 8, 0);

    // The burst triggers on its first samples, so the decoding takes in the
    // whole of a short preamble
    payload = new[1];
    payload[0] = byte'($urandom);
    build_chips(0, 16'h2DD4, payload, 1, 1'b0, NO_ERROR, -1, SHORT_PREAMBLE_BITS);
    start_fsk(0, 0, 3, 7300.0, 1200.0, 1200.0);
    expect_frame(0, 1, payload, 7300.0);
    wait_frames(burst_left(0) + 300);
    ring_read();
    show_status("frame after the refill");
    expect_counters(1, 0, 0);
    expect_field("fft_count", F_FFT_COUNT, 8, 1);
    expect_field("fifo_overflow", F_FIFO_OVERFLOW, 8, 0);
    expect_field("smp_dropped", F_SMP_DROPPED, 8, 0);
    report_latency();
    finish_run();
  endtask
