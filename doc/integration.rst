Integration notes
=================

Fluke-RX sits between a sub-GHz front end, which digitizes four antennas and
sends their I/Q words on a shared port, and a host that reads decoded frames
and sets up the chip through a serial register ring. On the board it needs a
1.2 V core supply, a 3.3 V I/O supply, a 118 MHz clock, a reset, and the clocks
that come with the sample port and the ring. The pins, registers and protocols
are given in full in the Fluke-RX interface document, and the pad positions in
Floorplan and clocking, section Pads. These notes cover what the board and the
host have to do.

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Pads
   * - VDD, VSS (core)
     - 1.2 V
     - 6 and 6, a pair on every edge and a second pair on the north and east
       edges
   * - IOVDD, IOVSS (pad ring)
     - 3.3 V
     - 4 and 4, a pair on every edge

Sign-off checks setup at the slow corner (1.08 V core, 125 C) and hold at both
the slow and the fast corner. The power grid is designed for all twelve core
supply pads bonded and supplied, and none of them may be left open.

Board load and drive
--------------------

Signal levels are those of the I/O supply. Every output (``clk_out``,
``out_data``, ``out_valid``, ``out_last``, ``ring_out``) uses a 16 mA pad, and
its timing is budgeted for a board load of 10 pF. Every input is expected to
switch with a transition of at most 1.2 ns. The input pads have no pull-up or
pull-down, and no input may float. ``test_mode`` and ``scan_en`` are tied low
in functional use.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source on the board
     - Data timed to it
   * - ``clk_core``
     - 118 MHz (8.474 ns)
     - oscillator
     - ``rst_n``
   * - ``clk_smp``
     - 9.8304 MHz
     - front end, forwarded with the samples
     - ``smp_iq``, ``smp_ch``, ``smp_valid``
   * - ``clk_ring``
     - 10 MHz
     - host
     - ``ring_in``, ``ring_en``, ``ring_out``
   * - ``clk_out``
     - 29.5 MHz, output
     - ``clk_core`` divided by 4
     - ``out_data``, ``out_valid``, ``out_last``, ``out_ready``

The three input clocks need no frequency or phase relation to each other.
Every budget in core cycles assumes ``clk_core`` at 118 MHz, which gives
12 core cycles per sample word at full load and 768 core cycles per decimated
sample of a channel. The reader of the output port must run from ``clk_out``,
launching ``out_ready`` on its rising edge and sampling the chip's outputs on
the same edge.

Reset sequencing
----------------

1. Hold ``rst_n`` low while the supplies and ``clk_core`` come up. The reset
   is asserted asynchronously and clears all domains at once.
2. Start ``clk_smp`` and ``clk_ring``. Each domain leaves reset through its own
   synchronizer, and these clocks must run when ``rst_n`` rises.
3. Release ``rst_n``. It is timed 4 ns after a rising edge of ``clk_core``, but
   a release from an unrelated source is also safe in functional use, because
   every domain releases through a two-flop synchronizer.
4. From the third rising edge of ``clk_ring`` the ring accepts accesses, and
   from the third rising edge of ``clk_smp`` (at the latest the fourth) the
   sample port accepts words.
5. Write the configuration. Each channel needs 512 decimated samples (3.3 ms)
   in its burst buffer before its first acquisition, and a burst that starts
   earlier may be missed.

The ring bits ``smp_reset`` and ``core_reset`` reset the sample domain or the
core alone and keep the configuration. Both are asserted and released
synchronously inside the chip. ``core_reset`` waits for the end of the frame
that is leaving the output port, and it waits for as long as the reader holds
``out_ready`` low. The Fluke-RX interface document (Resets) lists the
first accepted transfer after each reset.

Configuration
-------------

A host that only receives bursts sets five fields. The others can stay at
their reset values, except ``chan_enable``, which is cleared for antennas that
are not fitted.

.. list-table::
   :header-rows: 1
   :widths: 18 12 42 14 14

   * - Field
     - Reset
     - Setting
     - 19.2 kHz tone spacing
     - 28.8 kHz tone spacing
   * - ``tone_step``
     - 16
     - deviation / 153.6 kHz x 256, with the deviation half the tone spacing
     - 16
     - 24
   * - ``line_spacing``
     - 64
     - spacing in 300 Hz bins of the strongest pair of spectral lines of a
       burst, even
     - 64
     - 64
   * - ``chip_len``
     - 8
     - 153.6 kS/s over the chip rate, 6 to 10
     - 8
     - 8
   * - ``sync_word``
     - 0x2DD4
     - the sensors' 16-bit sync word
     - 0x2DD4
     - 0x2DD4
   * - ``rssi_threshold``
     - 0x0100
     - trigger level, above the RSSI of the noise
     - 0x0100
     - 0x0100

The two tone spacings show why ``line_spacing`` is separate from
``tone_step``. At 19.2 kchip/s and a 19.2 kHz spacing the lines sit at the two
tones, +-9.6 kHz. At a 28.8 kHz spacing the strongest lines sit at +-9.6 kHz
as well, with weaker ones at +-19.2 kHz, so D stays 64 bins while the tones
move to +-14.4 kHz.

The RSSI is an exponential average of ``(I*I + Q*Q) >> 15`` with a time
constant of 32 decimated samples, I and Q being the 16-bit decimator outputs.
A tone of amplitude A (in decimator LSBs) reads A * A / 32768. The reset
threshold of 256 is reached at an
amplitude of about 2,900. The ring does not show the live RSSI, but the header
of every frame carries the RSSI at its trigger, which helps to place the
threshold above the noise.

Because each ring access writes the whole configuration, the host keeps a copy
of it and changes only the fields it means to change. A change of
``tone_step``, ``chip_len``, ``sync_word`` or the loop gains applies from the
next chip, and a frame in progress can be lost. Set them while no burst is
expected.

Status and BIST through the ring
--------------------------------

Reading takes two accesses. The update edge that ends an access captures a
status snapshot, at most about 0.6 us old, and the next access shifts it out
while it writes the configuration again. The writable bits shifted out are the
configuration written by the previous access, which is the one in use. A host
that polls the chip therefore repeats the same configuration and reads the
snapshot of the previous access each time. A written configuration is in use
in the core about 0.35 us after the update edge.

The counters worth watching in normal use:

.. list-table::
   :header-rows: 1

   * - Field
     - Normal value
     - Otherwise
   * - ``smp_dropped``
     - 0
     - the front end sends channel numbers at or above the channel count
   * - ``fifo_overflow``
     - 0
     - the sample rate is too high or ``clk_core`` too slow
   * - ``frames_ok``
     - counts up
     -
   * - ``frames_crc_fail``, ``frames_aborted``
     - low
     - weak or colliding bursts, or a configuration that does not match the
       sensors
   * - ``frames_dropped``
     - 0
     - the reader does not empty the frame FIFO fast enough

Memory BIST is started by writing ``mbist_mask`` (bit m for memory m, 0x7F
for all seven) with ``mbist_run`` changing from 0 to 1, and it is finished
when ``mbist_done`` reads 1. ``mbist_fail`` and ``mbist_fail_addr`` then give
the result of each memory. A run of all seven memories takes at least 0.28 ms.
BIST can run in mid-traffic. Each memory's owner finishes or gives up its work
first. The contents are lost, which makes the channels refill and, when the
frame FIFO is tested, loses its committed and open frames (``frames_ok`` keeps
its count). Mask bits of channels that are not built are ignored. Write
``mbist_run`` back to 0 before the next start.

Test mode and scan
------------------

Scan shift uses the sample and output pads. With ``test_mode`` = 1 the
``clk_smp``, ``clk_ring`` and output port trees run from ``clk_core``, which
the tester drives at 20 MHz (50 ns), and every domain is reset by ``rst_n``
alone. With ``scan_en`` = 1 the four chains shift in on ``smp_iq[3:0]`` and out
on ``out_data[3:0]``. The tester drives the inputs and strobes the outputs 20
ns into each 50 ns cycle. A board that is to support scan test must let the
tester drive ``smp_iq[3:0]``, and the front end's drivers on those pins need to
be released in test. The chains are not stitched in the flow yet, so their
lengths are not known.

``gates_open`` and ``fft_continuous`` exist for power measurement. They raise
the power of the chip and are left at 0 in normal use. With
``fft_continuous`` a channel decodes only the samples it has buffered and then
requests the next estimate, so frames that run past the buffer are lost.

Hand-off views
--------------

The hand-off views are not built yet. The flow stops after placement, and
``make views`` is to build them from the routed design. None of them is kept
in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the final layout with pad ring, seal ring and fill
   * - LEF
     - the abstract of the die with its bond pads
   * - Liberty
     - a timing model of the chip at its pins, at the slow and fast corners
   * - Netlist
     - the final Verilog netlist with pad cells and scan chains
   * - SPEF
     - the extracted parasitics of the routed chip
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes
