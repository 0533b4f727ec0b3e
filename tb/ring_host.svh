// Register ring host on clk_ring

localparam int  RING_LEN = 296;
localparam real RING_DRIVE_NS = 10.0;

// Writable fields
localparam int F_CORE_RESET = 0;
localparam int F_SMP_RESET = 1;
localparam int F_GATES_OPEN = 2;
localparam int F_MBIST_RUN = 3;
localparam int F_MBIST_MASK = 4;
localparam int F_FFT_CONTINUOUS = 11;
localparam int F_CHAN_ENABLE = 12;
localparam int F_RSSI_THRESHOLD = 16;
localparam int F_TONE_STEP = 32;
localparam int F_LINE_SPACING = 40;
localparam int F_CHIP_LEN = 48;
localparam int F_SYNC_WORD = 52;
localparam int F_LOOP_KP = 68;
localparam int F_LOOP_KI = 71;
localparam int CONFIG_BITS = 74;

// Read-only fields
localparam int F_CORE_RESET_PENDING = 74;
localparam int F_CORE_RESET_TAKEN = 75;
localparam int F_MBIST_BUSY = 76;
localparam int F_MBIST_DONE = 77;
localparam int F_MBIST_FAIL = 78;
localparam int F_MBIST_FAIL_ADDR = 85;
localparam int F_SMP_DROPPED = 148;
localparam int F_FIFO_OVERFLOW = 156;
localparam int F_FRAMES_OK = 164;
localparam int F_FRAMES_CRC_FAIL = 172;
localparam int F_FRAMES_DROPPED = 180;
localparam int F_FRAMES_ABORTED = 188;
localparam int F_CHAN_STATE = 196;
localparam int F_LAST_OFFSET = 208;
localparam int F_FFT_COUNT = 272;
localparam int F_FFT_LATENCY_MAX = 280;

localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {
  3'd6,        // loop_ki
  3'd3,        // loop_kp
  16'h2DD4,    // sync_word
  4'd8,        // chip_len
  8'd64,       // line_spacing
  8'd16,       // tone_step
  16'h0100,    // rssi_threshold
  4'hF,        // chan_enable
  1'b0,        // fft_continuous
  7'h00,       // mbist_mask
  1'b0,        // mbist_run
  1'b0,        // gates_open
  1'b0,        // smp_reset
  1'b0         // core_reset
};

logic [CONFIG_BITS-1:0] config_word;
logic [RING_LEN-1:0]    ring_read_data;
logic [RING_LEN-1:0]    status;
int                     ring_update_smp_edge;
int                     ring_accesses;
realtime                ring_update_time;
realtime                ring_snapshot_time;

// ring_out is read half a ring period after the drive
real                    ring_sample_ns;

function automatic int field(input logic [RING_LEN-1:0] word, input int lsb, input int width);
  int value;
  value = 0;
  for (int k = 0; k < width; k++)
    value[k] = word[lsb + k];
  return value;
endfunction

task automatic set_config(input int lsb, input int width, input int value);
  for (int k = 0; k < width; k++)
    config_word[lsb + k] = value[k];
endtask

// One access: shift RING_LEN bits in, the snapshot of the previous update out, then update
task automatic ring_access(input logic [RING_LEN-1:0] write_data);
  logic [RING_LEN-1:0] read_data;
  for (int k = 0; k < RING_LEN; k++) begin
    @(posedge clk_ring);
    if (k == 0)
      ring_update_due = $realtime + real'(RING_LEN + 1) * ring_period_ns;
    #(RING_DRIVE_NS);
    ring_en = 1'b1;
    ring_in = write_data[k];
    #(ring_sample_ns - RING_DRIVE_NS);
    read_data[k] = ring_out;
    if (ring_accesses > 0 && $isunknown(ring_out))
      fail("ring_out unknown");
  end
  @(posedge clk_ring);
  #(RING_DRIVE_NS);
  ring_en = 1'b0;
  ring_in = 1'b0;
  @(posedge clk_ring);
  ring_update_smp_edge = smp_edges;
  ring_snapshot_time = ring_update_time;
  ring_update_time = $realtime;
  ring_read_data = read_data;
  ring_accesses = ring_accesses + 1;
endtask

task automatic ring_write();
  ring_access({{(RING_LEN - CONFIG_BITS){1'b0}}, config_word});
endtask

// The first access captures, the second shifts the snapshot out
task automatic ring_read();
  ring_write();
  ring_write();
  status = ring_read_data;
endtask

task automatic show_status(input string label);
  $display("[%0t] %s: frames ok %0d crc_fail %0d dropped %0d aborted %0d, smp_dropped %0d fifo_overflow %0d, fft_count %0d latency_max %0d, chan_state %03x, pending %0d taken %0d, mbist busy %0d done %0d fail %02x",
           $time, label,
           field(status, F_FRAMES_OK, 8), field(status, F_FRAMES_CRC_FAIL, 8),
           field(status, F_FRAMES_DROPPED, 8), field(status, F_FRAMES_ABORTED, 8),
           field(status, F_SMP_DROPPED, 8), field(status, F_FIFO_OVERFLOW, 8),
           field(status, F_FFT_COUNT, 8), field(status, F_FFT_LATENCY_MAX, 16),
           field(status, F_CHAN_STATE, 12),
           status[F_CORE_RESET_PENDING], status[F_CORE_RESET_TAKEN],
           status[F_MBIST_BUSY], status[F_MBIST_DONE], field(status, F_MBIST_FAIL, 7));
endtask

task automatic expect_field(input string name, input int lsb, input int width, input int expected);
  int value;
  value = field(status, lsb, width);
  if (value != expected)
    fail($sformatf("status %s is %0d, expected %0d", name, value, expected));
endtask

task automatic expect_counters(input int ok, input int crc_fail, input int aborted);
  expect_field("frames_ok", F_FRAMES_OK, 8, ok);
  expect_field("frames_crc_fail", F_FRAMES_CRC_FAIL, 8, crc_fail);
  expect_field("frames_aborted", F_FRAMES_ABORTED, 8, aborted);
  expect_field("frames_dropped", F_FRAMES_DROPPED, 8, 0);
endtask

// Largest estimate latency, as the figure the sign-off reads
task automatic report_latency();
  int latency;
  latency = field(status, F_FFT_LATENCY_MAX, 16);
  if (field(status, F_FFT_COUNT, 8) == 0 && latency == 0)
    return;
  $display("FIGURE offset_latency_cycles %0d", latency);
  if (latency == 0)
    fail("fft_latency_max is 0 after an estimate");
  if (latency > 6000)
    fail($sformatf("offset latency %0d cycles over 6000", latency));
endtask

// Each channel's last estimate is the one in its latest header
task automatic expect_last_offsets();
  for (int c = 0; c < NUM_CH; c++)
    if (header_seen[c])
      expect_field($sformatf("last_offset[%0d]", c), F_LAST_OFFSET + 16 * c, 16,
                   header_offset[c] & 16'hFFFF);
endtask

task automatic forget_headers();
  for (int c = 0; c < NUM_CH; c++)
    header_seen[c] = 1'b0;
endtask

// Every channel state must be one of the seven codes
task automatic check_chan_states();
  int code;
  for (int c = 0; c < NUM_CH; c++) begin
    code = field(status, F_CHAN_STATE + 3 * c, 3);
    if (code > 6)
      fail($sformatf("chan_state of channel %0d is %0d", c, code));
  end
endtask
