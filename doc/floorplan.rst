Floorplan and clocking
======================

Fluke-RX is one flat level on a square die: a ring of 69 pads inside the seal
ring, and a core with seven SRAMs and the standard cells (62,424 logic cells
at N = 4 in trial synthesis of commit 1a9ea8b). The layout follows the data
flow. Samples enter on the west and south edges, the burst buffers and the FFT
memories stand in two rows across the north half, and frames leave through
the frame FIFO and the output port on the east edge. The clock pad is at the
south-west corner, far from the SRAMs and the FFT that it mostly drives. The
clock is therefore carried to them on a trunk of its own.

The figures below are the flow's own, from its floorplan report and the
final database of commit 5b7e9e7.

Sizes
-----

.. list-table:: SRAMs
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 6 (four burst buffers, two FFT memories)
     - 0.478
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 1 (frame FIFO)
     - 0.049
   * - Total
     -
     - 7
     - 0.528

The core side follows from the starting utilization U = 53%, counted as the
synthesized standard-cell area with every flop at the size of its scan flop,
plus the SRAM area, over the core area. The synthesized netlist of the
repaired RTL gives 1.2217 mm2 of cells (10,354 flops):

.. math::

   s_\mathrm{core} = \sqrt{\frac{A_\mathrm{cells} + A_\mathrm{SRAM}}{U}}
   = \sqrt{\frac{1.2217 + 0.5278}{0.53}}\ \mathrm{mm} = 1.8169\ \mathrm{mm}

Each side of the pad ring is 320 um deep: 70 um of seal-ring offset, 70 um of
bond pad and 180 um of pad cell. Pads are 80 um wide with at least 2 um
between them, and the longest edges (west and south) hold 19 pads. The die
side is the larger of the two limits, and at most the outline limit of the
specification's goals (6,406,000 um2, 2,531 um on a side):

.. list-table::
   :header-rows: 1

   * - Limit
     - Formula
     - Side (um)
   * - pads
     - 19 x 80 + 20 x 2 + 2 x 320
     - 2,200
   * - core at 53%
     - 1,818.18 + 2 x (320 + 40)
     - 2,538.2
   * - outline limit
     - sqrt(6,406,000)
     - 2,531

The core at 53% would need a die of 2,538.2 um, so the die is held at the
outline limit of 2,531 um square (6.41 mm2), with a 40 um gap between the pad
ring and the core for the core supply ring. The core is then
2,531 - 2 x 360 = 1,811 um on a side, rounded down to the 0.48 um site and
the 3.78 um row: 1,810.56 x 1,810.62 um, a utilization of
(1.2217 + 0.5278) / (1.81056 x 1.81062) = 53.37%. The rows then snap to the
row grid of the die, so the placed core holds 478 rows and is
1,810.56 x 1,806.84 um, and the placed utilization at the floorplan is
53.48%. The flow computes the side from the netlist on every run
(flow/floorplan.tcl). Each further 0.1 mm2 of cells would add about 52 um to
the side at 53% (1 / (2 U s_core) = 0.52 um per 1,000 um2); with the die held,
it adds about 3 points of utilization instead. Each edge has 1,891 um between
the corner cells. Nineteen pads use 1,520 um and filler cells take the rest.

Pads
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pads
     - VDD, VSS
     - IOVDD, IOVSS
     - Total
   * - West
     - 15: ``clk_smp``, ``smp_valid``, ``smp_ch[2:0]``, ``smp_iq[23:14]``
     - 1, 1
     - 1, 1
     - 19
   * - South
     - 15: ``clk_core`` (westmost), ``smp_iq[13:0]``
     - 1, 1
     - 1, 1
     - 19
   * - East
     - 12: ``clk_out``, ``out_data[7:0]``, ``out_valid``, ``out_last``,
       ``out_ready``
     - 2, 2
     - 1, 1
     - 18
   * - North
     - 7: ``clk_ring``, ``ring_in``, ``ring_en``, ``ring_out``, ``rst_n``,
       ``scan_en``, ``test_mode``
     - 2, 2
     - 1, 1
     - 13
   * - All
     - 49
     - 6, 6
     - 4, 4
     - 69

The scan chains enter on ``smp_iq[3:0]`` (south) and leave on
``out_data[3:0]`` (east). The four ring pads sit toward the north-east
corner.

Macros
------

Coordinates below are in the core, with the origin at its south-west corner
(360.00, 362.88 um on the die). The macros stand in three columns of
416.64 um: one flush with the west core edge, one flush with the east edge and
one centred between them. The two gaps between the columns are
(1,810.08 - 3 x 416.64) / 2 = 280.08 um wide, and each SRAM keeps a 40 um
halo, which leaves 200 um of standard-cell rows in each gap. Every position
is snapped down to the site and row grid.

.. list-table::
   :header-rows: 1

   * - Row
     - Instances, west to east
     - Orientation
     - Pins face
     - x (um)
     - y (um)
   * - North
     - ``u_core.u_bb[0]``, ``u_bb[1]``, ``u_bb[2]`` (``.u_sram``)
     - R0
     - south
     - 0, 696.48, 1,393.44
     - 1,614.06 to 1,805.40
   * - Middle
     - ``u_core.u_bb[3].u_sram``, ``u_core.u_fft.u_mem_a``,
       ``u_core.u_fft.u_mem_b``
     - MX
     - north
     - 0, 696.48, 1,393.44
     - 1,160.46 to 1,351.80
   * - East edge
     - ``u_core.u_frame_fifo.u_sram``
     - R270
     - west
     - 1,691.04 to 1,809.82
     - 332.64 to 749.28

The two rows face each other across a channel of 1,614.06 - 1,351.80 =
262 um. The flow asks for 260 um, and snapping the middle row down to the row
grid adds the rest. Once the halos are taken out, 182 um of standard-cell rows
remain. The channel holds the FFT datapath, the burst-buffer read multiplexer,
the registers at the SRAM pins and their hold delay cells. ``A_DOUT`` of every
SRAM goes straight into a register at the pin edge, and these registers must
stay in the channel. The middle row fills the columns from the east, so with
N = 3 it holds only the two FFT memories in the centre and east columns.

The frame FIFO stands against the east core edge beside the output pads,
turned R270 so that its pins face west toward the core. It is centred in the
height left below the middle row and two halos, about
(1,160.46 - 2 x 40 - 416.64) / 2 = 332 um, and the row grid puts it at
332.64 um.

No placement regions are set. Global placement, at a target density of 60%,
draws each unit toward the pins and macros it connects to. Outside the macros
and their halos the rows hold 1,361,814 sites (2.47 mm2), so the 1.21 mm2 of
cells sit at a local density of about 49% before repair. The placed picture in
the placement run record shows the cells spread under and between the macro
rows, with the south-west and south-east corners nearly empty.

Power grid
----------

The core supply comes from twelve pads (six VDD, six VSS): a pair on every edge
and a second pair on the north and east edges, which face the SRAM rows and the
output logic. A core ring in the 40 um gap collects them. The grid keeps the
kit's TopMetal1 and TopMetal2 straps, 2.2 um wide on a 75.6 um pitch, which
gives about 24 strap pairs across the core in each direction. The Metal1 rails
of the standard cells connect to TopMetal1 through via stacks. The supply pins
of each SRAM (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4 in the
macro's own frame. The six macros in the rows get horizontal Metal5 straps
across them on a 15 um pitch, tied up to TopMetal1. In the frame FIFO, turned
R270, the same pins lie east to west, and Metal5 straps would run parallel to
them and never cross. TopMetal1 straps on the same 15 um pitch cross them
instead, with stacked vias down to Metal4.

The static drop limit is 24 mV (2% of 1.2 V) on each rail at 1.25 times the
virus power. Static drop scales with the current, and at the virus power that
the bench gives it is 24 / 1.25 = 19.2 mV, or 1.6%, which is the figure in the
limits. Because the chip is flat, the whole budget belongs to this level.
Static IR drop has not been analysed yet.

Hot spots are cleared in this order:

1. denser TopMetal1 and TopMetal2 straps and extra vias over the spot
2. clock buffers spread out of the spot
3. Metal5 straps beside the SRAMs, as a last resort, because the channels
   beside the SRAMs carry the FFT and burst-buffer buses on Metal5

Clocks
------

``clk_core`` enters at the south-west corner. We expect the centroid of its
sinks near the core centre, pulled north by the SRAMs and the channel
registers, which puts it about 2 mm (Manhattan) from the pad on the
2,531 um die. A dedicated
trunk with a non-default rule (double width and spacing) carries the clock from
the pad to that centroid, and the tree is built below that point. The flow
finds the centroid by querying every ``clk_core`` sink.

.. list-table:: Insertion budget of ``clk_core`` at the slow corner
   :header-rows: 1

   * - Part
     - ns
   * - input pad
     - 0.4
   * - trunk
     - 1.2
   * - tree
     - 1.5
   * - spare
     - 0.4
   * - total, pad to every sink
     - 3.5

Insertion and skew are measured by skew group, as described below. Two
groups of pins are tapped off the tree early on purpose:

* The clock divider and the test clock muxes of
  ``clk_smp``, ``clk_ring`` and ``clk_port`` are tapped about 0.7 ns ahead of a
  leaf. The sinks behind them then arrive inside the same window after the
  divider or mux delay. Without the early tap the ``clk_port`` sinks landed at
  3.75 to 3.95 ns from the pad.
* Each SRAM clock pin was planned about 0.25 ns ahead of the registers at its
  pins, for hold. With the clock-gate clones below it sits at their depth.

The RTL has one clock gate for each unit, and a gate with a tree of its own
below it put its registers 0.4 ns past this budget. The tree step therefore
replaces each gate by clones of at most four sinks each, placed with their
registers, so one tree from the trunk reaches every clone and every ungated
register, and the trunk's tap sits at the end of that tree
(runs/clock-gate-clones.rst). The SRAM clock pins then sit at the same depth
as the registers at their pins, and their hold is met by delay cells.

The SRAM input hold is 0.91 ns at the slow corner and 0.36 ns at the fast one,
taken from the kit's slow and fast Liberty models of the macro. With the macro
clock 0.25 ns early, a register feeding an SRAM input needs about 0.91 + 0.05 -
0.25 = 0.71 ns from its clock to the pin, which its clock-to-output and one
delay cell cover. On the read side the SRAM's clock-to-output is 6.45 ns at the
slow corner, and the register at the pin edge is clocked 0.25 ns after the
macro, which gives 8.474 + 0.25 - 6.45 - 0.25 = 2.02 ns before setup time, wire
and derating. We expect about 1.4 ns of slack there until the first clock tree
run measures it.

``clk_smp`` and ``clk_ring`` have small trees of their own from the west and
north pads. In the shift mode all three muxed trees run from ``clk_core`` at
20 MHz.

Skew groups
~~~~~~~~~~~

Skew matters only between registers that pass data to each other, and a cell
whose output is itself a clock belongs to the tree, not to its sinks. The port
divider registers and the four test clock muxes are therefore nodes of the
clock path. They are tapped early so that the registers behind them land in
the window of the ``clk_core`` registers, and counting them as sinks would
report that intended lead as skew. A leaf is a register, a latch or an SRAM
clock pin. Its insertion runs from the pad of its clock to the pin, through
the divider and the port mux for the ``clk_port`` registers, and it is counted
from the edge that the leaf samples on. The ``out_ready`` register, which
samples on the falling edge of its clock, is counted from that falling edge.

.. list-table:: Skew groups
   :header-rows: 1

   * - Mode
     - Group
     - Leaves
   * - ``func``
     - ``clk_core``
     - every leaf of ``clk_core`` and ``clk_port``, SRAM clock pins included
   * - ``func``
     - ``clk_smp``
     - every leaf behind the ``clk_smp`` pad
   * - ``func``
     - ``clk_ring``
     - every leaf behind the ``clk_ring`` pad
   * - ``shift``
     - ``clk_core``
     - every scan flop, lockup latch and SRAM clock pin, all of them on
       ``clk_core`` through the test muxes

In ``func`` the sample and ring domains meet the core only through
synchronizers and Gray-coded pointers, whose paths are bounded without clock
latency, so their skew against ``clk_core`` does not matter and each is
measured on its own. The ``clk_port`` registers exchange data with the core
registers in every port cycle and share their group. In ``shift`` the chains
cross from one tree to another, so every leaf is in one group. A register that
is a leaf in one mode and a clock node in the other is counted in the mode
where it is a leaf. The divider registers, for example, are nodes in ``func``.
In ``shift`` the test muxes no longer pass their output, and they are plain
scan flops of the shift group, still on their early tap.

Every group is held to the insertion budget above and to 0.6 ns of skew at
the slow corner. ``scripts/clock_insertion.tcl`` walks the network of each
clock pad in both modes, lists every leaf with its insertion, and fails on a
group over either limit or on a clock pin that it cannot place in a group.

The ECO stage measures the same groups on each mode's extracted layout at the
slow corner and trims a group whose skew exceeds 0.57 ns: the buffers that
drive its earliest leaves step down in drive and those that drive its latest
leaves step up (``flow/clock_trim.tcl``, runs/clock-trim.rst). The 0.03 ns
below the limit covers the later rounds' rerouting of the trunk nets.

Port timing
-----------

Output data launch on the rising edge of ``clk_port``, one core cycle
(8.47 ns) after ``clk_out`` rises. Data and ``clk_out`` both leave through
16 mA pads into 10 pF. Their pad delays largely cancel, and the reader
gets:

.. list-table::
   :header-rows: 1

   * - Margin
     - Derivation
     - ns
   * - output setup
     - 33.9 - 8.47 - 15
     - 10.4
   * - output hold
     - one core cycle
     - 8.47
   * - ``out_ready`` before the pads
     - 25.4 - 15
     - 10.4
   * - ``out_ready`` after the pads (estimate)
     - 10.4 less the ``clk_out`` pad at 10 pF and the ``out_ready`` pad at
       1.2 ns transition
     - about 3

``out_ready`` is captured on the falling edge of ``clk_port``, 25.4 ns after
``clk_out`` rises. Its 15 ns input delay counts from ``clk_out`` at the pin,
so the output pad of ``clk_out`` and the input pad of ``out_ready`` both come
out of the remaining 10.4 ns. A 4 mA pad at 10 pF leaves -0.3 ns, which is why
the whole output port uses ``sg13g2_IOPadOut16mA``. No multicycle path is
needed on the port. The sample port (45 ns of 101.7 ns) and the ring (45 ns in
and 50 ns out of 100 ns) leave 50 ns or more for pads and capture.

Routing layers
--------------

Signals are routed on Metal1 to Metal5 only. The power grid uses TopMetal1
and TopMetal2, with Metal5 straps over the SRAM supply pins and, where needed,
over hot spots. The SRAMs block Metal1 to Metal4, which leaves Metal5 as the
only signal layer that crosses a macro.

Targets checked on the placed design
------------------------------------

The floorplan check of the CI holds the placed design to these targets. At
commit f7be494 every item passes, except that the scan chains are not
stitched at placement and are only noted.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - starting utilization
     - 53%, with the die held at the outline limit (53.4%)
   * - SRAM halo
     - 40 um on every side
   * - macro orientation
     - north row R0, middle row MX, frame FIFO R270
   * - pin sides
     - as in the pad table above, ``clk_core`` westmost on the south edge
   * - scan chains
     - four, balanced within 5% in length
   * - signal layers
     - Metal1 to Metal5
   * - grid layers
     - TopMetal1, TopMetal2, Metal5 straps only where stated above
