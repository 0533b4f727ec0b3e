Integration notes
=================

Fluke-RX sits between a sub-GHz front end, which digitizes four antennas and
sends their I/Q words on a shared port, and a host that reads decoded frames
and sets up the chip through a serial register ring. On the board it needs a
1.2 V core supply, a 3.3 V I/O supply, a 118 MHz clock, a reset, and the clocks
that come with the sample port and the ring. The pins, registers and protocols
are specified in the Fluke-RX interface document. These notes cover what the
package, the board, the host and the tester have to do, and what the hand-off
views contain.

The design is not signed off. Release 1.2 (the sign-off of commit b422c0e
from a clean clone, record Release 1.2) ended SIGNOFF OPEN (27 checks passed;
open: routing): the one open item is the sign-off command's routing-layer
item, which counts the bond pads' TopMetal2 and stands on the pending list as
a fault of the command, with the project's own check of the routed wires
passing in its place. Setup, hold, removal, recovery, every electrical limit
and every clock check pass in both modes at every corner, and so do the
project's own checks, clock insertion and skew among them. The views
described here come from that build and carry its figures.

Pads
----

The die is 2,531 um square, with the seal ring at its edge. Each of the 69
pad cells has a 70 x 70 um bond pad on TopMetal2, outside the pad cell, whose
centre lies 105 um in from the die edge. Coordinates below are bond pad
centres in um from the lower-left corner of the die, as in the LEF and the GDS.
The south and north edges are listed from west to east, the west and east
edges from south to north, and k counts the pads of an edge from 0.

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - Edge
     - Pads in order
     - Bond pad centres
   * - South
     - ``clk_core``, IOVSS, ``smp_iq[0]`` to ``smp_iq[6]``, VDD, VSS,
       ``smp_iq[7]`` to ``smp_iq[13]``, IOVDD
     - x = 378 + 98 k, y = 105
   * - West
     - IOVDD, ``smp_iq[14]`` to ``smp_iq[18]``, VDD, ``smp_iq[19]`` to
       ``smp_iq[23]``, ``clk_smp``, VSS, ``smp_ch[0]`` to ``smp_ch[2]``,
       ``smp_valid``, IOVSS
     - x = 105, y = 378 + 98 k
   * - East
     - IOVSS, VDD, VSS, ``out_ready``, ``out_last``, ``out_valid``,
       ``out_data[0]`` to ``out_data[3]``, ``clk_out``, ``out_data[4]`` to
       ``out_data[7]``, VDD, VSS, IOVDD
     - x = 2,426, y = 383 + 103 k
   * - North
     - VDD, VSS, ``scan_en``, ``test_mode``, ``rst_n``, IOVDD, IOVSS,
       ``ring_in``, ``ring_en``, ``clk_ring``, ``ring_out``, VDD, VSS
     - x = 420 + 140 k, y = 2,426

For example, ``clk_core`` is bonded at (378, 105), right after the
south-west corner, and ``clk_out`` at (2,426, 1,413) in the middle of the
output bytes. Signal inputs use ``sg13g2_IOPadIn`` and every output uses
``sg13g2_IOPadOut16mA``. The input pads have no pull-up or pull-down, so no
input may float.

Supplies and static drop
------------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Nominal
     - Pads
   * - VDD, VSS (core)
     - 1.2 V
     - 6 and 6: one of each on the south and west edges, two on the east and
       north edges
   * - IOVDD, IOVSS (pad ring)
     - 3.3 V
     - 4 and 4, one of each on every edge

The core ring collects the twelve core supply pads, and the grid is designed
with all of them bonded and supplied. None may be left open. The static drop
was analysed in the sign-off of release 1.2 on the power virus (full-scale
random samples on every channel, acquisition restarted back to back, every
clock gate held open). At 89.76 mW the worst static drop is 6.07 mV (0.51%)
on VDD and 5.68 mV (0.47%) on VSS. The limit of 24 mV holds at 1.25 times the
virus power. The pads' own current and the I/O supply are not part of that
analysis. The SRAMs' power comes from their Liberty's abstract per-access
energy, and the virus never writes the frame FIFO, so the figure is an
estimate on that point (runs/ir-hotspots.rst).

Clocks, drive and load
----------------------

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

Signal levels are those of the I/O supply. Timing was signed off with every
input, clocks included, driven by the kit's four-times buffer
(``sg13g2_buf_4``) that itself sees a 1.2 ns edge, and with 10 pF on every
output. A board must drive no slower edge and load no output more. The port
budgets at the pins are those of the interface document (Ports), and
``test_mode`` and ``scan_en`` are tied low in functional use.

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
     - 512 / ``chip_len`` rounded, the spacing in 300 Hz bins of the two
       spectral lines beside the carrier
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

Other chip rates need their own ``line_spacing`` and a ``tone_step`` inside
the range that the offset estimate serves. Other values are not supported.
Below the range the line at the carrier can outweigh the pair the estimator
looks for, and the estimate is then D/2 bins off. The nominal ``tone_step``
gives a modulation index near 1.

.. list-table::
   :header-rows: 1

   * - ``chip_len``
     - Chip rate
     - ``line_spacing``
     - ``tone_step`` range
     - Nominal ``tone_step``
   * - 6
     - 25.6 kchip/s
     - 85
     - 21 to 41
     - 21
   * - 7
     - 21.94 kchip/s
     - 73
     - 18 to 35
     - 18
   * - 8
     - 19.2 kchip/s
     - 64
     - 16 to 31
     - 16
   * - 9
     - 17.07 kchip/s
     - 57
     - 14 to 27
     - 14
   * - 10
     - 15.36 kchip/s
     - 51
     - 13 to 24
     - 13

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
In the simulation of the final netlist (``scripts/mbist_sim.py``), which polls
the ring every 0.11 ms, all seven memories passed and ``mbist_done`` was read
0.33 ms after the access that started the run.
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
on ``out_data[3:0]``. Each chain runs through the sample, ring, core and port
trees in that order, with a lockup latch (``sg13g2_dllrq_1``) where it moves
from one tree to the next. The lengths below are those of the final database.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Scan flops
     - Lockup latches
   * - 0
     - ``smp_iq[0]``
     - ``out_data[0]``
     - 2,562
     - 4
   * - 1
     - ``smp_iq[1]``
     - ``out_data[1]``
     - 2,562
     - 3
   * - 2
     - ``smp_iq[2]``
     - ``out_data[2]``
     - 2,562
     - 3
   * - 3
     - ``smp_iq[3]``
     - ``out_data[3]``
     - 2,555
     - 3

The chains hold all 10,241 scan flops and differ by 0.27% in length. A full
load or unload takes 2,562 shifts, 128.1 us at 50 ns.
In the simulation of the final netlist (``scripts/scan_shift.py``) every chain
is non-inverting, and every bit shifted in came out after exactly as many
shifts as its chain has flops.

The tester's timing, as the interface document (Test mode) states it, is
given against the rising edge of ``clk_core`` at its pad. ``clk_core`` is high
from 0 to 25 ns of the 50 ns cycle. The tester drives every input 20 ns after
the rising edge and strobes every output 20 ns after the edge that launched
it, each within 2 ns. An input therefore changes 18 to 22 ns after an edge and
is sampled at the next one. ``test_mode`` and ``scan_en`` are held at 1 for the
whole shift, and ``rst_n`` is held high from before the first shift to after
the last. A board that is to support scan test must let the tester drive
``smp_iq[3:0]``, so the front end's drivers on those pins must be released in
test.

Memory BIST needs no tester. It runs in functional mode through the ring, as
described above, and the SRAMs are not on the scan chains.

``gates_open`` and ``fft_continuous`` exist for power measurement. They raise
the power of the chip and are left at 0 in normal use. With
``fft_continuous`` a channel decodes only the samples it has buffered and then
requests the next estimate, so frames that run past the buffer are lost.

Hand-off views
--------------

``make views`` writes the views into ``build/fluke_rx/views`` from the final
database and the GDS of ``make gds``, and ``make signoff`` builds them too.
Each view is read back by the tool that consumes it, and a read-back that
fails stops the target. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - File
     - Content
     - Read back by
   * - ``fluke_rx.gds``
     - the layout with pad ring, seal ring and fill, top cell ``fluke_rx``
     - KLayout: one top cell, of the abstract's size, with pad cells, SRAMs
       and seal ring
   * - ``fluke_rx.lef``
     - abstract of class BLOCK, 2,531 x 2,531 um, the 49 signal pins and the
       four supplies on their bond pads, every layer blocked elsewhere
     - OpenROAD, with the kit's LEFs: pins and directions against the
       netlist's ports
   * - ``fluke_rx.v``
     - netlist without physical cells: 93,908 instances, pad cells and SRAMs
       included
     - OpenROAD (``link_design``) and OpenSTA
   * - ``fluke_rx_physical.v``
     - netlist with every cell of the layout (213,616 instances), fillers,
       antenna diodes, pad fillers, corners and bond pads included
     - OpenROAD (``link_design``)
   * - ``fluke_rx_slow.spef``, ``_typ``, ``_fast``
     - parasitics of the routed layout for ``fluke_rx.v``, at sign-off's
       extraction corners
     - OpenSTA, with each mode's SDC
   * - ``fluke_rx_slow_1p08V_125C.lib``, ``_typ_1p20V_25C``,
       ``_fast_1p32V_m40C``
     - timing model of the chip in the ``func`` mode
     - OpenSTA: pins against the netlist's ports
   * - ``fluke_rx_func.sdc``, ``fluke_rx_shift.sdc``
     - constraints of each mode as signed off, the shared margins and board
       file in place of the line that reads it, clocks propagated
     - OpenSTA, on the netlist with the SPEF of every corner, with no warning

The corners are the kit's: slow at 1.08 V and 125 C (pads at 3.0 V), typical
at 1.2 V and 25 C (3.3 V), fast at 1.32 V and -40 C (3.6 V). Each timing model
is written in a session of its own, because with several corners loaded the
fast model takes the slow corner's clock-to-output delays. For example, the
clock-to-output of ``clk_out`` from ``clk_core`` at 1 pF is 5.17 ns slow,
3.15 ns typical and 2.16 ns fast. The models are written from the functional
SDC without the board's driving cell, which the model would otherwise add to
every arc.

Note the limits of the views:

- The kit's flow has one set of extraction rules, which are nominal. As in
  sign-off, the slow SPEF takes every extracted capacitance times 1.12 and the
  fast one times 0.88, and all three keep the extracted resistance.
- The router joins some wires through the pin of an antenna diode. The SPEF
  keeps each diode's pin as an internal node of its net, so that it fits
  ``fluke_rx.v``, and the junction capacitance of the 1,350 diodes is left
  out.
- Of the drivers that OpenSTA reports without parasitics, 799 drive nothing
  (dummy loads of the clock tree, and one clock buffer left without sinks) and
  49 drive a port net, where the pad pin and its bond pad abut with no wire.
  The read-back fails on any other.
- The timing models have no arcs on ``out_data``, ``out_valid``, ``out_last``
  and ``out_ready``, because their registers run on ``clk_port``, a clock
  divided inside the chip. ``clk_out`` is modelled by its clock-to-output from
  ``clk_core``. The output port is timed against ``clk_out`` with the budgets
  of the interface document, on the netlist with its SPEF and SDC.
  ``test_mode`` and ``scan_en`` are held by case analysis and have no arcs.
  The model lists the four supplies as plain input pins, and there is no model
  of the ``shift`` mode.

The views were built by ``make views`` in release 1.2, and every read-back
passed in both modes at all three corners. On them OpenSTA reads the worst
setup slack in ``func`` at the slow corner as 0.061 ns (sign-off:
0.0606 ns) and the worst hold slack at the fast corner as 0.045 ns in both
modes (sign-off reads the flat layout at 0.050 ns).

What was not run
----------------

- The static drop figures above are at the simulated virus power. The I/O
  supply and the pads' own current were not analysed.
- The SRAM layouts in the GDS are the kit's views, whose bit cells are
  placeholders, so DRC and LVS do not see inside the memories. An antenna
  check that counts diodes per net finds no marker on the final GDS
  (release 1.2).
- Scan test was checked by shifting patterns through every chain on the final
  netlist without delays. No ATPG patterns exist, and capture was not
  simulated.
- MBIST was simulated on the final netlist without delays, with the kit's
  behavioural SRAM model.
