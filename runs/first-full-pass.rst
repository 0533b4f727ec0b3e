First pass from placement to a sealed GDS
=========================================

The stages after placement were first run by hand, stage by stage, on a
placed database of the working tree taken between commits 5e8421a and
1a9ea8b (the demodulator was still being reduced in area), so the figures
below are not those of a commit. The scripts are the ones committed in
c8495e6, apart from small later edits noted at the end. A rebuild from a
clean checkout of that commit was started to give figures of one commit.

Scan chains
-----------

Four chains of 2528, 2528, 2528 and 2522 flops (0.24% apart), each ordered
from the sample tree through the ring and core trees to the port tree, with
a lockup latch at each of the three changes of tree. Starting on the sample
flops keeps ``smp_iq[k]`` to the first scan input a ``clk_smp`` path; the
first order tried, which did not, missed by 39 ns in the functional mode.
The chain walker in ``flow/scan_chains.tcl`` failed as it should on a copy
with one lockup latch bypassed.

Clock tree
----------

A trunk of five ``sg13g2_buf_16`` stages with double width and spacing runs
1703 um from the south-west pad. Each clock gate is moved to the centroid of
its sinks and drives a ``buf_16``; without that the gate's weak output cost
about 1 ns. The tree below uses clusters of 8. Each SRAM clock pin is set
0.19 to 0.28 ns ahead of the registers at its pins.

.. list-table::
   :header-rows: 1

   * - Measure (``clk_core``, slow corner)
     - After the tree
     - Routed and extracted
     - Target
   * - insertion, func
     - 4.14 to 4.63 ns
     - 3.61 to 4.51 ns
     - 3.5 ns
   * - skew, func, every sink
     - 0.49 ns
     - 0.91 ns
     - 0.6 ns
   * - skew, shift
     - 1.27 ns
     - 1.46 ns
     - 0.6 ns

The insertion misses by 1 ns. The pad and trunk take about 1.5 ns, the
branches to the gates 0.6 ns, each gate and its buffer 0.5 ns, and the gated
trees 9 to 11 levels of about 0.15 ns. The deepest is the demodulator's
gate, whose 6,000 sinks cover the core, and balancing pulls every other
branch up to it. The fix needs structure: smaller gates placed with their
logic, or a mesh. The skew grew after routing because one SRAM clock pin
came out 0.5 ns early; the next step is to balance on extracted wires.

Routing and timing
------------------

Global routing with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above had no overflow. Detailed routing on Metal1 to Metal5, with 121,613
fill cells placed before it, left no router violation, and two rounds of
antenna repair left no antenna violation. 1,176 hold buffers were added, 473
of them on SRAM inputs.

::

  final, mode func, slow corner
  setup WNS     -0.516 ns
  setup TNS     -6.327 ns
  hold WNS, port inputs aside     -0.030 ns   (fast corner: -0.066 ns)
  hold cells on SRAM inputs: 473

Hold at the ports is not repaired: the port budgets count from the clock at
the pin, so with 2 to 4.5 ns of tree every input needs that much delay for
hold (the worst, ``smp_iq[21]``, misses by 2.16 ns in sign-off). Shift-mode
hold is not repaired either (-0.22 ns).

Fill and DRC
------------

The seal ring comes from the kit's script, the fill from our own tiled fill
(``flow/seal_fill.py``). The kit's deck with density, main rules only, gave:

.. list-table::
   :header-rows: 1

   * - Rule
     - First fill
     - Denser fill
   * - M2.j, Metal2 density (at least 35%)
     - 23.5%
     - 24.5%
   * - M2Fil.h, 800 um windows
     - 27
     - 20
   * - M3Fil.h
     - 9
     - 7
   * - M4Fil.h and M5Fil.h
     - 8
     - 0
   * - GatPoly density
     - 14.3%
     - passes

The routing leaves gaps on Metal2 and Metal3 narrower than the fill spacing
allows, so those layers need fill shaped to the routing tracks. Only the
density deck was run on the denser fill; its fill-spacing rules are unchecked.
3,584 off-grid Metal1 pins lie inside the kit's SRAM layouts.

Not run or not as committed: ``make gds`` end to end, LVS, power and IR drop;
``route.tcl`` got one more repair round after detailed routing and lost a
two-corner timing line after this run; ``cts.tcl`` got the net-naming fix.

.. image:: routed.png
   :width: 400
