Release 1.2: sign-off of commit b422c0e from a clean clone
==========================================================

How the run was made
--------------------

From a clean clone of b422c0e in ``/var/cache/fluke_rx/rel4`` on a new
machine, eight threads for the stages to placement and six for the late ones
(the pinned counts), ``make signoff SIGNOFF_ARGS=--record`` ran every stage
from synthesis to the filled GDS, ``make views``, then ``tests/signoff.sh``:
the sign-off command (``-j 10``) and the own checks beside it. The flow's
files are those of f22e704, which adds the ECO stage's clock rounds; the
commits after it change records, documents and the pending list's wording
only. Every result below comes from this one run.

Synthesis to the routed database took 74 minutes (15:16 to 16:30). The routed
layout read -0.736 ns of setup in func at the slow corner and 0.196 ns of
hold with 0 overflow and 0 router violations, as release 1.0's did at
b4a7f5d, so the stages up to routing repeat exactly at the pinned thread
counts. The ECO stage took 108 minutes (16:30 to 18:18), the final stage,
seal ring, fill and ``make views`` 11 minutes (to 18:29), and the sign-off
command 134 minutes (18:29 to 20:43). A trial of the early SRAM clock tap ran beside the late
stages and most of the sign-off on four threads (sram-inputs.rst), so these
times do not compare with release 1.1's.

Verdict
-------

::

  SIGNOFF OPEN fluke_rx (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The one open item is the ``tool:`` row of ``routing.top_layer``, tried again
in this run: the same 49 port nets on the bond pads' TopMetal2, which
``scripts/routing_layers.tcl`` stands in for and which passes. ``lock`` finds
no locked limits to compare in a clone outside the project's working folder;
CI compares them. ``record`` wrote 16 figures to ``runs/signoff.csv``,
committed with this record as that command wrote it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 36 of 36 items: setup 0.0606 ns at the slow corner in func,
       hold 0.0501 ns at the fast corner, every removal and recovery met
   * - design, size, structure, placement, bench, antenna, grid, crossings, parasitics, electrical, corners, coverage, macros, constrained, exceptions, clocks, sdc, lvs, power, equiv, drc, ir, rtl, mutants, gatesim, goals
     - pass. Electrical 19 of 19 (12 pad pins face the board, load held to
       their tables' range); clocks 19 of 19, clock-pin slew 134.2 ps; LVS 25
       of 25; DRC 3 of 3 items, 0 violations (838 markers where a bond pad
       meets its I/O cell, inside black boxes, not counted); power 89.76 mW
       in the virus window; worst static drop 6.07 mV on VDD and 5.68 mV on
       VSS; coverage 95.2% of lines and 91.3% of branches; mutants 27 of 30
       and 15 of 20; gate-level simulation 14 of 14
   * - routing (pending, ``tool:``)
     - top_layer: the 49 port nets on the bond pads' TopMetal2, as before;
       5 of 6 items pass

Own checks
----------

``tests/signoff.sh`` on the final views of the same build: 9 of 9 pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``scripts/scan_shift.py``)
     - pass: all four chains (2,562, 2,562, 2,562 and 2,555 flops), every
       bit out after exactly the chain's length
   * - MBIST on the final netlist (``scripts/mbist_sim.py``)
     - pass: 7 of 7 memories
   * - four-state simulation (``scripts/xprop_sim.py``)
     - pass: no unknown on a control output, RTL (to 8,120 us) and final
       netlist (to 420 us)
   * - clock insertion and skew (``scripts/clock_insertion.tcl``)
     - pass: insertion 3.431 ns in both modes (limit 3.5); func skew
       ``clk_core`` 0.481 ns, ``clk_smp`` 0.358 ns, ``clk_ring`` 0.225 ns;
       shift ``clk_core`` 0.548 ns (0.601 ns in release 1.1), limit 0.6
   * - routing layers (``scripts/routing_layers.tcl``)
     - pass: no signal or clock wire or via above Metal5; 49 port pin
       shapes above it, all on bond pads
   * - SRAM hold cells (``scripts/sram_hold_cells.tcl``)
     - pass: 900 delay cells and no hold buffer on the inputs of the seven
       SRAMs, 1,650 other buffers
   * - IR maps (``scripts/ir_maps.py``)
     - pass: 6.07 mV on VDD at ``_236879_``, 5.68 mV on VSS at
       ``clkbuf_4_3_1_core_clk_core`` (``ir_vdd_1.2.png``,
       ``ir_vss_1.2.png``)
   * - antenna ratios with diodes per net (``scripts/antenna_strict.sh``)
     - pass: 0 markers on the final GDS; the ECO stage put 58 diodes at
       gates within 10% of a limit

Excerpt of the clock check::

       early 2.950 ns u_core.g_ch[0].u_dec.mul_high[9]$_DFF_P_/CLK (clk_core rise)
       late  3.431 ns u_core.u_fft.u_cmul.im_neg[2]$_DFF_P_/CLK (clk_core rise)
  PASS func clk_core insertion 3.431 ns (limit 3.5), 0 leaves over
  PASS func clk_core skew 0.481 ns (limit 0.6)
       early 2.019 ns u_core.u_smp_capture.iq_q[13]$_DFF_P_/CLK (clk_smp rise)
       late  2.377 ns u_core.u_smp_capture.overflows[6]$_DFFE_PN0P_/CLK (clk_smp rise)
  PASS func clk_smp insertion 2.377 ns (limit 3.5), 0 leaves over
  PASS func clk_smp skew 0.358 ns (limit 0.6)
       early 1.711 ns u_core.u_reg_ring.shift[115]$_DFFE_PN0P_/CLK (clk_ring rise)
       late  1.936 ns u_core.u_reg_ring.status_copy[68]$_DFFE_PN0P_/CLK (clk_ring rise)
  PASS func clk_ring insertion 1.936 ns (limit 3.5), 0 leaves over
  PASS func clk_ring skew 0.225 ns (limit 0.6)
       early 2.884 ns u_core.u_smp_capture.iq_q[13]$_DFF_P_/CLK (clk_core rise)
       late  3.431 ns u_core.u_fft.u_cmul.im_neg[2]$_DFF_P_/CLK (clk_core rise)
  PASS shift clk_core insertion 3.431 ns (limit 3.5), 0 leaves over
  PASS shift clk_core skew 0.548 ns (limit 0.6)
  PASS clock insertion and skew by skew group in both modes

The ECO stage
-------------

eco.rst, "The release 1.2 build", has each round's figures. Rounds 1 to 5
repeated release 1.1's (func at the slow corner -0.736 ns routed, then
-0.124, -0.152, -0.090 and +0.043 ns, each extracted again). The shift clock
round stepped the three ring-tree buffers that clock the earliest leaves
from ``buf_8`` to ``buf_4`` and took the shift skew from 0.601 to 0.548 ns on
the wires as extracted. The func clock round found every group within
0.57 ns, the further setup round was skipped at 0.061 ns, and the func hold
round put in two cells (0.022 to 0.050 ns). Every round that routed ended
with 0 router and 0 antenna violations.

Not run
-------

``signoff run --release`` (about three hours) was not run on this build or
on release 1.1. Under the release bars a pending item fails, so it would end
SIGNOFF FAIL on the routing row at least.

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
     - 4,030,510 um
     - sign-off's figures
   * - throughput, offset latency
     - 12.000 core cycles a sample word, 3,183 cycles
     - sign-off's bench runs
   * - power, drop
     - 89.76 mW; 6.07 mV (0.51%) VDD, 5.68 mV (0.47%) VSS
     - sign-off's ``power`` and ``ir``, ``scripts/ir_maps.py``
   * - clock insertion, skew
     - 3.431 ns; func 0.481 ns, shift 0.548 ns
     - ``scripts/clock_insertion.tcl``

Excerpt of the sign-off log of the recorded run::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  placement    3 of 3 items passed, 44 s
  PASS  size         2 of 2 items passed, 59 s
  PASS  structure    7 of 7 items passed, 61 s
  PASS  bench        12 of 12 items passed, 84 s
  PASS  antenna      1 of 1 items passed, 98 s
  PASS  grid         11 of 11 items passed, 141 s
  PASS  parasitics   3 of 3 items passed, 169 s
  PASS  electrical   19 of 19 items passed, 171 s
  PASS  corners      12 of 12 items passed, 175 s
  PASS  slack        36 of 36 items passed, 178 s
  PASS  crossings    5 of 5 items passed, 225 s
  PASS  macros       11 of 11 items passed, 237 s
  PASS  clocks       19 of 19 items passed, 321 s
  PASS  constrained  19 of 19 items passed, 321 s
  PASS  exceptions   3 of 3 items passed, 321 s
  PASS  sdc          22 of 22 items passed, 322 s
  PASS  coverage     3 of 3 items passed, 327 s
  OPEN  routing      5 of 6 items passed, 2929 s
  PASS  lvs          25 of 25 items passed, 4317 s
  PASS  drc          3 of 3 items passed, 6123 s
  PASS  power        5 of 5 items passed, 6424 s
  PASS  equiv        6 of 6 items passed, 6465 s
  PASS  ir           2 of 2 items passed, 6563 s
  PASS  rtl          6 of 6 items passed, 7036 s
  PASS  mutants      2 of 2 items passed, 7123 s
  PASS  gatesim      14 of 14 items passed, 8013 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN fluke_rx (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record
