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

Own checks on the final views
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist (``scripts/scan_shift.py``)
     - chains 1 to 3 pass (every alternating and random bit out after
       exactly 2528, 2528 and 2522 shifts); chain 0 fails, because the
       ``out_port`` register that captures ``out_ready`` on the falling
       edge sits at position 2522 of 2528 and shortens the shift by one.
       The ring's soft-reset bits and all 12 synchronizer stages are on the
       chains, and shifting through them reset nothing.
   * - MBIST through the ring, final netlist (``scripts/mbist_sim.py``)
     - 7 of 7 memories pass
   * - insertion and skew from the pad (``scripts/clock_insertion.tcl``)
     - func: insertion 3.868 ns, skew 1.426 ns over every sink, the early
       end being the port-clock divider at 2.442 ns, which is tapped early
       on purpose; shift: skew 2.078 ns, the late end being the
       ``out_ready`` register at 4.519 ns. ``clk_smp`` and ``clk_ring``
       pass (2.152 and 1.754 ns, skew 0.219 and 0.172 ns)
   * - hold cells on SRAM inputs (``scripts/sram_hold_cells.tcl``)
     - 869 delay cells and 1,069 other buffers on the inputs of the seven
       SRAMs
   * - sign-off ``size``, ``structure``, ``placement``, ``antenna``,
       ``crossings`` (with the crossings listed by scheme)
     - pass
   * - sign-off ``routing``
     - fails only on the port nets on the bond pads (tool row)

Sign-off timing on this layout (``--only timing,layout``) passes corners,
sdc, constrained, exceptions, clocks and parasitics, and fails:

::

  fail setup/func/slow_1p08V_125C: -0.9404 ns, u_core.u_fft.stage[2] to
       u_core.g_ch[1].u_bb.u_sram.addr_q[7]; 117 of 20840 endpoints miss
  fail removal/func/slow_1p08V_125C: -2.7754 ns, rst_n to the port reset synchronizer
  fail hold/func/slow_1p08V_125C: -1.5914 ns, smp_iq[18] to u_core.u_smp_capture.iq_q[18]
  fail output_setup/shift/slow_1p08V_125C: -2.2111 ns, clk_core to clk_out
  fail slew and capacitance: the output pads at the 10 pF board load

Power and IR drop pass on the virus workload, from its first estimate to
its end: 87.2 mW in all (clock 35.3 mW, sequential 40.0 mW, macros 2.6 mW,
pads 3.7 mW) at the typical corner, and a worst static drop of 10.29 mV on
VDD and 9.12 mV on VSS (0.86% and 0.76%, limit 1.6%). The drop is highest in
the middle of the east half, between the supply pads:

.. image:: ir_vdd.png
   :width: 256

.. image:: ir_vss.png
   :width: 256

The FFT's read address to the burst buffers crosses the core from the FFT to
a buffer in the north row, so the register at the SRAM pins is where the
extra stage must go, together with the one after the butterfly add.

The flow's own clock report leaves the divider registers out of the skew,
which is why it reads 0.684 ns where our script reads 1.426 ns.

.. image:: routed.png
   :width: 400
