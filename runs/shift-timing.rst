Shift-mode timing from the tester's protocol
============================================

The release run of 6566784 missed two checks in the shift mode (sign-off,
routed layout)::

  removal/shift/slow   -0.571 ns  rst_n to fifo_wr[3]   45 endpoints (311 at the fast corner)
  hold/shift/fast      -0.215 ns  ring_en               189 endpoints

Cause. The shift constraints said that the tester drives and strobes 20 ns
into the 50 ns cycle, but set every input's minimum delay to 0 ns and every
output's window to 0 to 20 ns. An input was then timed as if it could change
at the clock edge, and every input of the chip asked for the whole clock
insertion delay as hold. The hold stage put 60 delay cells on ``rst_n`` and 60
on ``ring_en`` in this mode and still missed once routed. ``rst_n`` was also
timed as a toggling input, though the test protocol holds it high for the
whole shift.

Fix (commit 289699f). The interface specification now states the tester's
timing once: inputs driven and outputs strobed 20 ns after the rising edge of
``clk_core`` at its pad, within 2 ns, and ``rst_n`` held high from before the
first shift to after the last. The shift SDC follows it: inputs at 18 to
22 ns, outputs at 28 to 32 ns (valid 18 ns after the launching edge and held
until 22 ns after it), and ``rst_n`` at 1 by case analysis with that reason.
The sign-off shift budget is ``input_ns = [18.0, 22.0]`` and
``output_ns = [28.0, 32.0]``. The scan shift bench drives and strobes at
20 ns as the tester does, holds ``rst_n`` high, and passes every chain on the
rebuilt final netlist of 5b7e9e7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of 6566784
     - Closure trial 1 (closure-trial-1.rst)
   * - delay cells at input ports, shift hold rounds
     - 121 (60 on ``rst_n``, 60 on ``ring_en``)
     - 0
   * - removal from ``rst_n``, shift
     - -0.571 ns
     - not timed (case analysis)
   * - input hold, shift, fast
     - -0.215 ns (``ring_en``)
     - met; worst shift hold 0.053 ns, at an SRAM input
   * - input setup, shift, slow
     - met
     - 3.904 ns (``out_ready``)
