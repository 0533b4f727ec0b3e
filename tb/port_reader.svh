// Output port reader and frame checker

localparam real READY_DRIVE_NS = 3.0;
localparam int  MAX_EXPECTED = 16;
localparam int  OFFSET_TOLERANCE = 64;

// Expected frames
int  expect_count;
int  expect_channel [MAX_EXPECTED];
int  expect_length [MAX_EXPECTED];
byte expect_payload [MAX_EXPECTED][0:63];
real expect_offset [MAX_EXPECTED];
bit  expect_seen [MAX_EXPECTED];
int  expect_start [MAX_EXPECTED];
int  expect_slack [MAX_EXPECTED];

// Trigger threshold, header RSSI and offset given exactly, -1 when not
// given. The threshold is otherwise the one in use at the check, and an
// exact header replaces the offset tolerance.
int  expect_threshold [MAX_EXPECTED];
int  expect_rssi [MAX_EXPECTED];
int  expect_header_offset [MAX_EXPECTED];

// Grant delay allowed for, in samples of the channel: 1 when no other
// channel asks for the FFT near the same time
int  window_slack;

// Header offset of the last frame of each channel since a core reset
int  header_offset [NUM_CH];
bit  header_seen [NUM_CH];

// Reader state
byte frame_bytes [$];
int  frames_received;
int  ready_percent;
int  stall_channel;
int  stall_after_frames;
int  stall_at;
bit  stalled;
bit  port_idle_required;
bit  reset_done;
bit  last_valid;
bit  last_ready;
byte last_data;
bit  last_last;

task automatic expect_frame(input int ch, input int length, input byte payload [],
                            input real offset_hz);
  expect_start[expect_count] = source_start[ch];
  expect_slack[expect_count] = window_slack;
  expect_threshold[expect_count] = -1;
  expect_rssi[expect_count] = -1;
  expect_header_offset[expect_count] = -1;
  expect_channel[expect_count] = ch;
  expect_length[expect_count] = length;
  for (int k = 0; k < length; k++)
    expect_payload[expect_count][k] = payload[k];
  expect_offset[expect_count] = offset_hz / 4.6875;
  expect_seen[expect_count] = 0;
  expect_count = expect_count + 1;
endtask

function automatic bit expected_frames_seen();
  for (int e = 0; e < expect_count; e++)
    if (!expect_seen[e])
      return 0;
  return 1;
endfunction

task automatic check_frame();
  int  count;
  int  ch;
  int  entry;
  int  rssi;
  int  offset;
  real error;

  count = frame_bytes.size();
  ch = int'(frame_bytes[0]);
  if (count < 7) begin
    fail($sformatf("frame of %0d bytes from channel byte %02x", count, frame_bytes[0]));
    return;
  end
  if (ch > NUM_CH - 1) begin
    fail($sformatf("channel byte %02x", frame_bytes[0]));
    return;
  end

  entry = -1;
  for (int e = 0; e < expect_count; e++)
    if (entry < 0 && !expect_seen[e] && expect_channel[e] == ch)
      entry = e;
  if (entry < 0) begin
    fail($sformatf("unexpected frame from channel %0d, %0d bytes", ch, count));
    return;
  end
  expect_seen[entry] = 1;

  rssi = {frame_bytes[2], frame_bytes[3]};
  offset = int'($signed({frame_bytes[4], frame_bytes[5]}));
  header_offset[ch] = offset;
  header_seen[ch] = 1'b1;
  error = real'(offset) - expect_offset[entry];
  $display("[%0t] frame: channel %0d length %0d rssi %0d offset %0d (true %0.1f)",
           $time, ch, frame_bytes[1], rssi, offset, expect_offset[entry]);

  if (int'(frame_bytes[1]) != expect_length[entry] || count != 6 + expect_length[entry]) begin
    fail($sformatf("channel %0d frame has length byte %0d and %0d bytes, expected length %0d",
                   ch, frame_bytes[1], count, expect_length[entry]));
    return;
  end
  if (rssi == 0)
    fail($sformatf("channel %0d frame has RSSI 0", ch));
  if (expect_rssi[entry] >= 0) begin
    if (rssi != expect_rssi[entry] || (offset & 16'hFFFF) != expect_header_offset[entry])
      fail($sformatf("channel %0d header RSSI %0d offset %0d, expected %0d and %0d", ch, rssi, offset,
                     expect_rssi[entry], int'($signed(16'(expect_header_offset[entry])))));
  end else if (error > OFFSET_TOLERANCE || error < -OFFSET_TOLERANCE) begin
    fail($sformatf("channel %0d offset %0d, true %0.1f", ch, offset, expect_offset[entry]));
  end
  for (int k = 0; k < expect_length[entry]; k++)
    if (frame_bytes[6 + k] != expect_payload[entry][k])
      fail($sformatf("channel %0d payload byte %0d is %02x, expected %02x",
                     ch, k, frame_bytes[6 + k], expect_payload[entry][k]));
  check_header_exact(entry, rssi, offset);
endtask

// RSSI and offset against the bit-true model. The trigger is the first
// armed sample above the threshold, and the window ends at the first write
// of the channel after 512 - L more writes, later by up to the slack when
// the FFT is busy.
task automatic check_header_exact(input int entry, input int rssi, input int offset);
  int    ch;
  int    start;
  int    from;
  int    trigger;
  int    previous;
  int    value;
  int    threshold;
  int    spacing;
  bit    rssi_match;
  bit    offset_match;
  string seen;

  ch = expect_channel[entry];
  if (!model_valid[ch] || expect_start[entry] < model_input_base[ch]
      || expect_start[entry] >= arm_lost_at[ch]) begin
    $display("[%0t] channel %0d header not compared, the model lost the sample stream", $time, ch);
    return;
  end
  start = (expect_start[entry] - model_input_base[ch]) / 16;
  threshold = expect_threshold[entry] < 0 ? field(config_word, F_RSSI_THRESHOLD, 16) : expect_threshold[entry];
  spacing = field(config_word, F_LINE_SPACING, 8);
  rssi_match = 1'b0;
  offset_match = 1'b0;
  seen = "";
  previous = -1;
  for (int late = 0; late < 2; late++) begin
    from = ARM_INDEX + late > start - 2 ? ARM_INDEX + late : start - 2;
    trigger = model_trigger(ch, from, threshold);
    if (trigger < 0 || trigger == previous)
      continue;
    previous = trigger;
    if (rssi_after[ch][trigger % HISTORY] != rssi)
      continue;
    rssi_match = 1'b1;
    for (int last = trigger + REQUEST_WRITES + 1;
         last <= trigger + REQUEST_WRITES + 1 + expect_slack[entry] && last < model_outputs[ch]; last++) begin
      value = model_offset(ch, last, spacing);
      seen = {seen, $sformatf(" %0d", value)};
      if (value == offset)
        offset_match = 1'b1;
    end
  end
  if (!rssi_match)
    fail($sformatf("channel %0d header RSSI %0d, model %0d at sample %0d", ch, rssi,
                   previous < 0 ? 0 : rssi_after[ch][previous % HISTORY], previous));
  else if (!offset_match)
    fail($sformatf("channel %0d header offset %0d, model gives%s", ch, offset, seen));
  else
    $display("[%0t] channel %0d header RSSI and offset match the model (offsets%s)", $time, ch, seen);
endtask

// Bytes are taken at clk_out rising edges. out_ready changes 3 ns after them.
initial begin : port_reader
  forever begin
    @(posedge clk_out);
    if (rst_n && reset_done) begin
      if ($isunknown({out_valid, out_last, out_data}))
        fail("unknown value on the output port");
      if (last_valid && !last_ready && out_valid && (out_data != last_data || out_last != last_last))
        fail("out_data or out_last changed while stalled");
      if (port_idle_required && out_valid)
        fail("out_valid high while the port must be idle");
      if (out_valid && out_ready) begin
        frame_bytes.push_back(out_data);
        if (out_last) begin
          check_frame();
          frame_bytes.delete();
          frames_received = frames_received + 1;
        end
      end
      last_valid = out_valid;
      last_ready = out_ready;
      last_data = out_data;
      last_last = out_last;
    end

    #(READY_DRIVE_NS);
    if (stall_at > 0 && frame_bytes.size() == stall_at
        && (stall_channel < 0 || int'(frame_bytes[0]) == stall_channel)
        && (stall_after_frames < 0 || frames_received == stall_after_frames)) begin
      out_ready = 1'b0;
      stalled = 1'b1;
    end else if (stalled) begin
      out_ready = 1'b0;
    end else begin
      out_ready = ($urandom_range(99) < ready_percent) ? 1'b1 : 1'b0;
    end
  end
end

task automatic wait_stalled(input int timeout_decimated);
  int waited;
  waited = 0;
  while (!stalled && waited < timeout_decimated) begin
    wait_decimated(1);
    waited++;
  end
  if (!stalled) begin
    fail($sformatf("no frame reached byte %0d within %0d samples", stall_at, timeout_decimated));
    ring_read();
    show_status("status");
    fatal("frame missing");
  end
endtask

task automatic release_stall();
  stall_at = -1;
  stall_channel = -1;
  stall_after_frames = -1;
  stalled = 1'b0;
endtask

task automatic wait_frames(input int timeout_decimated);
  int waited;
  waited = 0;
  while (!expected_frames_seen() && waited < timeout_decimated) begin
    wait_decimated(1);
    waited++;
  end
  if (!expected_frames_seen()) begin
    for (int e = 0; e < expect_count; e++)
      if (!expect_seen[e])
        fail($sformatf("no frame from channel %0d", expect_channel[e]));
    ring_read();
    show_status("status");
    fatal("expected frames missing");
  end
endtask

task automatic wait_frame_count(input int count, input int timeout_decimated);
  int waited;
  waited = 0;
  while (frames_received < count && waited < timeout_decimated) begin
    wait_decimated(1);
    waited++;
  end
  if (frames_received < count)
    fatal($sformatf("%0d frames after %0d samples, expected %0d", frames_received, waited, count));
endtask

// At the end: nothing half received, and no frame still owed
task automatic check_port_end();
  if (frame_bytes.size() != 0)
    fail($sformatf("%0d bytes of an unfinished frame at the end", frame_bytes.size()));
  for (int e = 0; e < expect_count; e++)
    if (!expect_seen[e])
      fail($sformatf("frame from channel %0d never came", expect_channel[e]));
endtask

// An estimate read back from the ring, with the FFT free when the channel
// asked for it: the window then ends exactly at the 481st write after the
// trigger, so one model value must match.
task automatic check_estimate(input int ch, input int source, input int offset);
  int start;
  int trigger;
  int value;

  start = (source - model_input_base[ch]) / 16;
  trigger = model_trigger(ch, ARM_INDEX > start - 2 ? ARM_INDEX : start - 2,
                          field(config_word, F_RSSI_THRESHOLD, 16));
  if (trigger < 0) begin
    fail($sformatf("channel %0d: no trigger in the model", ch));
    return;
  end
  value = model_offset(ch, trigger + REQUEST_WRITES + 1, field(config_word, F_LINE_SPACING, 8));
  if (value != offset)
    fail($sformatf("channel %0d estimate %0d, model %0d (trigger at sample %0d)", ch, offset, value, trigger));
  else
    $display("channel %0d estimate %0d matches the model (trigger at sample %0d)", ch, offset, trigger);
endtask

// Port clock. After rst_n rises 1 ns past a clk_core edge, the two-flop
// synchronizer releases the divider at the second edge, clk_port rises at the
// third and clk_out at the sixth (the seventh if the synchronizer resolves
// late). From then on clk_out is high for two core cycles in four.
initial begin : port_clock_check
  int edges;
  int first_rise;
  bit level [0:2];

  edges = 0;
  first_rise = -1;
  level = '{1'b0, 1'b0, 1'b0};
  forever begin
    @(posedge clk_core);
    if (!rst_n || test_mode) begin
      edges = 0;
      first_rise = -1;
      continue;
    end
    edges++;
    #(period_ns / 4.0);
    level[2] = level[1];
    level[1] = level[0];
    level[0] = clk_out;
    if (first_rise < 0 && edges > 1 && level[0] && !level[1]) begin
      first_rise = edges;
      if (edges != 6 && edges != 7)
        fail($sformatf("first clk_out rise %0d core cycles after the pad reset, expected 6", edges));
    end else if (first_rise < 0 && edges == 12) begin
      fail("no clk_out rise within 12 core cycles of the pad reset");
      first_rise = 0;
    end else if (first_rise > 0 && level[0] == level[2]) begin
      fail($sformatf("clk_out is %0d at two core edges two cycles apart", level[0]));
      first_rise = 0;
    end
  end
end
