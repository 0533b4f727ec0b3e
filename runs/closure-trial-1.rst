Closure trial 1
===============

A ``make gds`` from a clone of 1d236a2, with ``flow/eco.tcl`` of 6760564
(trunk nets with a non-default rule routed again) and the chain report of
e3a681e, in /var/cache/fluke_rx/t3 on six threads. Synthesis was taken from
the rebuild of 5b7e9e7, whose RTL and synthesis settings are the same. It is
the first run with the fitted wire RC, the SRAM-pin delay cells and diodes,
the test-mode clock muxes of the divider and the ``out_ready`` register, the
tester's shift timing and the ECO stage in ``make gds``. The first attempt at
the final step stopped on four chain faults: the chain report did not follow
the new clock muxes (fixed in e3a681e; the final step was then run by hand).
The grid of 57b8690 is not in this run.

Sign-off (``signoff run --only timing,placement,macros,grid,routing,antenna,
structure,crossings,equiv,goals``, signoff 1.6d, configuration of 69ce537)::

  PASS  placement, structure, crossings, antenna, grid, parasitics, corners,
        macros, equiv, constrained, exceptions, sdc
  OPEN  slack        setup/func/slow -0.44457 ns, re_one[4] to product_im[13];
                     4 of 23311 endpoints miss, by 0.6549 ns in all
  OPEN  electrical   slew/func/slow 7 pins over; worst g_ch[3] bist_addr_q[3]/D
                     3.133 ns (at most 2.507); capacitance load_slew16300/X
                     472 fF (at most 300), g_ch[2] SRAM A_DOUT[15] 66.15 fF (64)
  FAIL  clocks       slew/func/typ 156.39 ps (at most 150),
                     u_smp_request_sync.stage1/CLK; 1 of 10254 pins over
  OPEN  routing      top_layer, the 49 bond-pad port nets (tool: row)
  ERROR goals        the bench figures, as the bench was not in this run

Every hold, removal and recovery check passes in both modes at all three
corners; the worst hold is 0.053 ns at the fast corner (burst-buffer SRAM
``A_DIN[13]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of 6566784
     - Closure trial 1
   * - setup, func, slow
     - -0.838 ns, 45 endpoints
     - -0.445 ns, 4 endpoints
   * - hold, func, fast
     - -0.045 ns, 8 endpoints
     - 0.053 ns
   * - removal, shift
     - -0.571 ns (``rst_n``)
     - not timed, ``rst_n`` held by the protocol
   * - hold, shift, fast
     - -0.215 ns (``ring_en``)
     - 0.053 ns
   * - slew at SRAM input pins
     - 15 pins, up to 1.551 ns (0.595)
     - none over
   * - other electrical misses
     - none
     - 7 flop inputs and 2 output pins (see below)
   * - clock-pin slew, typical
     - 148 ps
     - 156 ps
   * - clock insertion, func / shift
     - 3.371 / 3.910 ns
     - 3.469 / 3.469 ns
   * - skew by group, func clk_core / shift
     - 1.421 / 1.961 ns (divider and ``out_ready`` counted)
     - 0.476 / 0.581 ns
   * - scan shift, final netlist
     - chain 0 one shift early
     - all four chains pass
   * - delay cells on SRAM inputs
     - 890 (rebuild of 5b7e9e7)
     - 903
   * - routing layers (own check)
     - not run
     - pass

Own checks on the final views: ``scripts/clock_insertion.tcl`` passes every
group in both modes (func ``clk_core`` 3.469 ns and 0.476 ns, ``clk_smp``
2.453 and 0.405, ``clk_ring`` 1.910 and 0.215; shift 3.469 and 0.581);
``scripts/scan_shift.py`` passes all four chains (2,562, 2,562, 2,562 and
2,555 flops); ``scripts/routing_layers.tcl`` passes; ``scripts/sram_hold_cells.tcl``
counts 903 delay cells; ``scripts/mbist_sim.py`` passes 7 of 7 memories on
the final netlist; ``scripts/antenna_strict.sh`` finds 0 markers on the final
GDS (30 on 6566784).

Causes of what is left:

* Setup. The FFT multiplier's last long net (setup-fft.rst). The ECO round
  read -0.214 ns after sizing; the rerouted wires gave back the rest.
* Electrical. The misses sit on the MBIST address bit 3, which runs from the
  controller to the ``bist_addr_q[3]`` registers of seven SRAM wrappers across
  the die. The func/slow ECO round found 38 fanout violations, mostly nets
  that the routing stage's antenna diodes had taken over eight pins, and
  inserted 73 buffers; one of them (``fanout16285``, a two-times buffer) took
  the whole address net. The shift/slow round then added a single-strength
  ``load_slew16300`` for five of those registers. The ECO times the nets that
  it makes without wires (EST-0027), so both were sized for no wire; read
  again with the extraction of the func rounds, the net has 3.66 ns of slew in
  either mode. The ECO should not insert buffers until their nets can be
  estimated, and the antenna diodes should not take a net over the fanout
  limit after the last repair before routing.
* Clock slew. One ``clk_smp`` register (``u_smp_request_sync.stage1``) hangs
  on an upper tree net that reaches from 706 to 1,858 um. The tree builder now
  plans clock wires with the fitted resistance, a fifth of the platform's, and
  left that net unbuffered.

Not run on this layout: DRC, LVS, power, IR, gate-level simulation, the
four-state run, and the grid of 57b8690.
