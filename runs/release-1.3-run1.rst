Release 1.3, first release run: commit 0278d81 from a clean clone (not released)
===============================================================================

How the run was made
--------------------

From a clean clone of 0278d81 in ``/var/cache/fluke_rx/rel13``, at the pinned
thread counts, ``make signoff SIGNOFF_ARGS=--record`` ran every stage from
synthesis to the filled GDS, ``make views``, then ``tests/signoff.sh`` (the
sign-off command at ``-j 10`` and the own checks beside it), from 07:58 to
13:24. Synthesis to the hold stage took 16 minutes, routing 46 (to 09:00),
the ECO stage 117 (to 10:57), the final stage, seal ring, fill and views 10,
and sign-off 137. A scratch copy of the ECO stage and the functional power
runs ran beside it on four threads and one.

Verdict
-------

::

  SIGNOFF OPEN fluke_rx (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
  signoff: 8 passed, 1 failed

Sign-off gives the same verdict as release 1.2: the one open item is the
``tool:`` row of ``routing.top_layer``, tried again in this run with
signoff 1.6d and failing on the same 49 port nets on the bond pads'
TopMetal2. ``scripts/routing_layers.tcl`` stands in for it, and it passes.
Eight of the nine own checks pass. ``scripts/clock_insertion.tcl`` fails,
so this build is **not released**, and release 1.2 stays the released
design::

  FAIL func clk_core insertion 3.544 ns (limit 3.5), 104 leaves over
  FAIL func clk_core skew 0.616 ns (limit 0.6)
  PASS func clk_smp insertion 2.451 ns (limit 3.5), 0 leaves over
  PASS func clk_smp skew 0.329 ns (limit 0.6)
  PASS func clk_ring insertion 2.011 ns (limit 3.5), 0 leaves over
  PASS func clk_ring skew 0.353 ns (limit 0.6)
  FAIL shift clk_core insertion 3.544 ns (limit 3.5), 104 leaves over
  FAIL shift clk_core skew 0.718 ns (limit 0.6)

``--record`` rewrote runs/signoff.csv in the clone. That file is not
committed, since the build is not a release. Its figures are in the table
below.

Why the clock check fails
-------------------------

The routed layout met the clock limits in func, and missed them in shift,
before the clock rounds. On eco_5 (the last setup round, which the clock
rounds start from) the check read: insertion 3.488 ns, func skew 0.608 ns,
shift skew 0.667 ns. The shift round (eco_6) moved 8 buffers of the early
leaves down in drive and 22 leaf buffers of the latest leaves up, from
``buf_4`` to ``buf_8``. On the old wires it judged the result to be 3.414 ns
of insertion and 0.593 ns of shift skew. The same cells on the old wires read
3.414 ns and 0.490 ns of func skew in the check as well.

Routed again, the nets of those buffers grew longer. The parent net
``clknet_6_21_0_core_clk_core`` had 39 um of Metal2 and went to 433 um, and
its segment resistance rose from 975 to 1,751 ohm. The delay into
``clkbuf_leaf_103`` rose from 0.298 to 0.418 ns. The latest leaf,
``u_core.g_ch[0].u_dec.acc_high[91]``, went to 3.550 ns. The func round
after it found no size that helped.

Commit 7414a53 keeps the clock nets that a round routes again to Metal3 and
above. A scratch copy of this build ran from eco_5 through the rest of the
ECO stage with that change (``/var/cache/fluke_rx/fix13``). Each figure
below is on the next round's slow extraction:

.. list-table::
   :header-rows: 1

   * - after round
     - this run: insertion, func skew, shift skew
     - copy with 7414a53
   * - eco_5 (before the clock rounds)
     - 3.488, 0.608, 0.667 ns
     - same database
   * - eco_6 (shift clock round)
     - 3.550, 0.626, 0.729 ns
     - 3.513, 0.589, 0.692 ns
   * - eco_7 (func clock round)
     - 3.550, 0.621 (round's own figure)
     - 3.495, 0.568, 0.674 ns
   * - eco_10 (last slow round)
     - final: 3.544, 0.616, 0.718 ns
     - 3.496, 0.568, 0.675 ns

With the change, func passes, and shift still fails by 75 ps. The final
database of the copy was not extracted or checked. Two faults remain open:

- Shift skew is 0.667 ns before any trim. The earliest leaves are the
  register ring's (2.82 ns) behind the test-mode clock mux. In the routed
  trial they read 0.610 ns.
- A resized buffer's new wires cost about 0.1 ns that the round does not
  foresee.

Figures of the build
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This run
     - Source
   * - routed setup before the ECO stage, func, slow (flow, extracted)
     - -0.736 ns
     - +0.222 ns (global route -0.962, -0.069 after its repair); 0 overflow
     - route and eco_1 reports
   * - setup rounds that edited
     - 5
     - 2 (rounds 3 to 5 skipped at +0.304 ns)
     - ECO reports
   * - setup, hold in sign-off
     - +0.061, 0.050 ns
     - +0.264, 0.050 ns
     - sign-off ``slack``
   * - ``cell_area_um2``
     - 1,467,380
     - 1,442,530
     - sign-off
   * - ``power_mw``, virus window
     - 89.76
     - 80.05
     - sign-off ``power``
   * - static drop VDD / VSS
     - 6.07 / 5.68 mV
     - 5.55 / 5.00 mV (``ir_vdd_1.3_run1.png``, ``ir_vss_1.3_run1.png``)
     - sign-off ``ir``, ``scripts/ir_maps.py``
   * - delay cells on SRAM inputs, functional / BIST / total
     - 426 / 474 / 900
     - 186 / 272 / 458; 1,756 other buffers
     - ``scripts/sram_hold_cells.tcl``
   * - clock insertion; skew func / shift
     - 3.431; 0.481 / 0.548 ns
     - 3.544; 0.616 / 0.718 ns (fail)
     - ``scripts/clock_insertion.tcl``
   * - full-load functional run (``+test=all``), typical corner
     - 61.58 mW (rebuild of b422c0e)
     - 51.85 mW
     - ``scripts/functional_power.py``
   * - wire
     - 4,030,510 um
     - 3,991,170 um
     - sign-off
   * - LVS, DRC, equivalence, gate-level runs, mutants
     - pass
     - pass: LVS 25 of 25, DRC 3 of 3, gate-level 14 of 14
     - sign-off
   * - scan shift, MBIST, four-state, routing layers, strict antennas
     - pass
     - pass
     - own checks

The layout is ``runs/routed_1.3_run1.png``.

Not run
-------

- ``scripts/cell_classes.tcl`` was not run on this build, so closure's added
  area has no figure from it.
- ``signoff run --release`` was not run.
- The copy with 7414a53 had no final stage, sign-off or own checks.
