Losses inside the tone_step range
=================================

Clean bursts were lost at settings that the interface supports: at
``chip_len`` 7 and 9 above their nominal ``tone_step``, and at the top of the
range at ``chip_len`` 6 and 7. Both causes sit in ``matched_filter``, and
3f019c0 mends both. The second mend exposed a weak tracking loop at its
strongest setting, which 21fdee1 mends in ``viterbi``. The model
(``model/demod.py``) follows the RTL bit for bit, and the demodulator unit
bench holds them to each other.

Odd chip lengths
----------------

The early sum covered the first floor(L/2) samples of a chip and the late
sum the rest, where L was the configured ``chip_len``. At odd L the late sum
held one sample more, so an aligned chip read an early-late error of about
one sample's amplitude. Over a 16-chip block that passed the threshold
(block energy / 8), and the loop moved the boundary at every block. A chip
lengthened or shortened by the loop also kept the halves of the configured
length.

The halves now follow the chip's own length, including a moved chip. The
middle sample of an odd chip adds half its product to the early sum and the
rest to the late sum.

The top of the range
--------------------

The correlator's reference tone started at the chip's first sample. The chip
timing (search, then early-late moves of a whole sample) leaves the first
sample a fraction tau of a sample after the true boundary, with tau spread
over about 0 to 1. The mark correlator then reads the boundary's phase plus
omega * tau, and the space correlator minus it, where omega is the tone's
advance per sample. Every change of tone is a phase step of 2 * omega * tau
that the Viterbi detector does not expect. Once omega passes 45 degrees
(``tone_step`` above 32), a step reaches past the 45 degrees that a detector
state allows. In the decimated-rate model at ``chip_len`` 6, ``tone_step`` 41,
bursts were lost only where the burst started 0.0 to 0.1 of a sample past a
sample, that is with tau near 1.

The reference now starts half a step on, so the error is omega * (tau - 1/2)
and centres on zero. The alternating phase error of the preamble, read from
the model's correlators over 30 bursts a setting (full chain from port
samples), halves:

.. list-table::
   :header-rows: 1

   * - ``chip_len`` / ``tone_step``
     - omega
     - Error, reference at the first sample
     - Error, reference half a step on
   * - 6 / 41
     - 57.7 deg
     - -4 to +53 deg
     - -28 to +25 deg
   * - 7 / 35
     - 49.2 deg
     - +6 to +81 deg
     - -21 to +28 deg
   * - 8 / 16
     - 22.5 deg
     - -3 to +28 deg
     - -23 to +19 deg
   * - 10 / 24
     - 33.8 deg
     - -4 to +37 deg
     - -19 to +17 deg

Runs
----

The model of 3f019c0, full chain from port samples with the integration notes'
``line_spacing``, 40-bit preamble, amplitude 1000, threshold 3300, offsets
within +-15 kHz and random starts:

.. list-table::
   :header-rows: 1

   * - ``chip_len`` / ``tone_step``
     - Lost before
     - Lost after
   * - 7 / 28
     - 23 of 32
     - 0 of 48
   * - 9 / 23
     - 26 of 32
     - 0 of 48
   * - 7 / 35
     - 32 of 32
     - 0 of 48
   * - 6 / 41
     - 6 of 32
     - 0 of 48
   * - 6 / 40, 8 / 31, 9 / 27, 10 / 24
     - not run
     - 0 of 48 each

In the decimated-rate model of 3f019c0, 60 bursts at each of ten settings (both ends of
every ``chip_len``'s range, starts stepped over the sample in tenths) all
decode. At the nominal ``chip_len`` 8, ``tone_step`` 16 and 10 dB, the model's
chip errors fell from 70 to 42 in 29,952 chips, and from 5 to 3 at 12 dB.

The bench's ``+test=tone_range`` sends one clean burst on each channel at one
setting. CI runs seven settings, of which five fail on the RTL of a6687cb:

.. list-table::
   :header-rows: 1

   * - Setting
     - a6687cb
     - 3f019c0 and 21fdee1
   * - 7 / 28, 9 / 23, 7 / 35, 9 / 27
     - fail, all four frames lost
     - pass
   * - 6 / 41
     - fail, channel 3 lost (7 of seeds 1 to 49 lose a frame here)
     - pass
   * - 8 / 31, 10 / 24
     - pass
     - pass

The demodulator unit bench gains the cases ``odd`` (``chip_len`` 9 at 23,
with a stretched burst so that the loop moves chips) and ``top`` (``chip_len`` 6
at 41), held to the model bit for bit.

The tracking loop at ``loop_kp`` 0
---------------------------------

With only the two mends above (3f019c0), the bench's tracking run failed. Its
channel 3 (-28 kHz, amplitude 1200, ``loop_kp`` 0, ``loop_ki`` 1) never found
its sync word. The model, fed the RTL's own demodulator input from that run,
gave the same chips. For this burst the search chose the phase with tau near
0, by 3% over the next one, so the preamble's alternating error was 16.5
degrees with the new reference against 5.5 with the old. The loop's frequency
then swung by about 4,000 units a chip in step with the tones.

The cause is the phase detector's gain. It divided the imaginary part by a
power of two at the leading one of the magnitude, a gain of 0.8 to 1.6 per
radian, so at ``loop_kp`` 0 with ``loop_ki`` 1 the loop sat close to
oscillation whatever the reference. 21fdee1 scales the error by 11/16 when
the bit below the leading one is set, which holds the gain within 0.8 to 1.2.

.. list-table::
   :header-rows: 1

   * - Model run, ``loop_kp`` 0, ``loop_ki`` 1
     - a6687cb
     - 3f019c0
     - 21fdee1
   * - the tracking run's recorded input, channel 3
     - decodes
     - lost
     - decodes
   * - 96 bench-like bursts (four sub-sample starts, offsets of -28, -3, 8 and
       20 kHz, six carrier phases)
     - 32 lost
     - 2 lost
     - 0 lost
   * - 96 random bursts (24-bit preamble, threshold 8, amplitude 1200, offsets
       within 300 Hz of -28, -3 and 20 kHz)
     - 22 lost
     - 6 lost
     - 1 lost

On the recorded input, 21fdee1 decodes every channel at ``loop_kp`` /
``loop_ki`` 0/0, 0/1, 0/2, 1/0, 1/1 and 1/2. Over random bursts, settings
with ``loop_ki`` 0 (a frequency gain near 1) still lose some. At the default
gains the chip errors at 10 dB are 44 in 29,952 (42 on 3f019c0), and the top
of each ``chip_len``'s range loses none of 32 bursts. On 21fdee1 the eleven
sign-off bench runs and the seven tone_range runs pass.

Layout
------

The repaired matched filter adds a tone-phase adder and the middle-sample
path, and the phase detector a small adder. The build of 21fdee1
(runs/signoff-ec0a66d.rst) has 65,516 logic cells and 10,357 flops at
synthesis, against 64,599 and 10,354 for 0cc0413, and 1.2295 mm2 of cells
against 1.2217 mm2, so its floorplan reads 53.61% in the same core (53.37%
before). The build of 3f019c0, stopped in detailed routing when 21fdee1
followed, read 53.53%.
