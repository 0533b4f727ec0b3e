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
