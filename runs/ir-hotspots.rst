IR drop under the power virus
=============================

Release 1.2
-----------

The same grid, the whole flow from a clean clone of b422c0e with the ECO
stage's clock rounds (release-1.2.rst). Sign-off's figures: 89.76 mW in the
virus window, worst drop 6.07 mV (0.506%) on VDD at ``clk_core_early15274``
and 5.68 mV (0.474%) on VSS. The maps of ``scripts/ir_maps.py``: 6.07 mV on
VDD at ``_236879_`` (1350.1, 1281.3) um and 5.68 mV on VSS at
``clkbuf_4_3_1_core_clk_core`` (1099.2, 929.6) um, 6 supply pads each, as in
release 1.1. Setup 0.0606 ns and hold 0.0501 ns in sign-off, insertion
3.431 ns, skew 0.481 ns in func and 0.548 ns in shift.

.. image:: ir_vdd_1.2.png
   :width: 45%
.. image:: ir_vss_1.2.png
   :width: 45%

Release 1.1
-----------

The same grid, the ECO stage of 52b6006 (release-1.1.rst). Sign-off's
figures: 89.76 mW in the virus window (clock 37.13 mW, sequential
40.43 mW, SRAMs 2.60 mW), worst drop 6.07 mV (0.506%) on VDD. The maps of
``scripts/ir_maps.py`` on that run's ``ir`` folder: 6.07 mV on VDD at
``_236879_`` (1350.1, 1281.3) um and 5.68 mV on VSS at
``clkbuf_4_3_1_core_clk_core`` (1099.2, 929.6) um, 6 supply pads each;
release 1.0 read 6.08 and 5.69 mV at 89.74 mW. Timing, insertion and skew on
this grid: setup 0.0606 ns and hold 0.0501 ns in sign-off, insertion
3.431 ns, skew 0.481 ns in func and 0.601 ns in shift, 1 ps over its limit
(release-1.1.rst, eco.rst).

.. image:: ir_vdd_1.1.png
   :width: 45%
.. image:: ir_vss_1.1.png
   :width: 45%

Release 1.0: the grid that ships
--------------------------------

Both grid changes below went into ``flow/pdn.tcl`` (57b8690) before the
closing runs, so that closure was judged on them. Sign-off's ``power`` and
``ir`` of release 1.0 (runs/release-1.0.rst) read::

  pass total: 89.74 mW on the run test=virus, mode func, corner typ_1p20V_25C
  pass drop/VSS: 0.474 % (at most 1.6), 5.69 mV at clkbuf_4_3_1_core_clk_core (1099.16, 929.577)
  pass drop/VDD: 0.50658 % (at most 1.6), 6.08 mV at clk_core_early15274 (1360.56, 1280.91)

The table sets the layout before the change (5b7e9e7, old grid, with
closure trial 1 for the timing after routing on the old grid) against
closure trial 2 (new grid, sign-off's ``power`` and ``ir`` run on its
layout alone) and release 1.0 (new grid, whole sign-off).

.. list-table::
   :header-rows: 1

   * - Figure
     - Old grid
     - Closure trial 2
     - Release 1.0
   * - worst drop VDD / VSS
     - 10.00 / 9.15 mV (5b7e9e7)
     - 6.08 / 5.69 mV
     - 6.08 / 5.69 mV
   * - hottest VDD tile, worst / mean
     - 10.00 / 8.04 mV at (1285, 1058) (5b7e9e7)
     - 6.08 / 5.83 mV at (1285, 1210)
     - 6.08 / 5.83 mV at (1285, 1210)
   * - hottest VSS tile, worst / mean
     - 9.15 mV at (1058, 907) (5b7e9e7)
     - 5.69 / 5.46 mV at (1058, 907)
     - 5.69 / 5.46 mV at (1058, 907)
   * - cells around ``u_mem_a``, worst VDD
     - 9.66 mV (5b7e9e7)
     - 5.97 mV
     - 5.97 mV
   * - power in the virus window
     - 89.58 mW (5b7e9e7)
     - 89.71 mW
     - 89.74 mW
   * - global route overflow
     - 0 (closure trial 1)
     - 0
     - 0
   * - Metal4 / Metal5 wire after routing
     - 860,183 / 406,259 um (closure trial 1)
     - 892,956 / 412,928 um
     - 892,956 / 412,928 um (the same routing stage); 892,319 / 402,016 um
       on the final layout (sign-off)
   * - setup, func, slow (sign-off)
     - -0.445 ns (closure trial 1)
     - -0.598 ns
     - -0.042 ns
   * - worst hold, every mode and corner
     - 0.053 ns (closure trial 1)
     - 0.051 ns
     - 0.051 ns
   * - clock insertion, func and shift
     - 3.469 ns (closure trial 1)
     - 3.424 ns
     - 3.403 ns
   * - skew, func ``clk_core`` / shift
     - 0.476 / 0.581 ns (closure trial 1)
     - 0.474 / 0.590 ns
     - 0.453 / 0.572 ns

The drop fell by 39% on VDD and 38% on VSS, and timing, insertion delay
and skew met their limits in every mode on the same layout, except the one
NCO setup endpoint at -0.042 ns (runs/eco.rst, runs/setup-fft.rst). Whether
the straps above it cost that path anything was not measured. The added straps cost Metal4 4% more wire; the
FFT and burst-buffer buses routed with no overflow. No Metal5 strap was
added beside the SRAMs: no SRAM's surroundings are among the hot tiles.

Maps of release 1.0, on the scale of the older maps (0 to 10 mV):

.. image:: ir_vdd_1.0.png
   :width: 320

.. image:: ir_vss_1.0.png
   :width: 320

The sections that follow are the analysis on the layout of 5b7e9e7 that
chose the grid changes.

The core grid is the kit's TopMetal1 and TopMetal2 straps (2.2 um on a
75.6 um pitch per rail) inside a 5 um core ring on both layers, tied to the
Metal1 rails by via stacks and fed from six VDD and six VSS pads. We ran
sign-off's ``power`` and ``ir`` checks on the final views of ``make gds`` of
5b7e9e7, then looked at what the figure rests on, where the drop sits and
what in the grid and the clock tree it comes from. Both rails pass with
margin, and the figures equal those of the release run of 6566784::

  pass total: 89.58 mW on the run test=virus, mode func, corner typ_1p20V_25C
  note: activity is counted from 6.44758e+06 to 6.70549e+06 ns of the run's 6.70549e+06
  pass drop/VSS: 0.76217 % (at most 1.6), 9.15 mV at clkbuf_4_3_1_core_clk_core (1099.16, 929.577)
  pass drop/VDD: 0.833 % (at most 1.6), 10 mV at clkbuf_leaf_641_core_clk_core (1340.6, 1107.09)
  note: static, with ideal supplies: VSS over its 6 pin shapes on TopMetal2, at pads; VDD over its 6 pin shapes on TopMetal2, at pads

The limit is 24 mV at 1.25 times the virus power, which is 19.2 mV (1.6%)
at the simulated power.

What the figure rests on
------------------------

The window is 257.9 us (30,436 core cycles) of the bench's virus run on the
final netlist, with every pin annotated. Of the 89.58 mW, the clock network
takes 37.04 mW, sequential cells 40.41 mW, combinational cells 5.84 mW,
the SRAMs 2.60 mW and the pads 3.69 mW. The pads draw from their own
supplies and are left out of the drop, so the grid carries 85.9 mW.

Every one of the 2,208 clock gates (the originals and their clones) passes
the full 118 MHz clock in the window, so ``gates_open`` holds as intended.
The tree's buffers take 20.5 mW (483 upper-level and 1,135 leaf buffers),
the gates 14.0 mW and the trunk 0.19 mW.

Every SRAM clock runs, but the frame FIFO is never enabled in the window,
because random samples give no frame. The read and write shares below are
the simulated duty of ``A_REN`` and ``A_WEN`` (``A_MEN`` is their sum on
every macro).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Reads a cycle
     - Writes a cycle
     - Sign-off power (mW)
     - By access count (mW)
   * - ``u_core.g_ch[0].u_bb.u_sram``
     - 0.134
     - 0.001
     - 0.088
     - 0.576
   * - ``u_core.g_ch[1].u_bb.u_sram``
     - 0.135
     - 0.001
     - 0.088
     - 0.577
   * - ``u_core.g_ch[2].u_bb.u_sram``
     - 0.067
     - 0.001
     - 0.025
     - 0.290
   * - ``u_core.g_ch[3].u_bb.u_sram``
     - 0.067
     - 0.001
     - 0.025
     - 0.291
   * - ``u_core.u_fft.u_mem_a``
     - 0.304
     - 0.303
     - 1.591
     - 2.804
   * - ``u_core.u_fft.u_mem_b``
     - 0.202
     - 0.202
     - 0.784
     - 1.866
   * - ``u_core.u_frame_fifo.u_sram``
     - 0
     - 0
     - 0.000 (leakage 0.1 uW)
     - 0
   * - All seven
     -
     -
     - 2.60
     - 6.40

Both power columns are estimates. The macro Liberty gives one energy per
access state of ``A_CLK`` (36.0 pJ a read and 42.3 pJ a write at the
typical corner) and nothing that follows slew, load or data, so it is an
abstract model. Sign-off weighs those states by the product of the pins'
separate probabilities, which undercounts macros whose ``A_MEN`` and
``A_REN`` or ``A_WEN`` rise together. The last column multiplies the same
energies by the simulated read and write counts. With that SRAM power the
drop rises by 0.30 mV on VDD and 0.31 mV on VSS (table below), still well
inside the limit.

Each rail is fed at the bond pads of its six supply pads (lower-left
corners in um):

.. list-table::
   :header-rows: 1

   * - Rail
     - West
     - South
     - East
     - North
   * - VDD
     - ``u_pad_vdd_w`` (70, 931)
     - ``u_pad_vdd_s`` (1225, 70)
     - ``u_pad_vdd_e0`` (2391, 451), ``u_pad_vdd_e1`` (2391, 1893)
     - ``u_pad_vdd_n0`` (385, 2391), ``u_pad_vdd_n1`` (1925, 2391)
   * - VSS
     - ``u_pad_vss_w`` (70, 1617)
     - ``u_pad_vss_s`` (1323, 70)
     - ``u_pad_vss_e0`` (2391, 554), ``u_pad_vss_e1`` (2391, 1996)
     - ``u_pad_vss_n0`` (525, 2391), ``u_pad_vss_n1`` (2065, 2391)

Maps
----

``scripts/ir_maps.py`` draws the drop at every cell supply pin on one
scale for both rails. The white squares are the rail's supply pads, the grey
boxes the SRAMs (their own pins are not in the table).

.. image:: ir_vdd_5b7e9e7.png
   :width: 320

.. image:: ir_vss_5b7e9e7.png
   :width: 320

Where the drop sits
-------------------

``scripts/ir_hotspots.py`` groups the pins into 75.6 um tiles, one strap
pitch, and lists the instances under the hottest ones.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst
     - Mean
     - Within 5% of the worst
     - Hottest tile (corner, um)
     - Instances there, by power
   * - VDD
     - 10.00 mV at ``clkbuf_leaf_641_core_clk_core``
     - 8.04 mV
     - 82 tiles, x 983 to 1814, y 605 to 1512 um
     - (1285, 1058), 57.5 mW/mm2
     - ``clkbuf_6_10__f_core_clk_core_regs``, ``clkbuf_leaf_220_core_clk_core_regs``,
       ``clkbuf_leaf_640_core_clk_core``, ``clkbuf_leaf_641_core_clk_core``,
       ``clkbuf_leaf_216_core_clk_core_regs`` (``sg13g2_buf_8``, 12 to 19 uW each),
       ``u_core.u_acq.dm_valid``, ``clock_gate_clone_1562``
   * - VSS
     - 9.15 mV at ``clkbuf_4_3_1_core_clk_core``
     - 7.24 mV
     - 66 tiles, x 907 to 1739, y 529 to 1663 um
     - (1058, 907), 43.8 mW/mm2
     - ``clkbuf_4_3_1_core_clk_core`` (23 uW), ``clkbuf_leaf_675``, ``_676``
       and ``_677_core_clk_core``, clock-gate clones such as
       ``clock_gate_clone_1453`` and ``_1467``

By unit, the worst pins on VDD are the clock tree (10.00 mV), the
demodulator registers (``u_core.u_nco``, 9.99 mV), the trunk's last buffer
``clk_core_early15320`` (9.73 mV), the FFT datapath
(``u_core.u_fft.u_mem_a.addr_q[0]``, 9.66 mV) and the frame FIFO logic
(9.26 mV). The cells around ``u_core.u_fft.u_mem_a`` see 9.66 mV, around
``u_mem_b`` 9.09 mV, and around the burst buffers and the frame FIFO
8.08 to 9.23 mV. On VSS the order is much the same and 0.7 to 1.3 mV lower,
with the trunk buffer ``clk_core_trunk14527`` at 8.88 mV.

The drop is a broad bowl over the centre of the core, and no spot of its
own. On VDD 172 tiles, about 30% of the core, lie within 10% of the worst,
and the worst pin lies only 0.26 mV (VDD) and 0.34 mV (VSS) above the mean
of its tile. The centre is the point farthest from the pads, and its cells
draw about 40 mW/mm2 against 29 mW/mm2 over the core rows. The centroid of
the clock sinks is at (1264, 1158) um, so the end of the trunk and the
tree's upper levels stand in the bowl too, but clock cells take much the
same share of the power there (45%) as over the whole core (43%).

Two runs of the same grid tell the feed from the core. With the core ring
itself held at the supply, the worst drop is 5.38 mV on VDD and 5.22 mV on
VSS, so about half of the drop arises between the pads and the ring: each
rail's six pads stand up to 1,500 um apart along a 5 um ring. The other half
is the strap mesh between the ring and the centre.

Cure in the flow
----------------

We chose both grid changes from the map, in ``flow/pdn.tcl``:

- The core ring is widened from 5 um to 12 um on both layers, with 5 um
  between the rails (TopMetal2 needs that beside metal of 5 um and wider).
  That is the widest pair in the 40 um between core and pads, and leaves
  6.5 um to the pad cells.
- A second set of straps halfway between the kit's halves each rail's
  pitch over the box that holds every tile within 5% of the worst on either
  rail (x 907 to 1814, y 529 to 1663 um). That adds 12 TopMetal1 and 15
  TopMetal2 straps per rail, ring to ring, with via stacks down to the
  Metal1 rails under every new TopMetal1 strap.

In ``flow/cts.tcl``, two sites of placement padding on each side of every
tree buffer keep the buffers from abutting, such as the two leaf buffers
at the worst VDD pin. Because the local part of the drop is only about
0.3 mV, this rule buys little, and the table shows it.

Metal5 straps beside the SRAMs are not needed. No SRAM's surroundings are
among the hot tiles, and with the grid change the cells around
``u_mem_a`` fall from 9.66 mV to 5.98 mV.

Trial and figures
-----------------

Each row is OpenROAD's ``analyze_power_grid`` on a copy of the final
database, with the kit's resistances, sign-off's instance power and the
supply pads' bond pads as sources. The grid rows rebuild the grid with
``pdngen`` after ``pdngen -ripup``, and the rebuilt unchanged grid gives
exactly sign-off's figures. The padding row moves the 2,444 tree and trunk
buffers by ``detailed_placement`` with the padding (1,009 moved, 2.4 um on
average) and keeps the grid. None of these is a rebuilt layout, so every
row but the first is a trial figure.

.. list-table::
   :header-rows: 1

   * - Grid and placement
     - VDD worst (mV)
     - VDD mean
     - VSS worst (mV)
     - VSS mean
   * - As built (sign-off)
     - 10.00
     - 8.04
     - 9.15
     - 7.24
   * - Rebuilt unchanged (trial)
     - 10.00
     - 8.04
     - 9.15
     - 7.24
   * - Core ring held at the supply (trial)
     - 5.38
     - 3.30
     - 5.22
     - 2.87
   * - Ring 12 um only (trial)
     - 8.12
     - 6.17
     - 7.50
     - 5.59
   * - Hot-region straps only (trial)
     - 7.67
     - 6.57
     - 7.14
     - 5.98
   * - Ring and straps (trial)
     - 6.04
     - 4.97
     - 5.67
     - 4.51
   * - Tree buffers padded, grid as built (trial)
     - 9.99
     - 8.20
     - 9.06
     - 7.39
   * - SRAM power by access count, grid as built (trial, estimate)
     - 10.30
     - 8.33
     - 9.46
     - 7.48
   * - SRAM power by access count, ring and straps (trial, estimate)
     - 6.29
     - 5.15
     - 5.80
     - 4.66

With the ring and straps, the worst VDD pin moves to the trunk's last
buffer ``clk_core_early15320`` at (1360.6, 1280.9) um (6.04 mV), and the
worst VSS pin stays at ``clkbuf_4_3_1_core_clk_core`` (5.67 mV). The maps
of that trial, on the scale of the ones above:

.. image:: ir_vdd_pdn_trial.png
   :width: 320

.. image:: ir_vss_pdn_trial.png
   :width: 320

Not run
-------

The flow has not been rebuilt with either change, so placement, the tree,
routing, timing in both modes, clock insertion and skew, DRC, LVS and
sign-off's ``ir`` on such a layout are still to come. The new via stacks
take about five Metal2 and Metal4 tracks under each added TopMetal1 strap,
also in the channel between the SRAM rows, and the route stage must show
that the FFT and buffer buses still fit. The 5 um TopMetal2 spacing of the
wider ring is taken from the technology LEF and has not been through the
kit's deck. Current density is not judged (the largest segment current is
19.2 mA on VDD). The virus never writes the frame FIFO, so its SRAM adds no
current here.
