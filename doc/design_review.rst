Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below is a case worked through the plan that fails, with the fix
that the plan now carries and the test or run that covers it. Findings O1 to
B5 come from that review, R1 to R3 are further review cases found on a
later reading of the plan, and R4 was found in runs at chip lengths other
than 8. Every finding was fixed in the plan as stated.

The state gives what has run. Unless a row names another commit, the runs are
those of ``make signoff`` on commit 4330239, whose RTL is the frozen RTL of
commit ea7f7fd. A row is open where its run is missing or misses its target.
"Pass on the RTL" means that the row's test passes on the repaired RTL in the
bench and unit benches, which no ``make signoff`` run has covered yet.

The top-level bench has twelve sign-off runs, named by their plus-arguments.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``+test=single``
     - bursts on channels 0 and 1, one on the disabled channel 2 and one with
       a length of 59 on channel 3, then a core reset and BIST of all seven
       memories
   * - ``+test=all``
     - one burst on every channel at once, one of them with a bad CRC, read
       by a reader that pauses at random
   * - ``+test=virus``
     - the power workload, with ``cycles_per_word`` and the start of the
       activity window (``virus_from_ns``) printed
   * - ``+test=recovery``
     - ``smp_reset``, the pad reset, a burst 130 samples after the pad reset
       (inside the first 512), a coding error, a noise burst without sync,
       BIST started while a frame is held at byte 2, and ``core_reset``
   * - ``+test=shift``
     - the test mode at the shift clock, with the sample and ring trees on
       ``clk_core``, where setting the soft-reset bits must reset nothing
   * - ``+test=estimate``
     - four short tone pulses on a silent input, whose estimates decide the
       line-pair search on the last bits of the transform
   * - ``+test=tracking``
     - weak bursts, two with unequal tones, decoded at the loop's largest gains
   * - ``+test=tracking +loop_kp=2 +loop_ki=0 +conformance``
     - the same bursts at ``loop_kp`` 2 and ``loop_ki`` 0, then one noisy burst
       a channel whose frames, counters, states and estimates must equal the
       bit-true models' outcome for the same port samples
   * - ``+test=search``
     - chip-phase searches cut by a ``chip_len`` change, by BIST of a burst
       buffer and by ``chan_enable``, each channel decoding a later burst
   * - ``+test=chip_len``
     - four bursts at ``chip_len`` 7 at offsets where a single-bin line
       measure picks the carrier line
   * - ``+test=disable``
     - channels disabled at full load (no word counted) and enabled again
       (filling until 512 new samples), then a burst on the enabled channel
   * - ``+test=flush``
     - BIST of the frame FIFO with a frame open on every channel, a core reset
       with the port idle at a set divider phase, and a core reset in a BIST
       run (``mbist_busy``)

Across the runs ``core_reset`` is taken at byte positions 1, 2, 4 and the last
byte of a frame, and bursts arrive at each of the eight chip phases. The unit
benches sit under ``tests/`` in four groups, each run by its own script, and
all of them pass: front (CDC FIFO, clocks and decimator, 18 runs), acq (FFT
and acquisition, 25), demod (8) and back (framer, frame FIFO, output port,
ring and MBIST, 18).

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 24 8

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
     - ``+test=all``, back unit bench case ``four``
     - pass
   * - O2
     - Manchester data puts equal energy on both tones. A single peak
       search locks to one tone, and the estimate is off by half the tone
       spacing (9.6 kHz), which the tracking loop cannot pull in.
     - high
     - The estimator finds two lines D bins apart and reports the midpoint of
       the two interpolated lines. The line pair is found by the centre search
       of R3.
     - acq FFT unit bench at 19.2 and 28.8 kHz tone spacing with offsets of
       both signs, every estimate within +-64 units (one bin)
     - pass
   * - O3
     - A burst that starts 4 samples into the 8-sample integration window gives
       equal mark and space energy on every preamble chip, so no sync is ever
       found.
     - high
     - Before decoding, 128 buffered samples pass through the matched filters
       once for each sample phase, and the best phase starts the chip counter.
       An early-late error then tracks the chip boundary in live operation.
     - demod unit bench, and the eight chip phases across the bench runs
     - pass
   * - O4
     - An idle FFT granted at the trigger takes a window of about 480 noise
       samples and 32 burst samples, because the trigger comes L samples into
       the burst.
     - medium
     - The channel requests the FFT once 512 - L samples have been written
       since the trigger.
     - acq unit bench (window alignment with the FFT idle)
     - pass
   * - L1
     - A trigger soon after reset makes the window mostly unwritten SRAM words,
       and the estimate, the NCO state and ``out_valid`` go unknown.
     - high
     - Each burst buffer keeps a fill count, cleared by every core reset and by
       BIST of that buffer. No FFT request is made before the count reaches
       512.
     - ``+test=recovery`` (burst 130 samples after the pad reset),
       four-state simulation (``scripts/xprop_sim.py``) on the RTL (8 ms,
       past every channel's first estimate) and on the final netlist (300 us)
     - pass
   * - L2
     - Replay started in the state that meant "caught up". A decimator write on
       the slot at the write pointer before the first replay read sent the
       channel live at once, and 511 samples holding the preamble were never
       replayed.
     - medium
     - Replay starts at the slot after the write pointer, and a count of
       samples still to replay rises with each write and falls with each read.
     - acq unit bench (a decimator write forced in the estimate's cycle and in
       each of the next four)
     - pass
   * - L3
     - Shifting a 0101 pattern through the soft-reset bits of the ring, or
       through the last stage of a reset synchronizer, clears core flops
       asynchronously in the middle of the shift.
     - high
     - With ``test_mode`` = 1 each domain's reset is ``rst_n`` itself, and the
       soft-reset bits and the FIFO flush terms are gated off.
     - scan shift simulation through every chain on the final netlist, with
       the tester's drive and strobe times and ``rst_n`` held high: all four
       chains pass with the ring's soft-reset bits and every synchronizer
       stage on them and nothing reset (closure trial 1)
     - pass
   * - L4
     - BIST of the frame FIFO while a frame is being sent puts BIST patterns on
       the output port, and a change of ``A_BIST_EN`` with ``A_MEN`` high is
       forbidden by the macro.
     - high
     - MBIST asks each memory's owner to hold and waits for its acknowledge.
       The wrapper keeps ``A_MEN`` low for two cycles on each side of an
       ``A_BIST_EN`` change. The owner is flushed after BIST.
     - ``+test=recovery`` (BIST started with a frame held at byte 2), back
       unit bench hold cases
     - pass
   * - L5
     - A core soft reset in the middle of a frame at the port leaves the
       reader with the header and first bytes of one frame followed by the
       whole of the next, under one ``out_last``.
     - medium
     - ``core_reset`` takes effect at a frame boundary of the output port and
       waits while ``out_ready`` is low.
     - bench runs with ``core_reset`` taken at byte positions 1, 2, 4 and the
       last byte
     - pass
   * - B1
     - The ``clk_port`` sinks sat behind the divider and a test mux, at 3.75 to
       3.95 ns from the pad against 3.5 ns, and 0.65 to 0.85 ns from the
       ``clk_core`` registers against a 0.6 ns skew.
     - high
     - The divider and the test clock muxes are clocked from early taps, the
       divider is placed beside the east pads, and their sinks are balanced
       with ``clk_core``.
     - clock insertion and skew by skew group in both modes on the final
       layout (``scripts/clock_insertion.tcl``): in closure trial 1, func
       ``clk_core`` with ``clk_port`` 3.469 ns and 0.476 ns, shift 3.469 ns and
       0.581 ns, with test-mode clock muxes in front of the divider and the
       falling-edge ``out_ready`` register; closure trial 2 passes both limits
       in both modes (3.424 ns, skew 0.474 and 0.590 ns) and every clock check
       in sign-off, as does release 1.0 (3.403 ns, 0.453 and 0.572 ns);
       release 1.1 passes insertion (3.431 ns) and func skew (0.481 ns) and
       misses shift skew by 1 ps (0.601 ns), its latest leaf an FFT
       multiplier register whose clock-gate clone's leaf net the ECO stage
       routed again (runs/eco.rst); release 1.2 (b422c0e), whose ECO stage
       trims the skew in each mode (runs/clock-trim.rst), passes both limits
       in both modes (3.431 ns, skew 0.481 and 0.548 ns); the ``clk_port``
       sinks are not at either end
     - pass
   * - B2
     - SRAM input hold is 0.91 ns at the slow corner, and about 574 inputs
       would need up to 1.23 ns of delay each.
     - medium
     - Each SRAM clock pin is tapped about 0.25 ns ahead of the registers at
       its pins, and the remaining delay cells are budgeted in the channel
       between the macro rows.
     - hold in sign-off at every corner, with the hold cells on SRAM inputs
       counted: in release 1.1 (3722a1d) hold is met at every corner in
       both modes and no SRAM input is over its slew limit, with 900 delay
       cells on the inputs of the seven SRAMs (899 in release 1.0, 903 in
       closure trial 1,
       773 in the review's count on 16d727c), moved to the pins; the SRAM
       clock pins lead their registers by only 0.014 to 0.114 ns, not the
       planned 0.25 ns, so the delay cells carry nearly all of the SRAMs'
       hold time (runs/sram-inputs.rst); a trial that tapped them one to
       three tree levels higher (lead 0.301 to 0.412 ns) took the delay
       cells from 898 to 486 at the hold stage; routed and through the ECO
       stage it kept 487 with setup and hold met, but its moved gates'
       wires slowed a shared tree net, to 3.611 ns of insertion and
       0.806 ns of skew (runs/sram-inputs.rst); release 1.2 has 900; the
       taps of d27938f, two stages above the registers' clones and bounded
       by the skew group, give 454 at the hold stage, and a routed trial
       kept 494 through the ECO stage with the leads within their bounds
       but a skew of 0.605 ns, which e4a1ee8's clock rounds trim to
       0.568 ns on its wires (runs/recovery.rst); open until the release
       run of 1.3
     - open
   * - B3
     - The ``out_ready`` input delay counts from ``clk_out`` at the pin, and
       both pad delays come out of the 10.4 ns. A 4 mA pad at 10 pF leaves
       -0.3 ns.
     - medium
     - 16 mA output pads on the whole output port, a stated 10 pF board load
       and a 1.2 ns input transition, which leave about 3 ns.
     - ``out_ready`` setup at the slow corner in sign-off
     - pass
   * - B4
     - A radix-2 FFT takes about 4,710 cycles with drains and interpolation,
       and a grant up to 767 cycles after the window's last write raises the
       latency to about 5,480 cycles.
     - medium
     - Four radix-4 passes and one radix-2 pass (2,560 cycles), and the grant
       in the cycle of the channel's next write.
     - bench ``offset_latency_cycles``, 3,183 cycles against 6,000
     - pass
   * - B5
     - The plan scaled the per-channel rate with N, but the rate is fixed at
       2.4576 MS/s, so N = 5 or 6 exceeds the port's 9.8304 MW/s.
     - medium
     - Every budget is at 2.4576 MS/s a channel and N is 3 or 4. Trial
       synthesis gave 62,424 logic cells at N = 4 and 54,115 at N = 3. N = 3
       is nearer the planned 31,000, but N = 4 is kept because the chip
       serves four antennas, the port carries four channels and the
       requirements place seven SRAMs.
     - Trial synthesis and the channel count (run record)
     - done
   * - R1
     - The power workload left the FFT idle about 96% of the time. Each
       acquisition needs a trigger and 512 - L new samples (480 x 768 =
       368,640 core cycles a channel). Four FFT runs of under 3,500 cycles
       fall in that time, and none while the buffers fill. Static IR maps
       would miss the FFT's load.
     - medium
     - With the ring bit ``fft_continuous`` a channel searches and decodes
       its buffered samples after each estimate and, once its replay has
       caught up, requests the next FFT at once, with no trigger or refill.
       Power activity is recorded only after every buffer is full and the FFT
       is continuously busy.
     - ``+test=virus`` prints ``cycles_per_word`` 12.000 and
       ``virus_from_ns``, the start of the power window; power and static IR
       drop in sign-off on that window
     - pass: 81.3 mW, worst static drop 9.04 mV on VDD and 8.36 mV on VSS
   * - R2
     - A sample-domain soft reset that asynchronously cleared the CDC FIFO read
       pointers in ``clk_core`` while the decimators run could change the
       empty flag and data inside a decimator register's setup window.
     - high
     - Soft resets never clear a FIFO pointer. The write side drops words and
       the read side discards words while either side is in reset, and each
       side learns the other's reset state through a two-flop synchronizer
       (Fluke-RX specification, Resets).
     - front unit bench (both soft resets in mid-traffic at four clock-phase
       pairs), ``+test=recovery`` (``smp_reset``)
     - pass
   * - R3
     - The search "strongest bin k, then the stronger of k - D and k + D"
       misreads the offset when the line spacing is not a multiple of
       19.2 kHz. With 28.8 kHz tone spacing and zero offset the lines sit at
       +-9.6 and +-19.2 kHz (amplitudes 0.38 and 0.27). The strongest bin is
       +32, the search compares -64 and +128, picks -64 and reports -4.8 kHz.
     - medium
     - The estimator searches every centre c for the largest sum of the two
       line measures D bins apart, with D the spacing of the line pair in the
       ring register ``line_spacing``, separate from ``tone_step``. Each line
       is measured over two bins (R4).
     - acq FFT unit bench at 28.8 kHz tone spacing with D = 64
     - pass on the RTL
   * - R4
     - The preamble's lines lie 512 / ``chip_len`` bins apart, 73.1 bins at
       ``chip_len`` 7, so with the even D of 74 and single bins the carrier
       line (0.64) and the second line out beat the pair beside the carrier.
       A floating-point run of that search on clean preambles at
       ``tone_step`` 18 was more than 3 bins off for 60 of 120 offsets, and
       the chip lost the bursts at +3.5 and +13.4 kHz in a sync timeout.
     - high
     - Each line is measured over the two bins it falls between (the larger
       plus half the smaller), with D = 512 / ``chip_len`` rounded, odd values
       allowed, and a ``tone_step`` range stated for each ``chip_len``.
     - ``+test=chip_len``; acq FFT unit bench cases at ``chip_len`` 6, 7, 9
       and 10 and at the range ends, each estimate bit for bit against the
       model and within the stated accuracy of the burst's offset
     - pass on the RTL

Review of the RTL repairs
-------------------------

The plan as changed by the RTL repairs after release 1.2 (the two-bin line
measure, the search's chip length and pass count, the disabled
channel's refill, the core reset on a ``clk_port`` edge and the flush terms)
was read once more against the requirements, with spectra and cycle counts
worked in a floating-point model of the preamble.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 24 8

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Test or run
     - State
   * - V1
     - Read as a sum of squared line measures, the search at ``chip_len`` 8,
       ``tone_step`` 16 and -15.5 kHz scores the carrier pair at 140,592
       against 139,624 for the right pair and reports -9.6 kHz too low; at
       10 dB 7 to 19% of bursts at the nominal settings go wrong.
     - high
     - The plan now says that the pair score sums the line measures as
       magnitudes, as the RTL does. With that sum the same model found no
       wrong pair in 600 bursts at 10 dB at each nominal setting and at the
       top of the range for ``chip_len`` 6, 7 and 8.
     - ``+test=chip_len``, acq FFT unit bench
     - pass on the RTL
   * - V2
     - At 10 dB, 0.2 to 0.8% of estimates lie beyond the 8/64 bin first
       stated (worst 16.5/64 at ``chip_len`` 9, ``tone_step`` 17).
     - low
     - The accuracy is stated as 8/64 bin for a noiseless burst with a full
       preamble at the nominal ``tone_step``, and 32/64 bin at 10 dB over the
       range.
     - ``+test=chip_len`` checks each estimate within 8/64 bin
     - pass on the RTL
   * - V3
     - The word at the first or second ``clk_smp`` edge after the update that
       clears ``core_reset`` seems to arrive before the write side can see
       the core running.
     - none
     - No fault: a word reaches its FIFO two edges after the edge that
       accepts it, and by then the write side sees the core's run state.
     - ``+test=recovery`` sends the word at the edge after that update to a
       chosen channel and holds it to the model
     - pass
   * - V4
     - When ``smp_reset`` asserts at the third edge after its update and the
       write pointer's synchronizer resolves a core cycle before the one
       that carries the reset state, the last word written reaches the
       decimator, where the plan said that it is discarded.
     - low
     - The specification and interface now give that word's outcome as free.
       The RTL is unchanged.
     - none; the bench drops the model's state at ``smp_reset``
     - open
   * - V5
     - A search pass was stated as 128 samples in one section and
       ``16 * chip_len`` in another, which differ away from ``chip_len`` 8.
     - low
     - Both sections say 16 chips of ``chip_len`` samples.
     - demod unit bench ``cut`` at ``chip_len`` 6
     - pass on the RTL
   * - V6
     - The plan said that an FFT request stays up until granted, so a channel
       disabled or held while waiting would be granted a stale window after
       it restarts.
     - low
     - The request is withdrawn by a hold or a disable, as the RTL already
       does; the plan says so.
     - ``+test=search`` (BIST and disable cuts), ``+test=disable``
     - pass on the RTL

Review of the release 1.3 plan
------------------------------

The plan for release 1.3 (SRAM clock taps, clock network and placement by
data flow) was read once more against the requirements. That review numbers
its findings R1 to R5; they are written here as P1 to P5 to keep them apart
from the R rows above. Each finding was fixed in the plan as stated. The
runs are those of the trials in runs/recovery.rst, made on scratch copies of
the flow that this repository now holds; finding B2 closes only on the
release run of 1.3, which has not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 24 8

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Test or run
     - State
   * - P1
     - An FFT region south of its memories puts 271 um of macro and halo
       between the datapath and its pins, which face north, and sends every
       read, address and write bit round a row about 1.4 mm long.
     - high
     - The FFT region lies in the channel north of its two memories, against
       their pin edge (``flow/regions.tcl``, unit ``fft``).
     - placed pictures with the regions drawn (runs/placed_regions_fft_bb.png,
       runs/placed_regions_bb.png) and the longest-net listing by unit pair
       before and after (``scripts/long_nets_by_unit.tcl``, runs/recovery.rst):
       the FFT region placed at -1.242 ns against -0.043 ns and its global
       route did not converge, the burst-buffer strips alone read -1.83 ns
       at global route against -0.90 ns; no region is used, and buffering
       the long wires at global route took the routed layout to +0.265 ns
     - done, region rejected
   * - P2
     - A clock branch of its own from the trunk for the SRAMs leaves about
       1.5 ns of tree unshared on each side, and 5% OCV then costs 0.145 ns,
       more than the lead the skew budget allows.
     - high
     - Each SRAM's gate is fed from the tree net that already feeds the
       registers at its pins, one or two stages above their clones
       (``flow/cts.tcl``, step "SRAM clock taps").
     - hold and setup into and out of every SRAM at both corners after the
       tree, with the last common clock pin and the pessimism removed for
       each macro's worst pin (``scripts/sram_paths.tcl``): all met in the
       trial, worst hold into an SRAM 0.231 ns at the slow corner and
       0.058 ns at the fast one, 0.186 to 0.291 ns of pessimism removed at
       the slow corner (runs/recovery.rst)
     - pass in the trial; release run open
   * - P3
     - The lead was credited to 1,076 inputs as if one set of registers drove
       them, but 538 of them are BIST inputs driven from the MBIST
       controller's registers.
     - medium
     - The lead is judged for both sets, and the delay cells are counted by
       port.
     - ``scripts/sram_hold_cells.tcl`` by port: release 1.2 426 functional and
       474 BIST delay cells; the routed trial 216 and 278; d27938f's tree
       stage 182 and 272
     - done; target of 450 open
   * - P4
     - Bounding the lead by "L plus the register window within 0.57 ns"
       charges the whole window and would reject release 1.2's own lead.
     - medium
     - Each SRAM's lead is at most 0.57 ns less the distance from the group's
       latest leaf to the mean of the registers at its pins, in each mode at
       the slow corner.
     - ``scripts/clock_insertion.tcl`` lists every SRAM clock pin with its
       insertion, its lead and its bound in both modes: in the routed trial
       the leads are 0.256 to 0.345 ns, each within its bound (0.295 to
       0.424 ns); the trial's skew of 0.605 ns came from early leaves behind
       clock-gate clones, which e4a1ee8 trims
     - pass for the leads; skew open until the release run
   * - P5
     - One ECO round of mostly sizing cannot close -0.3 ns.
     - medium
     - The routed layout before the ECO stage is held within 0.2 ns of the
       period and closed in at most two setup rounds.
     - the ECO stage's round table: the routed trial read +0.265 ns before the
       ECO stage and edited setup in two rounds (runs/recovery.rst); the
       release record of 1.3 is not made
     - pass in the trial; release run open
