Rebuild of commit c8495e6 from a clean checkout
===============================================

``make gds`` ran in a fresh clone of commit c8495e6 with an empty build
folder, to give the routed figures of one commit. Synthesis and placement
came out exactly as in runs/placement.rst (62,424 logic cells, placed WNS
-0.355 ns), so the flow repeats at its pinned thread counts. The stages after
placement ran as committed, end to end, for the first time.

::

  final, mode func, slow corner, 10111 clock sinks, latency (max) from the clock's pad
  clock      sinks    min ns    max ns   skew ns
  clk_core    8503     3.184     3.868     0.684
  clk_smp      925     1.933     2.152     0.219
  clk_ring     683     1.582     1.754     0.172
  setup WNS     -0.477 ns
  setup TNS     -5.826 ns
  hold WNS, port inputs aside     -0.034 ns
  hold cells on SRAM inputs: 450
  router DRC violations: 0
  antenna violations: 0

.. list-table::
   :header-rows: 1

   * - Measure
     - First pass (working tree)
     - c8495e6
     - Target
   * - ``clk_core`` insertion, func, slow
     - 4.51 ns
     - 3.87 ns
     - 3.5 ns
   * - skew, func, slow, every sink
     - 0.91 ns
     - 0.68 ns
     - 0.6 ns
   * - skew, shift, slow
     - 1.46 ns
     - 1.34 ns
     - 0.6 ns
   * - setup WNS, extracted, slow
     - -0.516 ns
     - -0.477 ns
     - 0
   * - hold WNS inside the core, fast
     - -0.066 ns
     - -0.034 ns
     - 0
   * - hold cells on SRAM inputs
     - 473
     - 450
     -

The insertion and skew are closer to their targets than on the first pass
but still over: the late end in shift mode is the ``out_ready`` capture
register on the falling edge of the port clock. The scan chains came out as
before (2528, 2528, 2528 and 2522 flops, 3 lockup latches each). These are
the flow's own reports, in one session per corner; the sign-off command has
not yet run on this layout, and the seal ring and fill were still being
added when this record was written.

.. image:: routed.png
   :width: 400
