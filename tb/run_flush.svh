  // Port outputs against the divider. Each core cycle is sampled in its
  // middle, so a change seen in cycle k happened at the edge that began it,
  // and that edge must be the one after a rising edge of clk_out.
  bit      port_watch;
  int      port_changes;
  realtime clk_out_rise_time;

  task automatic watch_port_launch();
    bit         level [0:2];
    logic [9:0] value;
    logic [9:0] previous;
    int         since_rise;
    bit         primed;

    level = '{1'b0, 1'b0, 1'b0};
    since_rise = 0;
    primed = 1'b0;
    forever begin
      @(posedge clk_core);
      #(period_ns / 2.0);
      level[2] = level[1];
      level[1] = level[0];
      level[0] = clk_out;
      value = {out_valid, out_last, out_data};
      if (!rst_n || !reset_done || !port_watch) begin
        primed = 1'b0;
        continue;
      end
      if (level[0] && !level[1]) begin
        since_rise = 0;
        clk_out_rise_time = $realtime - period_ns / 2.0;
      end else begin
        since_rise++;
      end
      if (primed && value !== previous) begin
        port_changes++;
        if (!level[1] || level[2])
          fail($sformatf("port changed from valid %0d last %0d data %02x to %0d %0d %02x %0d core cycles after a rising edge of clk_out",
                         previous[9], previous[8], previous[7:0], value[9], value[8], value[7:0], since_rise));
      end
      previous = value;
      primed = 1'b1;
    end
  endtask

  // Start a ring write whose update edge falls the given number of core
  // cycles after a rising edge of clk_out. Each ring cycle of delay moves
  // the update by 100 ns, 1.7 ns short of three port cycles.
  task automatic ring_write_at_phase(input real cycles_after_rise);
    realtime start;
    real     port_period;
    real     phase;
    real     distance;
    real     best;
    int      delay;

    if (clk_out_rise_time <= 0.0)
      fatal("no clk_out rise seen before a timed ring write");
    port_period = 4.0 * period_ns;
    @(posedge clk_ring);
    start = $realtime;
    best = 4.0;
    delay = 0;
    for (int k = 0; k < 20; k++) begin
      phase = start + real'(k + RING_LEN + 2) * ring_period_ns - clk_out_rise_time;
      phase = (phase - port_period * $floor(phase / port_period)) / period_ns;
      distance = phase > cycles_after_rise ? phase - cycles_after_rise : cycles_after_rise - phase;
      if (distance > 2.0)
        distance = 4.0 - distance;
      if (distance < best) begin
        best = distance;
        delay = k;
      end
    end
    repeat (delay) @(posedge clk_ring);
    ring_write();
    phase = ring_update_time - clk_out_rise_time;
    phase = (phase - port_period * $floor(phase / port_period)) / period_ns;
    $display("[%0t] ring update %0.2f core cycles after a rising edge of clk_out", $time, phase);
  endtask

  // A frame of the given payload on one channel, expected at the port
  task automatic send_payload(input int ch, input int delay_decimated, input int chip_phase,
                              input real offset_hz, input byte payload []);
    build_chips(ch, 16'(field(config_word, F_SYNC_WORD, 16)), payload, payload.size(), 1'b0,
                NO_ERROR);
    start_fsk(ch, delay_decimated, chip_phase, offset_hz, 1200.0, 1200.0);
    expect_frame(ch, payload.size(), payload, offset_hz);
  endtask

  // core_reset with the port idle and out_data holding the last byte of a
  // frame, requested at the given divider phase, then released
  task automatic core_reset_idle_port(input real cycles_after_rise, input int edge_channel);
    int changes_before;

    if (out_valid || out_data !== 8'hA5)
      fatal($sformatf("port not idle with out_data a5 before the core reset (valid %0d, data %02x)",
                      out_valid, out_data));
    changes_before = port_changes;
    set_config(F_CORE_RESET, 1, 1);
    ring_write_at_phase(cycles_after_rise);
    #3000;
    ring_read();
    show_status("core_reset with the port idle");
    if (status[F_CORE_RESET_PENDING] || !status[F_CORE_RESET_TAKEN])
      fail("core_reset not taken with the port idle");
    $display("[%0t] port outputs changed %0d times in the core reset, out_data now %02x", $time,
             port_changes - changes_before, out_data);
    port_idle_required = 1'b1;
    retire_expectations();
    forget_headers();

    changes_before = port_changes;
    clear_core_reset(edge_channel);
    ring_read();
    if (status[F_CORE_RESET_TAKEN])
      fail("core_reset_taken still set after the bit was cleared");
    $display("[%0t] port outputs changed %0d times at the release", $time, port_changes - changes_before);
  endtask

  // A BIST flush of the frame FIFO with a frame open on every channel: the
  // lost frames are counted nowhere, and the next frame is counted. That
  // frame ends on 0xA5 for a core reset with the port idle, and a core reset
  // in a BIST run must read mbist_busy.
  task automatic run_flush();
    byte         last_a5 [];
    byte         payload [];
    real         offsets [NUM_CH];
    int          chip_phases [NUM_CH];
    int          halfway;
    int          left;
    int          frames_before;
    int          counters [4];
    realtime     reset_due;

    offsets = '{21300.0, -17900.0, 3100.0, -28400.0};
    chip_phases = '{3, 2, 1, 4};
    last_a5 = new[1];
    last_a5[0] = 8'hA5;

    port_watch = 1'b0;
    port_changes = 0;
    clk_out_rise_time = 0.0;
    fork
      watch_port_launch();
    join_none

    // A channel is armed again about 90 samples after its burst, with the
    // average still above 0x0100 but well below 0x1000, so this threshold
    // keeps it from triggering on the tail of its own burst.
    power_on();
    port_watch = 1'b1;
    set_config(F_RSSI_THRESHOLD, 16, 16'h1000);
    ring_write();
    wait_decimated(180);

    // One 6-byte burst on every channel, all starting together
    for (int c = 0; c < NUM_CH; c++) begin
      payload = new[6];
      foreach (payload[k])
        payload[k] = byte'($urandom);
      build_chips(c, 16'(field(config_word, F_SYNC_WORD, 16)), payload, 6, 1'b0, NO_ERROR);
      start_fsk(c, 0, chip_phases[c], offsets[c], 1200.0, 1200.0);
    end
    port_idle_required = 1'b1;
    frames_before = frames_received;

    // BIST of the frame FIFO halfway through the payloads, at bit 72 of the
    // 114 on air
    halfway = source_start[0] + 2 * 72 * chip_inputs;
    while (input_count[0] < halfway)
      wait_decimated(1);
    ring_read();
    show_status("halfway through the payloads");
    expect_chan_states("halfway through the payloads", 5);
    counters = '{field(status, F_FRAMES_OK, 8), field(status, F_FRAMES_CRC_FAIL, 8),
                 field(status, F_FRAMES_DROPPED, 8), field(status, F_FRAMES_ABORTED, 8)};
    start_bist(7'h40);
    finish_bist(7'h40);

    // Every frame ends on its CRC check after the flush
    left = 0;
    for (int c = 0; c < NUM_CH; c++)
      if (burst_left(c) > left)
        left = burst_left(c);
    wait_decimated(left + 150);
    ring_read();
    show_status("bursts ended after the flush");
    expect_field("frames_ok after the flush", F_FRAMES_OK, 8, counters[0]);
    expect_field("frames_crc_fail after the flush", F_FRAMES_CRC_FAIL, 8, counters[1]);
    expect_field("frames_dropped after the flush", F_FRAMES_DROPPED, 8, counters[2]);
    expect_field("frames_aborted after the flush", F_FRAMES_ABORTED, 8, counters[3]);
    expect_chan_states("after the bursts", 1);
    if (frames_received != frames_before)
      fail($sformatf("%0d frames left the port after the flush", frames_received - frames_before));
    port_idle_required = 1'b0;

    // A later frame is counted, and it ends on 0xA5 for the core reset
    send_payload(0, 0, 5, -6500.0, last_a5);
    wait_frames(burst_left(0) + 300);
    ring_read();
    show_status("later frame");
    expect_counters(counters[0] + 1, counters[1], counters[3]);
    core_reset_idle_port(0.5, 1);

    // Core reset 10,000 cycles into a BIST of every memory
    start_bist(7'h7F);
    reset_due = bist_start_time + 10000.0 * period_ns;
    #(reset_due - $realtime - real'(RING_LEN + 2) * ring_period_ns);
    set_config(F_CORE_RESET, 1, 1);
    ring_write();
    $display("[%0t] core_reset update %0.0f cycles after the BIST start", $time,
             (ring_update_time - bist_start_time) / period_ns);
    #3000;
    ring_read();
    show_status("core reset in a BIST run");
    if (status[F_CORE_RESET_PENDING] || !status[F_CORE_RESET_TAKEN])
      fail("core_reset not taken in a BIST run with the port idle");
    if (!status[F_MBIST_BUSY])
      fail("mbist_busy reads 0 while the core is held in soft reset after a BIST start");
    retire_expectations();
    forget_headers();
    clear_core_reset(2);
    ring_read();
    show_status("after the core reset");
    if (status[F_MBIST_BUSY] || status[F_MBIST_DONE])
      fail("a BIST run is busy or done after the core reset that ended it");
    set_config(F_MBIST_RUN, 1, 0);
    ring_write();

    if (port_changes == 0)
      fail("the port check saw no change of the port outputs");
    finish_run();
  endtask
