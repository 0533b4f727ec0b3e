Sign-off of the repaired RTL: commit 0cc0413 from a clean clone
===============================================================

How the run was made
--------------------

From a clean clone of 0cc0413 in ``/var/cache/fluke_rx/rel13``,
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` ran every stage from
synthesis to the filled GDS, ``make views``, then ``tests/signoff.sh``: the
sign-off command and the own checks beside it. The stages to placement ran on
eight threads and the later ones on twelve (the pinned counts of 0cc0413).
The RTL is the repaired RTL of runs/rtl-repairs.rst; the flow is release 1.3's
(runs/recovery.rst) with the clock trim of a49e6a4, the early tap of d3c83e9
and the die held at the outline limit (0cc0413). Every figure below comes
from this one build unless it says otherwise.

Synthesis to the routed database took 75 minutes (08:38 to 09:53), the ECO
stage 62 minutes (to 10:55), the final stage, seal ring, fill and
``make views`` 7 minutes (to 11:02), and the sign-off step had run for three hours (11:02 to 14:05) when this record was written, with
its last gate-level runs still going.
A trial of the ECO stage (below) ran beside the sign-off step from 11:38 on,
at a lower priority, so the sign-off step's time does not compare with
release 1.2's.

Verdict
-------

The sign-off command had not given its verdict when this record was written
(14:05). Every check but four had ended; of those that had, one failed, so
the verdict will be SIGNOFF FAIL whatever the rest give:

- ``clocks`` fails (below);
- ``routing`` is open on its ``tool:`` row, as in every build since release
  1.0;
- ``gatesim`` was still running: all 44 runs of the synthesized netlist had
  ended, and 40 of the 44 on the final netlist, with the four ``+test=flush``
  runs (22.9 ms each, about 75 minutes at gate level) still going. Each of
  the 84 ended runs' logs ends its bench report with ``BENCH PASS``; the
  check's own verdict on them comes only when it ends;
- ``faults``, ``goals`` and ``record`` had not started.

A separate ``signoff run --only faults`` on the same clone (its own
``--out``, 13:53 to 14:01) gave::

  PASS  faults       9 of 9 items passed, 446 s
        note: the project is over 3 GB, so its copies lack 100 built files of over 1 MB; a fault's needs = [paths] adds some

Each of the nine planted causes was caught, as on 5d12446. This is not the
sign-off run's own ``faults`` check, which comes after ``gatesim``.

The log of the sign-off step up to then, less its ``lock`` line: ``lock``
finds no locked limits to compare in a clone outside the project's working
folder, and CI compares them::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  placement    3 of 3 items passed, 72 s
  PASS  structure    7 of 7 items passed, 82 s
  PASS  antenna      1 of 1 items passed, 111 s
  PASS  parasitics   3 of 3 items passed, 133 s
  PASS  electrical   19 of 19 items passed, 139 s
  PASS  bench        16 of 16 items passed, 141 s
  PASS  corners      12 of 12 items passed, 145 s
  PASS  slack        36 of 36 items passed, 146 s
  PASS  grid         11 of 11 items passed, 159 s
  PASS  crossings    5 of 5 items passed, 222 s
  PASS  macros       11 of 11 items passed, 228 s
  PASS  exceptions   3 of 3 items passed, 240 s
  PASS  constrained  19 of 19 items passed, 243 s
  FAIL  clocks       17 of 19 items passed, 243 s
          fail slew/func/typ_1p20V_25C: 192.49 ps (at most 150), u_core.u_fft.u_cmul.x_re_q[1]$_SDFF_PN1_/CLK; 4 of 10367 pins over
  PASS  sdc          22 of 22 items passed, 243 s
  PASS  coverage     3 of 3 items passed, 258 s
  PASS  lvs          25 of 25 items passed, 2017 s
  OPEN  routing      5 of 6 items passed, 2194 s
  PASS  power        5 of 5 items passed, 5394 s
  PASS  ir           2 of 2 items passed, 6874 s
  PASS  drc          3 of 3 items passed, 7797 s
  PASS  equiv        6 of 6 items passed, 8612 s
  PASS  rtl          6 of 6 items passed, 9416 s
  PASS  mutants      2 of 2 items passed, 9660 s

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass, 36 of 36 items: setup +0.160 ns at the slow corner in func,
       hold 0.0505 ns at the fast corner, every removal and recovery met
   * - clocks
     - **fail**, 17 of 19 items: clock-pin slew at the typical corner,
       192.49 ps against 150 ps at 4 of 10,367 pins, in func and in shift
   * - routing (pending, ``tool:``)
     - top_layer: the 49 port nets on the bond pads' TopMetal2, as before;
       5 of 6 items pass
   * - design, size, placement, structure, antenna, parasitics, electrical, bench, corners, grid, crossings, macros, exceptions, constrained, sdc, coverage, lvs, power, ir, drc, equiv, rtl, mutants
     - pass. Electrical 19 of 19; bench 16 of 16; crossings 5 of 5; LVS 25
       of 25; DRC 3 of 3 items, 0 violations (838 markers where a bond pad
       meets its I/O cell, inside black boxes, not counted); worst static
       drop 5.38 mV (0.45%) on VDD and 5.01 mV (0.42%) on VSS; equivalence
       6 of 6; mutants 26 of 30 and 14 of 20 caught (survivors 19, 20, 21
       and 24 of the whole draw, and six control mutants, as in CI)
   * - gatesim, faults, goals, record
     - not ended when this record was written (above)

Own checks
----------

``tests/signoff.sh`` on the final views of the same build: the seven checks
that run beside the sign-off command pass. The IR maps follow the sign-off
command in the script, so they had not run; ``scripts/ir_maps.py`` was run by
hand on the same run's ``ir`` folder, with the script's own arguments and
another output folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``scripts/scan_shift.py``)
     - pass: all four chains (2,591, 2,591, 2,591 and 2,581 flops), every
       bit out after exactly the chain's length
   * - MBIST on the final netlist (``scripts/mbist_sim.py``)
     - pass: 7 of 7 memories
   * - four-state simulation (``scripts/xprop_sim.py``)
     - pass: no unknown on a control output, RTL and final netlist (to
       420 us)
   * - clock insertion and skew (``scripts/clock_insertion.tcl``)
     - pass: insertion 3.413 ns in both modes (limit 3.5); func skew
       ``clk_core`` 0.564 ns, ``clk_smp`` 0.370 ns, ``clk_ring`` 0.232 ns;
       shift ``clk_core`` 0.564 ns, limit 0.6
   * - routing layers (``scripts/routing_layers.tcl``)
     - pass: no signal or clock wire or via above Metal5; 49 port pin
       shapes above it, all on bond pads
   * - SRAM hold cells (``scripts/sram_hold_cells.tcl``)
     - pass: 473 delay cells (198 on functional inputs, 275 on BIST inputs)
       and no hold buffer on the inputs of the seven SRAMs, 1,635 other
       buffers
   * - antenna ratios with diodes per net (``scripts/antenna_strict.sh``)
     - pass: 0 markers on the final GDS; the ECO stage put 45 diodes at
       gates within 10% of a limit
   * - IR maps (``scripts/ir_maps.py``)
     - by hand (above), pass: 5.38 mV on VDD at
       ``clkbuf_6_49_0_core_clk_core``, 5.00 mV on VSS at
       ``u_core.u_mf.energy_sum[3][5]`` (``ir_vdd_0cc0413.png``,
       ``ir_vss_0cc0413.png``)
   * - sign-off (``signoff run``)
     - fails on ``clocks``; not ended (above)

The clock-pin slew miss
-----------------------

Sign-off's ``clocks`` check reads the slew at every clock pin at the typical
corner against 150 ps. Four pins are over, all on one clock-gate clone's net::

  fail slew/func/typ_1p20V_25C: 192.49 ps (at most 150), u_core.u_fft.u_cmul.x_re_q[1]$_SDFF_PN1_/CLK; 4 of 10367 pins over
  fail slew/shift/typ_1p20V_25C: 192.49 ps (at most 150), u_core.u_fft.u_cmul.x_re_q[1]$_SDFF_PN1_/CLK; 4 of 10367 pins over

The next pin reads 122 ps. The four pins are ``x_re_q[1]`` to ``x_re_q[4]``
of the FFT multiplier, on ``gated_clock_1943``, which
``clock_gate_clone_1943`` (``sg13g2_slgcp_1``, the only size of the cell)
drives. Their places in the databases of the build:

.. list-table::
   :header-rows: 1

   * - Database
     - ``x_re_q[1]``
     - ``x_re_q[2]``
     - ``x_re_q[4]``
   * - tree stage to routed (cts, hold, route)
     - sdfrbpq_1 at (1661.3, 1878.7)
     - sdfrbpq_1 at (1674.2, 1882.4)
     - sdfrbpq_1 at (1661.3, 1890.0)
   * - ECO round 1
     - as routed
     - sdfrbpq_2 at (1760.2, 1886.2)
     - as routed
   * - ECO round 2
     - sdfrbpq_2 at (1635.8, 1950.5)
     - as round 1
     - as routed
   * - ECO round 3 to final
     - as round 2
     - as round 1
     - sdfrbpq_2 at (1660.8, 1890.0)

The clone sits at (1680.0, 1878.7). The setup repair of rounds 1 and 2
upsized two of its registers, and the legalizer, which moves only new and
resized cells, found sites for the larger cells 92 and 111 um (Manhattan,
centre to centre) from the clone, where every register of such a clone lay
within 55 um at routing. The clone's net, routed again, then gave its four
pins 192 ps at the typical corner (319 ps slow, 116 ps fast). No round looks
at a clone's net again, and the clone has no larger size. Release 1.1 met the
same mechanism on another multiplier register (flow/clock_trim.tcl, header),
there as 28 ps of insertion.

The fix, in flow/eco.tcl after this build: the scan flop masters are barred
(``set_dont_use``) for each round's repairs, so that a register keeps its
size and its place. Holding the registers themselves (``set_dont_touch``) was
tried first on a copy of this build and stopped the first round at once::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.g_ch\[3\].u_dec.phase\[0\]$_DFFE_PN0P_/RESET_B' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net net1672

Trial of the fix on a copy of this build
----------------------------------------

A copy of the build ran the ECO stage again from the routed database with the
barred masters (flow/eco.tcl of 61f9ad2), on six threads at a lower priority
beside the sign-off step. It was stopped in round 6, the shift clock round,
to leave the cores to the sign-off step, so it has no clock, hold or
sign-off figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - This build
     - Trial
   * - round 1: resized cells
     - 83
     - 81
   * - setup extracted after round 1
     - +0.130 ns
     - +0.201 ns
   * - after round 2
     - +0.048 ns
     - +0.189 ns
   * - after round 3
     - +0.140 ns
     - round 3 skipped (met at the margin)
   * - farthest register from its clock-gate clone, after the setup rounds
     - 111.4 um (``x_re_q[1]``), then 92.3 um (``x_re_q[2]``)
     - 54.9 um (``u_core.g_ch[2].u_dec.op_x[10]``), as at routing
   * - registers over 40 um from their clone (of 7,556 on clones)
     - 29 on the final ECO database
     - 26 after round 4

``scripts/clone_distance.tcl`` (a measurement, not a check) gives the
distances: Manhattan, between the centres of each scan flop and the
``sg13g2_slgcp_1`` that drives its clock pin. On the routed database of this
build it counts 26 over 40 um. With the registers held in
place, the setup rounds also ended higher, and round 3 had nothing to do.
Whether the clock pins then all meet 150 ps at the typical corner is for the
next full run to show.

The ECO stage
-------------

Each round's figures, func at the slow corner unless named, as the round's
report gives them (extracted from the database before it; "edited" is the
repair's own figure before routing):

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - Edited
     - Cells
   * - 1, setup
     - -0.356 ns
     - -0.318 ns
     - 60 new, 83 resized, 339 nets routed again
   * - 2, setup
     - +0.130 ns
     - +0.252 ns
     - 5 new, 6 resized
   * - 3, setup (further)
     - +0.048 ns
     - +0.253 ns
     - 2 new, 4 resized
   * - 4 and 5 (further)
     - +0.140 ns
     - skipped, met at the margin
     -
   * - 6, shift clock
     - skew 0.593 ns
     - 0.567 ns on the extracted wires
     - a ``dlygate4sd1_1`` on the smp test-mux input, 4 buffers resized
   * - 7, func clock
     - skew 0.566 ns
     - no change
     -
   * - 8 (further)
     - +0.205 ns
     - skipped
     -
   * - 9, hold, func fast
     - -0.016 ns hold
     - 0.050 ns
     - 16 new
   * - 10, hold, shift slow
     - 0.158 ns hold
     - 0.158 ns
     - 2 new
   * - 11, hold, shift fast
     - 0.047 ns hold
     - 0.051 ns
     - 4 new

Every round that routed ended with 0 router and 0 antenna violations. The
final database reads +0.160 ns of setup and 0.157 ns of hold in the flow
(func, slow and fast), clock insertion 3.413 ns in both modes and skew
0.564 ns.

Figures of the build
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - logic cells at synthesis
     - 64,599 with 10,354 flops (137,140 cells with ABC's buffers)
     - ``synth_cells.rpt``
   * - floorplan
     - 1.2217 mm2 of cells with scan flops, 0.5278 mm2 of SRAM; core
       1,810.56 x 1,810.62 um at 53.37%; die 2,531 um (53% would need
       2,538.2 um)
     - ``floorplan.rpt``
   * - placement
     - setup +0.042 ns, utilization 56.41%
     - ``place.rpt``
   * - tree stage
     - latest ``clk_core`` leaf 3.288 ns after the SRAM taps
     - ``sram_taps.rpt``
   * - global route
     - -0.680 ns, -0.475 ns after its repair
     - ``route_repair.rpt``
   * - routed
     - 0 overflow, 0 router and 0 antenna violations; -0.356 ns extracted
     - ``route.rpt``, ``eco_1.rpt``
   * - delay cells on SRAM inputs
     - 473 (198 functional, 275 BIST), no hold buffer
     - ``scripts/sram_hold_cells.tcl``
   * - power, drop
     - 81.37 mW in the virus window (the sum of the power check's table);
       5.38 mV (0.45%) VDD, 5.01 mV (0.42%) VSS
     - sign-off's ``power`` and ``ir`` logs
   * - clock insertion, skew
     - 3.413 ns; 0.564 ns in func and in shift
     - ``scripts/clock_insertion.tcl``

Not run
-------

``signoff run --release`` was not run on this build. ``runs/signoff.csv`` is
not renewed: the ``record`` check, which writes it, had not started, so the
file still holds release 1.2's figures. The full-load functional power run
(``scripts/functional_power.py``) was not run on this build.
