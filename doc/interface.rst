Fluke-RX interface
==================

Fluke-RX talks to the board through three ports and a few static pins. The
front end delivers time-multiplexed I/Q words on the sample port with its own
clock. Decoded frames leave on the 8-bit output port together with a clock
that the chip forwards. Configuration, status and memory BIST go through a
serial register ring on a third clock. This document gives everything seen at
the pins and in the ring, and it is what the testbench checks against. The
numbers hold for ``NUM_CHANNELS`` = 4 (N below) unless a row says otherwise.

Ports
-----

Every port has its own pad cell. Inputs use ``sg13g2_IOPadIn`` and outputs
use ``sg13g2_IOPadOut16mA``. Budgets are counted at the pins. An input budget
of 45 ns means that the input may change from 0 ns to 45 ns after the rising
edge of its clock at the pin and is then stable until the next rising edge.
An output budget of 15 ns means that the receiver needs the output 15 ns
before the next rising edge of the clock at the pin and needs no hold time
after it.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 12 30 24

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
     - Budget at the pin
   * - ``clk_core``
     - in
     - S (SW corner)
     -
     - core clock, 118 MHz
     - insertion at most 3.5 ns, skew at most 0.6 ns
   * - ``rst_n``
     - in
     - N
     - ``clk_core``
     - reset of every domain, active low, asserted asynchronously
     - 4 ns in
   * - ``clk_smp``
     - in
     - W
     -
     - sample clock, 9.8304 MHz
     -
   * - ``smp_iq[23:0]``
     - in
     - W (23:14), S (13:0)
     - ``clk_smp``
     - sample word, I in 23:12, Q in 11:0, scan inputs on 3:0
     - 45 ns in of 101.7 ns
   * - ``smp_ch[2:0]``
     - in
     - W
     - ``clk_smp``
     - channel of the word
     - 45 ns in of 101.7 ns
   * - ``smp_valid``
     - in
     - W
     - ``clk_smp``
     - word present
     - 45 ns in of 101.7 ns
   * - ``clk_out``
     - out
     - E
     -
     - forwarded port clock, 29.5 MHz
     -
   * - ``out_data[7:0]``
     - out
     - E
     - ``clk_out``
     - frame byte, scan outputs on 3:0
     - 15 ns out of 33.9 ns
   * - ``out_valid``
     - out
     - E
     - ``clk_out``
     - byte present
     - 15 ns out of 33.9 ns
   * - ``out_last``
     - out
     - E
     - ``clk_out``
     - last byte of a frame
     - 15 ns out of 33.9 ns
   * - ``out_ready``
     - in
     - E
     - ``clk_out``
     - reader accepts a byte
     - 15 ns in of 33.9 ns
   * - ``clk_ring``
     - in
     - N
     -
     - ring clock, 10 MHz
     -
   * - ``ring_in``
     - in
     - N
     - ``clk_ring``
     - serial data in
     - 45 ns in of 100 ns
   * - ``ring_en``
     - in
     - N
     - ``clk_ring``
     - shift enable
     - 45 ns in of 100 ns
   * - ``ring_out``
     - out
     - N
     - ``clk_ring``
     - serial data out
     - 50 ns out of 100 ns
   * - ``scan_en``
     - in
     - N
     -
     - scan shift enable, 0 in functional use
     - static
   * - ``test_mode``
     - in
     - N
     -
     - test mode, 0 in functional use
     - static

The outputs are rated for a 10 pF board load and the inputs for a transition
of at most 1.2 ns. The 69 pads, their edges and the supply pads are listed in
Floorplan and clocking, section Pads.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk_core``
     - pad
     - 8.474 ns (118 MHz)
     - reference of the core, the SRAMs and ``rst_n``
   * - ``clk_smp``
     - pad, from the front end
     - 101.7 ns (9.8304 MHz)
     - asynchronous to ``clk_core``
   * - ``clk_ring``
     - pad, from the host
     - 100 ns (10 MHz)
     - asynchronous to ``clk_core``
   * - ``clk_out``
     - ``clk_core`` divided by 4, forwarded
     - 33.9 ns
     - high for two core cycles out of four
   * - ``clk_port`` (internal)
     - ``clk_core`` divided by 4
     - 33.9 ns
     - ``clk_out`` delayed by one core cycle

The chip needs no frequency or phase relation between ``clk_core``,
``clk_smp`` and ``clk_ring``. Output data launch on the rising edge of
``clk_port``, 8.47 ns after ``clk_out`` rises, and ``out_ready`` is captured on
the falling edge of ``clk_port``, 25.4 ns after ``clk_out`` rises. The reader
therefore sees 33.9 - 8.47 - 15 = 10.4 ns of setup margin and 8.47 ns of hold
margin on every output.

Resets
------

The chip has four reset domains. The pad reset ``rst_n`` is asserted
asynchronously in every domain and released through a two-flop synchronizer
on the clock of each domain. The soft resets are asserted and released
synchronously in their own domain. ``smp_reset`` passes through two flops on
``clk_smp``, and ``core_reset`` comes from a ``clk_core`` register of the
reset sequencer, which also drives the port domain because ``clk_port`` is
derived from ``clk_core``. Every clock gate is open while the core is in
reset, so gated flops see clock edges during a reset. The pad reset holds
``clk_out`` high and ``clk_port`` low, and the first divider edge after it is a
``clk_port`` rising edge while the port domain is still in reset. A reader
ignores ``clk_out`` while ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset by
     - Contents
   * - core
     - ``clk_core``
     - ``rst_n``, ``core_reset``
     - decimators, burst buffers, acquisition control, FFT, demodulator,
       framer, frame FIFO, MBIST
   * - port
     - ``clk_port``
     - ``rst_n``, ``core_reset``
     - output port
   * - sample
     - ``clk_smp``
     - ``rst_n``, ``smp_reset``
     - sample capture, CDC FIFO write control, ``smp_dropped`` and
       ``fifo_overflow``
   * - ring
     - ``clk_ring``
     - ``rst_n``
     - shift register, configuration registers

The CDC FIFO pointers and the configuration and status crossings, with their
registers on the ``clk_core`` side, are reset by ``rst_n`` alone. A core reset
therefore keeps the configuration in use.

``rst_n`` resets every domain at once and is never deferred. It returns the
configuration to its reset values. The ring bit ``smp_reset`` resets the sample
domain without waiting for the traffic. The ring bit ``core_reset`` resets the
core and port domains, but only at a frame boundary of the output port, as
described under soft resets below. Both soft-reset bits hold their reset while
they are 1, and the reset ends when a ring update clears the bit.

A soft reset never clears a CDC FIFO pointer. While either side of a FIFO is
in reset, the write side drops every word and the read side discards every
word it sees. The read side also discards the words of a disabled channel.
Each side learns the reset state of the other through a two-flop synchronizer.
The pointers therefore move only by writes and reads. Words dropped for this
reason are not counted in ``fifo_overflow``.

While a domain is in reset no port behind it accepts a transfer. Sample words
are dropped, ``out_valid`` is low and the ring does not shift. The first
accepted transfer after each reset is as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset ends by
     - First accepted transfer
   * - ``rst_n`` rising
     - Sample port: the word at the third rising edge of ``clk_smp`` after
       ``rst_n`` rises, or at the latest the fourth. Ring: the shift at the
       third rising edge of ``clk_ring`` after ``rst_n`` rises. Output port:
       ``out_valid`` stays low until a frame is committed.
   * - ``smp_reset`` cleared by a ring update
     - the word at the third rising edge of ``clk_smp`` after the update edge
       of ``clk_ring``, or at the latest the fourth
   * - ``core_reset`` cleared by a ring update
     - Sample port: the word at the first rising edge of ``clk_smp`` after the
       update edge of ``clk_ring``, or at the latest the second. Output port:
       ``out_valid`` stays low until a frame is committed. The ring is not
       affected.

The later edge applies when a synchronizer resolves one cycle late.

``smp_reset`` is asserted at the second rising edge of ``clk_smp`` after its
update edge, or at the latest the third. The word at the last rising edge of
``clk_smp`` before the update edge may be accepted or dropped, and so may the
word at the first edge after it when the reset asserts at the third edge.
Every later word is dropped until the reset ends. ``core_reset`` is asserted when it is
taken at the frame boundary.

With ``test_mode`` = 1 every domain is reset by ``rst_n`` alone. The soft-reset
bits and the FIFO flush terms are gated off, so that a pattern shifted through
the ring cannot reset a scan chain.

Sample port
-----------

A word is accepted at a rising edge of ``clk_smp`` with ``smp_valid`` = 1.
``smp_iq`` holds I in bits 23 to 12 and Q in bits 11 to 0, each in 12-bit two's
complement, and ``smp_ch`` names the channel. Every channel carries
2.4576 MS/s. With N = 4 the port is full and ``smp_valid`` is high at each
edge. We expect the front end to send the channels in turn (0, 1, 2, 3, 0,
...). Other orders work as long as no channel's words pile up beyond its
8-word CDC FIFO. ``clk_smp`` may pause between words. A word reaches its CDC
FIFO at the second rising edge after the edge that accepts it, so the last two
words accepted before a pause reach the core only once the clock runs again.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``smp_ch`` at or above N
     - word dropped, counted in ``smp_dropped`` (saturating), also while the
       core is in reset; not counted while the sample domain is in reset
   * - CDC FIFO of the channel full
     - word lost, counted in ``fifo_overflow`` (all channels, saturating)
   * - sample or core domain in reset
     - word dropped, not counted

Output port
-----------

A byte is transferred at each rising edge of ``clk_out`` at which
``out_valid`` and ``out_ready`` are both high. ``out_data``, ``out_valid`` and
``out_last`` change only after a rising edge of ``clk_out``. ``out_ready`` is
the reader's registered output and can change after any rising edge of
``clk_out``. While ``out_valid`` is high and ``out_ready`` low, ``out_data``
and ``out_last`` hold. A frame runs from the first byte after an ``out_last``
to the next ``out_last``. Once the first byte of a frame is presented,
``out_valid`` stays high until its last byte is transferred, and gaps appear
only between frames. The port carries at most one byte per ``clk_out`` cycle
(29.5 MB/s).

Example: a frame of channel 2 with two payload bytes (0x5A, 0xC3), RSSI
0x01A3 and offset 0xFF80 (-2 bins, -600 Hz). The reader holds ``out_ready``
low for two cycles. Each row gives the values that the reader samples at the
rising edge of ``clk_out``.

.. list-table::
   :header-rows: 1

   * - Edge
     - ``out_valid``
     - ``out_data``
     - ``out_last``
     - ``out_ready``
     - Transfer
   * - 0
     - 0
     - x
     - 0
     - 1
     - none
   * - 1
     - 1
     - 0x02
     - 0
     - 1
     - byte 0 (channel)
   * - 2
     - 1
     - 0x02
     - 0
     - 1
     - byte 1 (length)
   * - 3
     - 1
     - 0x01
     - 0
     - 0
     - none, byte held
   * - 4
     - 1
     - 0x01
     - 0
     - 0
     - none, byte held
   * - 5
     - 1
     - 0x01
     - 0
     - 1
     - byte 2 (RSSI high)
   * - 6
     - 1
     - 0xA3
     - 0
     - 1
     - byte 3 (RSSI low)
   * - 7
     - 1
     - 0xFF
     - 0
     - 1
     - byte 4 (offset high)
   * - 8
     - 1
     - 0x80
     - 0
     - 1
     - byte 5 (offset low)
   * - 9
     - 1
     - 0x5A
     - 0
     - 1
     - byte 6 (payload)
   * - 10
     - 1
     - 0xC3
     - 1
     - 1
     - byte 7, end of frame
   * - 11
     - 0
     - x
     - 0
     - 1
     - none

Frame at the port
~~~~~~~~~~~~~~~~~

A frame at the port is 6 + L bytes long (7 to 64). Only frames with a correct
CRC leave the port, and the CRC itself is not sent. Frames leave in the order
in which their CRC checks complete.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - channel number in bits 2 to 0, bits 7 to 3 zero
   * - 1
     - payload length L
   * - 2, 3
     - RSSI at the trigger, most significant byte first
   * - 4, 5
     - offset estimate, most significant byte first
   * - 6 to 5 + L
     - payload in the order received

The RSSI is a 16-bit unsigned exponential average of ``(I*I + Q*Q) >> 15``
with a time constant of L = 32 decimated samples, I and Q being the 16-bit
decimator outputs. Each decimated sample adds ``(power - rssi) >> 5``, an
arithmetic shift, which rounds toward minus infinity. The offset is 16-bit
two's complement in units of 1/64 FFT bin (4.6875 Hz). One bin is 300 Hz at the decimated rate of 153.6 kS/s, and
the search covers line-pair centres from -128 to +127 bins (-38.4 kHz to
+38.1 kHz). A positive offset means the burst is above the nominal carrier.

Frames on air
-------------

A burst is continuous-phase 2-FSK. A mark chip is the tone at ``+f_dev`` and
a space chip the tone at ``-f_dev`` from the carrier. The nominal values are
8 samples per chip at 153.6 kS/s (19.2 kchip/s), a deviation of 9.6 kHz and a
bit rate of 9.6 kbit/s after Manchester decoding. Manchester coding maps bit 1
to the chip pair mark, space and bit 0 to space, mark. A chip pair of two
equal chips inside a frame is a coding error and aborts the frame. Fields are
sent most significant bit first.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - Preamble
     - at least 24
     - zero bits, which give alternating chips
   * - Sync word
     - 16
     - ``sync_word`` (reset value 0x2DD4)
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

For example, the first byte of the reset sync word, 0x2D (0010 1101), is sent
as the chips SM SM MS SM MS MS SM MS, with M for mark and S for space. A
length of 0 or more than 58 aborts the frame. A channel returns to the armed
state when its frame ends or is aborted, or when no sync word is found within
256 chips of the start of decoding.

Register ring
-------------

The ring is a shift register of ``RING_LEN`` = 296 bits on ``clk_ring``. At a
rising edge with ``ring_en`` = 1 it shifts toward bit 0. Bit 295 takes
``ring_in``, and ``ring_out`` is driven by the flop of bit 0. The first rising
edge with ``ring_en`` = 0 after one or more shifts is the update edge. At that
edge every writable field is copied from the shift register into its
configuration register, and the shift register is loaded with the
configuration just written and the latest status snapshot. Values shifted
into read-only positions are ignored. After ``rst_n`` the shift register holds
the reset configuration and a status of all zeros, so the first access shifts
out the reset values and every read-only field reads 0. From then on the
writable bits that an access shifts out are the configuration written by the
access before, which is the configuration in use.

An access is therefore 296 shifts followed by an update edge. The host sends
bit 0 first, and it samples ``ring_out`` at each shifting edge, which gives the
old bits 0 to 295 in order. Because every writable field is copied at the
update, each access must carry the whole configuration, and a host normally
keeps its own copy and changes only the fields it means to change. Reading a
field takes two accesses: the update of the first captures it and the second
shifts it out. An access with fewer than 296 shifts is legal but writes the
shifted contents, and hosts do not use one.

The new configuration reaches the core through a request and acknowledge
handshake that repeats continuously. All fields written in one update arrive in
the core as one consistent copy within about three ring cycles and three core
cycles of the update edge (333 ns at most in the ring unit bench of commit
1a9ea8b). The status snapshot travels back the same way and is at most about
0.6 us old when the update edge captures it (600 ns in the same bench).
``clk_ring`` may stop between accesses once it has given three rising edges
after the update edge, which carry the new configuration to the core. The
soft-reset bits act without further edges.

Example access: set ``rssi_threshold`` to 0x0200 and leave every other field at
its reset value. The writable bits 73 to 0 are 0x332_DD48_4010_0200_F000, and
the read-only bits are sent as 0.

.. list-table::
   :header-rows: 1

   * - ``clk_ring`` edge
     - ``ring_en``
     - ``ring_in``
     - ``ring_out`` sampled by the host
     - Effect
   * - 1
     - 1
     - new bit 0 (0)
     - old bit 0
     - shift
   * - 2
     - 1
     - new bit 1 (0)
     - old bit 1
     - shift
   * - k
     - 1
     - new bit k - 1
     - old bit k - 1
     - shift
   * - 296
     - 1
     - new bit 295 (0)
     - old bit 295
     - shift, new bit 0 is now in bit 0
   * - 297
     - 0
     - x
     - new bit 0
     - update: configuration copied, status captured

About 0.35 us after edge 297 the RSSI detectors compare against 0x0200. The
status captured at edge 297 comes out in the next access.

Writable fields
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 8 56

   * - Bits
     - Field
     - Reset
     - Access
     - Meaning
   * - 0
     - ``core_reset``
     - 0
     - RW
     - core and port soft reset, taken at a frame boundary of the output port
   * - 1
     - ``smp_reset``
     - 0
     - RW
     - sample-domain soft reset
   * - 2
     - ``gates_open``
     - 0
     - RW
     - hold every clock gate open
   * - 3
     - ``mbist_run``
     - 0
     - RW
     - a change from 0 to 1 starts memory BIST on the memories in the mask
   * - 10:4
     - ``mbist_mask``
     - 0
     - RW
     - bit m selects memory m
   * - 11
     - ``fft_continuous``
     - 0
     - RW
     - after each estimate a channel searches and decodes its buffered
       samples and, once its replay has caught up, requests the next FFT at
       once, with no new trigger or refill (power workload)
   * - 15:12
     - ``chan_enable``
     - 0xF
     - RW
     - bit c enables acquisition on channel c
   * - 31:16
     - ``rssi_threshold``
     - 0x0100
     - RW
     - trigger level for the RSSI
   * - 39:32
     - ``tone_step``
     - 16
     - RW
     - mark tone phase step per decimated sample in units of 2 pi / 256, space
       is its negative. The offset estimate serves a product
       ``tone_step * chip_len`` from 126 to 248, which is 21 to 41 at
       ``chip_len`` 6, 18 to 35 at 7, 16 to 31 at 8, 14 to 27 at 9 and 13 to
       24 at 10. Other values are not supported
   * - 47:40
     - ``line_spacing``
     - 64
     - RW
     - D, the spacing in bins between the two spectral lines beside the
       carrier, 512 / ``chip_len`` rounded to the nearest integer: 85, 73, 64,
       57 and 51 for ``chip_len`` 6 to 10. Other values are not supported
   * - 51:48
     - ``chip_len``
     - 8
     - RW
     - samples per chip, 6 to 10
   * - 67:52
     - ``sync_word``
     - 0x2DD4
     - RW
     - frame sync word
   * - 70:68
     - ``loop_kp``
     - 3
     - RW
     - phase gain of the tracking loop, as a right shift
   * - 73:71
     - ``loop_ki``
     - 6
     - RW
     - frequency gain of the tracking loop, as a right shift

Read-only fields
~~~~~~~~~~~~~~~~

Every read-only field reads 0 until the first update after ``rst_n``, and in
the first snapshot after each reset that clears it. Counters in the
sample domain are read as binary numbers. Fields of channels at or above N
read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 16 58

   * - Bits
     - Field
     - Cleared by
     - Meaning
   * - 74
     - ``core_reset_pending``
     - ``rst_n``
     - ``core_reset`` is set and waits for a frame boundary
   * - 75
     - ``core_reset_taken``
     - ``rst_n``
     - the core and port domains are in soft reset
   * - 76
     - ``mbist_busy``
     - ``rst_n``, core reset
     - BIST is running, holds included, and for one core cycle after
       ``mbist_run`` is cleared. Reads 1 while the core is held in soft reset.
   * - 77
     - ``mbist_done``
     - ``rst_n``, core reset
     - BIST finished since the last start
   * - 84:78
     - ``mbist_fail``
     - ``rst_n``, core reset
     - bit m: memory m failed
   * - 147:85
     - ``mbist_fail_addr``
     - ``rst_n``, core reset
     - first failing address of memory m in bits 85 + 9m to 93 + 9m, 0 when
       the memory passed
   * - 155:148
     - ``smp_dropped``
     - ``rst_n``, ``smp_reset``
     - words dropped for a channel at or above N, saturating
   * - 163:156
     - ``fifo_overflow``
     - ``rst_n``, ``smp_reset``
     - words lost to a full CDC FIFO, all channels, saturating
   * - 171:164
     - ``frames_ok``
     - ``rst_n``, core reset
     - frames committed, wrapping
   * - 179:172
     - ``frames_crc_fail``
     - ``rst_n``, core reset
     - frames that failed the CRC, wrapping
   * - 187:180
     - ``frames_dropped``
     - ``rst_n``, core reset
     - frames started with no free slot, wrapping
   * - 195:188
     - ``frames_aborted``
     - ``rst_n``, core reset
     - sync timeouts, coding errors, bad lengths, frames discarded by a
       pending ``core_reset`` and frames cut by a new decoding start, wrapping
   * - 207:196
     - ``chan_state``
     - ``rst_n``, core reset
     - three bits a channel, channel c in bits 196 + 3c (codes below)
   * - 271:208
     - ``last_offset``
     - ``rst_n``, core reset
     - last offset estimate of channel c in bits 208 + 16c
   * - 279:272
     - ``fft_count``
     - ``rst_n``, core reset
     - estimates completed, wrapping
   * - 295:280
     - ``fft_latency_max``
     - ``rst_n``, core reset
     - largest number of core cycles from a window's last write to its
       estimate, saturating

.. list-table:: Channel states
   :header-rows: 1

   * - Code
     - State
   * - 0
     - filling (fewer than 512 samples in the burst buffer)
   * - 1
     - armed
   * - 2
     - triggered
   * - 3
     - waiting for the FFT
   * - 4
     - chip-phase search
   * - 5
     - decoding
   * - 6
     - held for BIST
   * - 7
     - not used

.. list-table:: Memories by BIST mask bit
   :header-rows: 1

   * - m
     - Memory
     - Words
   * - 0 to 3
     - burst buffer of channel m (``u_core.u_bb[m].u_sram``)
     - 512
   * - 4
     - FFT memory A (``u_core.u_fft.u_mem_a``)
     - 512
   * - 5
     - FFT memory B (``u_core.u_fft.u_mem_b``)
     - 512
   * - 6
     - frame FIFO (``u_core.u_frame_fifo.u_sram``)
     - 256

Memory BIST
-----------

MBIST runs March C- with all-zero and all-one words: up (w0); up (r0, w1); up
(r1, w0); down (r0, w1); down (r1, w0); up (r0). It tests the memories of the
mask one after another, in rising order of m. The mask is taken when the core
copy of ``mbist_run`` changes from 0 to 1, and later changes of the mask or of
``mbist_run`` do not affect a run in progress. Bits 0 to 3 of the mask are the
burst buffers, and a bit of a burst buffer that does not exist (m from N to 3)
is ignored and its fail bit reads 0. A core reset with ``mbist_run`` = 1 does
not start a run.

A run through the ring goes like this:

1. Write the configuration with ``mbist_mask`` set and ``mbist_run`` = 0, if
   ``mbist_run`` is still 1 from an earlier run.
2. Write it again with ``mbist_run`` = 1. The mask may be set in this same
   access, since both fields reach the core in one copy.
3. Repeat accesses until ``mbist_done`` = 1 and ``mbist_busy`` = 0.
4. Read ``mbist_fail`` and ``mbist_fail_addr``.

For example, a mask of 0x7F tests all seven memories. March C- takes ten
operations a word. A 512-word memory takes at least 5,120 core cycles
(43 us) and the whole run at least 33,280 cycles (about 0.28 ms), plus the
time each owner takes to hold. A new start clears ``mbist_done``,
``mbist_fail`` and ``mbist_fail_addr``. A core reset ends a run at once and
clears its results.

Because BIST destroys the contents of a memory, its owner is flushed
afterwards. The hold of each owner is described below under requests that meet.

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one address,
memory or unit, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Resource
     - Requests
     - Outcome
   * - burst buffer of a channel
     - decimator write, FFT read, replay read
     - write wins the cycle, a read is granted the cycle after, FFT before
       replay
   * - FFT
     - requests of several channels
     - the requesting channel whose next write comes first, the lowest channel
       on a tie
   * - demodulator
     - replay reads of several channels
     - round-robin over the channels, at most one sample a cycle in total
   * - frame FIFO memory
     - framer write, port read
     - write first, read the cycle after
   * - frame FIFO slots
     - frame openings of several channels
     - one opening a cycle, in the order the framer decodes the length bytes
   * - configuration
     - ring update, core use
     - one consistent copy within about 0.35 us, each field taking effect as
       listed below
   * - every memory
     - MBIST, owner
     - owner holds and acknowledges, then BIST, then the owner is flushed
   * - core and port domains
     - ``core_reset``, traffic
     - taken at a frame boundary of the output port
   * - sample domain
     - ``smp_reset``, traffic
     - taken at once

Burst buffer
~~~~~~~~~~~~

Each burst buffer has one SRAM port shared by three requesters. A decimator
write always wins its cycle. A read that meets a write is granted in the next
cycle. Its data come one cycle late and no sample is lost. A decimator
writes once in 768 core cycles, which delays a read at most once in that
time. When both read requests are present the FFT is served first, but
acquisition control does not let the FFT and replay read the same buffer at
the same time.

The FFT grants a channel in the cycle of that channel's next decimator write,
and the window is the 512 slots that end at that write. The first pass reads
the window oldest-first. The next write to the channel comes 768 cycles later
and overwrites the window's oldest slot, which the first pass has already
read. A queue of requests therefore moves the window and does not delay the
estimate, which is due at most 3,500 core cycles after the window's last
write.

After the estimate, replay starts at slot S, the slot after the write pointer
at the estimate. The slot at the write pointer holds the oldest sample and is
given up. A write in the first cycles of replay therefore cannot hit a sample
still to be replayed. The chip-phase search reads ``chip_len`` passes of
``16 * chip_len`` samples from slot S + p, and decoding starts at slot
S + ``search_phase``. A count of samples still to replay rises with each write
and falls with each read, and the channel runs on live samples when it reaches
zero.

FFT requests
~~~~~~~~~~~~

A channel requests the FFT once its fill count is 512 and 512 - L (480)
samples have been written since its trigger. Among several requesting
channels the FFT grants the one whose decimator write comes first, and the
lowest channel when two writes fall in one cycle. A request stays up until it
is granted, or until a hold for BIST or a disable of the channel withdraws it. With ``fft_continuous`` = 1 a decoding channel requests the
next FFT as soon as its replay has caught up. Each estimate is still
followed by the chip-phase search and by decoding of the buffered samples, and
the next request needs no trigger and no refill.

Frame FIFO
~~~~~~~~~~

The framer writes only into open slots and the port reads only committed
slots, and they do not meet on an address. When a framer write and a port read
fall in one cycle, the write goes first and the read follows in the next
cycle. Because the framer decodes one chip a cycle, two openings or two commits
cannot fall in one cycle. A frame that opens with no free slot is dropped and
counted in ``frames_dropped``.

Configuration
~~~~~~~~~~~~~

A full access takes 297 ring cycles. Two updates are therefore at least
29.7 us apart, and the core sees each one. Each field takes effect as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Takes effect
   * - ``gates_open``
     - at once
   * - ``mbist_run``, ``mbist_mask``
     - a 0 to 1 change of ``mbist_run`` starts BIST with the mask of the same
       copy
   * - ``fft_continuous``
     - in the first cycle in which a decoding channel has no samples left to
       replay (a frame being decoded live on that channel is then lost)
   * - ``chan_enable``
     - clearing bit c stops channel c at once: a frame in progress on it is
       lost, its words are dropped and not counted, and setting the bit again
       restarts the channel from the filling state with its fill count
       cleared, so it arms after 512 new samples. Its decimator and RSSI
       average keep their state while it is disabled and go on from it.
   * - ``rssi_threshold``
     - at the next RSSI comparison (each decimated sample in the armed state)
   * - ``line_spacing``
     - at the next FFT grant (a run in progress keeps the value it started
       with)
   * - ``tone_step``, ``chip_len``, ``sync_word``, ``loop_kp``,
       ``loop_ki``
     - from the next chip or sample the unit processes, and a frame in
       progress may be lost (not found, aborted or failing its CRC). A
       chip-phase search keeps the ``chip_len`` of its estimate.

Status fields reach the ring from two domains. Fields of the sample domain
(``smp_dropped``, ``fifo_overflow``) may come from a slightly different
instant than the core fields of the same snapshot, but each field is
consistent in itself.

MBIST and the memory owners
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before it tests memory m, MBIST raises a hold request to the memory's owner
and waits for the acknowledge. The owner keeps the acknowledge up until the
request falls. The macro's enables are kept low for two cycles on each side of
a change of ``A_BIST_EN``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Memory
     - Owner's hold
     - After BIST
   * - burst buffer c
     - The buffer drops decimator writes. Acquisition control acknowledges
       once any FFT run on the channel has finished (its estimate is
       discarded) and no replay read is outstanding. A frame being decoded on
       the channel is lost. ``chan_state`` reads 6.
     - The fill count is cleared and the channel restarts from the filling
       state. It can trigger again after 512 new samples (3.3 ms).
   * - FFT memory A or B
     - The FFT finishes the estimate in progress and delivers it, then makes
       no new grant. Requesting channels wait in state 3.
     - Waiting channels are granted again, each with the window that is newest
       at its grant.
   * - frame FIFO
     - ``out_port`` sends the rest of the frame it has started and then holds
       ``out_valid`` low. Frames that open during the hold are dropped and
       counted in ``frames_dropped``, and frames already open are lost
       without being counted. If the reader holds
       ``out_ready`` low, the hold, and with it BIST, waits.
     - All slots are freed. Committed frames not yet sent and open frames are
       lost, and ``frames_ok`` keeps its count.

Soft resets and traffic
~~~~~~~~~~~~~~~~~~~~~~~

``core_reset`` is deferred to a frame boundary of the output port. Once the
bit is set, ``core_reset_pending`` reads 1, the framer stops committing (a
frame not yet committed is discarded), and ``out_port`` sends the rest of the
frame it has started. At least eight core cycles after the bit reaches the
core, the reset is taken in the first core cycle in which the port is between
frames and which ends with a rising edge of ``clk_port``, and
``core_reset_taken`` then reads 1. The port outputs therefore change at the
reset one core cycle after a rising edge of ``clk_out``, as at any launch.
Committed frames that have not started at the port are lost. If the reader
holds ``out_ready`` low, the reset waits.
If the bit is cleared again before the reset is taken, the request is
withdrawn, nothing is reset and the framer commits again.

``smp_reset`` is taken in mid-traffic, with no wait for a boundary. Sample
words are dropped and the words already in the CDC FIFOs are discarded. The
core keeps running and sees a gap in each channel's samples. A burst that is
being received may be lost.

``rst_n`` is taken at once in every domain. A frame being sent is cut without
``out_last``, so after ``rst_n`` the reader must treat the next byte with
``out_valid`` = 1 as the first byte of a frame.

When both soft-reset bits are set in one update, each reset acts as described,
independently of the other.

Test mode
---------

In functional use ``test_mode`` and ``scan_en`` are tied to 0. In the shift
mode ``test_mode`` = 1 switches the ``clk_smp``, ``clk_ring`` and ``clk_port``
trees to ``clk_core``, which then runs at 20 MHz (50 ns), and every domain is
reset by ``rst_n`` alone. With ``scan_en`` = 1 the four scan chains shift in on
``smp_iq[3:0]`` and out on ``out_data[3:0]``. While ``test_mode`` is 1,
``out_data[3:0]`` show the chain outputs.

The tester's timing in the shift mode is given against the rising edge of
``clk_core`` at its pad.

.. list-table::
   :header-rows: 1

   * - Event
     - Time after the rising edge
   * - inputs driven (``smp_iq``, ``smp_ch``, ``smp_valid``, ``out_ready``, ``ring_in``, ``ring_en``)
     - 20 ns
   * - outputs strobed (``out_data``, ``out_valid``, ``out_last``, ``ring_out``)
     - 20 ns, for the value launched at that edge
   * - skew of either event
     - within 2 ns
   * - ``clk_core`` high
     - 0 to 25 ns of the 50 ns cycle

An input therefore changes 18 to 22 ns after an edge and is sampled at the
next one, and an output must be valid 18 ns after the edge that launches it.
``test_mode`` and ``scan_en`` are held at 1 for the whole shift, and ``rst_n``
is held high from before the first shift to after the last, so no reset edge
falls in this mode. The shift constraints and the sign-off port budget of the
shift mode follow this table.
