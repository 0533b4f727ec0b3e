Sign-off of commit 4330239
==========================

``make signoff`` ran from a clean checkout of commit 4330239. The stages up to
the GDS ran as committed; before the sign-off step the checkout moved to commit
ae21ba0 (branch ``signoff-4330239``), which changes only ``signoff/pending``,
so every stage's content hash and result stayed the same. The verdict::

  SIGNOFF FAIL fluke_rx (not signed off): 21 passed; failed: gatesim, record;
  open: mutants, routing, antenna, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, placement, size, structure, bench, parasitics, grid, corners,
       crossings, macros, exceptions, constrained, sdc, coverage, equiv, rtl,
       power, ir, lvs, drc, goals
     - pass; DRC with density passes with the new fill, LVS 25 of 25; power
       81.3 mW; worst static drop 9.04 mV on VDD and 8.36 mV on VSS
   * - slack (pending)
     - setup -0.615 ns on 20 endpoints (FFT multiplier tree, a decimator
       accumulator); hold -0.05 ns at five FFT memory inputs in func and
       -0.12 ns on 29 endpoints in shift; every port and the reset's removal
       pass
   * - electrical, clocks, antenna (pending)
     - test-mode net to the clone gates at 29 ns of slew; SRAM outputs at
       82.5 fF; clock-pin slew 208 ps at typical; three antenna nets
   * - gatesim
     - every final-netlist run stopped at the 20-minute limit at about
       10 us a second (the synthesized netlist passed); commit 0da9afe sets
       patience 3, not yet rerun
   * - record
     - ``runs/signoff.csv`` has no row yet; a ``--record`` run is still to be
       made

Own checks on the final views: MBIST 7 of 7, four-state pass on the RTL and
the netlist, 773 delay cells on SRAM inputs, IR maps
(``ir_vdd_4330239.png``, ``ir_vss_4330239.png``); scan shift fails on
chain 0, one shift early; clock insertion 3.480 ns in func and 4.117 ns in
shift, skew 1.39 ns in func with the divider registers; the antenna check with
diodes per net (``scripts/antenna_strict.sh``) finds 68 markers on gates inside
the SRAMs.

Later flow, ``make gds`` of 16d727c (hold stage in every mode and corner, up to
three antenna rounds, clones of four sinks, buffered test-mode net), flow's own
reports only: router and antenna violations 0; ``clk_core`` insertion 3.371 ns,
skew 0.368 ns; setup -0.453 ns and hold -0.060 ns in the extracted view. Its
sign-off has not run.

.. image:: ir_vdd_4330239.png
   :width: 256

.. image:: ir_vss_4330239.png
   :width: 256
