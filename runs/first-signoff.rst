First sign-off of the routed chip
=================================

The sign-off command ran on the layout of the first routed pass
(runs/first-full-pass.rst), with the timing, layout and deck groups only,
because that layout was placed from a working tree and its netlist is not
the RTL of one commit::

  signoff run <copy of signoff/fluke_rx.toml with files.odb and files.gds of that pass> \
      --only timing,layout,decks --out build/signoff_first

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failure
   * - placement, macros, grid, antenna, parasitics
     - pass
     -
   * - corners, sdc, constrained, exceptions, clocks
     - pass
     - the tree's clock slew and the port registers' arrivals are within the limits
   * - power
     - pass
     - activity of ``+test=virus`` from its first estimate (6.448 ms) to its end
   * - ir
     - pass
     - worst static drop 1.51 mV on VDD and 1.48 mV on VSS (0.13% and 0.12%, limit 1.6%)
   * - lvs
     - pass
     - 25 of 25 items
   * - slack
     - fail
     - setup -0.78 ns, 115 endpoints, FFT twiddle product to memory A; hold -1.64 ns at the sample inputs; removal -2.99 ns from ``rst_n`` to the reset synchronizers
   * - electrical
     - fail
     - output pads at 10 pF against their Liberty limits (slew 3.75 ns, 1.2 allowed); 8 nets with a fanout of 9
   * - routing
     - fail
     - 49 port nets on TopMetal2, which are the bond pads (listed as a tool row)
   * - drc
     - fail
     - fill shapes: Metal2 to Metal5 fill strips narrower than the 1 um
       minimum (M2Fil.a1 to M5Fil.a1), GatPoly fill end caps (GFil.j),
       Metal2 density 24.5% (M2.j) and 20 Metal2 and 7 Metal3 windows
       (M2Fil.h, M3Fil.h); no rule fails outside the fill, and the 838
       markers where a bond pad meets its I/O cell are not counted

The IR drop is small on this pass because its grid was fed at the grid's own
TopMetal2 pins: the pad ring's supplies were still on nets of their own in
this placement. The rebuild of commit c8495e6 feeds the grid from the twelve
supply pads, which is the real case, and reads 10.29 mV (runs/rebuild-c8495e6.rst).

What the failures call for:

- the FFT path needs a register after the butterfly add (RTL);
- the sample and output ports need the input delays and hold repair that
  pin-referenced budgets imply, and ``rst_n`` into the reset synchronizers
  needs ``set_false_path -hold`` with a bound for recovery, because the
  synchronizers are there to absorb its release;
- the output pads' outside pins at 10 pF go under ``[[timing.macro_pin]]``,
  as their tables reach that load although the Liberty limit does not;
- eight nets of fanout 9 need one more buffer each;
- the fill must use shapes of at least 1 um and GatPoly fill with its end
  caps, and fill shaped to the Metal2 and Metal3 tracks to reach density.

Not run here: the function and logic groups (bench on the netlists, gate
simulation, equivalence, crossings, structure, size), because the netlist
of this pass is not that of a commit.
