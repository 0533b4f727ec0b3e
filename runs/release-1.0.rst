Release 1.0: sign-off of commit 9f18d23
=======================================

How the run was made
--------------------

From a clean clone in ``/var/cache/fluke_rx/rel`` on eight threads for the
flow's early stages and six for the late ones (the pinned counts):

1. ``make route`` at commit b4a7f5d, synthesis to the routed database,
   01:53 to 02:55 (62 minutes).
2. The clone moved to 3c15911, whose flow changes only the ECO stage
   (``flow/eco.tcl``, ``flow/long_nets.tcl``, the rounds in
   ``flow/late.mk``) and ``tests/signoff.sh``. No input of a stage up to
   routing changed, so every stamp to routing kept its content hash. ``make
   signoff SIGNOFF_ARGS=--record`` ran the ECO stage, 02:55 to 04:08, and was
   stopped once the ECO stage was stamped, so that the pending list could
   follow the final layout's figures.
3. The clone moved to 9f18d23, which changes only ``signoff/pending`` and
   records, and ``make signoff SIGNOFF_ARGS=--record`` ran the final views,
   seal ring and fill, ``make views`` (04:19 to 04:29), then the sign-off
   command (``-j 10``) and the own checks beside it. At 9f18d23 ``make -n
   views`` finds nothing to do, so every result comes from that commit's
   files.

``signoff run --release`` ran on the same views in a second folder, at low
priority beside the recorded run (``-j 5``); its verdict is below.

Verdict
-------

::

  SIGNOFF OPEN fluke_rx (not signed off): 26 passed; open: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` finds no locked limits to compare in a clone outside the project's
working folder; CI compares them. ``record`` wrote 16 figures to
``runs/signoff.csv``, which is committed with this record as that command
wrote it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, placement, size, structure, bench, antenna, grid, crossings, parasitics, electrical, corners, macros, coverage, exceptions, constrained, clocks, sdc, lvs, power, ir, equiv, rtl, mutants
     - pass. Electrical 19 of 19 (12 pad pins listed under ``[[timing.macro_pin]]`` face the board: sign-off holds their load to their delay tables' range and does not judge their slew); clocks 19 of 19; LVS 25 of 25; power 89.7 mW in the virus window (activity from a run without cell delays, so glitch power is left out); worst static drop 6.08 mV on VDD at ``clk_core_early15274`` and 5.69 mV on VSS at ``clkbuf_4_3_1_core_clk_core``; mutants 27 of 30 and 15 of 20, survivors 19, 20 and 24 of this run's draw (a constant bit in ``demod_mult.v``, ``cfg_ack`` never reset, ``test_mode`` at a clock gate)
   * - slack (pending)
     - setup/func/slow_1p08V_125C -0.041878 ns, ``u_core.u_nco.sin_q[1]`` to ``u_core.u_nco.sum_real[19]``; 1 of 23,311 endpoints misses. Every other item of the 36 passes: hold 0.0513 ns at the fast corner in both modes (in func at an input of the ``g_ch[0]`` SRAM)
   * - routing (pending, ``tool:``)
     - top_layer: the 49 port nets on the bond pads' TopMetal2, as before; 5 of 6 items pass
   * - N/A
     - lock (no locked limits outside the project's working folder; CI compares them), frozen, rebuilt
   * - drc, gatesim, goals, record
     - pass. DRC 3 of 3 items, 0 violations (838 markers where a bond pad meets its I/O cell, inside black boxes, not counted); gate-level simulation 14 of 14 items, the seven bench runs on both netlists from three random starts and all ones; goals 3 of 3. record: N/A, 16 figures written

Own checks
----------

``tests/signoff.sh`` on the final views of the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``scripts/scan_shift.py``)
     - pass: all four chains (2,562, 2,562, 2,562 and 2,555 flops), 7,750
       bits each come out after exactly their length
   * - MBIST on the final netlist (``scripts/mbist_sim.py``)
     - pass: 7 of 7 memories
   * - four-state simulation (``scripts/xprop_sim.py``)
     - FAIL in the run: Icarus stopped on a second model of
       ``sg13g2_dllrq_1``, since the lockup-latch model of 9108103 was added
       to the netlist models and the kit's Verilog already defines the cell.
       Commit 12d1c74 leaves that model out of this simulation only; with it
       the check passes on the same final netlist (RTL to 8,120 us, netlist
       to 420 us, no unknown on any control output after reset)
   * - clock insertion and skew (``scripts/clock_insertion.tcl``)
     - pass: func ``clk_core`` 3.403 ns and 0.453 ns, ``clk_smp`` 2.377 and
       0.358 ns, ``clk_ring`` 1.826 and 0.200 ns; shift ``clk_core``
       3.403 ns and 0.572 ns (limits 3.5 and 0.6 ns)
   * - routing layers (``scripts/routing_layers.tcl``)
     - pass: no signal or clock wire or via above Metal5; 49 port pin
       shapes above it, all on bond pads
   * - SRAM hold cells (``scripts/sram_hold_cells.tcl``)
     - pass: 899 delay cells and no hold buffer on the inputs of the seven
       SRAMs, 1,650 other buffers, longest chain 13 cells
   * - IR maps (``scripts/ir_maps.py``)
     - not reached in the run when this record was written, as it follows
       the sign-off command. Run by hand on that run's ``ir`` folder
       (``--top-mv 10 --tag 1.0``): pass, 6.08 mV on VDD and 5.69 mV on VSS,
       ``ir_vdd_1.0.png`` and ``ir_vss_1.0.png``
   * - antenna ratios with diodes per net (``scripts/antenna_strict.sh``)
     - FAIL: 15 markers, the three gates of ``wire5828`` (``sg13g2_buf_4``
       at 1686, 1935 um), each flagged on Metal3 and on every layer above it
       at a cumulative ratio of 200.47 against 200 (Metal3 alone 199.15).
       Its input net runs 318 um from ``wire5829``, a buffer of an SRAM's
       read data, with no diode of its own, the same net as in closure
       trial 2, which the ECO rounds did not touch. No marker is at an SRAM
       input. Sign-off's antenna check, with the kit's deck, passes it

The ECO stage
-------------

runs/eco.rst has each round's figures. In short: func at the slow corner
went from -0.736 ns (routed) to -0.087, -0.019 and -0.042 ns over three
rounds, each extracted again; the long-net step put 44 buffers at drivers
and sized 30 buffers up, and the 77 buffers that ``repair_design`` added were
sized to ``buf_4``. Every round routed with 0 router and 0 antenna
violations.

The release bars
----------------

``signoff run signoff/fluke_rx.toml --release -j 5 --out
build/signoff/release``, started at 04:29 on the same views at low priority.
Under the release bars a pending item fails, and the kit's extra DRC rules
are not run (over 10,000 cells). Its lines so far::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 74 s
  PASS  structure    7 of 7 items passed, 84 s
  PASS  placement    3 of 3 items passed, 184 s
  PASS  bench        12 of 12 items passed, 225 s
  PASS  antenna      1 of 1 items passed, 262 s
  PASS  crossings    5 of 5 items passed, 310 s
  PASS  coverage     3 of 3 items passed, 335 s
  PASS  grid         11 of 11 items passed, 473 s
  PASS  electrical   19 of 19 items passed, 643 s
  PASS  parasitics   3 of 3 items passed, 648 s
  FAIL  slack        35 of 36 items passed, 679 s
  PASS  corners      12 of 12 items passed, 680 s
  PASS  lvs          25 of 25 items passed, 4811 s
  PASS  drc          3 of 3 items passed, 4954 s
  PASS  exceptions   3 of 3 items passed, 5228 s
  PASS  clocks       19 of 19 items passed, 5228 s
  PASS  constrained  19 of 19 items passed, 5228 s
  PASS  sdc          22 of 22 items passed, 5228 s
  PASS  macros       11 of 11 items passed, 6446 s
  FAIL  routing      5 of 6 items passed, 7266 s

That run was cut off at 07:02 before it ended. It ran again on the same
views from 07:12 to 10:24 (``-j 6``) and ended::

  SIGNOFF FAIL fluke_rx (not signed off): 27 passed; failed: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults

Its slack and routing items fail under the release bars, as every pending
item must; every other check passes, DRC without the extra rules
(release-1.1.rst has its lines).

Figures of the build
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - cells after synthesis
     - 135,853, of which 71,888 buffers; 63,964 logic cells (10,241 flops,
       69 pads, 7 SRAMs)
     - ``synth_cells.rpt``
   * - die, core, utilization
     - 2,531 um square; core 1,810.08 x 1,810.62 um; 52.97% at the floorplan
     - ``floorplan.rpt``
   * - wire after routing
     - 4,016,271 um; Metal4 892,956 um, Metal5 412,928 um; no overflow
     - ``route.log``
   * - throughput, offset latency
     - 12.000 core cycles a sample word, 3,183 cycles
     - sign-off's bench runs (``FIGURE`` lines)
   * - mutants
     - 27 of 30 and 15 of 20 caught
     - sign-off's ``mutants/mutants.csv``
   * - power, drop
     - 89.7 mW; 6.08 mV (0.51%) VDD, 5.69 mV (0.47%) VSS
     - sign-off's ``power`` and ``ir``
   * - clock insertion, skew
     - 3.403 ns; func 0.453 ns, shift 0.572 ns
     - ``scripts/clock_insertion.tcl``

Excerpt of the sign-off log of the recorded run::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  design       14 of 14 items passed, 1 s
  PASS  placement    3 of 3 items passed, 36 s
  PASS  size         2 of 2 items passed, 38 s
  PASS  structure    7 of 7 items passed, 43 s
  PASS  bench        12 of 12 items passed, 87 s
  PASS  antenna      1 of 1 items passed, 90 s
  PASS  grid         11 of 11 items passed, 138 s
  PASS  crossings    5 of 5 items passed, 176 s
  PASS  parasitics   3 of 3 items passed, 193 s
  PASS  electrical   19 of 19 items passed, 196 s
  OPEN  slack        35 of 36 items passed, 207 s
  PASS  corners      12 of 12 items passed, 207 s
  PASS  macros       11 of 11 items passed, 226 s
  PASS  coverage     3 of 3 items passed, 320 s
  PASS  exceptions   3 of 3 items passed, 350 s
  PASS  constrained  19 of 19 items passed, 350 s
  PASS  clocks       19 of 19 items passed, 350 s
  PASS  sdc          22 of 22 items passed, 351 s
  OPEN  routing      5 of 6 items passed, 2590 s
  PASS  lvs          25 of 25 items passed, 2756 s
  PASS  power        5 of 5 items passed, 6545 s
  PASS  ir           2 of 2 items passed, 6731 s
  PASS  equiv        6 of 6 items passed, 6998 s
  PASS  rtl          6 of 6 items passed, 7037 s
  PASS  mutants      2 of 2 items passed, 7146 s
  PASS  drc          3 of 3 items passed, 8011 s
  PASS  gatesim      14 of 14 items passed, 8244 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN fluke_rx (not signed off): 26 passed; open: routing, slack; not applicable: lock, frozen, rebuilt
