Mutants: two directed bench runs and a port clock check
=======================================================

Sign-off's mutation check caught 21 of 30 mutants over all modules on the
frozen RTL of ea7f7fd (26 needed), with control at 15 of 20 (14 needed). The
RTL is unchanged. The bench gains two runs and one check that is on in every
run but shift:

.. list-table::
   :header-rows: 1

   * - Addition
     - What it checks
     - Mutants caught
   * - ``+test=estimate``
     - four 2-sample tone pulses on a silent input, 8 samples apart so that each
       channel finds the FFT free; the four offsets read from the ring must
       equal the bit-true model's, and the FFT count must be 4
     - 15 (FFT twiddle product: ``channel 2 estimate -3200, model -2944``)
   * - ``+test=tracking``
     - four weak, noiseless 1-byte frames with fixed payloads, two with unequal
       tones, loop gains ``loop_kp`` = 0 and ``loop_ki`` = 1; every frame must
       arrive whole with the model's header
     - 1, 22, 25, 26 (Viterbi delay line, correlator tone table, NCO table,
       loop table)
   * - port clock check
     - the first ``clk_out`` rise comes 6 core cycles after ``rst_n`` rises (7 if
       the synchronizer resolves late), then ``clk_out`` is high two core cycles
       in four
     - 7 (divider register's reset value inverted:
       ``first clk_out rise 4 core cycles after the pad reset, expected 6``)

``signoff run --only bench,mutants -j 4`` before and after::

  before  fail all: 70 % (at least 85), 21 of 30 caught
  after   all: 90 % (at least 85), 27 of 30 caught
          control: 75 % (at least 70), 15 of 20 caught

Survivors:

* 19, a Booth case item in the loop's imaginary-by-cosine multiplier. The
  error shows only at cosine values with a zero or one Booth digit, and the
  detector, which decides over four phase states, absorbed it at every loop
  gain, amplitude, offset and drift tried.
* 20, ``cfg_ack`` without reset. Only the pad reset resets either side of the
  handshake; the core leaves reset about 25 ns after ``rst_n`` and reloads the
  ring's held copy, which still is the reset configuration, about 200 ns
  before the ring side can start a request, so no port or ring read differs.
* 24, the demodulator clock gate's test pin inverted. In the functional mode
  this only holds the gate open, which changes power and nothing visible.
* control 93, 97, 100, 102 and 103, as before.

Weakness: the tracking run's loop gains sit near the edge where the correct
design starts to lose frames (at ``loop_ki`` = 1 a burst of amplitude 200 is
lost), so a later change to the loop could fail this run without a fault.

At RTL the new runs take 3.1 s (estimate) and 5.1 s (tracking). They simulate
6.9 ms and 9.5 ms, about 12 and 16 minutes each on the final netlist in the
gate-level runs, which have not run yet with them.

Noisy bursts against the bit-true models
----------------------------------------

On the RTL of 21fdee1, CI of a5e1c60 caught 24 of 30 of the ``all`` draw.
Three of the six survivors are small arithmetic errors in the demodulator:

* 20, a Booth case label in ``u_vit.u_imag_cos`` (the loop's
  imaginary-by-cosine product);
* 22, bit 1 of the correlator's tone-table phase stuck at 1 on the cosine
  side, which reads the cosine 2/256 of a turn late for half the phases;
* 26, bit 0 of a negative Viterbi cosine stuck at 0, which makes odd negative
  values one LSB larger.

Clean bursts cannot show errors of this size, because the detector absorbs
them. We tried weak bursts, unequal tones, frequency drift of up to 4.5 kHz/ms
and loop-gain sweeps, and none of these caught any of the three mutants.
Noise near the decoding limit does make a decision depend on the last bits.
Judged by "every frame arrives", though, the result depends only on the noise
draw. At ±1,000 to ±1,400 the correct RTL itself lost a frame in six of the
eight draws we ran.

The tracking entry at ``loop_kp`` 2 and ``loop_ki`` 0 therefore ends with
``+conformance``. After its four frames, every channel rests in silence until
its RSSI reads exactly 0. Each channel then gets one burst at amplitude 600
with uniform noise of ±1,800 per port sample, and the bursts start 32 samples
apart so that each estimate and search runs alone. The tone comes from a
1,024-entry cosine table in integer arithmetic, and the noise comes from the
bench's own generator. ``tests/bench/gen_conformance.py`` therefore makes the
same port samples and runs the bit-true models of the decimator, trigger,
FFT, demodulator and framer on them. The bench compares the following with
those models:

* every frame's bytes, including its header RSSI and offset;
* the counts of good, CRC-failed and aborted frames, and ``fft_count``;
* each channel's state and ``last_offset``.

With seed 1 the models give two frames (channels 0 and 2) and two bursts
whose sync word is never found (channels 1 and 3), and the RTL gives the same.

Mutant bench of the 1.3 draw (``+signoff_mutant=N``), changed entry, with
``+verilator+rand+reset+1`` and without:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - none
     - pass
   * - 20
     - fail: ``no conformance frame from channel 2``, ``frames_aborted is 1, expected 0``
   * - 22
     - fail: the same as 20
   * - 26
     - fail: ``unexpected frame from channel 3, 7 bytes``, ``chan_state[3] is 1, expected 5``
   * - 19, 21, 24
     - pass (survive)

These three failures are the check seen to fail on a bad input. The mutants
that this entry caught before (0, 1, 3, 6, 10, 14, 18 and 25 of the ``all``
draw, and 90, 91, 92, 94, 95, 100 and 105 of the control draw) are still
caught. The twelve entries pass on the RTL.

Weaknesses:

* Four bursts are few, and two of them are sync misses that say little. A
  sweep of the models over 48 bursts at this level put the chance that a
  mutant changes one burst's outcome at about 30 to 40% for 22, 5 to 20% for
  26, and 10 to 40% for 20, depending on which case label the mutation
  hits. The catch therefore depends on this draw, which was the first seed
  tried and was not searched.
* ``model/chain.py`` simplifies the schedule. It starts the search one sample
  after the FFT window and counts three writes during the search. The chip
  writes four samples while the FFT runs, which puts the search five samples
  after the window, and then two samples during the search. The generator
  uses the chip's counts, and ``chain.py`` is unchanged.
* The outcomes hold only at ``loop_kp`` 2 and ``loop_ki`` 0, and only for
  the tracking run's present timing. The bench stops at any other setting,
  and the include must be regenerated if that run changes.
* The entry now simulates 20.06 ms instead of 9.6 ms, so its gate-level runs
  take about twice as long.

The sign-off of d772e2d (runs/signoff-d772e2d.rst) gives the same counts
as CI: 27 of 30 of the whole draw (survivors 19, 21 and 24) and 14 of 20 of
the control draw (survivors 93, 97, 99, 101, 102 and 109), at exactly the
control limit. Its gate-level runs passed on both netlists, 24 of 24.
