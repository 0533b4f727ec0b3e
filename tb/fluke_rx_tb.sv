// Fluke-RX top-level testbench
`timescale 1ns/1ps

module fluke_rx_tb;

  real period_ns;
  real smp_period_ns;
  real ring_period_ns;

  logic        clk_core;
  logic        rst_n;
  logic        clk_smp;
  logic [23:0] smp_iq;
  logic [2:0]  smp_ch;
  logic        smp_valid;
  wire         clk_out;
  wire  [7:0]  out_data;
  wire         out_valid;
  wire         out_last;
  logic        out_ready;
  logic        clk_ring;
  logic        ring_in;
  logic        ring_en;
  wire         ring_out;
  logic        scan_en;
  logic        test_mode;

  fluke_rx dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .clk_smp   (clk_smp),
    .smp_iq    (smp_iq),
    .smp_ch    (smp_ch),
    .smp_valid (smp_valid),
    .clk_out   (clk_out),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_ready (out_ready),
    .clk_ring  (clk_ring),
    .ring_in   (ring_in),
    .ring_en   (ring_en),
    .ring_out  (ring_out),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  string  test;
  int     failures;

  task automatic fail(input string reason);
    $display("[%0t] BENCH FAIL %s", $time, reason);
    failures = failures + 1;
  endtask

  task automatic fatal(input string reason);
    fail(reason);
    $finish;
  endtask

  `include "burst_gen.svh"
  `include "chain_model.svh"
  `include "ring_host.svh"
  `include "port_reader.svh"
  `include "conformance_cases.svh"

  // Bench state
  task automatic init_bench();
    clk_core = 1'b0;
    clk_smp = 1'b0;
    clk_ring = 1'b0;
    rst_n = 1'b1;
    smp_iq = '0;
    smp_ch = '0;
    smp_valid = 1'b0;
    out_ready = 1'b1;
    ring_in = 1'b0;
    ring_en = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    failures = 0;

    for (int c = 0; c < NUM_CH; c++) begin
      input_count[c] = 0;
      source_kind[c] = SOURCE_QUIET;
      source_start[c] = 0;
      source_length[c] = 0;
      source_offset_hz[c] = 0.0;
      source_amp_mark[c] = 0.0;
      source_amp_space[c] = 0.0;
      source_phase[c] = 0.0;
      chip_count[c] = 0;
      noise_amp[c] = 0.0;
      noise_from_i[c] = 0.0;
      noise_from_q[c] = 0.0;
      noise_to_i[c] = 0.0;
      noise_to_q[c] = 0.0;
      model_valid[c] = 1'b0;
    end
    // The decimator scales 12-bit input to 16 bits, so a tone of amplitude A
    // reads as RSSI (16 A)^2 / 2^15. The reset threshold 0x0100 is then
    // A = 181, bursts of 1200 give about 11,000, and the quiet noise of
    // +-8 stays near 0.
    quiet_amp = 8;
    full_scale = 1'b0;
    chip_inputs = 128;
    tone_hz = 9600.0;
    smp_edges = 0;
    traffic_on = 1'b0;
    spare_first = -1;
    spare_last = -1;
    next_channel = 0;
    words_sent = 0;
    hold_for_update = 1'b0;
    restart_model = 1'b0;
    update_edge_channel = -1;
    ring_update_due = -1.0;

    config_word = CONFIG_RESET;
    ring_read_data = '0;
    status = '0;
    ring_update_smp_edge = 0;
    ring_accesses = 0;
    ring_update_time = 0.0;
    ring_snapshot_time = 0.0;
    bist_start_time = 0.0;

    expect_count = 0;
    window_slack = 20;
    for (int e = 0; e < MAX_EXPECTED; e++)
      expect_seen[e] = 1'b0;
    forget_headers();
    frame_bytes.delete();
    frames_received = 0;
    ready_percent = 100;
    stall_channel = -1;
    stall_after_frames = -1;
    stall_at = -1;
    stalled = 1'b0;
    port_idle_required = 1'b0;
    reset_done = 1'b0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = 8'h00;
    last_last = 1'b0;
  endtask

  // The reset needs a falling edge, or flops whose clocks stand still in
  // reset would never see it. Traffic starts at the fifth clk_smp edge after
  // the release, so every word is accepted and the model sees the same
  // stream as the chip.
  task automatic power_on();
    #5;
    rst_n = 1'b0;
    repeat (60) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    reset_done = 1'b1;
    repeat (4) @(posedge clk_smp);
    if (!full_scale)
      model_restart();
    traffic_on = 1'b1;
  endtask

  task automatic send_frame(input int ch, input int delay_decimated, input int chip_phase,
                            input real offset_hz, input real amp_mark, input real amp_space,
                            input int length, input bit bad_crc, input int coding_error_bit,
                            input bit frame_expected);
    byte payload [];
    payload = new[length];
    foreach (payload[k])
      payload[k] = byte'($urandom);
    build_chips(ch, 16'(field(config_word, F_SYNC_WORD, 16)), payload, length, bad_crc,
                coding_error_bit);
    start_fsk(ch, delay_decimated, chip_phase, offset_hz, amp_mark, amp_space);
    if (frame_expected)
      expect_frame(ch, length, payload, offset_hz);
  endtask

  localparam bit FRAME_NONE = 1'b0;
  localparam bit FRAME_MUST = 1'b1;
  localparam int NO_ERROR = -1;

  // After a reset no frame that was still on its way may come out
  task automatic retire_expectations();
    for (int e = 0; e < expect_count; e++)
      expect_seen[e] = 1'b1;
  endtask

  task automatic finish_run();
    check_port_end();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // core_reset while a frame is stalled at the port: the reset must wait
  // for the frame, and the frame must leave whole.
  task automatic core_reset_at_boundary();
    int frames_before;

    set_config(F_CORE_RESET, 1, 1);
    ring_write();
    #3000;
    ring_read();
    show_status("core_reset set, frame stalled");
    if (!status[F_CORE_RESET_PENDING] || status[F_CORE_RESET_TAKEN])
      fail("core_reset did not wait for the frame in progress");
    if (!out_valid)
      fail("out_valid fell while the frame was stalled");

    frames_before = frames_received;
    release_stall();
    wait_frame_count(frames_before + 1, 20);
    #3000;
    ring_read();
    show_status("frame done");
    if (status[F_CORE_RESET_PENDING] || !status[F_CORE_RESET_TAKEN])
      fail("core_reset not taken after the frame ended");
    port_idle_required = 1'b1;
    retire_expectations();
    forget_headers();

    // Core status while the core is held in reset
    if (!status[F_MBIST_BUSY])
      fail("mbist_busy reads 0 while the core is held in soft reset");
    expect_counters(0, 0, 0);
    expect_field("fft_count in reset", F_FFT_COUNT, 8, 0);
    expect_field("fft_latency_max in reset", F_FFT_LATENCY_MAX, 16, 0);
    expect_chan_states("in reset", 0);
    for (int c = 0; c < NUM_CH; c++)
      expect_field($sformatf("last_offset[%0d] in reset", c), F_LAST_OFFSET + 16 * c, 16, 0);
  endtask

  // Traffic runs on through the clearing access, and every word up to the
  // update must be dropped. The word at the last edge before it goes to
  // edge_channel, the one at the first edge after it, which may be taken or
  // not, to a channel above N, and the model restarts with the next word.
  task automatic clear_core_reset(input int edge_channel);
    for (int c = 0; c < NUM_CH; c++)
      model_invalidate(c);
    update_edge_channel = edge_channel;
    hold_for_update = 1'b1;
    set_config(F_CORE_RESET, 1, 0);
    ring_write();
    port_idle_required = 1'b0;
  endtask

  // BIST through the ring
  realtime bist_start_time;

  // Longest BIST of an idle chip, as a factor on the March C- accesses
  localparam real BIST_OVERHEAD = 1.05;

  task automatic start_bist(input logic [6:0] mask);
    for (int c = 0; c < NUM_CH; c++)
      if (mask[c])
        model_arm_lost(c);
    set_config(F_MBIST_MASK, 7, int'(mask));
    set_config(F_MBIST_RUN, 1, 1);
    ring_write();
    bist_start_time = ring_update_time;
  endtask

  // A single-port memory takes at most one access a cycle, so March C-
  // needs at least 10 cycles a word. Every snapshot from 2 us after the
  // start update up to that time must show the run busy. Polling with
  // single accesses gives one snapshot every 29.8 us.
  task automatic finish_bist(input logic [6:0] mask, input bit timed = 1'b0);
    int      polls;
    int      words;
    real     shortest_ns;
    realtime elapsed;
    realtime last_busy;

    words = 0;
    for (int m = 0; m < 7; m++)
      if (mask[m] && (m >= 4 || m < NUM_CH))
        words += (m == 6) ? 256 : 512;
    shortest_ns = 10.0 * real'(words) * period_ns;
    last_busy = 0.0;
    polls = 0;
    do begin
      ring_write();
      status = ring_read_data;
      elapsed = ring_snapshot_time - bist_start_time;
      polls++;
      if (elapsed >= 2000.0) begin
        if (status[F_MBIST_BUSY] && !status[F_MBIST_DONE])
          last_busy = elapsed;
        else if (!status[F_MBIST_DONE])
          fail($sformatf("BIST neither busy nor done %0.1f us after the start", elapsed / 1000.0));
        else if (elapsed < shortest_ns)
          fail($sformatf("BIST of mask %02x done %0.1f us after the start, March C- needs %0.1f us",
                         mask, elapsed / 1000.0, shortest_ns / 1000.0));
      end
    end while (!(status[F_MBIST_DONE] && elapsed >= 2000.0) && polls < 120);
    show_status("BIST done");
    if (!status[F_MBIST_DONE])
      fatal("BIST not done");
    $display("BIST of mask %02x: done between %0.1f and %0.1f us after the start (%0.0f to %0.0f cycles), at least %0.1f us",
             mask, (last_busy - 1000.0) / 1000.0, elapsed / 1000.0, (last_busy - 1000.0) / period_ns,
             elapsed / period_ns, shortest_ns / 1000.0);
    if (timed && last_busy - 1000.0 > shortest_ns * BIST_OVERHEAD)
      fail($sformatf("BIST of mask %02x still busy %0.1f us after the start, expected done by %0.1f us",
                     mask, last_busy / 1000.0, shortest_ns * BIST_OVERHEAD / 1000.0));
    if (status[F_MBIST_BUSY])
      fail("mbist_busy with mbist_done");
    expect_field("mbist_fail", F_MBIST_FAIL, 7, 0);
    for (int m = 0; m < 7; m++)
      if (mask[m])
        expect_field($sformatf("mbist_fail_addr[%0d]", m), F_MBIST_FAIL_ADDR + 9 * m, 9, 0);
    if (!status[F_MBIST_RUN] || field(status, F_MBIST_MASK, 7) != int'(mask))
      fail("mbist_run or mbist_mask did not read back");
    set_config(F_MBIST_RUN, 1, 0);
    ring_write();
  endtask

  // Writable fields: reset values, then a written value, read back
  task automatic check_ring_config();
    logic [CONFIG_BITS-1:0] written;
    logic [CONFIG_BITS-1:0] first_read;
    logic [CONFIG_BITS-1:0] second_read;

    // Every field away from its reset value, mbist_run apart
    written = CONFIG_RESET;
    written[F_CORE_RESET] = 1'b1;
    written[F_SMP_RESET] = 1'b1;
    written[F_GATES_OPEN] = 1'b1;
    written[F_MBIST_MASK +: 7] = 7'h2A;
    written[F_FFT_CONTINUOUS] = 1'b1;
    written[F_CHAN_ENABLE +: 4] = 4'h5;
    written[F_RSSI_THRESHOLD +: 16] = 16'h1234;
    written[F_TONE_STEP +: 8] = 8'd17;
    written[F_LINE_SPACING +: 8] = 8'd66;
    written[F_CHIP_LEN +: 4] = 4'd9;
    written[F_SYNC_WORD +: 16] = 16'h1357;
    written[F_LOOP_KP +: 3] = 3'd5;
    written[F_LOOP_KI +: 3] = 3'd2;

    config_word = written;
    ring_write();
    config_word = CONFIG_RESET;
    ring_write();
    first_read = ring_read_data[CONFIG_BITS-1:0];
    ring_write();
    second_read = ring_read_data[CONFIG_BITS-1:0];

    // The update edge captures either the configuration it replaces or the
    // one it writes. The two readings then come in either order.
    if (first_read == CONFIG_RESET && second_read == written)
      $display("ring: reset values read back, then the written value");
    else if (first_read == written && second_read == CONFIG_RESET)
      $display("ring: the update captures the value it writes, so reset values are seen only in use");
    else
      fail($sformatf("configuration read back %019x then %019x, reset %019x, written %019x",
                     first_read, second_read, CONFIG_RESET, written));
  endtask

  task automatic check_idle_status();
    #3000;
    ring_read();
    show_status("idle");
    if (status[CONFIG_BITS-1:0] != CONFIG_RESET)
      fail("configuration in the snapshot differs from what was written");
    expect_counters(0, 0, 0);
    expect_field("smp_dropped", F_SMP_DROPPED, 8, 0);
    expect_field("fifo_overflow", F_FIFO_OVERFLOW, 8, 0);
    expect_field("mbist_fail", F_MBIST_FAIL, 7, 0);
    expect_field("fft_count", F_FFT_COUNT, 8, 0);
    expect_field("fft_latency_max", F_FFT_LATENCY_MAX, 16, 0);
    if (status[F_CORE_RESET_PENDING] || status[F_CORE_RESET_TAKEN] || status[F_MBIST_BUSY]
        || status[F_MBIST_DONE])
      fail("reset or BIST status bits set while idle");
    for (int c = 0; c < NUM_CH; c++) begin
      expect_field($sformatf("chan_state[%0d]", c), F_CHAN_STATE + 3 * c, 3, 0);
      expect_field($sformatf("last_offset[%0d]", c), F_LAST_OFFSET + 16 * c, 16, 0);
    end
  endtask

  // Words for a channel at or above N: counted exactly, then saturating at 255
  task automatic check_smp_dropped();
    spare_first = smp_edges + 2;
    spare_last = spare_first + 6;
    repeat (12) @(posedge clk_smp);
    #3000;
    ring_read();
    expect_field("smp_dropped", F_SMP_DROPPED, 8, 7);
    spare_first = smp_edges + 2;
    spare_last = spare_first + 299;
    repeat (310) @(posedge clk_smp);
    spare_first = -1;
    #3000;
    ring_read();
    expect_field("smp_dropped (saturated)", F_SMP_DROPPED, 8, 255);
  endtask

  task automatic expect_chan_states(input string label, input int code);
    for (int c = 0; c < NUM_CH; c++)
      expect_field($sformatf("chan_state[%0d] %s", c, label), F_CHAN_STATE + 3 * c, 3, code);
  endtask

  // Decimated samples sent on channel 0 since the start
  function automatic int now_decimated();
    return input_count[0] / 16;
  endfunction

  task automatic pad_reset();
    @(posedge clk_core);
    #1;
    rst_n = 1'b0;
    config_word = CONFIG_RESET;
    forget_headers();
    for (int c = 0; c < NUM_CH; c++)
      model_invalidate(c);
    repeat (100) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk_ring);
  endtask

  // Runs

  // Ring configuration and status, then one burst into full buffers with a
  // second good burst, a disabled channel and a bad length beside it, a core
  // reset on byte 1 and BIST of every memory with the chip idle
  task automatic run_single();
    int  last_offset;
    byte bad_length [];

    // The configuration check pulses both soft resets, so the traffic
    // pauses and the model starts again once they have ended
    power_on();
    traffic_on = 1'b0;
    repeat (3) @(posedge clk_ring);
    check_ring_config();
    repeat (6) @(posedge clk_smp);
    model_restart();
    traffic_on = 1'b1;
    check_idle_status();
    check_smp_dropped();

    // Every channel arms once its buffer holds 512 samples
    wait_decimated(540 - now_decimated());
    ring_read();
    show_status("filled");
    expect_chan_states("filled", 1);

    // Channel 2 is disabled and hears a burst at the same time, and the
    // burst on channel 3 gives a length of 59
    // Channels 1 and 3 start 15 and 21 samples after channel 0, so no FFT
    // request waits and every window ends at the first write after it
    set_config(F_CHAN_ENABLE, 4, 4'hB);
    ring_write();
    window_slack = 1;
    send_frame(0, 0, 0, 12345.0, 1200.0, 1200.0, 1, 1'b0, NO_ERROR, FRAME_MUST);
    send_frame(1, 8, 7, -4400.0, 1200.0, 1200.0, 1, 1'b0, NO_ERROR, FRAME_MUST);
    send_frame(2, 0, 3, 18800.0, 1200.0, 1200.0, 1, 1'b0, NO_ERROR, FRAME_NONE);
    bad_length = new[1];
    bad_length[0] = 8'h5A;
    build_chips(3, 16'h2DD4, bad_length, 1, 1'b0, NO_ERROR, 59);
    start_fsk(3, 16, 5, 26100.0, 1200.0, 1200.0);
    stall_after_frames = 1;
    stall_at = 1;
    wait_stalled(burst_left(0) + 300);
    ring_read();
    show_status("frame stalled");
    expect_counters(2, 0, 1);
    expect_field("smp_dropped", F_SMP_DROPPED, 8, 255);
    expect_field("fifo_overflow", F_FIFO_OVERFLOW, 8, 0);
    for (int c = 0; c < 2; c++) begin
      last_offset = int'($signed(16'(field(status, F_LAST_OFFSET + 16 * c, 16))));
      if (real'(last_offset) - expect_offset[c] > OFFSET_TOLERANCE
          || expect_offset[c] - real'(last_offset) > OFFSET_TOLERANCE)
        fail($sformatf("last_offset[%0d] is %0d, true %0.1f", c, last_offset, expect_offset[c]));
    end
    check_chan_states();
    if (status[F_CORE_RESET_PENDING] || status[F_CORE_RESET_TAKEN] || status[F_MBIST_BUSY])
      fail("reset or BIST status bits set");
    if (field(status, F_FFT_COUNT, 8) == 0)
      fail("fft_count is 0 after a frame");

    // One estimate for each of channels 0, 1 and 3
    expect_field("fft_count", F_FFT_COUNT, 8, 3);
    expect_last_offsets();
    report_latency();

    // A core reset on byte 1, then BIST of every memory with the chip idle
    core_reset_at_boundary();
    clear_core_reset(3);
    start_bist(7'h7F);
    finish_bist(7'h7F, 1'b1);
    for (int c = 0; c < NUM_CH; c++)
      if (c != 2)
        expect_field($sformatf("chan_state[%0d] after BIST", c), F_CHAN_STATE + 3 * c, 3, 0);
    expect_counters(0, 0, 0);

    // A second BIST must clear mbist_done at its start
    start_bist(7'h70);
    finish_bist(7'h70, 1'b1);

    // Pad reset in mid-traffic: every field returns to its reset value
    pad_reset();
    check_idle_status();
    finish_run();
  endtask

  // Bursts on every channel at once, one of them with a bad CRC and two
  // with one tone stronger, and a reader that pauses at random
  task automatic run_all();
    ready_percent = 50;
    power_on();
    wait_decimated(180);
    send_frame(0, 0, 3, 21300.0, 1400.0, 600.0, 1, 1'b0, NO_ERROR, FRAME_MUST);
    send_frame(1, 0, 2, -17900.0, 600.0, 1400.0, 2, 1'b0, NO_ERROR, FRAME_MUST);
    send_frame(2, 0, 1, 3100.0, 1200.0, 1200.0, 1, 1'b1, NO_ERROR, FRAME_NONE);
    send_frame(3, 0, 4, -28400.0, 1200.0, 1200.0, 2, 1'b0, NO_ERROR, FRAME_MUST);

    // The third good frame is held at byte 4 and a core reset is asked for
    stall_after_frames = 2;
    stall_at = 4;
    wait_stalled(burst_left(3) + 300);
    ring_read();
    show_status("last frame stalled");
    expect_counters(3, 1, 0);
    expect_field("fifo_overflow", F_FIFO_OVERFLOW, 8, 0);
    expect_field("fft_count", F_FFT_COUNT, 8, 4);
    expect_last_offsets();
    report_latency();

    core_reset_at_boundary();
    clear_core_reset(0);
    ring_read();
    show_status("after core reset");
    expect_counters(0, 0, 0);
    expect_field("fft_latency_max", F_FFT_LATENCY_MAX, 16, 0);
    if (status[F_CORE_RESET_TAKEN])
      fail("core_reset_taken still set after the bit was cleared");
    wait_decimated(10);
    finish_run();
  endtask

  // Power workload: full-scale random words on every channel at full load,
  // clock gates open and the FFT restarting after every estimate
  task automatic run_virus();
    realtime start_time;
    longint  start_words;
    longint  cycles;
    longint  words;
    int      lost;
    real     per_word;

    full_scale = 1'b1;
    power_on();
    set_config(F_GATES_OPEN, 1, 1);
    set_config(F_FFT_CONTINUOUS, 1, 1);
    set_config(F_RSSI_THRESHOLD, 16, 1);
    ring_write();

    // clk_smp runs at exactly 12 core periods here, so time counts cycles
    @(posedge clk_smp);
    start_time = $realtime;
    start_words = words_sent;
    wait_decimated(990 - now_decimated());
    $display("FIGURE virus_from_ns %0d", longint'($realtime));
    wait_decimated(30);
    @(posedge clk_smp);
    cycles = longint'(($realtime - start_time) / period_ns);
    words = words_sent - start_words;
    traffic_on = 1'b0;

    #3000;
    ring_read();
    show_status("end");
    lost = field(status, F_SMP_DROPPED, 8) + field(status, F_FIFO_OVERFLOW, 8);
    if (field(status, F_SMP_DROPPED, 8) == 255 || field(status, F_FIFO_OVERFLOW, 8) == 255)
      fail("a lost-word counter saturated");
    per_word = real'(cycles) / real'(words - longint'(lost));
    $display("virus: %0d core cycles, %0d words sent, %0d lost", cycles, words, lost);
    $display("FIGURE cycles_per_word %0.3f", per_word);
    if (per_word > 12.0)
      fail($sformatf("%0.3f core cycles per accepted word", per_word));
    if (field(status, F_FFT_COUNT, 8) == 0)
      fail("no estimate completed in the power workload");
    report_latency();
    finish_run();
  endtask

  // smp_reset, the pad reset, BIST and a core reset, one after another in
  // mid-traffic, each followed by a frame. A Manchester coding error and a
  // noise burst with no sync word ride along on channels 1 and 2.
  task automatic run_recovery();
    int smp_edge;
    int base;
    int delta;
    int noise_start;

    power_on();
    wait_decimated(20);

    // smp_reset in mid-traffic. Every word from before the clearing update
    // to its fourth clk_smp edge goes to a channel above N, so smp_dropped
    // counts exactly the ones accepted after the reset.
    set_config(F_SMP_RESET, 1, 1);
    for (int c = 0; c < NUM_CH; c++)
      model_invalidate(c);
    ring_write();
    #3000;
    ring_read();
    base = field(status, F_SMP_DROPPED, 8);
    spare_last = 32'h7FFF_FFFF;
    spare_first = smp_edges + 2;
    set_config(F_SMP_RESET, 1, 0);
    ring_write();
    spare_last = ring_update_smp_edge + 4;
    repeat (8) @(posedge clk_smp);
    spare_first = -1;
    #3000;
    ring_read();
    show_status("after smp_reset");
    delta = field(status, F_SMP_DROPPED, 8) - base;
    $display("smp_reset: %0d of the words at edges 1 to 4 after the update accepted", delta);
    if (delta < 1 || delta > 2)
      fail($sformatf("%0d words accepted at edges 1 to 4 after smp_reset cleared, expected 1 or 2", delta));
    expect_field("fifo_overflow", F_FIFO_OVERFLOW, 8, 0);

    // Pad reset, which also returns the ring to its reset values
    @(posedge clk_core);
    #1;
    rst_n = 1'b0;
    config_word = CONFIG_RESET;
    forget_headers();
    repeat (3) @(posedge clk_core);
    repeat (100) begin
      @(posedge clk_core);
      if (out_valid)
        fail("out_valid high during the pad reset");
    end
    spare_last = 32'h7FFF_FFFF;
    spare_first = smp_edges + 2;

    // Release 20 ns after a clk_smp edge, so the next edge is the first
    // one at least 40 ns later. Only the word at the third edge counts.
    @(posedge clk_smp);
    #1;
    smp_edge = smp_edges;
    #19;
    @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    spare_last = smp_edge + 3;
    model_restart();
    send_frame(0, 130, 5, -6500.0, 1200.0, 1200.0, 1, 1'b0, NO_ERROR, FRAME_MUST);
    send_frame(1, 130, 0, 14000.0, 1200.0, 1200.0, 1, 1'b0, 51, FRAME_NONE);
    start_noise_burst(2, 130, 400, 1200.0);

    // First ring shift on the third clk_ring edge after the release
    fork
      begin
        @(posedge clk_ring);
        set_config(F_RSSI_THRESHOLD, 16, 16'h0140);
        ring_write();
      end
      begin
        repeat (6) @(posedge clk_smp);
        spare_first = -1;
      end
    join

    ring_read();
    show_status("after pad reset");
    if (status[CONFIG_BITS-1:0] != config_word)
      fail($sformatf("configuration after the first access is %019x, expected %019x",
                     status[CONFIG_BITS-1:0], config_word));
    expect_field("smp_dropped", F_SMP_DROPPED, 8, 1);
    expect_counters(0, 0, 0);

    // BIST of every memory but channel 2's buffer, with the frame held at
    // byte 2. Channel 2 keeps decoding its noise burst into the sync timeout.
    stall_channel = 0;
    stall_at = 2;
    wait_stalled(burst_left(0) + 300);
    ring_read();
    expect_counters(1, 0, 1);
    report_latency();
    start_bist(7'h7B);
    #3000;
    release_stall();
    wait_frame_count(1, 20);
    port_idle_required = 1'b1;
    finish_bist(7'h7B);
    port_idle_required = 1'b0;

    // A flushed buffer refills and takes the next burst. Its frame is held
    // on the last byte for a core reset, once the noise burst has timed out
    noise_start = source_start[2] / 16;
    send_frame(3, 160, 6, 29000.0, 1200.0, 1200.0, 1, 1'b0, NO_ERROR, FRAME_MUST);
    stall_channel = 3;
    stall_at = 6;
    wait_stalled(burst_left(3) + 300);
    if (now_decimated() < noise_start + 2450)
      wait_decimated(noise_start + 2450 - now_decimated());
    ring_read();
    show_status("last byte stalled");
    expect_counters(2, 0, 2);
    expect_field("fft_count", F_FFT_COUNT, 8, 4);
    expect_last_offsets();
    expect_field("fifo_overflow", F_FIFO_OVERFLOW, 8, 0);
    expect_field("smp_dropped", F_SMP_DROPPED, 8, 1);
    report_latency();
    core_reset_at_boundary();

    // The last burst uses 6 samples a chip, a 12.6 kHz deviation and another
    // sync word, all set while the core is in reset. It starts 260 samples
    // after the reset, so its sync word lies inside the window even when the
    // trigger waits for the buffer to fill.
    set_config(F_CHIP_LEN, 4, 6);
    set_config(F_TONE_STEP, 8, 21);
    set_config(F_LINE_SPACING, 8, 85);
    set_config(F_SYNC_WORD, 16, 16'hB38F);
    ring_write();
    chip_inputs = 6 * 16;
    tone_hz = 21.0 * 600.0;
    send_frame(1, 260, 1, -23456.0, 1200.0, 1200.0, 1, 1'b0, NO_ERROR, FRAME_MUST);
    clear_core_reset(1);
    ring_read();
    show_status("after core reset");
    expect_counters(0, 0, 0);
    expect_field("fft_latency_max", F_FFT_LATENCY_MAX, 16, 0);

    ready_percent = 50;
    wait_frames(burst_left(1) + 300);
    wait_decimated(4);
    ring_read();
    show_status("end");
    expect_counters(1, 0, 0);
    expect_field("fft_count", F_FFT_COUNT, 8, 1);
    expect_last_offsets();
    report_latency();
    finish_run();
  endtask

  // Offset estimates of four short tone pulses on a silent input, read back
  // from the ring. A pulse of two decimated samples spreads over every bin,
  // so the line-pair search and the interpolation are decided by the last
  // bits of the transform. A threshold of 0 triggers at the first RSSI
  // update above zero, and the pulses are 8 samples apart, so each channel
  // finds the FFT free. Channels 2 and 3 send their pulse at amplitude 80,
  // about the least that moves the RSSI, so that their bins are small and an
  // error of one LSB in a butterfly changes the estimate.
  task automatic run_estimate();
    byte preamble [];

    quiet_amp = 0;
    power_on();
    set_config(F_RSSI_THRESHOLD, 16, 0);
    ring_write();
    wait_decimated(514 - now_decimated());

    preamble = new[1];
    preamble[0] = 8'h00;
    for (int c = 0; c < NUM_CH; c++) begin
      build_chips(c, 16'h2DD4, preamble, 1, 1'b0, NO_ERROR);
      start_fsk(c, 8 * c, 0, 150.0 + 300.0 * c, c < 2 ? 400.0 : 80.0, c < 2 ? 400.0 : 80.0);
      source_length[c] = 2 * 16;
    end
    wait_decimated(8 * NUM_CH + 500);

    ring_read();
    show_status("estimates");
    for (int c = 0; c < NUM_CH; c++)
      check_estimate(c, source_start[c], int'($signed(16'(field(status, F_LAST_OFFSET + 16 * c, 16)))));
    expect_field("fft_count", F_FFT_COUNT, 8, NUM_CH);
    expect_counters(0, 0, 0);
    report_latency();
    finish_run();
  endtask

  // Weak noiseless bursts, two of them with unequal tones, decoded with the
  // loop at its largest phase gain and a frequency gain of 1/2 (+loop_kp and
  // +loop_ki set others). The loop then follows every chip closely, so small
  // errors in the rotator, correlator or loop tables lose chips, and each
  // frame must still arrive whole.
  task automatic run_tracking();
    int  loop_kp;
    int  loop_ki;
    byte payload [];
    real offset_hz [NUM_CH];
    real amp_mark [NUM_CH];
    real amp_space [NUM_CH];

    offset_hz = '{-3000.0, 8000.0, 20000.0, -28000.0};
    amp_mark = '{260.0, 400.0, 400.0, 1200.0};
    amp_space = '{400.0, 260.0, 400.0, 1200.0};
    quiet_amp = 0;
    power_on();
    loop_kp = 0;
    loop_ki = 1;
    void'($value$plusargs("loop_kp=%d", loop_kp));
    void'($value$plusargs("loop_ki=%d", loop_ki));
    set_config(F_LOOP_KP, 3, loop_kp);
    set_config(F_LOOP_KI, 3, loop_ki);
    set_config(F_RSSI_THRESHOLD, 16, 8);
    ring_write();
    wait_decimated(180);

    for (int c = 0; c < NUM_CH; c++) begin
      payload = new[1];
      payload[0] = byte'(8'h5A + 8'h35 * c);
      build_chips(c, 16'h2DD4, payload, 1, 1'b0, NO_ERROR);
      start_fsk(c, 0, c, offset_hz[c], amp_mark[c], amp_space[c]);
      expect_frame(c, 1, payload, offset_hz[c]);
      expect_threshold[expect_count - 1] = field(config_word, F_RSSI_THRESHOLD, 16);
    end

    // With +conformance the threshold rises once every channel has triggered, so
    // that no channel triggers again on the tail of its tracking burst
    if ($test$plusargs("conformance")) begin
      wait_decimated(530 - now_decimated());
      set_config(F_RSSI_THRESHOLD, 16, CONFORMANCE_THRESHOLD);
      ring_write();
    end

    wait_frames(burst_left(0) + 300);
    ring_read();
    show_status("end");
    expect_counters(NUM_CH, 0, 0);
    expect_last_offsets();
    report_latency();
    if ($test$plusargs("conformance"))
      run_conformance(loop_kp, loop_ki);
    finish_run();
  endtask

  // Test mode at the shift clock: the sample and ring trees run on
  // clk_core, and the soft reset bits must not reset anything
  task automatic send_core_words(input int count);
    for (int k = 0; k < count; k++) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
      smp_iq = 24'($urandom);
      smp_ch = 3'(4 + k % 4);
      smp_valid = 1'b1;
      @(posedge clk_core);
      #(period_ns / 4.0);
      smp_valid = 1'b0;
    end
    repeat (20) @(posedge clk_core);
  endtask

  task automatic run_shift();
    #5;
    rst_n = 1'b0;
    repeat (20) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    reset_done = 1'b1;
    repeat (3) @(posedge clk_ring);
    check_idle_status();

    send_core_words(7);
    ring_read();
    show_status("test mode, 7 words above N");
    expect_field("smp_dropped", F_SMP_DROPPED, 8, 7);

    set_config(F_SMP_RESET, 1, 1);
    set_config(F_CORE_RESET, 1, 1);
    ring_write();
    send_core_words(5);
    ring_read();
    show_status("test mode, soft resets set");
    expect_field("smp_dropped with smp_reset set", F_SMP_DROPPED, 8, 12);
    if (status[F_CORE_RESET_TAKEN])
      fail("core_reset taken in test mode");
    finish_run();
  endtask

  // Runs of the repairs to search, estimate, channel enable and soft reset
  `include "run_search.svh"
  `include "run_chip_len.svh"
  `include "run_disable.svh"
  `include "run_flush.svh"

  // Bursts across the tone_step range
  `include "run_tone_range.svh"

  // Noisy bursts against the bit-true models
  `include "run_conformance.svh"

  // Clocks, watchdog and run selection
  initial begin
    real watchdog_ns;

    $timeformat(-9, 0, " ns", 0);
    init_bench();
    period_ns = 8.474;
    void'($value$plusargs("period_ns=%f", period_ns));
    smp_period_ns = 101.7;
    ring_period_ns = 100.0;
    if (!$value$plusargs("test=%s", test))
      test = "single";

    // Full load is one word every 12 core cycles exactly
    if (test == "virus")
      smp_period_ns = 12.0 * period_ns;

    // The shift run drives clk_core at 20 MHz and the ring host from it
    if (test == "shift") begin
      period_ns = 50.0;
      ring_period_ns = 50.0;
      test_mode = 1'b1;
    end
    ring_sample_ns = RING_DRIVE_NS + ring_period_ns / 2.0;
    load_model_tables();

    if (test == "shift") begin
      fork
        forever #(period_ns / 2.0) clk_core = ~clk_core;
        forever begin
          @(clk_core);
          clk_ring = clk_core;
        end
      join_none
    end else begin
      fork
        forever #(period_ns / 2.0) clk_core = ~clk_core;
        begin
          #3.3;
          forever #(smp_period_ns / 2.0) clk_smp = ~clk_smp;
        end
        // The ring phase keeps its edges at least 50 ps from any clk_smp edge
        begin
          #41.75;
          forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
        end
      join_none
    end

    case (test)
      "virus":    watchdog_ns = 12.0e6;
      "recovery": watchdog_ns = 40.0e6;
      "flush":    watchdog_ns = 30.0e6;
      "shift":    watchdog_ns = 2.0e6;
      "disable":  watchdog_ns = 17.0e6;
      "tracking": watchdog_ns = $test$plusargs("conformance") ? 25.0e6 : 20.0e6;
      default:    watchdog_ns = 20.0e6;
    endcase
    fork
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog after %0.0f ns in run %s", watchdog_ns, test));
      end
    join_none

    $display("run %s, clk_core %0.3f ns", test, period_ns);
    case (test)
      "single":   run_single();
      "all":      run_all();
      "virus":    run_virus();
      "recovery": run_recovery();
      "shift":    run_shift();
      "estimate": run_estimate();
      "tracking": run_tracking();
      "search":   run_search();
      "chip_len": run_chip_len();
      "disable":  run_disable();
      "flush":    run_flush();
      "tone_range": run_tone_range();
      default:    fatal($sformatf("unknown run %s", test));
    endcase
  end

endmodule
