Hold at the input pads
======================

Port budgets are counted from the clock at its pad, so an input with a
minimum delay of 0 must be held for the whole insertion delay of the clock
that captures it. Sign-off of c8495e6 read -1.59 ns of hold at the sample
inputs and -2.78 ns of removal from ``rst_n`` to the port reset synchronizer.
The tree step had left the inputs out of its hold repair, because with both
corners loaded it took the divided port clock's latency from the wrong corner
and once put fourteen delay cells on ``rst_n``, which then failed recovery.

A stage of its own (``flow/port_hold.tcl``) now puts ``sg13g2_dlygate4sd3_1``
cells behind each input pad, in one session for each mode and corner (func
slow, func fast, shift slow, shift fast), until the port's hold slack reaches
0.15 ns, and stops where setup or recovery from that port would come within
0.3 ns. The figures below are from its reports in the run of commit 455b496,
with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Session
     - Ports repaired
     - Delay cells
     - ``rst_n`` hold, before and after
     - ``smp_iq[18]`` hold, before and after
   * - func, slow
     - 32
     - 107
     - -2.524 to 0.245 ns (recovery slack 2.859 ns)
     - -2.006 to 0.220 ns
   * - func, fast
     - 31
     - 34
     - met
     - -0.088 to 0.159 ns
   * - shift, slow
     - 32
     - 68
     - -0.055 to 0.540 ns
     - -1.010 to 0.644 ns
   * - shift, fast
     - 32
     - 47
     - 0.075 to 0.328 ns
     - -0.015 to 0.235 ns

``out_ready``, timed against the forwarded ``clk_out`` at its pin, needed no
delay. The 256 cells add about 1.6 ns at the slow corner to a sample input,
whose setup budget leaves over 50 ns. Whether the extracted layout keeps
every port above zero is read in sign-off (runs/runs.rst).
