// Bit-true decimator, RSSI and offset estimate for the header checks

localparam int TAPS = 64;
localparam int HISTORY = 8192;
localparam int POINTS = 512;
localparam int AVERAGE_SHIFT = 5;
localparam int REQUEST_WRITES = 480;
localparam int ARM_INDEX = 511;

logic [15:0] tap_words [TAPS];
logic [15:0] cos_words [129];
int          taps [TAPS];
int          cos_table [129];

// Per channel, from the last restart of the model
bit  model_valid [NUM_CH];
bit  model_enabled [NUM_CH] = '{default: 1'b1};
int  model_inputs [NUM_CH];
int  model_input_base [NUM_CH];
int  arm_lost_at [NUM_CH];
int  model_outputs [NUM_CH];
int  fir_i [NUM_CH][TAPS];
int  fir_q [NUM_CH][TAPS];
int  dec_i [NUM_CH][HISTORY];
int  dec_q [NUM_CH][HISTORY];
int  rssi_after [NUM_CH][HISTORY];
int  rssi_now [NUM_CH];

// FFT working set
int fft_re [POINTS];
int fft_im [POINTS];
int fft_mag [POINTS];

task automatic load_model_tables();
  $readmemh("tests/cases/bench_fir_taps.hex", tap_words);
  $readmemh("tests/cases/bench_fft_cos.hex", cos_words);
  for (int k = 0; k < TAPS; k++)
    taps[k] = int'($signed(tap_words[k]));
  for (int k = 0; k < 129; k++)
    cos_table[k] = int'($signed(cos_words[k]));
  if ($isunknown(tap_words[TAPS - 1]) || $isunknown(cos_words[128]) || taps[0] != taps[TAPS - 1])
    fatal("model tables in tests/cases missing or damaged");
endtask

// The decimators, the RSSI and the buffers start from zero
task automatic model_restart();
  for (int c = 0; c < NUM_CH; c++) begin
    model_valid[c] = 1'b1;
    model_inputs[c] = 0;
    model_input_base[c] = input_count[c];
    arm_lost_at[c] = 32'h7FFF_FFFF;
    model_outputs[c] = 0;
    rssi_now[c] = 0;
    for (int k = 0; k < TAPS; k++) begin
      fir_i[c][k] = 0;
      fir_q[c][k] = 0;
    end
  end
endtask

task automatic model_invalidate(input int ch);
  model_valid[ch] = 1'b0;
endtask

// A disabled channel drops its words, and its decimator and RSSI keep their
// state. The first model input then moves on by one word for each drop.
task automatic model_enable(input int ch, input bit on);
  model_enabled[ch] = on;
endtask

// BIST of a buffer clears its fill count at a time the bench does not see,
// so a burst that starts later triggers at an unknown sample
task automatic model_arm_lost(input int ch);
  if (arm_lost_at[ch] > input_count[ch])
    arm_lost_at[ch] = input_count[ch];
endtask

function automatic int saturate16(input longint value);
  if (value > 32767)
    return 32767;
  if (value < -32768)
    return -32768;
  return int'(value);
endfunction

// One word accepted by the chip
task automatic model_accept(input int ch, input logic [23:0] word);
  longint acc_i;
  longint acc_q;
  int     power;
  int     slot;

  // Circular history, newest at model_inputs % TAPS
  fir_i[ch][model_inputs[ch] % TAPS] = int'($signed(word[23:12]));
  fir_q[ch][model_inputs[ch] % TAPS] = int'($signed(word[11:0]));
  model_inputs[ch]++;
  if (model_inputs[ch] % 16 != 0)
    return;

  acc_i = 64'sd16384;
  acc_q = 64'sd16384;
  for (int k = 0; k < TAPS; k++) begin
    acc_i += longint'(taps[k]) * longint'(fir_i[ch][(model_inputs[ch] - 1 - k) % TAPS]);
    acc_q += longint'(taps[k]) * longint'(fir_q[ch][(model_inputs[ch] - 1 - k) % TAPS]);
  end
  slot = model_outputs[ch] % HISTORY;
  dec_i[ch][slot] = saturate16(acc_i >>> 15);
  dec_q[ch][slot] = saturate16(acc_q >>> 15);

  // RSSI: rssi += (power - rssi) >> 5, with power = (I*I + Q*Q) >> 15
  acc_i = longint'(dec_i[ch][slot]) * dec_i[ch][slot] + longint'(dec_q[ch][slot]) * dec_q[ch][slot];
  power = (acc_i >>> 15) > 65535 ? 65535 : int'(acc_i >>> 15);
  rssi_now[ch] = rssi_now[ch] + ((power - rssi_now[ch]) >>> AVERAGE_SHIFT);
  rssi_after[ch][slot] = rssi_now[ch];
  model_outputs[ch]++;
endtask

task automatic model_take(input int ch, input logic [23:0] word);
  if (!model_enabled[ch])
    model_input_base[ch]++;
  else if (model_valid[ch])
    model_accept(ch, word);
endtask

// FFT arithmetic
function automatic int scale_down(input int value, input int shift);
  if (shift == 0)
    return saturate16(value);
  return saturate16((value + (1 << (shift - 1))) >>> shift);
endfunction

function automatic int absolute(input int value);
  return value < 0 ? -value : value;
endfunction

function automatic void twiddle(input int exponent, output int w_re, output int w_im);
  int quadrant;
  int r;
  quadrant = (exponent >> 7) & 3;
  r = exponent & 127;
  case (quadrant)
    0: begin w_re = cos_table[r];        w_im = -cos_table[128 - r]; end
    1: begin w_re = -cos_table[128 - r]; w_im = -cos_table[r];       end
    2: begin w_re = -cos_table[r];       w_im = cos_table[128 - r];  end
    default: begin w_re = cos_table[128 - r]; w_im = cos_table[r];   end
  endcase
endfunction

function automatic int read_address(input int stage, input int g, input int q);
  int span;
  if (stage == 4)
    return 4 * g + q;
  span = 128 >> (2 * stage);
  return (g / span) * 4 * span + g % span + q * span;
endfunction

function automatic int position_to_bin(input int p);
  return ((p >> 7) & 3) | (((p >> 5) & 3) << 2) | (((p >> 3) & 3) << 4)
       | (((p >> 1) & 3) << 6) | ((p & 1) << 8);
endfunction

// Five passes in place, then the magnitude of every bin
function automatic void fft_transform();
  int  a_re [4];
  int  a_im [4];
  int  y_re [4];
  int  y_im [4];
  int  t_re [4];
  int  t_im [4];
  int  address [4];
  int  shift;
  int  threshold;
  int  span;
  int  w_re;
  int  w_im;
  int  re;
  int  im;
  int  larger;
  int  smaller;
  bit  flag;

  flag = 1'b0;
  for (int stage = 0; stage < 5; stage++) begin
    if (stage == 0)
      shift = 2;
    else if (!flag)
      shift = 0;
    else
      shift = (stage == 4) ? 1 : 2;
    threshold = (stage < 3) ? 8192 : 16384;
    flag = 1'b0;
    span = 128 >> (2 * stage);

    for (int g = 0; g < 128; g++) begin
      for (int q = 0; q < 4; q++) begin
        address[q] = read_address(stage, g, q);
        a_re[q] = fft_re[address[q]];
        a_im[q] = fft_im[address[q]];
      end
      if (stage < 4) begin
        t_re[0] = a_re[0] + a_re[2];  t_im[0] = a_im[0] + a_im[2];
        t_re[1] = a_re[0] - a_re[2];  t_im[1] = a_im[0] - a_im[2];
        t_re[2] = a_re[1] + a_re[3];  t_im[2] = a_im[1] + a_im[3];
        t_re[3] = a_re[1] - a_re[3];  t_im[3] = a_im[1] - a_im[3];
        y_re[0] = t_re[0] + t_re[2];  y_im[0] = t_im[0] + t_im[2];
        y_re[2] = t_re[0] - t_re[2];  y_im[2] = t_im[0] - t_im[2];
        y_re[1] = t_re[1] + t_im[3];  y_im[1] = t_im[1] - t_re[3];
        y_re[3] = t_re[1] - t_im[3];  y_im[3] = t_im[1] + t_re[3];
      end else begin
        y_re[0] = a_re[0] + a_re[1];  y_im[0] = a_im[0] + a_im[1];
        y_re[1] = a_re[0] - a_re[1];  y_im[1] = a_im[0] - a_im[1];
        y_re[2] = a_re[2] + a_re[3];  y_im[2] = a_im[2] + a_im[3];
        y_re[3] = a_re[2] - a_re[3];  y_im[3] = a_im[2] - a_im[3];
      end

      for (int q = 0; q < 4; q++) begin
        re = scale_down(y_re[q], shift);
        im = scale_down(y_im[q], shift);
        if (stage < 4)
          twiddle(((g % span) * q) << (2 * stage), w_re, w_im);
        else
          twiddle(0, w_re, w_im);
        y_re[q] = saturate16((re * w_re - im * w_im + 128) >>> 8);
        y_im[q] = saturate16((re * w_im + im * w_re + 128) >>> 8);
        fft_re[address[q]] = y_re[q];
        fft_im[address[q]] = y_im[q];

        larger = absolute(y_re[q]) > absolute(y_im[q]) ? absolute(y_re[q]) : absolute(y_im[q]);
        smaller = absolute(y_re[q]) > absolute(y_im[q]) ? absolute(y_im[q]) : absolute(y_re[q]);
        if (larger + (smaller >> 1) >= threshold)
          flag = 1'b1;
        if (stage == 4)
          fft_mag[position_to_bin(address[q])] = larger + ((3 * smaller) >> 3);
      end
    end
  end
endfunction

function automatic int interpolate(input int k);
  int m0;
  int mm;
  int mp;
  m0 = fft_mag[k & 511];
  mm = fft_mag[(k - 1) & 511];
  mp = fft_mag[(k + 1) & 511];
  if (mp > mm)
    return (64 * mp) / (m0 + mp);
  if (mm > mp)
    return -((64 * mm) / (m0 + mm));
  return 0;
endfunction

// Power of a line between two adjacent bins: the larger plus half the smaller
function automatic int line_power(input int older, input int newer);
  if (newer > older)
    return newer + (older >> 1);
  return older + (newer >> 1);
endfunction

// Offset estimate in 1/64 bin of the window whose newest sample is `last`. With
// D = 2h + odd, the low line of centre c lies in bins c - h - 1 and c - h and the
// high line in c + h + odd - 1 and c + h + odd. The centre with the largest sum of
// the two line powers wins, and the estimate is the midpoint of the two lines,
// each interpolated around its larger bin.
function automatic int model_offset(input int ch, input int last, input int line_spacing);
  int half;
  int odd;
  int low_bin;
  int high_bin;
  int best_sum;
  int best_low;
  int best_high;
  int total;
  int offset;

  for (int k = 0; k < POINTS; k++) begin
    fft_re[k] = dec_i[ch][(last - POINTS + 1 + k) % HISTORY];
    fft_im[k] = dec_q[ch][(last - POINTS + 1 + k) % HISTORY];
  end
  fft_transform();

  half = (line_spacing & 255) >> 1;
  odd = line_spacing & 1;
  best_sum = -1;
  best_low = 0;
  best_high = 0;
  for (int centre = -128; centre < 128; centre++) begin
    low_bin = centre - half - 1;
    high_bin = centre + half + odd - 1;
    total = line_power(fft_mag[low_bin & 511], fft_mag[(low_bin + 1) & 511])
          + line_power(fft_mag[high_bin & 511], fft_mag[(high_bin + 1) & 511]);
    if (total > best_sum) begin
      best_sum = total;
      best_low = fft_mag[(low_bin + 1) & 511] > fft_mag[low_bin & 511] ? low_bin + 1 : low_bin;
      best_high = fft_mag[(high_bin + 1) & 511] > fft_mag[high_bin & 511] ? high_bin + 1 : high_bin;
    end
  end
  offset = 32 * (best_low + best_high) + ((interpolate(best_low) + interpolate(best_high)) >>> 1);
  return saturate16(offset);
endfunction

// First decimated sample at or after `from` whose RSSI exceeds the threshold
function automatic int model_trigger(input int ch, input int from, input int threshold);
  for (int j = from; j < model_outputs[ch]; j++)
    if (j >= model_outputs[ch] - HISTORY && rssi_after[ch][j % HISTORY] > threshold)
      return j;
  return -1;
endfunction
