Setup in the FFT twiddle multiplier
===================================

The release run of 6566784 missed setup at the slow corner in func by
0.838 ns on 45 endpoints, all ``product_im`` and ``product_re`` of
``u_fft.u_cmul``. The closure trial (a clone of 1d236a2 with the ECO stage of
6760564, calibrated wire RC and timing as sign-off reads it) reads the same
path once routed, before the ECO, as::

  x_im_q[8]/Q        sdfrbpq_1   3 loads  63 fF   0.649
  fanout5320/X       buf_1       8 loads  98 fF   0.666
  _129478_/Y         inv_1       7 loads  99 fF   0.797
  ... 8 xnor2_1, then 16 nand2/nand3 of the final adder   ~4.9
  _174088_/X         xor2_1      1 load   82 fF   0.908
  _174089_/X         buf_1                        0.352
  product_im[13]/D   arrival 11.602, required 10.983, slack -0.619

The logic depth fits the period. The path has 33 cells; with short wires
and drivers sized to their loads the cells above take about 6.2 ns, and
clock-to-output, setup (0.31 ns), uncertainty (0.25 ns) and the 5% derate
bring it to about 7.1 ns against 8.474 ns. About 2.7 ns of the path sits in
four single-strength cells that drive 80 to 100 fF, and the last of them
(``_174088_``) drives a wire across the multiplier to the output register.
We therefore do not add a pipeline register to the RTL.

Before routing the same path read +0.022 ns after the tree (fitted wire RC,
flow/wire_rc.tcl), below the 0.3 ns margin that the repair aims at. The
extraction then puts 96 fF on that last net where the estimate gave 52 to
63 fF, mostly coupling, which the per-layer fit (17% rms error in
capacitance) does not capture.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup, func, slow
     - Endpoints
   * - release run of 6566784, sign-off
     - -0.838 ns
     - 45
   * - closure trial, routed, before the ECO
     - -0.619 ns
     - 60
   * - closure trial, after the func/slow ECO round (sizing, predicted)
     - -0.214 ns
     - 1
   * - closure trial, that round's layout extracted again
     - -0.394 ns
     - 1

The ECO round sized 72 cells and added 73 buffers for slew and fanout, but it
could not buffer the long nets (RSZ-0075, see eco.rst), and the rerouted
wires of the resized cells gave back 0.18 ns. A trial that replaced the SPEF
by global-route estimates so that the resizer could buffer read -0.70 ns
before repair and stopped with RSZ-0074 (a global route that reaches five of
six pins).

Closure trial 2 (the new grid) read -0.598 ns on the same kind of path,
``re_two[3]`` to ``product_im[13]``, with ``_174088_`` (``xor2_1``) at
(1785, 1778) um driving 91 fF to ``_174089_`` (``buf_1``) at (1777, 1476) um,
right across the FFT memory that stands between y 1472 and 1741 um: 0.99 ns
for that one stage. The kit has no larger xor2, and the resizer cannot buffer
on extracted parasitics, so the ECO stage now puts a ``buf_4`` at the driver
of every stage over 0.45 ns on a path within its setup target
(``flow/long_nets.tcl``, runs/eco.rst). Three trial rounds on that layout:

.. list-table::
   :header-rows: 1

   * - Round on the layout of closure trial 2
     - Worst setup, func, slow, extracted again
     - Worst path
   * - none (sign-off of closure trial 2)
     - -0.598 ns, 5 endpoints
     - ``re_two[3]`` to ``product_im[13]``
   * - 1, aim 0.05 ns (xor buffered)
     - -0.143 ns
     - NCO ``sin_q[1]`` to ``sum_real[19]``
   * - 2, aim 0.05 ns
     - -0.137 ns
     - NCO ``real_q[1]`` to ``sum_real[19]``
   * - 3, aim 0.25 ns (24 long stages buffered)
     - -0.019 ns, 1 endpoint
     - NCO ``imag_q[5]`` to ``sum_imag[20]``

After round 1 the multiplier is no longer among the worst paths. The NCO
paths left have 40 cells of logic and no stage over 0.34 ns, with the
capture register clocked 0.36 ns before the launch register. The flow now
runs three func/slow rounds aiming at 0.25 ns; what they give on the release
layout is in release-1.0.rst.

Still open as a cause: the placer spreads the multiplier's cells and puts
drivers and loads on either side of an SRAM. Keeping the cells of
``u_cmul`` together at placement was not tried.
