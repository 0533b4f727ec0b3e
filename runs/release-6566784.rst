Sign-off of commit 6566784
==========================

``make gds`` ran from a clean clone of commit 6566784 (71.6 minutes at the
pinned thread counts). Before the sign-off step the clone moved to commit
235b92b, which changes only ``signoff/pending``, so no stage's content hash
changed, and ``make signoff SIGNOFF_ARGS=--record`` then ran the sign-off
command and the own checks on those views. The flow's inputs are those of
commit 16d727c, and the final netlist came out bit for bit the same as that of
the ``make gds`` of 16d727c. The verdict::

  SIGNOFF OPEN fluke_rx (not signed off): 24 passed; open: mutants, routing,
  slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults,
  record

``lock`` finds no locked limits to compare in a clone outside the project's
working folder; CI compares them. ``record`` wrote its 16 figures to
``runs/signoff.csv`` (committed with this record); later runs compare
against them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, placement, size, structure, bench, antenna, parasitics, grid,
       corners, crossings, macros, exceptions, constrained, clocks, sdc,
       coverage, equiv, rtl, lvs, power, ir, drc, gatesim, goals
     - pass; DRC with density passes (838 pad-to-bond-pad markers inside the
       black boxes not counted), LVS 25 of 25; power 89.6 mW in the virus
       window; worst static drop 10.00 mV (0.83%); clock-pin slew 148 ps
       at the typical corner (limit 150); gate-level runs of both netlists
       pass from three random starts and all ones (5,400 s; the 28 ms
       recovery run took 58 minutes a start on the final netlist)
   * - slack (pending)
     - setup -0.838 ns on 45 endpoints, FFT multiplier (``x_re_q`` to
       ``product_im``), single-strength cells driving 80 to 120 fF; hold
       -0.045 ns in func on 8 FFT memory A data inputs; in shift, removal
       from ``rst_n`` -0.571 ns (45 to 311 endpoints by corner) and hold
       from ``ring_en`` -0.215 ns (189 endpoints)
   * - electrical (pending)
     - 15 SRAM address and data pins at up to 1.551 ns of slew (limit
       0.595 ns), each behind a hold delay cell about 240 um away
   * - routing (pending, ``tool:``)
     - the 49 port nets on the bond pads' TopMetal2, as before
   * - mutants (pending)
     - 21 of 30 and 15 of 20, as in CI

Diagnosis of the timing misses. The flow's repairs before routing time
wires with the platform's per-micron estimate. On this layout the estimate
put the fanout buffer on ``rst_n`` at 0.73 ns, where the extracted layout
gives 0.24 ns, so the hold stage passed the shift mode's removal checks from
``rst_n`` that now miss by 0.57 ns. The same estimate passed delay cells that
stand 240 um from an SRAM and drive 0.16 pF once routed (the slew misses).
Sign-off reads the worst setup path 0.385 ns below the flow's own extracted
view (-0.838 against -0.453 ns).

Own checks on the final views (``build/own`` of the run):

- scan shift: FAIL, chain 0 one shift early (chains 1 to 3 pass). The lockup
  latch ahead of the falling-edge ``out_ready`` register opens on the edge on
  which that register samples; sign-off's shift hold check of that path meets
  by 0.13 ns, so in silicon the register samples first. The zero-delay latch
  model let the new bit through in the same time step. Commit 9108103 gives
  the latch model 10 ps; ``scripts/scan_shift.py`` with it passes all four
  chains on the same netlist (run on the identical netlist of 16d727c).
- MBIST 7 of 7; four-state pass on the RTL and the netlist; 890 delay cells
  on SRAM inputs; IR maps pass (``ir_vdd_6566784.png``,
  ``ir_vss_6566784.png``: 10.00 mV and 9.15 mV).
- antenna check with diodes per net (``scripts/antenna_strict.sh``): 30 markers
  on gates inside the SRAMs (68 on 4330239).
- clock insertion: 3.371 ns in func (pass), 3.910 ns in shift at the
  falling-edge ``out_ready`` register; skew 1.421 ns in func with the
  early-tapped divider registers (0.368 ns over every other ``clk_core``
  sink), 1.961 ns in shift.

.. image:: ir_vdd_6566784.png
   :width: 256

.. image:: ir_vss_6566784.png
   :width: 256
