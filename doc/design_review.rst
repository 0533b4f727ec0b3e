Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below is a case worked through the plan that fails, with the fix
that the plan now carries and the test or run that shows it. Findings O1 to B5
come from that review, and R1 to R3 are further review cases found on a later
reading of the plan. Every finding was fixed in the plan as stated. None of the
tests or runs named here has been run yet, and every row is planned.

Bench runs are named by their plus-argument (``+test=virus``). Unit tests sit
under ``tests/`` in four groups: front (CDC FIFO and clocks), acq (FFT and
acquisition), demod, and back (framer, frame FIFO, output port, ring and
MBIST).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 22 5

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Test or run
     - State
   * - O1
     - A burst heard on all four antennas keeps four frames open at once. With
       one write pointer in the frame FIFO their words interleave, and a CRC
       failure on one channel rolls back the frames of the others.
     - high
     - The frame FIFO has 16 slots of 16 words and one open slot per channel.
       Committed slots join a queue that is read in commit order. A frame
       that finds no free slot is dropped and counted.
     - ``+test=corrupt`` (one burst on every channel at once, one with a bad
       CRC), back unit test of the frame FIFO
     - planned
   * - O2
     - Manchester data puts equal energy on both tones. A single peak
       search locks to one tone, and the estimate is off by half the tone
       spacing (9.6 kHz), which the tracking loop cannot pull in.
     - high
     - The estimator finds two lines D bins apart and reports the midpoint of
       the two interpolated lines. The line pair is found by the centre search
       of R3.
     - acq unit test (offsets of both signs, either tone stronger),
       ``+test=single``
     - planned
   * - O3
     - A burst that starts 4 samples into the 8-sample integration window gives
       equal mark and space energy on every preamble chip, so no sync is ever
       found.
     - high
     - Before decoding, 128 buffered samples pass through the matched filters
       once for each sample phase, and the best phase starts the chip counter.
       An early-late error then tracks the chip boundary in live operation.
     - ``+test=phases`` (a burst at each of the 8 sample phases), demod unit
       test
     - planned
   * - O4
     - An idle FFT granted at the trigger takes a window of about 480 noise
       samples and 32 burst samples, because the trigger comes L samples into
       the burst.
     - medium
     - The channel requests the FFT once 512 - L samples have been written
       since the trigger.
     - acq unit test (one burst with the FFT idle, window starting within L
       samples of the burst's first sample), ``+test=single``
     - planned
   * - L1
     - A trigger soon after reset makes the window mostly unwritten SRAM words,
       and the estimate, the NCO state and ``out_valid`` go unknown.
     - high
     - Each burst buffer keeps a fill count, cleared by every core reset and by
       BIST of that buffer. No FFT request is made before the count reaches
       512.
     - ``+test=early_trigger`` (a trigger within the first 512 samples after
       each reset), four-state simulation with traffic after reset
     - planned
   * - L2
     - Replay started in the state that meant "caught up". A decimator write on
       the slot at the write pointer before the first replay read sent the
       channel live at once, and 511 samples holding the preamble were never
       replayed.
     - medium
     - Replay starts at the slot after the write pointer, and a count of
       samples still to replay rises with each write and falls with each read.
     - acq unit test (a decimator write forced in the estimate's cycle and in
       each of the next N cycles)
     - planned
   * - L3
     - Shifting a 0101 pattern through the soft-reset bits of the ring, or
       through the last stage of a reset synchronizer, clears core flops
       asynchronously in the middle of the shift.
     - high
     - With ``test_mode`` = 1 each domain's reset is ``rst_n`` itself, and the
       soft-reset bits and the FIFO flush terms are gated off.
     - scan shift simulation on the final netlist, alternating and random
       patterns through every chain, ring segment included
     - planned
   * - L4
     - BIST of the frame FIFO while a frame is being sent puts BIST patterns on
       the output port, and a change of ``A_BIST_EN`` with ``A_MEN`` high is
       forbidden by the macro.
     - high
     - MBIST asks each memory's owner to hold and waits for its acknowledge.
       The wrapper keeps ``A_MEN`` low for two cycles on each side of an
       ``A_BIST_EN`` change. The owner is flushed after BIST.
     - ``+test=mbist`` (BIST of each memory started in mid-traffic, no
       corrupted frame, traffic resumes), back unit test of MBIST
     - planned
   * - L5
     - A core soft reset in the middle of a frame at the port leaves the
       reader with the header and first bytes of one frame followed by the
       whole of the next, under one ``out_last``.
     - medium
     - ``core_reset`` takes effect at a frame boundary of the output port and
       waits while ``out_ready`` is low.
     - ``+test=resets`` (core reset at every byte position of a frame),
       ``+test=backpressure`` (reset pending with ``out_ready`` low)
     - planned
   * - B1
     - The ``clk_port`` sinks sat behind the divider and a test mux, at 3.75 to
       3.95 ns from the pad against 3.5 ns, and 0.65 to 0.85 ns from the
       ``clk_core`` registers against a 0.6 ns skew.
     - high
     - The divider and the test clock muxes are clocked from early taps, the
       divider is placed beside the east pads, and their sinks are balanced
       with ``clk_core``.
     - clock tree insertion and skew measured over every sink in both modes
     - planned
   * - B2
     - SRAM input hold is 0.91 ns at the slow corner, and about 574 inputs
       would need up to 1.23 ns of delay each.
     - medium
     - Each SRAM clock pin is tapped about 0.25 ns ahead of the registers at
       its pins, and the remaining delay cells are budgeted in the channel
       between the macro rows.
     - hold at both corners after clock tree insertion, with the hold cells on
       SRAM inputs counted in the run record
     - planned
   * - B3
     - The ``out_ready`` input delay counts from ``clk_out`` at the pin, and
       both pad delays come out of the 10.4 ns. A 4 mA pad at 10 pF leaves
       -0.3 ns.
     - medium
     - 16 mA output pads on the whole output port, a stated 10 pF board load
       and a 1.2 ns input transition, which leave about 3 ns.
     - ``out_ready`` setup at the slow corner in sign-off
     - planned
   * - B4
     - A radix-2 FFT takes about 4,710 cycles with drains and interpolation,
       and a grant up to 767 cycles after the window's last write raises the
       latency to about 5,480 cycles.
     - medium
     - Four radix-4 passes and one radix-2 pass (2,560 cycles), and the grant
       in the cycle of the channel's next write.
     - ``+test=all_channels`` (``offset_latency_cycles`` with every channel
       requesting at once), acq unit test cycle count
     - planned
   * - B5
     - The plan scaled the per-channel rate with N, but the rate is fixed at
       2.4576 MS/s, so N = 5 or 6 exceeds the port's 9.8304 MW/s.
     - medium
     - Every budget is at 2.4576 MS/s a channel, N is 3 or 4, and the planned
       size is corrected if trial synthesis points beyond.
     - trial synthesis at N = 3 and N = 4, with the cell count and the choice
       in the run record
     - planned
   * - R1
     - The power workload left the FFT idle about 96% of the time. Each
       acquisition needs a trigger and 512 - L new samples (480 x 768 =
       368,640 core cycles a channel). Four FFT runs of under 3,500 cycles
       fall in that time, and none while the buffers fill. Static IR maps
       would miss the FFT's load.
     - medium
     - The ring bit ``fft_continuous`` makes a channel in acquisition request
       the next FFT at once after each estimate. Power activity is recorded
       only after every buffer is full and the FFT is continuously busy.
     - ``+test=virus`` with its activity window
     - planned
   * - R2
     - A sample-domain soft reset that asynchronously cleared the CDC FIFO read
       pointers in ``clk_core`` while the decimators run could change the
       empty flag and data inside a decimator register's setup window.
     - high
     - Soft resets never clear a FIFO pointer. The write side drops words and
       the read side discards words while either side is in reset, and each
       side learns the other's reset state through a two-flop synchronizer
       (Fluke-RX specification, Resets).
     - front unit test (CDC FIFO with asynchronous clocks and both soft resets
       in mid-traffic), ``+test=resets`` (``smp_reset`` in mid-traffic)
     - planned
   * - R3
     - The search "strongest bin k, then the stronger of k - D and k + D"
       misreads the offset when the line spacing is not a multiple of
       19.2 kHz. With 28.8 kHz tone spacing and zero offset the lines sit at
       +-9.6 and +-19.2 kHz (amplitudes 0.38 and 0.27). The strongest bin is
       +32, the search compares -64 and +128, picks -64 and reports -4.8 kHz.
     - medium
     - The estimator searches every centre c for the largest
       M[c - D/2] + M[c + D/2], with D the spacing of the line pair in the
       ring register ``line_spacing``, separate from ``tone_step``.
     - acq unit test with 19.2 and 28.8 kHz tone spacings and offsets of both
       signs
     - planned
