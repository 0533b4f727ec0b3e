Release 1.1: sign-off of commit 3722a1d
=======================================

How the run was made
--------------------

In ``/var/cache/fluke_rx/rel2``, a copy of the release 1.0 clone (its
``build/`` included), six threads for the late stages (the pinned count):

1. The routed database is release 1.0's: ``make route`` at b4a7f5d from a
   clean clone (release-1.0.rst). No input of a stage up to routing changed
   since, so every stamp to routing kept its content hash.
2. The copy moved to 52b6006, whose changes are the ECO stage's
   (``flow/eco.tcl``, ``flow/long_nets.tcl``, ``flow/antenna_margin.tcl``,
   the rounds in ``flow/late.mk``). ``make signoff SIGNOFF_ARGS=--record``
   ran the ECO stage (07:54 to 09:21), the final views, seal ring and fill,
   ``make views`` (to 09:29), and started the sign-off command. Two earlier
   starts of that ECO stage, at cd4f177 and 5a29abc, were stopped in their
   first round when a trial round showed that the resizer could stop a
   session with RSZ-0074 (eco.rst).
3. The sign-off command read setup as met and failed its slack item on the
   stale pending row of release 1.0 ("nothing fails under the pending row:
   remove the row"). That run was stopped, the copy moved to 3722a1d, which
   removes the row and changes nothing else, and ``make signoff
   SIGNOFF_ARGS=--record`` found every stage current and ran
   ``tests/signoff.sh``: the sign-off command (``-j 10``, 09:34 to 11:35)
   and the own checks beside it. Every result below comes from that
   commit's files.

Verdict
-------

::

  SIGNOFF OPEN fluke_rx (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item is the ``tool:`` row of ``routing.top_layer`` (the 49
port nets on the bond pads' TopMetal2), which ``scripts/routing_layers.tcl``
stands in for and which passes. ``lock`` finds no locked limits to compare
in a clone outside the project's working folder; CI compares them.
``record`` wrote 16 figures to ``runs/signoff.csv``, committed with this
record as that command wrote it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 36 of 36 items: setup 0.0606 ns at the slow corner in func
       (0.0419 ns short in release 1.0), hold 0.0501 ns at the fast corner
       in both modes, every removal and recovery met
   * - design, size, structure, placement, bench, antenna, grid, crossings, parasitics, electrical, corners, coverage, macros, constrained, exceptions, clocks, sdc, lvs, power, equiv, drc, ir, rtl, mutants, gatesim, goals
     - pass. Electrical 19 of 19 (12 pad pins face the board, load held to
       their tables' range); clocks 19 of 19, clock-pin slew 134 ps; LVS 25
       of 25; DRC 3 of 3 items, 0 violations (838 markers where a bond pad
       meets its I/O cell, inside black boxes, not counted); power 89.76 mW
       in the virus window; worst static drop 6.07 mV on VDD; coverage
       95.2% of lines and 91.3% of branches; mutants 27 of 30 and 15 of 20;
       gate-level simulation 14 of 14
   * - routing (pending, ``tool:``)
     - top_layer: the 49 port nets on the bond pads' TopMetal2, as before;
       5 of 6 items pass

Own checks
----------

``tests/signoff.sh`` on the final views of the same build: 8 of 9 pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``scripts/scan_shift.py``)
     - pass: all four chains (2,562, 2,562, 2,562 and 2,555 flops)
   * - MBIST on the final netlist (``scripts/mbist_sim.py``)
     - pass: 7 of 7 memories
   * - four-state simulation (``scripts/xprop_sim.py``)
     - pass: no unknown on a control output, RTL and final netlist (to
       420 us)
   * - clock insertion and skew (``scripts/clock_insertion.tcl``)
     - FAIL: shift ``clk_core`` skew 0.601 ns against 0.6 ns (earliest leaf
       ``u_reg_ring.status_copy[196]`` at 2.830 ns, latest
       ``u_fft.u_cmul.im_neg[2]`` at 3.431 ns). Insertion 3.431 ns in both
       modes (limit 3.5); func skew ``clk_core`` 0.481 ns, ``clk_smp``
       0.358 ns, ``clk_ring`` 0.200 ns. The latest leaf was 3.403 ns in
       release 1.0: the ECO stage's first round routed its clock-gate
       clone's leaf net again (eco.rst)
   * - routing layers (``scripts/routing_layers.tcl``)
     - pass: no signal or clock wire or via above Metal5; 49 port pin
       shapes above it, all on bond pads
   * - SRAM hold cells (``scripts/sram_hold_cells.tcl``)
     - pass: 900 delay cells and no hold buffer on the inputs of the seven
       SRAMs, 1,650 other buffers
   * - IR maps (``scripts/ir_maps.py``)
     - pass: 6.07 mV on VDD at ``_236879_``, 5.68 mV on VSS at
       ``clkbuf_4_3_1_core_clk_core`` (``ir_vdd_1.1.png``,
       ``ir_vss_1.1.png``)
   * - antenna ratios with diodes per net (``scripts/antenna_strict.sh``)
     - pass: 0 markers on the final GDS (15 on ``wire5828`` in release
       1.0); the ECO stage put 58 diodes at gates within 10% of a limit

Excerpt of the clock check::

       early 2.950 ns u_core.g_ch[0].u_dec.mul_high[9]$_DFF_P_/CLK (clk_core rise)
       late  3.431 ns u_core.u_fft.u_cmul.im_neg[2]$_DFF_P_/CLK (clk_core rise)
  PASS func clk_core insertion 3.431 ns (limit 3.5), 0 leaves over
  PASS func clk_core skew 0.481 ns (limit 0.6)
       early 2.019 ns u_core.u_smp_capture.iq_q[13]$_DFF_P_/CLK (clk_smp rise)
       late  2.377 ns u_core.u_smp_capture.overflows[6]$_DFFE_PN0P_/CLK (clk_smp rise)
  PASS func clk_smp insertion 2.377 ns (limit 3.5), 0 leaves over
  PASS func clk_smp skew 0.358 ns (limit 0.6)
       early 1.626 ns u_core.u_reg_ring.status_copy[196]$_DFFE_PN0P_/CLK (clk_ring rise)
       late  1.827 ns u_core.u_reg_ring.status_copy[109]$_DFFE_PN0P_/CLK (clk_ring rise)
  PASS func clk_ring insertion 1.827 ns (limit 3.5), 0 leaves over
  PASS func clk_ring skew 0.200 ns (limit 0.6)
       early 2.830 ns u_core.u_reg_ring.status_copy[196]$_DFFE_PN0P_/CLK (clk_core rise)
       late  3.431 ns u_core.u_fft.u_cmul.im_neg[2]$_DFF_P_/CLK (clk_core rise)
  PASS shift clk_core insertion 3.431 ns (limit 3.5), 0 leaves over
  FAIL shift clk_core skew 0.601 ns (limit 0.6)
  FAIL clock insertion and skew by skew group

The ECO stage
-------------

eco.rst, "The release 1.1 build", has each round's figures: func at the
slow corner went from -0.736 ns (routed) to -0.124, -0.152, -0.090 and
+0.043 ns over four rounds, each extracted again; the fifth round changed
nothing but the clock trunk's nets. Sign-off reads 0.0606 ns on the final
layout.

The release bars on release 1.0
-------------------------------

``signoff run signoff/fluke_rx.toml --release -j 6 --out
build/signoff/release`` on the views of release 1.0 (files of 9f18d23), run
again from 07:12 to 10:24 after the first attempt was cut off::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    7 of 7 items passed, 62 s
  PASS  bench        12 of 12 items passed, 72 s
  PASS  crossings    5 of 5 items passed, 119 s
  PASS  placement    3 of 3 items passed, 160 s
  PASS  coverage     3 of 3 items passed, 182 s
  PASS  antenna      1 of 1 items passed, 209 s
  PASS  parasitics   3 of 3 items passed, 235 s
  PASS  electrical   19 of 19 items passed, 236 s
  PASS  corners      12 of 12 items passed, 240 s
  PASS  grid         11 of 11 items passed, 245 s
  FAIL  slack        35 of 36 items passed, 245 s
  PASS  constrained  19 of 19 items passed, 331 s
  PASS  clocks       19 of 19 items passed, 332 s
  PASS  exceptions   3 of 3 items passed, 332 s
  PASS  sdc          22 of 22 items passed, 332 s
  PASS  macros       11 of 11 items passed, 500 s
  PASS  lvs          25 of 25 items passed, 2860 s
  PASS  drc          3 of 3 items passed, 3748 s
  PASS  power        5 of 5 items passed, 4176 s
  FAIL  routing      5 of 6 items passed, 4235 s
  PASS  ir           2 of 2 items passed, 4738 s
  PASS  equiv        6 of 6 items passed, 5276 s
  PASS  rtl          6 of 6 items passed, 9838 s
  PASS  mutants      2 of 2 items passed, 10680 s
  PASS  gatesim      14 of 14 items passed, 11485 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL fluke_rx (not signed off): 27 passed; failed: routing, slack; not applicable: lock, frozen, rebuilt, levels, faults

Under the release bars the pending items fail: slack (-0.0419 ns, that
build's miss, closed in this one) and routing (the ``tool:`` row). The
release bars were not run on this build.

Figures of the build
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - cells
     - 135,826 after synthesis (sign-off's count); 63,875 logic cells
     - sign-off's ``size``
   * - die
     - 2,531 um square, 6,405,961 um2
     - sign-off's figures
   * - wire
     - 4,030,504 um; Metal4 889,705 um, Metal5 397,594 um
     - sign-off's figures
   * - throughput, offset latency
     - 12.000 core cycles a sample word, 3,183 cycles
     - sign-off's bench runs
   * - power, drop
     - 89.76 mW; 6.07 mV (0.51%) VDD, 5.68 mV (0.47%) VSS
     - sign-off's ``power`` and ``ir``, ``scripts/ir_maps.py``
   * - clock insertion, skew
     - 3.431 ns; func 0.481 ns, shift 0.601 ns
     - ``scripts/clock_insertion.tcl``

Excerpt of the sign-off log of the recorded run::

  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  placement    3 of 3 items passed, 53 s
  PASS  bench        12 of 12 items passed, 58 s
  PASS  antenna      1 of 1 items passed, 78 s
  PASS  grid         11 of 11 items passed, 110 s
  PASS  crossings    5 of 5 items passed, 116 s
  PASS  parasitics   3 of 3 items passed, 136 s
  PASS  electrical   19 of 19 items passed, 136 s
  PASS  corners      12 of 12 items passed, 142 s
  PASS  slack        36 of 36 items passed, 143 s
  PASS  coverage     3 of 3 items passed, 206 s
  PASS  macros       11 of 11 items passed, 212 s
  PASS  constrained  19 of 19 items passed, 237 s
  PASS  exceptions   3 of 3 items passed, 242 s
  PASS  clocks       19 of 19 items passed, 242 s
  PASS  sdc          22 of 22 items passed, 246 s
  OPEN  routing      5 of 6 items passed, 663 s
  PASS  lvs          25 of 25 items passed, 1732 s
  PASS  power        5 of 5 items passed, 3681 s
  PASS  equiv        6 of 6 items passed, 4863 s
  PASS  drc          3 of 3 items passed, 5133 s
  PASS  ir           2 of 2 items passed, 5331 s
  PASS  rtl          6 of 6 items passed, 5911 s
  PASS  mutants      2 of 2 items passed, 5997 s
  PASS  gatesim      14 of 14 items passed, 7236 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN fluke_rx (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
