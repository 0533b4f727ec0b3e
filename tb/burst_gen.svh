// Front end model: FSK bursts, noise and the time-multiplexed sample port

localparam int  NUM_CH = 4;
localparam real INPUT_RATE = 2457600.0;
localparam int  WORDS_PER_DECIMATED = 64;
localparam real TWO_PI = 6.283185307179586;
localparam real SMP_DRIVE_NS = 25.0;

localparam int SOURCE_QUIET = 0;
localparam int SOURCE_FSK = 1;
localparam int SOURCE_NOISE = 2;
localparam int SOURCE_TABLE = 3;

// Channel sources
int  input_count [NUM_CH];
int  source_kind [NUM_CH];
int  source_start [NUM_CH];
int  source_length [NUM_CH];
real source_offset_hz [NUM_CH];
real source_amp_mark [NUM_CH];
real source_amp_space [NUM_CH];
real source_phase [NUM_CH];
int  chip_count [NUM_CH];
bit  chip_data [NUM_CH][0:1199];
real noise_from_i [NUM_CH];
real noise_from_q [NUM_CH];
real noise_to_i [NUM_CH];
real noise_to_q [NUM_CH];
real noise_amp [NUM_CH];
int  quiet_amp;
bit  full_scale;

// Table bursts: integer tone and noise that a script can repeat word for word
int unsigned table_turn [NUM_CH];
int unsigned table_step_mark [NUM_CH];
int unsigned table_step_space [NUM_CH];
int unsigned table_noise_state [NUM_CH];
int          table_amplitude;
int          table_noise;
int          table_cos [1024];

// Chip length and deviation follow chip_len and tone_step (600 Hz a step)
int  chip_inputs;
real tone_hz;

// Port driver state
int      smp_edges;
bit      traffic_on;
int      spare_first;
int      spare_last;
int      next_channel;
longint  words_sent;

// Held words reach the chip but not the model, up to a ring update
bit      hold_for_update;
bit      restart_model;
int      update_edge_channel;
realtime ring_update_due;

function automatic int saturate12(real value);
  int rounded;
  rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
  if (rounded > 2047)
    return 2047;
  if (rounded < -2048)
    return -2048;
  return rounded;
endfunction

function automatic real uniform_noise(real amplitude);
  int span;
  span = $rtoi(2.0 * amplitude);
  if (span == 0)
    return 0.0;
  return real'($urandom_range(span)) - amplitude;
endfunction

function automatic logic [15:0] crc16_ccitt(input byte data [], input int count);
  logic [15:0] crc;
  crc = 16'hFFFF;
  for (int k = 0; k < count; k++) begin
    crc = crc ^ {data[k], 8'h00};
    for (int b = 0; b < 8; b++)
      crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
  end
  return crc;
endfunction

// Frame on air to Manchester chips (mark = 1)
task automatic build_chips(input int ch, input logic [15:0] sync, input byte payload [],
                           input int length, input bit bad_crc, input int coding_error_bit,
                           input int length_field = -1, input int preamble_bits = 24);
  bit   frame_bits [0:599];
  int   bit_count;
  byte  covered [];
  logic [15:0] crc;

  bit_count = 0;
  for (int k = 0; k < preamble_bits; k++)
    frame_bits[bit_count++] = 0;
  for (int k = 15; k >= 0; k--)
    frame_bits[bit_count++] = sync[k];

  covered = new[length + 1];
  covered[0] = byte'(length_field < 0 ? length : length_field);
  for (int k = 0; k < length; k++)
    covered[k + 1] = payload[k];
  crc = crc16_ccitt(covered, length + 1);
  if (bad_crc)
    crc = crc ^ 16'h0001;

  for (int n = 0; n <= length; n++)
    for (int k = 7; k >= 0; k--)
      frame_bits[bit_count++] = covered[n][k];
  for (int k = 15; k >= 0; k--)
    frame_bits[bit_count++] = crc[k];

  // Trailer of two zero bits
  frame_bits[bit_count++] = 0;
  frame_bits[bit_count++] = 0;

  for (int k = 0; k < bit_count; k++) begin
    if (k == coding_error_bit) begin
      chip_data[ch][2 * k] = 1;
      chip_data[ch][2 * k + 1] = 1;
    end else begin
      chip_data[ch][2 * k] = frame_bits[k];
      chip_data[ch][2 * k + 1] = !frame_bits[k];
    end
  end
  chip_count[ch] = 2 * bit_count;
endtask

// First input index at or after `earliest` that sits at the given chip phase
function automatic int phase_aligned(input int earliest, input int chip_phase);
  int start;
  start = (earliest / chip_inputs) * chip_inputs + chip_phase * 16 + 5;
  if (start < earliest)
    start += chip_inputs;
  return start;
endfunction

task automatic start_fsk(input int ch, input int delay_decimated, input int chip_phase,
                         input real offset_hz, input real amp_mark, input real amp_space);
  source_kind[ch] = SOURCE_FSK;
  source_start[ch] = phase_aligned(input_count[ch] + 16 * delay_decimated, chip_phase);
  source_length[ch] = chip_count[ch] * chip_inputs;
  source_offset_hz[ch] = offset_hz;
  source_amp_mark[ch] = amp_mark;
  source_amp_space[ch] = amp_space;
  source_phase[ch] = 0.0;
endtask

task automatic start_noise_burst(input int ch, input int delay_decimated, input int length_decimated,
                                 input real amplitude);
  source_kind[ch] = SOURCE_NOISE;
  source_start[ch] = input_count[ch] + 16 * delay_decimated;
  source_length[ch] = 16 * length_decimated;
  noise_amp[ch] = amplitude;
  noise_from_i[ch] = 0.0;
  noise_from_q[ch] = 0.0;
  noise_to_i[ch] = 0.0;
  noise_to_q[ch] = 0.0;
endtask

// The tone is table_amplitude times table_cos, rounded, and the noise is
// uniform in +-table_noise on I and then Q, drawn like tone_range_draw
task automatic start_table_burst(input int ch, input int start, input int unsigned step_mark,
                                 input int unsigned step_space, input int unsigned seed);
  source_kind[ch] = SOURCE_TABLE;
  source_start[ch] = start;
  source_length[ch] = chip_count[ch] * chip_inputs;
  table_turn[ch] = 0;
  table_step_mark[ch] = step_mark;
  table_step_space[ch] = step_space;
  table_noise_state[ch] = seed;
endtask

function automatic int table_draw(input int ch);
  table_noise_state[ch] = table_noise_state[ch] * 32'd1664525 + 32'd1013904223;
  return int'((table_noise_state[ch] >> 8) % (2 * table_noise + 1)) - table_noise;
endfunction

// Decimated samples until the end of the channel's burst
function automatic int burst_left(input int ch);
  int left;
  left = source_start[ch] + source_length[ch] - input_count[ch];
  return left > 0 ? (left + 15) / 16 : 0;
endfunction

task automatic next_sample(input int ch, output logic [23:0] word);
  int  n;
  real i_value;
  real q_value;
  real amplitude;
  real fraction;
  real freq;
  bit  mark;

  n = input_count[ch];
  i_value = uniform_noise(real'(quiet_amp));
  q_value = uniform_noise(real'(quiet_amp));

  if (full_scale) begin
    word = 24'($urandom);
  end else begin
    if (source_kind[ch] == SOURCE_FSK && n >= source_start[ch]
        && n < source_start[ch] + source_length[ch]) begin
      mark = chip_data[ch][(n - source_start[ch]) / chip_inputs];
      amplitude = mark ? source_amp_mark[ch] : source_amp_space[ch];
      freq = source_offset_hz[ch] + (mark ? tone_hz : -tone_hz);
      i_value += amplitude * $cos(source_phase[ch]);
      q_value += amplitude * $sin(source_phase[ch]);
      source_phase[ch] += TWO_PI * freq / INPUT_RATE;
      if (source_phase[ch] > TWO_PI)
        source_phase[ch] -= TWO_PI;
      if (source_phase[ch] < 0.0)
        source_phase[ch] += TWO_PI;
    end

    if (source_kind[ch] == SOURCE_TABLE && n >= source_start[ch]
        && n < source_start[ch] + source_length[ch]) begin
      mark = chip_data[ch][(n - source_start[ch]) / chip_inputs];
      i_value += real'((table_amplitude * table_cos[table_turn[ch] >> 22] + 1024) >>> 11);
      q_value += real'((table_amplitude * table_cos[((table_turn[ch] >> 22) - 256) & 1023] + 1024) >>> 11);
      i_value += real'(table_draw(ch));
      q_value += real'(table_draw(ch));
      table_turn[ch] += mark ? table_step_mark[ch] : table_step_space[ch];
    end

    // Band-limited noise: random points every 16 inputs, joined by straight lines
    if (source_kind[ch] == SOURCE_NOISE && n >= source_start[ch]
        && n < source_start[ch] + source_length[ch]) begin
      if ((n - source_start[ch]) % 16 == 0) begin
        noise_from_i[ch] = noise_to_i[ch];
        noise_from_q[ch] = noise_to_q[ch];
        noise_to_i[ch] = uniform_noise(noise_amp[ch]);
        noise_to_q[ch] = uniform_noise(noise_amp[ch]);
      end
      fraction = real'((n - source_start[ch]) % 16) / 16.0;
      i_value += noise_from_i[ch] + fraction * (noise_to_i[ch] - noise_from_i[ch]);
      q_value += noise_from_q[ch] + fraction * (noise_to_q[ch] - noise_from_q[ch]);
    end

    word = {12'(saturate12(i_value)), 12'(saturate12(q_value))};
  end
  input_count[ch] = n + 1;
endtask

// Words go out 25 ns after each clk_smp edge, inside the 45 ns input budget,
// and are captured at the next edge. Words for capture edges spare_first to
// spare_last go to channels 4 to 7, which the chip drops and counts.
initial begin : sample_port
  logic [23:0] word;
  realtime     edge_time;
  forever begin
    @(posedge clk_smp);
    smp_edges = smp_edges + 1;
    edge_time = $realtime;
    #(SMP_DRIVE_NS);

    // The word captured at the last edge before the update goes to the
    // chosen channel, and the one at the first edge after it to a spare one
    if (hold_for_update && update_edge_channel >= 0
        && ring_update_due > edge_time + smp_period_ns
        && ring_update_due <= edge_time + 2.0 * smp_period_ns)
      next_channel = update_edge_channel;
    if (hold_for_update && ring_update_due > edge_time
        && ring_update_due <= edge_time + smp_period_ns) begin
      hold_for_update = 1'b0;
      restart_model = 1'b1;
      smp_iq = 24'($urandom);
      smp_ch = 3'(4 + smp_edges % 4);
      smp_valid = 1'b1;
    end else if (spare_first >= 0 && smp_edges + 1 >= spare_first && smp_edges + 1 <= spare_last) begin
      smp_iq = 24'($urandom);
      smp_ch = 3'(4 + smp_edges % 4);
      smp_valid = 1'b1;
    end else if (traffic_on) begin
      if (restart_model) begin
        model_restart();
        restart_model = 1'b0;
      end
      next_sample(next_channel, word);
      model_take(next_channel, word);
      smp_iq = word;
      smp_ch = 3'(next_channel);
      smp_valid = 1'b1;
      next_channel = (next_channel + 1) % NUM_CH;
      words_sent = words_sent + 1;
    end else begin
      smp_valid = 1'b0;
    end
  end
end

task automatic wait_decimated(input int count);
  repeat (count * WORDS_PER_DECIMATED) @(posedge clk_smp);
endtask
