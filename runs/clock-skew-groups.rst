Clock insertion and skew by skew group
======================================

``scripts/clock_insertion.tcl`` now measures insertion from the ``clk_core``
pad to every leaf sink (register, latch, SRAM clock pin), through the divider
for the ``clk_port`` registers, and skew over the leaves that exchange data in
a mode: ``clk_core`` with ``clk_port``, ``clk_smp`` and ``clk_ring`` in func,
and every leaf on ``clk_core`` in shift. The divider registers and the test
clock muxes are clock nodes in func; the divider registers are leaves in
shift, where they are scan flops. Each leaf is timed from the edge it samples
on, and every leaf's figure is written to ``build/own/clock/MODE_leaves.tsv``.
doc/floorplan.rst gives the definition and its reason.

On the rebuild of 5b7e9e7 (same layout as 6566784), with the final database
and its extraction::

  func   clk_core  insertion 3.371 ns  skew 0.368 ns   pass
  func   clk_smp             2.353          0.356      pass
  func   clk_ring            1.883          0.190      pass
  shift  clk_core            3.910          1.961      FAIL
         early divider_port 1.950 ns, late u_out_port.ready_q (falling edge) 3.910 ns

Causes. In shift the divider registers are clocked from the early tap that
the functional mode needs (their output is the port clock), 1.3 ns ahead of
the other leaves. The ``out_ready`` register samples on the falling edge, and
the ``clk_core`` input pad passes a falling edge about 0.59 ns later than a
rising one (0.733 ns against 0.144 ns in the path reports at the slow corner),
so in shift it came 0.54 ns after every other leaf.

Fix (commit 1d236a2, ``flow/cts.tcl``). Two clock muxes on ``test_mode``,
added after the tree and balanced in the same step:

* ``divider_clock_mux`` gives the divider registers the early tap in func and,
  in shift, the port mux's shift input, with five buffers of its own up to the
  latest branch. The shift input is taken ahead of the port mux, since a clock
  taken after it would close a loop through the divider, which the timer
  breaks by dropping the shift clock (seen once: the divider had no clock
  arrival in shift).
* ``ready_clock_mux`` feeds the ``out_ready`` register's clock inverter from
  the root of the port tree in func and, in shift, from a point of the port
  mux's shift-input chain chosen one buffer at a time until the register is no
  later than the latest branch (four buffers up in closure trial 1).

Branch balancing now stops within 0.05 ns of the latest branch, not 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Group
     - Rebuild of 5b7e9e7
     - Closure trial 1
   * - func ``clk_core`` with ``clk_port``
     - 3.371 ns, 0.368 ns
     - 3.469 ns, 0.476 ns
   * - func ``clk_smp``
     - 2.353 ns, 0.356 ns
     - 2.453 ns, 0.405 ns
   * - func ``clk_ring``
     - 1.883 ns, 0.190 ns
     - 1.910 ns, 0.215 ns
   * - shift ``clk_core``
     - 3.910 ns, 1.961 ns
     - 3.469 ns, 0.581 ns
   * - divider registers, shift
     - 1.950 ns
     - 3.295 ns
   * - ``out_ready`` register, shift (falling edge)
     - 3.910 ns
     - 3.163 ns

Both limits now pass in both modes, with little room: 31 ps of insertion and
19 ps of skew in shift. The early leaf in shift is a ``clk_ring`` register
(``status_copy[196]``, 2.888 ns), whose tree is short in func. The clock-pin
slew at the typical corner went from 148 ps to 156 ps on one ``clk_smp``
register (closure-trial-1.rst), which sign-off fails.

The lockup latch ahead of the ``out_ready`` register now meets its shift-mode
hold by 1.232 ns at the slow corner and 0.473 ns at the fast corner (flow
session on the final layout with sign-off's parasitics), against 0.13 ns in
the release run of 6566784, because that register's clock now arrives earlier
in shift.
