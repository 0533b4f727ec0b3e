Trial synthesis and the channel count
=====================================

The first synthesis of the full RTL, at 4 channels, gave 94,358 logic cells
(without buffers and ties), three times the planned 31,000 and above the size
bar of 1.5 x 62,000. Most of the excess was in the demodulator (the matched
filters and the Viterbi detector alone came to about 24,000 cells) and in the
FFT twiddle multiplier, whose products were split into byte halves. Both were
rewritten with hand-placed radix-4 Booth multipliers, narrower operands where
the models showed no loss, and shorter pipelines (the demodulator went from
28,338 to 18,240 cells, the FFT from 16,003 to 8,343 in unit synthesis). The
counts below are the flow's own synthesis (ORFS, ABC with the area script,
slow corner), counted by ``flow/cell_count.awk``.

.. list-table::
   :header-rows: 1

   * - RTL
     - N
     - Logic cells
     - Flops
     - SRAMs
   * - c525e08, every unit in, before the area changes
     - 4
     - 82,863
     - 12,993
     - 7
   * - c525e08
     - 3
     - 74,021
     - 11,366
     - 6
   * - 1a9ea8b, after the area changes
     - 4
     - 62,424
     - 10,106
     - 7
   * - 1a9ea8b
     - 3
     - 54,115
     - 8,544
     - 6

The 94,358 of the very first run came from a working tree between these
commits and is not repeatable from one commit.

Choice
------

Neither size is near 31,000, and N = 3 is the nearer by about 8,000 cells.
We keep N = 4. A truck has four tire antennas, the port carries exactly four
channels at 2.4576 MS/s, the statement of work places seven SRAMs, and the
size that the locked limits plan for (62,000) is the N = 4 count. Three
channels would save 13% of the logic and drop a burst buffer and a
quarter of the function. The size excess over 31,000 stays open in the
README, with the per-channel decimator state (about 2,700 cells a channel)
and the demodulator as the next places to look.
