Fluke-RX specification
======================

Fluke-RX receives 2-FSK tire-pressure bursts on ``NUM_CHANNELS`` antenna
channels (N = 4 unless stated otherwise). Samples of all channels share one
time-multiplexed port. Each channel is decimated by 16 into its own 512-sample
burst buffer. A shared FFT estimates the crystal offset of a burst from the
512 newest samples of its channel, and the buffered samples are then replayed
through a shared NCO and rotator, mark and space matched filters and a
noncoherent multi-symbol Viterbi detector with a decision-directed tracking
loop. Decoded frames are queued in a frame FIFO and leave on an 8-bit port with
a forwarded clock. Configuration, status and memory BIST go through a serial
register ring on its own clock.

The chip is one flat level, ``fluke_rx``. It holds the 69 pad cells and one
instance ``u_core`` of ``fluke_rx_core``.

Signal formats
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Format
   * - ``smp_iq``
     - I in bits 23 to 12, Q in bits 11 to 0, each 12-bit two's complement
   * - Decimator output, burst-buffer word
     - I in bits 31 to 16, Q in bits 15 to 0, each 16-bit two's complement
   * - Offset estimate
     - 16-bit two's complement in units of 1/64 FFT bin (4.6875 Hz); one bin
       is 300 Hz at the decimated rate of 153.6 kS/s
   * - NCO frequency word
     - 24 bits of phase per decimated sample; one bin is 32768, so the
       derotating word is ``-offset * 512``
   * - RSSI
     - 16-bit unsigned exponential average of the sample power, updated with
       each decimated sample as ``rssi += (power - rssi) >> 5``, where
       ``power = min(65535, (I*I + Q*Q) >> 15)`` and ``>>`` is an
       arithmetic shift, which rounds toward minus infinity

The decimated rate is 2.4576 MS/s / 16 = 153.6 kS/s on every channel. With the
nominal 8 samples per chip the chip rate is 19.2 kchip/s and the bit rate
after Manchester decoding is 9.6 kbit/s.

Over the air a burst is continuous-phase 2-FSK. A mark chip is the tone at
``+f_dev`` and a space chip the tone at ``-f_dev`` from the carrier. The
nominal deviation is 9.6 kHz (tone spacing 19.2 kHz, modulation index 1).
The frame on air, most significant bit first:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - Preamble
     - at least 24
     - zero bits, which Manchester-code to alternating chips
   * - Sync word
     - 16
     - ring register ``sync_word`` (reset value 0x2DD4)
   * - Length
     - 8
     - payload length L in bytes, 1 to 58
   * - Payload
     - 8 L
     -
   * - CRC
     - 16
     - CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
       reflection, no final XOR) over length and payload

Manchester coding maps bit 1 to the chip pair mark, space and bit 0 to space,
mark. A chip pair of two equal chips inside a frame is a coding error.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``clk_core``
     - pad ``clk_core``
     - 8.474 ns
     - all core logic and all SRAMs
   * - ``clk_port``
     - ``clk_core`` divided by 4, one core cycle after ``clk_out``
     - 33.9 ns
     - output port registers
   * - ``clk_out``
     - divider output, forwarded on the output port
     - 33.9 ns
     - the reader
   * - ``clk_smp``
     - pad ``clk_smp``
     - 101.7 ns
     - sample capture and the write sides of the CDC FIFOs
   * - ``clk_ring``
     - pad ``clk_ring``
     - 100 ns
     - register ring

``clk_smp`` and ``clk_ring`` are asynchronous to ``clk_core``. In the
``shift`` mode (``test_mode`` = 1) the ``clk_smp``, ``clk_ring`` and
``clk_port`` trees are switched to ``clk_core`` by clock multiplexers in
``clk_rst``, and ``clk_core`` runs at 20 MHz.

The divider is a two-bit counter on ``clk_core``. ``clk_out`` is high for two
core cycles out of four. ``clk_port`` is the same waveform one core cycle
later. Output data launch on the rising edge of ``clk_port``. ``out_ready`` is
captured on the falling edge of ``clk_port``.

Resets
------

The pad ``rst_n`` resets every domain. It is asserted asynchronously and
released through a two-flop synchronizer in each domain. Two ring bits reset
one domain alone. A soft reset is asserted and released synchronously in its
own domain. ``smp_reset`` passes through two flops on ``clk_smp``, and
``core_reset`` comes from a ``clk_core`` register of the reset sequencer,
which also resets the port domain because ``clk_port`` is derived from
``clk_core``. We keep soft resets synchronous so that no write strobe falls at
a random moment beside a FIFO pointer that the soft reset does not clear. A
soft reset still clears its flops through their clear pins, and static timing
does not check those arcs. Every register that the reset leaves alone
therefore takes its enable from the sequencer's registers in the first cycle
of the reset. The FIFO pointers and the clock gates see flush terms that rise
at the same edge as the reset, and the status snapshot waits out that cycle.
The sequencer's own ``port_idle`` register, which reads the output port's
``port_frame_idle``, is held at 0 while the reset is taken.

Every clock gate is also open while the core is in reset, so the gated flops
see clock edges during a reset. The port clock divider is loaded with
``clk_out`` high and ``clk_port`` low by the pad reset, and runs through a core
soft reset. Its first edge after the pad reset ends is a rising edge of
``clk_port`` while the port domain is still in reset, three core cycles before
the first rising edge of ``clk_out``, so the port flops also see a clock edge
in reset. A reader ignores ``clk_out`` while ``rst_n`` is low, because it is
held high then and can rise once as the reset asserts.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains cleared
     - Kept
   * - ``rst_n`` pad
     - all: core, port, sample, ring
     - nothing
   * - ring bit ``core_reset``
     - core and port logic, taken at a frame boundary of the output port
     - ring contents, CDC FIFO pointers, the crossing handshakes
   * - ring bit ``smp_reset``
     - sample capture and the CDC FIFO write control
     - CDC FIFO pointers

A CDC FIFO is flushed whenever either of its sides is in reset. A soft reset
never clears a FIFO pointer. Instead the write side drops words while either
side is in reset, and the read side discards every word it sees while either
side is in reset or while its channel is disabled. The reset state of the
other side is taken through a two-flop synchronizer, so each side acts on its
own clock. The pointers move only by writes and reads, so they never disagree,
and the decimators behind a FIFO see no asynchronous change. The word captured
at the last ``clk_smp`` edge before ``smp_reset`` takes effect is written as
the reset asserts. The read side discards it, unless the write pointer's
synchronizer resolves a core cycle before the one that carries the reset
state, in which case the word reaches the decimator.

``core_reset`` is deferred to a frame boundary of the output port. Once the
ring bit reaches the core, the framer stops committing frames (a frame not yet
committed is discarded) and ``out_port`` sends the rest of the frame it has
started. The port sees the stop only on its own edges, so the sequencer waits
eight core cycles (two port cycles) before it trusts ``port_frame_idle``, and
then takes the reset in the first cycle in which that signal is high and which
ends with a rising edge of ``clk_port``, so the port outputs clear on an edge
at which they may launch. If the reader holds ``out_ready`` low, the reset
waits. The reset is held while the bit is 1. The ring status bits
``core_reset_pending`` and ``core_reset_taken`` read back the state. The pad
reset is never deferred.

With ``test_mode`` = 1 each domain's reset is ``rst_n`` itself, and the soft
reset bits and the FIFO flush terms are gated off, so that shifting through
the ring bits cannot reset the chains.

First accepted transfer after a reset ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a domain is in reset, no port behind it accepts a transfer. Sample words
are dropped, ``out_valid`` is low and the ring does not shift.

.. list-table::
   :header-rows: 1

   * - Reset ends by
     - First accepted transfer
   * - ``rst_n`` rising
     - Sample port: the word at the third rising edge of ``clk_smp`` after
       ``rst_n`` rises, or at the latest the fourth. Ring: the shift at the
       third rising edge of ``clk_ring`` after ``rst_n`` rises. Output port:
       ``out_valid`` is low until a frame is committed.
   * - ``smp_reset`` cleared by a ring update
     - the word at the third rising edge of ``clk_smp`` after the update edge
       of ``clk_ring``, or at the latest the fourth
   * - ``core_reset`` cleared by a ring update
     - the word at the first rising edge of ``clk_smp`` after the update edge
       of ``clk_ring``, or at the latest the second

The later edge applies when a synchronizer resolves one cycle late.

Modes
-----

``func``: ``test_mode`` = 0 and ``scan_en`` = 0. ``shift``: ``test_mode`` = 1,
every flop on ``clk_core`` at 50 ns, ``scan_en`` = 1 shifts the four chains.
The chains enter on ``smp_iq[3:0]`` and leave on ``out_data[3:0]``. In the RTL
the core has the ports ``scan_in[3:0]`` and ``scan_out[3:0]``; ``scan_out`` is
tied low until the chains are stitched in layout, and ``out_data[3:0]`` shows
``scan_out`` while ``test_mode`` is 1.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - core clock, 118 MHz
   * - ``rst_n``
     - in
     - ``clk_core``
     - asynchronous reset, active low
   * - ``clk_smp``
     - in
     -
     - sample clock, 9.8304 MHz
   * - ``smp_iq[23:0]``
     - in
     - ``clk_smp``
     - sample word
   * - ``smp_ch[2:0]``
     - in
     - ``clk_smp``
     - channel of the word; words for a channel at or above N are dropped
       and counted
   * - ``smp_valid``
     - in
     - ``clk_smp``
     - word present
   * - ``clk_out``
     - out
     -
     - forwarded port clock, 29.5 MHz
   * - ``out_data[7:0]``
     - out
     - ``clk_out``
     - frame byte
   * - ``out_valid``
     - out
     - ``clk_out``
     - byte present
   * - ``out_last``
     - out
     - ``clk_out``
     - last byte of a frame
   * - ``out_ready``
     - in
     - ``clk_out``
     - reader accepts
   * - ``clk_ring``
     - in
     -
     - ring clock, 10 MHz
   * - ``ring_in``
     - in
     - ``clk_ring``
     - serial data in
   * - ``ring_en``
     - in
     - ``clk_ring``
     - shift enable
   * - ``ring_out``
     - out
     - ``clk_ring``
     - serial data out
   * - ``scan_en``
     - in
     -
     - scan shift enable
   * - ``test_mode``
     - in
     -
     - test mode, static

Output port protocol
~~~~~~~~~~~~~~~~~~~~

A byte is transferred at each rising edge of ``clk_out`` at which ``out_valid``
and ``out_ready`` are both high. ``out_data``, ``out_valid`` and ``out_last``
change only after a rising edge of ``clk_out`` (they launch one core cycle
later, on ``clk_port``). ``out_ready`` is the reader's registered output and
may change after any rising edge of ``clk_out``. While ``out_valid`` is high
and ``out_ready`` low, ``out_data`` and ``out_last`` hold. A frame is its
bytes from the first after an ``out_last`` to the next ``out_last``.

Frame at the output port:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - channel number (bits 2 to 0), bits 7 to 3 zero
   * - 1
     - payload length L
   * - 2, 3
     - RSSI at the trigger, most significant byte first
   * - 4, 5
     - offset estimate, most significant byte first
   * - 6 to 5 + L
     - payload in the order received

Only frames whose CRC is correct leave the port. Frames leave in the order in
which their CRC checks complete.

Register ring
-------------

The ring is a shift register of ``RING_LEN`` bits on ``clk_ring``. At a rising
edge with ``ring_en`` = 1 it shifts toward bit 0: bit ``RING_LEN-1`` takes
``ring_in`` and ``ring_out`` is bit 0, registered. The first bit shifted in
ends in bit 0 after ``RING_LEN`` shifts. The first rising edge with
``ring_en`` = 0 after one or more shifts is the update edge. At that edge every
writable field is copied from the shift register into its configuration
register, and the shift register is loaded with the configuration just written
(writable fields) and the latest status snapshot (read-only fields). A read of
a writable field therefore returns the configuration written by the access
before, which is the one in use. After ``rst_n`` the shift register holds the
reset configuration, which the first access shifts out. Reading a status field
takes two accesses: the update of the first captures it and the second shifts
it out.

The configuration reaches the core through a request and acknowledge handshake
that repeats continuously, so a written value is in use in the core within
about three ring cycles and three core cycles of the update edge (333 ns at
most in the ring unit bench of commit 1a9ea8b). The status snapshot comes back
the same way and is at most about 0.6 us old when the update edge captures it
(600 ns in the same bench). Read-only fields read 0 until the first update
after ``rst_n``.

.. list-table:: Writable fields (reset value in brackets)
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``core_reset`` [0]
     - core and port soft reset, deferred to a frame boundary
   * - 1
     - ``smp_reset`` [0]
     - sample-domain soft reset
   * - 2
     - ``gates_open`` [0]
     - hold every clock gate open
   * - 3
     - ``mbist_run`` [0]
     - a 0 to 1 change starts memory BIST on the memories in the mask
   * - 10:4
     - ``mbist_mask`` [0]
     - bit m selects memory m (table below)
   * - 11
     - ``fft_continuous`` [0]
     - a channel decodes only its buffered samples and, once its replay
       has caught up, requests the next FFT at once, with no new trigger or
       refill (power workload)
   * - 15:12
     - ``chan_enable`` [0xF]
     - bit c enables acquisition on channel c
   * - 31:16
     - ``rssi_threshold`` [0x0100]
     - trigger level for the RSSI
   * - 39:32
     - ``tone_step`` [16]
     - mark tone phase step per decimated sample in units of 2 pi / 256;
       space is its negative
   * - 47:40
     - ``line_spacing`` [64]
     - D, the spacing in bins between the two lines beside the carrier,
       512 / ``chip_len`` rounded to the nearest integer
   * - 51:48
     - ``chip_len`` [8]
     - samples per chip, 6 to 10
   * - 67:52
     - ``sync_word`` [0x2DD4]
     - frame sync word
   * - 70:68
     - ``loop_kp`` [3]
     - phase gain of the tracking loop, as a right shift
   * - 73:71
     - ``loop_ki`` [6]
     - frequency gain of the tracking loop, as a right shift

.. list-table:: Read-only fields
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 74
     - ``core_reset_pending``
     - ``core_reset`` is set and waits for a frame boundary
   * - 75
     - ``core_reset_taken``
     - the core and port domains are in soft reset
   * - 76
     - ``mbist_busy``
     - BIST is running, holds included, and for one cycle after ``mbist_run``
       is cleared
   * - 77
     - ``mbist_done``
     - BIST finished since the last start
   * - 84:78
     - ``mbist_fail``
     - bit m: memory m failed
   * - 147:85
     - ``mbist_fail_addr``
     - first failing address of memory m in bits 85 + 9m to 93 + 9m
   * - 155:148
     - ``smp_dropped``
     - words dropped for a channel at or above N, saturating
   * - 163:156
     - ``fifo_overflow``
     - words lost to a full CDC FIFO, all channels, saturating
   * - 171:164
     - ``frames_ok``
     - frames committed, wrapping
   * - 179:172
     - ``frames_crc_fail``
     - frames that failed the CRC, wrapping
   * - 187:180
     - ``frames_dropped``
     - frames started with no free slot, wrapping
   * - 195:188
     - ``frames_aborted``
     - sync timeouts, coding errors, bad lengths, frames discarded by a
       pending ``core_reset`` and frames cut by a new decoding start, wrapping
   * - 207:196
     - ``chan_state``
     - three bits a channel, channel c in bits 196 + 3c
   * - 271:208
     - ``last_offset``
     - last offset estimate of channel c in bits 208 + 16c
   * - 279:272
     - ``fft_count``
     - estimates completed, wrapping
   * - 295:280
     - ``fft_latency_max``
     - largest number of core cycles from a window's last write to its
       estimate since the last core reset, saturating

``RING_LEN`` is 296. Fields of channels at or above N read 0.

.. list-table:: Memories by BIST mask bit
   :header-rows: 1

   * - m
     - Memory
   * - 0 to 3
     - burst buffer of channel m (``u_bb[m].u_sram``)
   * - 4
     - FFT memory A
   * - 5
     - FFT memory B
   * - 6
     - frame FIFO

``chan_state`` codes: 0 filling, 1 armed, 2 triggered, 3 waiting for the
FFT, 4 chip-phase search, 5 decoding, 6 held for BIST.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_core.u_bb[c].u_sram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - burst buffer of channel c
   * - ``u_core.u_fft.u_mem_a``, ``u_mem_b``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - FFT working memories
   * - ``u_core.u_frame_fifo.u_sram``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - frame FIFO

Every SRAM sits behind the wrapper ``sram_sp`` (parameters for depth), which
registers every input at the macro's pins and ``A_DOUT`` into a register at the
pin edge. A read request presented in cycle t returns its data from the
wrapper's output register in cycle t + 3. A write presented in cycle t is in
the array after cycle t + 2, so a read of the same address presented in cycle
t + 1 or later returns it. The wrapper ties ``A_DLY`` to 1 and ``A_BM`` to all
ones. Its BIST port drives ``A_BIST_*``; while ``bist_en`` is high the
functional inputs are ignored, and ``A_MEN`` and ``A_BIST_MEN`` are held low
for two cycles on each side of a change of ``A_BIST_EN``.

Size and channel count
----------------------

The plan called for about 31,000 cells. Trial synthesis of the RTL of commit
1a9ea8b, counted as logic cells without buffers and ties, gave the following
(Trial synthesis and the channel count).

.. list-table::
   :header-rows: 1

   * - N
     - Logic cells
     - Flops
     - SRAMs
   * - 4
     - 62,424
     - 10,106
     - 7
   * - 3
     - 54,115
     - 8,544
     - 6

N = 3 is nearer the planned size, but we keep N = 4. The chip serves a
truck's four tire antennas, the sample port is full with four channels at
2.4576 MS/s, and the requirements place seven SRAMs, which only N = 4 has.
The RTL keeps ``NUM_CHANNELS`` as a parameter (3 or 4), and the excess over
the planned size stays open.

Units
-----

The core is pipelined for 8.474 ns at the slow corner, and every multiplier is
registered on both sides. The multipliers of the rotator, the matched filters
and the Viterbi detector (``demod_mult``) and the FFT twiddle multiplier
(``fft_cmul``) are radix-4 Booth arrays in one stage. The decimator multiplier
and the RSSI squarer form two partial products, one for each byte of the
coefficient or operand, and add them in a second stage.

Sample capture and CDC FIFOs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``smp_capture`` registers ``smp_iq``, ``smp_ch`` and ``smp_valid`` at the pads
and writes the word into the CDC FIFO of its channel one ``clk_smp`` cycle
later. Words for a channel at or above N are dropped and counted. Each
``cdc_fifo`` holds 8 words of 24 bits in flops, with Gray-coded pointers
crossing through two-flop synchronizers. A word written into a full FIFO is
lost and counted.

Decimator
~~~~~~~~~

Each channel has a 64-tap linear-phase FIR filter that decimates by 16, with
one multiplier. The coefficients are 16-bit, symmetric, and listed in the
reference model. Four partial outputs are in progress at any time; each input
sample is multiplied by its four coefficients for I and for Q (eight products
in the 48 core cycles between samples of one channel). The output is rounded
and saturated to 16 bits.

Burst buffer
~~~~~~~~~~~~

A circular buffer of 512 words per channel in its own SRAM, with a write
pointer and a fill count that saturates at 512. The fill count is cleared by
every core reset and by BIST of that buffer. A decimator write always wins a
cycle. Reads come from the FFT (oldest-first window) and from replay; a read
that meets a write is delayed by one cycle. The FFT and replay never read the
same buffer at once.

Acquisition control
~~~~~~~~~~~~~~~~~~~

``acq_ctrl`` keeps a state per channel. The RSSI detector (``acq_rssi``) is the
exponential average given under Signal formats, with a time constant of L = 32
samples, and one shared squarer serves every channel. A channel triggers only
in the armed state, which it enters once its fill count is 512, and it triggers
at the first RSSI update above ``rssi_threshold``. The channel requests the FFT
once the fill count is 512 and 512 - L samples have been written since the
trigger. The FFT grants a request in the cycle of that channel's next decimator
write, and the window is the 512 samples newest after that write.

After the estimate, the channel runs the chip-phase search: 16 chips of
buffered samples (16 * ``chip_len``, 128 at ``chip_len`` 8), starting at the
slot after the write pointer, pass through the matched filters once for each
of the ``chip_len`` sample phases. The search keeps the
``chip_len`` of its estimate to the end, even when a new value is written
meanwhile. The matched filter counts the passes, from zero at every estimate,
and its result ends the search. A hold or a disable may therefore cut a search
at any point without affecting the channel's next search. The phase with the
largest sum of ``| mag(Zm) - mag(Zs) |`` over the 16 chips starts the chip
counter, where ``mag(z) = max(|re|, |im|) + min(|re|, |im|) / 2`` stands in for
the magnitude, so no squarer is needed. The search takes several thousand
cycles, in which a few decimator writes overwrite the oldest slots. Decoding
therefore starts at slot ``S + search_phase + k * chip_len`` for the smallest k
>= 0 that is not yet overwritten, where S is the slot after the write pointer
at the estimate. Only the first chip or two of the preamble are given up. A
count of samples still to replay rises with each write and falls with each
read, and the channel runs on live samples once it is zero. Replay reads are
issued round-robin over the channels, at most one sample a cycle in total.

A channel returns to the armed state when its frame ends, is aborted, or when
no sync word is found within 256 chips of the start of decoding.

With ``fft_continuous`` set, every estimate is still followed by the
chip-phase search and by decoding of the buffered samples. Once the replay
has caught up with the write pointer, the channel requests the next FFT at
once, with no trigger and no refill, so the FFT, the buffer reads and the
demodulator all stay busy. A frame that ends before that still returns the
channel to the armed state. A new decoding start of a channel aborts any frame
that channel still has open in the framer.

FFT and offset estimate
~~~~~~~~~~~~~~~~~~~~~~~

512 points, four radix-4 passes and one radix-2 pass, ping-pong between memory
A and memory B, with block floating point: before each pass the data are
scaled down by the pass's radix only if the previous pass's largest magnitude
could overflow. The first pass reads the burst buffer oldest-first. The
magnitude of each bin is ``max(|re|, |im|) + min(|re|, |im|) * 3/8``.

The preamble's chips alternate, so its spectrum is a comb of lines 256 /
``chip_len`` bins apart around the carrier. The two lines beside the carrier
are equal and form the pair we look for, D = 512 / ``chip_len`` bins apart
(85.3 bins at ``chip_len`` 6, 64 at 8, 51.2 at 10). Near a modulation index of
1 the line at the carrier is stronger than either of them, and away from
``chip_len`` 8 the lines fall between bins. A single bin can then lose up to
36% of a line, which is enough for the carrier line and the second line on one
side of it, also D apart, to win a sum of two bins. The estimator therefore
measures each line over the two bins it falls between, as the larger plus half
the smaller, which stays within about 5% of the line's amplitude wherever the
line lies.

``line_spacing`` gives D rounded to an integer, written D = 2h + o with o
being 0 or 1. For a centre c the low line is measured over bins c - h - 1 and
c - h, and the high line over bins c + h + o - 1 and c + h + o, so the two bin
pairs are exactly D apart. The estimator searches every centre from -128 to
+127 bins for the largest sum of the two line measures, which are magnitudes,
not squared, with the first centre winning a tie. Each line's peak is the larger of its two bins (the lower one
if they are equal). A peak k moves toward its larger neighbour n by 64 M[n] /
(M[k] + M[n]) in 1/64 bin, truncated (not at all if the neighbours are equal),
and the offset is the midpoint of the two interpolated peaks, rounded toward
minus infinity. From a window's last write to the estimate takes at most 3,500
core cycles.

The accuracy below holds for offsets up to +-30 kHz with the settings of the
integration notes (Configuration). For a noiseless burst with a preamble of
40 bits or more at a ``chip_len``'s nominal ``tone_step``, the estimate is
within 8/64 bin of the burst's offset, which the bench checks. At
a signal-to-noise ratio of 10 dB the estimate is within 32/64 bin over the
whole ``tone_step`` range (Fluke-RX interface, Writable fields), and a few
bursts in a thousand lie beyond 8/64 bin. Below the range the carrier line can
win the pair, which puts the estimate D/2 bins away.

NCO and rotator
~~~~~~~~~~~~~~~

One 24-bit phase accumulator per channel, loaded with the frequency word
``-offset * 512`` from the estimate and cleared at the start of each replay.
A shared sine and cosine table and one complex multiplier rotate one sample a
cycle.

Matched filters and chip timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mark and space correlators over one chip of ``chip_len`` samples (in a search,
the ``chip_len`` taken at its estimate), with the tone phase step
``tone_step``. The reference tone of sample k of a chip has the phase
``(k * tone_step + floor(tone_step / 2))`` in units of 2 pi / 256, half a step
on from the chip boundary, because a chip centred on its samples then reads the
boundary's phase on average. Per-channel accumulators. The chip-phase search is
described above. While decoding, an early-late error from the half-chip
energy sums moves the chip boundary by one sample when it exceeds a fixed
threshold. In a chip of n samples (``chip_len``, or one more or less after
a move) the early sum covers the first floor(n/2) samples and the late sum the
last floor(n/2). The middle sample of an odd chip adds half its product,
rounded toward minus infinity, to the early sum and the rest to the late sum,
so that a centred chip reads no error.

Viterbi detector and tracking loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A noncoherent multi-symbol detector over four phase states per channel, with
a register-exchange survivor memory. The branch metric of a state is the real
part of the chip's correlator output rotated by the state's phase and the
channel's loop phase. After the add-compare-select, the decision-directed loop
updates the channel's phase and frequency from the decided chip. Its phase
error is the imaginary part of the decided branch's rotated output over the
output's magnitude, shifted right by ``loop_kp`` for the phase and by
``loop_ki`` for the frequency. The division is a shift to the leading one of
the larger of the real and imaginary parts, times 11/16 when the bit below
that one is set too, so the error's gain lies between 0.8 and 1.2 per radian. The branch
metric, add-compare-select and phase update are separate pipeline stages, and a
chip of a channel enters the branch-metric stage only after that channel's
previous phase update is written back (a per-channel busy bit).

Framer
~~~~~~

Per channel: search for the 32-chip Manchester pattern of ``sync_word``, then
decode chip pairs into the length, payload and CRC. Each frame opens a slot in
the frame FIFO when its length byte is decoded, writes the header and payload,
and commits the slot if the CRC is correct, or returns it otherwise. A coding
error or a length of 0 or over 58 aborts the frame. The header's RSSI and
offset are the channel's values when the length byte is decoded.

A sync word can match once at least 32 chips have arrived since
``chip_first`` and must complete by chip 256, counting ``chip_first`` as chip
1. Otherwise the decoding ends with a sync timeout. The CRC runs over length,
payload and the received CRC, and the frame is good when the result is zero.
``frame_end`` pulses once for every end: commit, CRC failure, abort, timeout,
and a frame dropped for lack of a slot. A frame still open when its channel
starts decoding again is aborted without a ``frame_end``.

Frame FIFO and output port
~~~~~~~~~~~~~~~~~~~~~~~~~~

16 slots of 16 words in one 256x32 SRAM. A channel can hold one open slot. A
committed slot joins a queue that ``out_port`` reads in commit order. A frame
that starts with no free slot is dropped and counted. The lowest free slot
is given out. A framer write and a port read that meet in one cycle: the write
goes first and the read the cycle after. Writes, commits and aborts for a
channel with no open slot are ignored, and opens are refused while the FIFO is
held for BIST.

Slot s holds SRAM words 16 s to 16 s + 15. Word 0 holds the channel byte, L
and the RSSI; word 1 holds the offset and payload bytes 0 and 1; word k >= 2
holds payload bytes 4 k - 6 to 4 k - 3, most significant byte first. The last
word is padded with zeros.


Timing rules the bench relies on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After any reset of the core, decimator output m of a channel (counted from 1)
is complete at that channel's 16 m-th accepted sample word. A channel whose
RSSI is already above the threshold when it is armed triggers on the sample
whose write brings the fill count to 512. The header's RSSI is the average
just after the trigger sample's update, and with the FFT free the window's
last write is the 481st write after the trigger. On an idle chip
``mbist_busy`` is high for exactly 10 W + 16 M + 1 core cycles, where W is
the number of words in the masked memories and M the number of memories
(33,393 cycles for the mask 0x7F). While the core is held in soft reset,
``mbist_busy`` reads 1.

Memory BIST
~~~~~~~~~~~

March C- with all-zero and all-one words on each memory of the mask, one
memory after another: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down
(r1, w0); up (r0). Before it tests a memory, ``mbist`` asks that memory's owner
to hold and waits for its acknowledge. A burst buffer then drops
its writes and gives up any FFT grant or replay, the FFT finishes its estimate
and makes no new grant, and ``out_port`` finishes the frame in progress and
holds ``out_valid`` low. After the test the owner is flushed: a burst buffer's
fill count is cleared, the frame FIFO's slots are all freed (committed frames
not yet sent and open frames are lost, and ``frames_ok`` keeps its count), and
acquisition restarts. Mask bits 0 to 3 are the burst buffers, and the bits of
absent channels (N to 3) are ignored. Because the MBIST clock gate opens only
while ``mbist_run`` or ``mbist_busy`` is high, ``mbist_busy`` is also high for
one cycle when ``mbist_run`` is cleared, so that the controller sees the
change.

Clock gates
~~~~~~~~~~~

``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``, with its test pin on
``test_mode``. One gate for each decimator with its burst buffer, one for the
FFT, one for the rotator, matched filters and Viterbi, one for the framer and
frame FIFO, and one for MBIST. ``gates_open`` holds every gate open, and
every gate is also open while the core is in reset.

Internal interfaces
-------------------

Sample stream to the demodulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``acq_ctrl`` sends buffered samples to ``nco_rotator`` as ``dm_valid``,
``dm_ch``, ``dm_data`` (burst-buffer word), ``dm_first`` and ``dm_search``.
It sends at most one sample a cycle, and at most one sample of a channel in
any two consecutive cycles. There is no back-pressure.

Chip-phase search of channel c: ``chip_len`` passes p = 0, 1, ... in order,
with the ``chip_len`` that ``acq_ctrl`` took at the estimate. ``acq_ctrl``
holds that value on ``search_chip_len`` until the channel's next estimate, and
``matched_filter`` times the search's chips and counts its passes with it.
Pass p carries ``16 * chip_len`` samples from the buffer slots starting at
``S + p``, where S is the slot after the write pointer at the estimate. Every
sample of a pass has ``dm_search`` = 1 and the first has ``dm_first`` = 1.
Passes of different channels may interleave sample by sample. After the last
sample of the last pass, ``matched_filter`` pulses ``search_done`` with
``search_ch`` and ``search_phase``, the pass with the largest sum of
``| mag(Zm) - mag(Zs) |`` over its 16 chips (the lowest p on a tie). The pass
count of a channel restarts at its ``nco_load``, and ``acq_ctrl`` ends the
search at the channel's first ``search_done``.

Decoding of channel c: samples from slot ``S + search_phase`` onward with
``dm_search`` = 0. The first has ``dm_first`` = 1 and starts a chip. The
samples continue without a gap in the sequence (replay, then live) until the
channel's next ``dm_first``.

The NCO takes ``nco_load`` with ``nco_ch`` and ``nco_offset`` (the estimate)
before the first pass of a search, and clears the channel's phase
accumulator at every ``dm_first``.

Chip stream to the framer
~~~~~~~~~~~~~~~~~~~~~~~~~

``viterbi`` sends decided chips as ``chip_valid``, ``chip_ch``, ``chip_bit``
(1 for mark) and ``chip_first``, which marks the first chip decided after a
decoding start. Chips of a channel come in order, at most one a cycle in
total.

Burst-buffer reads
~~~~~~~~~~~~~~~~~~

Each burst buffer has an FFT read request and a replay read request, each with
an absolute slot address. A request is granted in the cycle it is presented
unless the decimator writes in that cycle or the buffer is held for BIST. The
FFT request has priority over the replay request. Data return from the
buffer's ``rd_data`` three cycles after the grant, with ``rd_valid`` and
``rd_src`` (0 for the FFT, 1 for replay).

FFT request and grant
~~~~~~~~~~~~~~~~~~~~~

``acq_ctrl`` holds ``fft_req[c]`` high until ``fft_gnt`` names the channel, or
until a hold or a disable of the channel withdraws it.
The FFT grants a requesting channel only in a cycle where that channel's
``bb_wr_done`` is high, and its window is the 512 slots that end at that
write. Among several requests it takes the lowest channel whose write comes
first. ``fft_done`` pulses with ``fft_done_ch`` and ``fft_offset``.

BIST hold
~~~~~~~~~

``hold_req[m]`` rises, the owner finishes or gives up its work on memory m
and raises ``hold_ack[m]``, and keeps it high until ``hold_req[m]`` falls. A
burst buffer's owner is the buffer together with ``acq_ctrl``: the buffer
drops decimator writes while held, and ``acq_ctrl`` acknowledges once any FFT
run on that channel has finished (its estimate is then discarded) and no
replay read is outstanding. The channel then restarts from the filling
state.

Frame FIFO
~~~~~~~~~~

The framer opens a slot with ``ff_open`` and ``ff_ch``. One cycle later
``ff_open_ack`` pulses with ``ff_open_ok`` (0 when no slot is free, so the
frame is dropped). It writes words with ``ff_wr``, ``ff_ch``, ``ff_wr_idx``
and ``ff_wr_data`` into its open slot, and ends with ``ff_commit`` or
``ff_abort``. The FIFO presents the next committed word to ``out_port`` as
``pw_valid``, ``pw_data``, ``pw_last`` and ``pw_bytes`` (bytes used in the
last word, 1 to 4), and moves on when ``pw_ack_toggle`` changes. Every signal
is in the ``clk_core`` domain except ``pw_ack_toggle``, which ``out_port``
drives from ``clk_port``.
