FFT pipeline for routed timing
==============================

Sign-off of the routed layout of commit c8495e6 missed setup by 0.94 ns on
117 endpoints, all in the FFT (runs/rebuild-c8495e6.rst). Two kinds of path
failed: the FFT's read address to a burst buffer, which leaves the FFT as
logic and crosses the core to the SRAM wrapper of the channel, and the
twiddle product through the butterfly sum into the write data of memory A.
We cut them in three rounds, each judged on the placed database of a clean
checkout at the slow corner with ideal clocks (``place.rpt`` and the paths
read from ``place.odb``). Every round kept the estimates bit-identical to the
model (acq unit bench 25 of 25, top-level bench 5 of 5), so only the
estimate's latency moved.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Placed WNS
     - Worst path at placement
     - Offset latency
   * - f7be494
     - none
     - -0.355 ns
     - twiddle product to memory A's input register
     - 3,171
   * - d2bbb37 (placed in the run of 455b496)
     - read address from a register; write register after the butterfly sum
     - -0.628 ns
     - ``rd_ch`` through the core's channel mux of the burst-buffer data and
       both adder ranks into ``y_re``; magnitude and bound into ``overflow``
       (-0.588 ns) and ``wr_data`` (-0.364 ns)
     - 3,176
   * - 9668902 (placed in the run of e834aec)
     - butterfly input register; partner of the next leg loaded ahead; the
       magnitude over two cycles; the multiplier's saturation after its
       output register; rounding bias in the second-rank adders
     - -0.609 ns
     - the multiplier's sum through saturation, negation, compare and
       select into ``greater`` and ``lesser`` (20 endpoints); the next worst
       path on the chip is in the Viterbi detector at +0.091 ns
     - 3,182
   * - ea7f7fd
     - absolute values registered ahead of the compare
     - see runs/runs.rst
     -
     - 3,183

The second round moved the saturation behind the multiplier's register to cut
its carry-save tree, which put saturation and the negation for the absolute
value into one cycle. The third round gives the absolute values their own
register, so the overflow bound reaches the flag two cycles after the write
strobe, still two cycles before the pass end reads it.

The worst path of the second round, as read from its placement::

  Startpoint: u_core.u_fft.u_cmul.product_re[17]$_DFF_P_
  Endpoint: u_core.u_fft.lesser[14]$_DFF_P_
     5    0.126    1.632    1.292    5.438 ^ _178548_/X (sg13g2_xor2_1)
                                      8.495   data arrival time
                                      7.886   data required time
                                     -0.609   slack (VIOLATED)

All other paths of the chip left placement close to the 0.1 ns margin of the
placement repair, which is less than the 0.46 ns that sign-off of c8495e6 read
below the flow's estimate after the tree. Setup repair after the tree now
works on every endpoint to a margin of 0.3 ns (commit eec3efc).
