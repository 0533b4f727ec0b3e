Sign-off of the repaired RTL with the conformance bench: commit d772e2d
======================================================================

How the run was made
----------------------

The clean clone of the 4158566 record (runs/signoff-4158566.rst) in
``/var/cache/fluke_rx/rel14`` was brought to d772e2d. Between 4158566 and
d772e2d no flow input changed: the commits in between change the bench
(d6312d0: the conformance check at the end of the tracking entry), one
planted fault's patch (adbb248), CI's sign-off bench step (6fb24ce) and the
records. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` found every
flow stage and the views current and ran ``tests/signoff.sh`` only, from
03:40 to 07:05. So the layout, the netlists and the views are those of
4158566, and the sign-off command judged them with d772e2d's bench, patches
and configuration.

Sign-off
--------

The verdict::

  SIGNOFF OPEN fluke_rx (not signed off): 28 passed; open: routing;
  not applicable: lock, frozen, rebuilt, levels, record

The one open item is ``routing``'s ``top_layer`` item, which stands in
``signoff/pending`` as a fault of the command (``tool:`` row). It again
reports the chip's 49 port nets, whose pins are the kit's bond pads on
TopMetal2. Every other check passes. ``lock`` finds no locked limits to
compare in a clone outside the project's working folder, and CI compares
them. The log, less the notes::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  placement    3 of 3 items passed, 51 s
  PASS  size         2 of 2 items passed, 62 s
  PASS  structure    7 of 7 items passed, 69 s
  PASS  antenna      1 of 1 items passed, 96 s
  PASS  parasitics   3 of 3 items passed, 120 s
  PASS  electrical   19 of 19 items passed, 124 s
  PASS  corners      12 of 12 items passed, 125 s
  PASS  bench        17 of 17 items passed, 131 s
  PASS  slack        36 of 36 items passed, 131 s
  PASS  grid         11 of 11 items passed, 142 s
  PASS  crossings    5 of 5 items passed, 180 s
  PASS  exceptions   3 of 3 items passed, 203 s
  PASS  constrained  19 of 19 items passed, 203 s
  PASS  clocks       19 of 19 items passed, 203 s
  PASS  sdc          22 of 22 items passed, 203 s
  PASS  macros       11 of 11 items passed, 213 s
  PASS  coverage     3 of 3 items passed, 261 s
  PASS  lvs          25 of 25 items passed, 1427 s
  OPEN  routing      5 of 6 items passed, 1567 s
  PASS  drc          3 of 3 items passed, 4966 s
  PASS  equiv        6 of 6 items passed, 5036 s
  PASS  power        5 of 5 items passed, 7658 s
  PASS  ir           2 of 2 items passed, 7901 s
  PASS  rtl          6 of 6 items passed, 8567 s
  PASS  mutants      2 of 2 items passed, 9058 s
  PASS  gatesim      24 of 24 items passed, 12048 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       9 of 9 items passed, 301 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared

Figures from this run (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow corner
     - +0.228 ns (``setup_slack_ns`` 0.228479)
   * - worst hold slack, func and shift, fast corner
     - 0.051 ns (``hold_slack_ns`` 0.050886)
   * - power, virus window
     - 81.05 mW
   * - static IR drop at 77.4 mW
     - 5.40 mV (0.45%) on VDD, 5.05 mV (0.42%) on VSS
   * - cell area, wire length, timed endpoints
     - 1,465,440 um2, 4.07 m, 51,965
   * - mutants
     - 27 of 30 (90%, at least 85) and 14 of 20 of the control draw (70%, at least 70)
   * - coverage
     - 96.2% of lines, 93.2% of branches
   * - gate-level simulation
     - twelve runs from four starts on the synthesized and on the final netlist, 24 of 24
   * - planted faults
     - 9 of 9 caught

``runs/signoff.csv`` was rewritten by ``--record`` with the same 16 values
that the run of 4158566 recorded, as the layout is the same. The routed
picture and the IR maps drawn from this run (``make route_picture``,
``scripts/ir_maps.py``) are byte for byte those of 4158566. They are kept
under this commit's name:

.. image:: routed_d772e2d.png

.. image:: ir_vdd_d772e2d.png

.. image:: ir_vss_d772e2d.png

Mutants
-------

The survivors of the whole draw are 19, 21 and 24:

- 19: ``~core_run`` stuck at 0 in ``~core_run | core_flush``
  (``rtl/fluke_rx_core.v``, the gates' reset).
- 21: ``cfg_ack`` of the register ring is never reset (``rtl/reg_ring.v``).
- 24: ``test_mode`` inverted at the demodulator clock gate's test pin
  (``rtl/clock_gate.v``). In the functional mode it only holds that gate
  open.

The six survivors of the control draw are 93 (``busy`` of the framer, one
term stuck at 0), 97 (``pass_left`` of channel 0 not reset, in
``acq_ctrl``), 99 (``op_valid`` of channel 3's decimator not reset), 101
(``hold_flush`` stuck at 0 in the frame FIFO's ``port_mid_frame``), 102 (the
MBIST march state's case match stuck at 0 for ``bist_ren``) and 109
(``done_here`` of channel 1 inverted in ``acq_ctrl``). The control draw is
caught at exactly its limit, so one more survivor there would fail the
check. These survivors have no test yet.

Own checks
----------

``tests/signoff.sh`` ran our own checks on the final views beside the
sign-off command. It ended with ``signoff: 9 passed, 0 failed``: the
sign-off command's step (whose exit status is 0 for SIGNOFF OPEN) and
these eight:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - chains of 2,592, 2,592, 2,592 and 2,581 flops, each bit out after
       exactly its length
   * - MBIST on the final netlist
     - 7 of 7 memories pass
   * - four-state
     - 0 unknown on the control outputs from reset to 420 us
   * - clock insertion and skew
     - pass in both modes (``clk_core`` 3.424 ns, skew 0.554 ns, as on 4158566)
   * - routing layers
     - no signal or clock wire or via above Metal5; 49 port pin shapes on
       bond pads
   * - SRAM hold cells
     - 553 delay cells (211 functional, 342 BIST), 0 hold buffers
   * - strict antenna deck
     - 0 markers
   * - IR maps
     - worst 5.40 mV at (1270.5, 1160.6) um on VDD, 5.05 mV at (1240.3,
       937.8) um on VSS
