Closure trial 2: the new grid
=============================

A ``make gds`` from a clone of 69ce537 (the flow of closure trial 1 with the
grid of 57b8690: a 12 um core ring and halved strap pitch over the hot
region), with the chain report of e3a681e, in /var/cache/fluke_rx/t4 on six
to eight threads, synthesis taken from the rebuild of 5b7e9e7. Its flow is
that of e3a681e. Power and IR were not run on it, so the grid's effect on the
drop is still only the trial on a copy of the layout (runs/ir-hotspots.rst).

Sign-off (same checks and configuration as closure trial 1)::

  PASS  placement, structure, crossings, antenna, grid, parasitics, corners,
        macros, equiv, constrained, exceptions, sdc; every clock check
        (clock-pin slew 134.21 ps at the typical corner, at most 150)
  OPEN  slack        setup/func/slow -0.59844 ns, re_two[3] to product_im[13];
                     5 of 23311 endpoints miss, by 0.93 ns in all
  OPEN  electrical   slew/func/slow 3 pins over, worst _198895_/A1 2.567 ns
                     (at most 2.507); capacitance fanout16295/X 355.6 fF (300),
                     g_ch[2] SRAM A_DOUT[15] 66.07 fF (64)
  FAIL  clocks       only the pending row fluke_rx:clocks of closure trial 1,
                     under which nothing now fails
  OPEN  routing      top_layer, the 49 bond-pad port nets (tool: row)

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure trial 1
     - Closure trial 2
   * - global route overflow
     - 0
     - 0
   * - Metal4 / Metal5 wire length
     - 860,183 / 406,259 um
     - 892,956 / 412,928 um
   * - setup, func, slow, routed before the ECO (flow)
     - -0.619 ns
     - -0.736 ns
   * - setup, func, slow, sign-off
     - -0.445 ns, 4 endpoints
     - -0.598 ns, 5 endpoints
   * - worst hold, every mode and corner
     - 0.053 ns
     - 0.051 ns
   * - clock-pin slew, typical
     - 156 ps
     - 134 ps
   * - clock insertion, both modes
     - 3.469 ns
     - 3.424 ns
   * - skew, func ``clk_core`` / shift
     - 0.476 / 0.581 ns
     - 0.474 / 0.590 ns
   * - electrical misses (slew, capacitance)
     - 7 and 2
     - 3 and 2
   * - delay cells on SRAM inputs
     - 903
     - 899
   * - scan shift, routing layers
     - pass, pass
     - pass, pass

The ECO rounds (flow's figures)::

  func/slow    -0.736 / 0.196 ns  ->  -0.337 / 0.196 ns   71 new, 87 resized, 372 nets routed
  func/fast     3.056 / 0.023 ns  ->   3.056 / 0.051 ns    1 new, 7 nets routed
  shift/slow    3.909 / 0.199 ns  ->   3.909 / 0.199 ns    4 new, 12 nets routed
  shift/fast    nothing to change

The added straps cost the FFT multiplier 0.15 ns of setup in this run, with
Metal4 wire 4% longer, and the clock-pin slew fell below its limit. The
difference in the multiplier path is within what a different placement of
its spread cells gives, so it does not show by itself that the straps block
its wires; the cause of the setup miss is the one in setup-fft.rst. The
electrical misses are again on nets that the ECO buffered without wires.

Checks run later on the same layout
-----------------------------------

Sign-off's ``power`` and ``ir`` (``--only power,ir``, 42 and 45 minutes on
six cores) give the grid that ships its first measured drop::

  pass total: 89.71 mW on the run test=virus, mode func, corner typ_1p20V_25C
  pass drop/VSS: 0.47392 % (at most 1.6), 5.69 mV at clkbuf_4_3_1_core_clk_core (1099.16, 929.577)
  pass drop/VDD: 0.5065 % (at most 1.6), 6.08 mV at clk_core_early15274 (1360.56, 1280.91)

That is the 6.04 and 5.67 mV of the trial on a copy of the older layout
(ir-hotspots.rst), against 10.00 and 9.15 mV on the old grid.

``scripts/antenna_strict.sh`` on this layout's GDS fails with 15 markers
(closure trial 1: 0): the three gates of one ``sg13g2_buf_4``,
``wire5828`` at (1686, 1935) um, each flagged on Metal3 and on every layer
above it with a cumulative ratio of 200.47 against 200 (Metal3 alone
199.15). Its input net runs 318 um from ``wire5829`` at (2004, 1928) um, a
plain net between two buffers of the tree of an SRAM's read data, with no
diode of its own. The kit's deck, which sign-off runs, passes it because it
counts the driver's diffusion although only a higher metal joins it. The
help of the sign-off command allows ratios up to 220 from this stricter
deck; the script allows none, and the miss is listed as it stands.
