  // Noisy bursts checked against the bit-true models

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_OK = 1;
  localparam int OUTCOME_CRC_FAIL = 2;
  localparam int OUTCOME_ABORT = 3;

  function automatic int model_sample(input int ch);
    return (input_count[ch] - model_input_base[ch]) / 16;
  endfunction

  task automatic wait_model_sample(input int sample);
    while (model_sample(0) < sample)
      @(posedge clk_smp);
  endtask

  // One burst a channel after the tracking frames, with the channel armed and at
  // rest. Outcomes, headers, counters, estimates and channel states must be those
  // that tests/bench/gen_conformance.py computed from the same port samples.
  task automatic run_conformance(input int loop_kp, input int loop_ki);
    int  frames_ok;
    int  crc_fail;
    int  aborted;
    int  last_trigger;
    int  state;
    byte payload [];

    if (loop_kp != CONFORMANCE_LOOP_KP || loop_ki != CONFORMANCE_LOOP_KI)
      fatal($sformatf("conformance outcomes are for loop_kp %0d and loop_ki %0d",
                      CONFORMANCE_LOOP_KP, CONFORMANCE_LOOP_KI));
    table_amplitude = CONFORMANCE_AMPLITUDE;
    table_noise = CONFORMANCE_NOISE;
    for (int k = 0; k < 1024; k++)
      table_cos[k] = CONFORMANCE_COS[k];

    // Bursts and expected frames
    frames_ok = NUM_CH;
    crc_fail = 0;
    aborted = 0;
    last_trigger = 0;
    for (int c = 0; c < NUM_CH; c++) begin
      payload = new[1];
      payload[0] = byte'(CONFORMANCE_PAYLOAD[c]);
      build_chips(c, 16'h2DD4, payload, 1, 1'b0, NO_ERROR);
      start_table_burst(c, model_input_base[c] + CONFORMANCE_START[c], CONFORMANCE_STEP_MARK[c],
                        CONFORMANCE_STEP_SPACE[c], CONFORMANCE_SEED[c]);
      case (CONFORMANCE_OUTCOME[c])
        OUTCOME_OK: begin
          payload[0] = byte'(CONFORMANCE_FRAME[c][6]);
          expect_frame(c, 1, payload, real'(CONFORMANCE_OFFSET_HZ[c]));
          expect_threshold[expect_count - 1] = CONFORMANCE_THRESHOLD;
          expect_rssi[expect_count - 1] = CONFORMANCE_RSSI[c];
          expect_header_offset[expect_count - 1] = CONFORMANCE_ESTIMATE[c] & 16'hFFFF;
          frames_ok++;
        end
        OUTCOME_CRC_FAIL: crc_fail++;
        OUTCOME_ABORT:    aborted++;
        default:          ;
      endcase
      if (CONFORMANCE_TRIGGER[c] > last_trigger)
        last_trigger = CONFORMANCE_TRIGGER[c];
      $display("conformance channel %0d: %0d Hz, start at input %0d, outcome %0d, trigger at sample %0d",
               c, CONFORMANCE_OFFSET_HZ[c], CONFORMANCE_START[c], CONFORMANCE_OUTCOME[c],
               CONFORMANCE_TRIGGER[c]);
    end

    // The script starts every channel from silence: RSSI 0 and an empty filter
    wait_model_sample(CONFORMANCE_FIRST_SAMPLE - 1);
    for (int c = 0; c < NUM_CH; c++)
      if (!model_valid[c] || rssi_now[c] != 0)
        fail($sformatf("channel %0d not at rest before its conformance burst (RSSI %0d)", c, rssi_now[c]));

    // After the last trigger no channel may trigger again, because a frame that
    // ends early would otherwise restart acquisition on the rest of its burst
    wait_model_sample(last_trigger + 2);
    set_config(F_RSSI_THRESHOLD, 16, 16'hFFFF);
    ring_write();

    wait_model_sample(CONFORMANCE_READ_SAMPLE);
    for (int e = 0; e < expect_count; e++)
      if (!expect_seen[e])
        fail($sformatf("no conformance frame from channel %0d", expect_channel[e]));
    ring_read();
    show_status("conformance");
    expect_counters(frames_ok, crc_fail, aborted);
    expect_field("fft_count", F_FFT_COUNT, 8, 2 * NUM_CH);
    for (int c = 0; c < NUM_CH; c++) begin
      state = CONFORMANCE_OUTCOME[c] == OUTCOME_NONE ? 5 : 1;
      expect_field($sformatf("chan_state[%0d]", c), F_CHAN_STATE + 3 * c, 3, state);
      expect_field($sformatf("last_offset[%0d]", c), F_LAST_OFFSET + 16 * c, 16,
                   CONFORMANCE_ESTIMATE[c] & 16'hFFFF);
    end
  endtask
