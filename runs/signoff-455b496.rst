Sign-off of commit 455b496
==========================

``make signoff`` ran from a clean checkout of commit 455b496, the first commit
with the FFT's read address and write data from registers, the port hold
stage, the lockup latch ahead of the falling-edge register, the output pads
under ``[[timing.macro_pin]]`` and ``clk_out`` as a forwarded clock in shift.
Its clock tree still had one tree for each clock gate. We stopped the run in
its DRC and gate-level simulation once 4330239 was routed, so it has no
verdict; every other check had reported.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, placement, size, structure, bench, grid, parasitics, corners,
       crossings, equiv, rtl, macros, exceptions, clocks, constrained, sdc,
       coverage, power, ir, lvs
     - pass (LVS 25 of 25 items)
   * - slack
     - setup -0.569 ns on 111 endpoints, from a channel's acquisition state
       to a burst buffer's ``men_q``; recovery -1.42 ns from ``rst_n`` to the
       ring reset synchronizer; hold -0.22 ns in func and -0.33 ns in shift
   * - electrical
     - an FFT memory address pin at 1.146 ns of slew against 0.595 ns, SRAM
       ``A_DOUT`` pins at up to 83.3 fF against 64 fF, seven nets with nine
       pins
   * - antenna
     - two nets over the ratio of 200, among them the test-mode net
   * - routing
     - the 49 port nets on the bond pads (the ``tool:`` row, still failing in
       signoff 1.6d)
   * - mutants
     - 20 of 30 and 15 of 20 (pending)
   * - drc (partial)
     - the density deck and the extra rules that had finished fail on the old
       fill only (M2.j, M2Fil.h, M3Fil.h and M2Fil.a1 to M5Fil.a1); FEOL and
       wells clean

The port hold stage had put the delay for the synchronizers' removal at the
``rst_n`` pad, which pushed the ring synchronizer past its one-period bound,
because the stage read the slack of one path group only. Hold in shift mode
had no repair at all. These led to the per-endpoint hold stage of c6a171b.
The ``rst_n`` removal and every port's hold passed.
