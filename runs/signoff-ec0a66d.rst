Sign-off of the tone-range repairs: commit ec0a66d from a clean clone
=====================================================================

How the run was made
--------------------

A clean clone of 21fdee1 in ``/var/cache/fluke_rx/rel14`` ran ``make gds
views``: every stage from synthesis to the filled GDS and the hand-off views,
at the pinned thread counts (eight to placement, twelve after). The clone was
then brought to ec0a66d, whose later commits change only the bench, its run
list and documents, and ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=12`` found every stage's stamp current and ran
``tests/signoff.sh``: the sign-off command and the own checks beside it. The
RTL is that of runs/rtl-tone-range.rst on top of runs/rtl-repairs.rst; the
flow is that of 0cc0413 with the register masters barred in the ECO rounds
(61f9ad2). Every figure below comes from this one build unless it says
otherwise.

Synthesis to the routed database took 49 minutes (16:56 to 17:46), the ECO
stage 53 minutes (to 18:39), the final stage, seal ring, fill and ``make
views`` 9 minutes (to 18:48). The sign-off step started at 18:53. A trial of
the ECO stage's clock rounds (below) ran beside it from 19:06 at a lower
priority.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - logic cells at synthesis
     - 65,516 with 10,357 flops (138,947 cells with ABC's buffers)
     - ``synth_cells.rpt``
   * - floorplan
     - 1.2295 mm2 of cells with scan flops, 0.5278 mm2 of SRAM; core
       1,810.56 x 1,810.62 um at 53.61%; die 2,531 um (53% would need
       2,542 um)
     - ``floorplan.rpt``
   * - placement
     - setup +0.047 ns, utilization 56.63%
     - ``place.rpt``
   * - global route
     - -1.090 ns, -0.264 ns after its repair
     - ``route.log``
   * - routed
     - 0 overflow, 0 router and 0 antenna violations; +0.162 ns extracted
     - ``route.log``, ``eco_1.rpt``
   * - ECO stage
     - setup +0.257 and +0.267 ns after the two setup rounds (+0.228 ns
       extracted), rounds 3 to 5 skipped; clock rounds: shift skew 0.668 to
       0.579 ns, func 0.594 to 0.562 ns; hold rounds 0.051 ns; every round
       that routed ended with 0 router and 0 antenna violations
     - ``eco_*.rpt``
   * - delay cells on SRAM inputs
     - 549 (207 functional, 342 BIST), no hold buffer
     - ``scripts/sram_hold_cells.tcl``
   * - registers far from their clock-gate clone
     - 30 over 40 um, the farthest 83.2 um (``u_nco.imag_q[2]``)
     - ``scripts/clone_distance.tcl``

The routed layout met setup before the ECO stage for the first time on the
repaired RTL (+0.162 ns, against -0.356 ns for 0cc0413).

Verdict
-------

The sign-off command had not given its verdict when this record was written.
One check that had ended fails, so the verdict will be SIGNOFF FAIL whatever
the rest give:

- ``clocks`` fails (below);
- ``routing`` is open on its ``tool:`` row, as in every build since release
  1.0;
- ``gatesim`` was still running: all 48 runs of the synthesized netlist had
  ended, and 32 of the 48 on the final netlist, each log ending its bench
  report with ``BENCH PASS``; the check's own verdict comes only when it
  ends;
- ``rtl`` and ``mutants`` had not ended, and
  ``faults``, ``goals`` and ``record`` had not started.

The log of the sign-off step up to then, less its notes and its ``lock``
line (``lock`` finds no locked limits to compare in a clone outside the
project's working folder, and CI compares them)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  placement    3 of 3 items passed, 66 s
  PASS  structure    7 of 7 items passed, 70 s
  PASS  antenna      1 of 1 items passed, 105 s
  PASS  bench        17 of 17 items passed, 127 s
  PASS  grid         11 of 11 items passed, 144 s
  PASS  parasitics   3 of 3 items passed, 162 s
  PASS  electrical   19 of 19 items passed, 163 s
  PASS  corners      12 of 12 items passed, 166 s
  PASS  slack        36 of 36 items passed, 167 s
  PASS  crossings    5 of 5 items passed, 194 s
  PASS  macros       11 of 11 items passed, 238 s
  PASS  coverage     3 of 3 items passed, 240 s
  PASS  exceptions   3 of 3 items passed, 265 s
  PASS  constrained  19 of 19 items passed, 266 s
  PASS  sdc          22 of 22 items passed, 266 s
  FAIL  clocks       17 of 19 items passed, 266 s
          fail slew/func/typ_1p20V_25C: 171.14 ps (at most 150), u_core.u_reg_ring.status_copy[82]$_DFFE_PN0P_/CLK; 1 of 10370 pins over
          fail slew/shift/typ_1p20V_25C: 171.14 ps (at most 150), u_core.u_reg_ring.status_copy[82]$_DFFE_PN0P_/CLK; 1 of 10370 pins over
  OPEN  routing      5 of 6 items passed, 2722 s
  PASS  equiv        6 of 6 items passed, 4506 s
  PASS  lvs          25 of 25 items passed, 4524 s
  PASS  drc          3 of 3 items passed, 6394 s
  PASS  power        5 of 5 items passed, 7020 s
  PASS  ir           2 of 2 items passed, 7884 s

The static drop is 5.40 mV (0.45%) on VDD and 5.05 mV (0.42%) on VSS at
77.3 mW, the drop analysis's total power (``ir/VDD.log``, ``ir/VSS.log``).
DRC found 0 violations; its 838 markers where a bond pad meets its I/O cell
lie inside black boxes and are not counted, as on 0cc0413. Slack, read from
the timing reports of the same run: setup +0.2285 ns at the
slow corner in func, +3.826 ns in shift; hold 0.0511 ns at the fast corner in
func and 0.0494 ns in shift.

The clock-pin slew
------------------

The failing pin is the clock pin of ``u_reg_ring.status_copy[82]``, which the
tree builder hung on the branch net ``clknet_4_9__leaf_u_core.clk_ring_tree``
beside five leaf buffers, over about 130 x 135 um. The shift clock round of
the ECO stage (``eco_6.rpt``) took the branch buffer down in drive to move
the ring tree's early leaves later::

      clkbuf_4_9__f_u_core.clk_ring_tree as sg13g2_buf_4: its leaves 2.8689-2.8689 ns, group 2.7937-3.4569 ns, slew 0.155 ns
      clkbuf_4_9__f_u_core.clk_ring_tree as sg13g2_buf_2: its leaves 2.9327-2.9327 ns, group 2.7937-3.4569 ns, slew 0.278 ns
    early leaves behind clkbuf_4_9__f_u_core.clk_ring_tree: sg13g2_buf_8 -> sg13g2_buf_2

The round kept a size while the buffer's slew stayed under 0.3 ns at the slow
corner. The clock pins of this build read 1.6 times their typical slew at the
slow corner (280 and 171 ps at this pin, 222 and 138 ps at the next), so
0.3 ns stands for about 186 ps at the typical corner, over sign-off's 150 ps.
a5e1c60 bounds it at 0.225 ns (about 140 ps).

The trial ran the ECO stage's rounds 6 to 11 (both clock rounds, the further
setup round and the three hold rounds) with a5e1c60's ``clock_trim.tcl`` on a
copy of this build's ``eco_5.odb``, since rounds 1 to 5 do not use the bound.
The shift round kept ``clkbuf_4_9__f`` at buf_8 and ended at 0.584 ns of
skew on its own figures; the func round at 0.570 ns. Its final database,
extracted and timed by the same commands that give 171.1 ps and 3.436 ns on
this build's final database, reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - This build
     - Trial
   * - worst clock pin, typical corner
     - 171.1 ps (``status_copy[82]``)
     - 138.2 ps (``u_fifo.u_rd_run_sync.stage1`` of channel 0)
   * - clock insertion, both modes
     - 3.436 ns
     - 3.424 ns
   * - ``clk_core`` skew, func and shift
     - 0.560 ns
     - 0.554 ns
   * - setup after the clock rounds, hold after the hold rounds (flow)
     - +0.228 ns, 0.051 ns
     - +0.228 ns, 0.051 ns

Every round of the trial that routed ended with 0 router and 0 antenna
violations. The trial has no final stage, GDS or sign-off run; the next
``make signoff`` from a clean clone is the test of a5e1c60.

Mutants
-------

CI of 93a78cc (the RTL of 21fdee1) caught 22 of 30 mutants of the whole draw
and passed the control draw. Against 0cc0413 four mutants of the draw
survived anew: bit 9 of the Viterbi's rotated imaginary part stuck at 0, the
NCO's and the matched filter's cosine-table phases, and the loop's cosine
table. The tracking run at ``loop_kp`` 0 and ``loop_ki`` 1 caught them before
because its loop was close to oscillation; with the phase detector's gain
held to 1.2 (21fdee1) those small errors no longer lose chips. The mutated
bench of that CI run, run by hand with ``+test=tracking`` at every
``loop_kp`` and ``loop_ki`` from 0 to 3 and on four tone_range settings,
found one setting whose clean run passes and that catches new survivors:
``loop_kp`` 2 with ``loop_ki`` 0 catches the Viterbi bit and the NCO table.
ec0a66d adds that run as the sign-off bench's twelfth, its limit. The other
six survivors (the matched filter's and the loop's tables, a Booth constant
of the Viterbi's rotation, ``cfg_ack`` never reset, the demodulator clock
gate's test input and the gates' reset term) passed every run tried, so
the mutants check is expected at 24 of 30 and to fail. CI of a5e1c60 (the
same RTL and bench as ec0a66d) gave exactly that: 24 of 30, with survivors
19, 20, 21, 22, 24 and 26 of the draw, and the control draw passed. They need tests
that see small errors in the demodulator's arithmetic, which clean bursts
do not.

Own checks
----------

``tests/signoff.sh`` on the final views of the same build: the seven checks
that run beside the sign-off command pass. The IR maps follow the sign-off
command in the script and had not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``scripts/scan_shift.py``)
     - pass: all four chains (2,592, 2,592, 2,592 and 2,581 flops), every
       bit out after exactly the chain's length
   * - MBIST on the final netlist (``scripts/mbist_sim.py``)
     - pass: 7 of 7 memories
   * - four-state simulation (``scripts/xprop_sim.py``)
     - pass: no unknown on a control output, RTL and final netlist (to
       420 us)
   * - clock insertion and skew (``scripts/clock_insertion.tcl``)
     - pass: insertion 3.436 ns in both modes (limit 3.5); func skew
       ``clk_core`` 0.560 ns, ``clk_smp`` 0.342 ns, ``clk_ring`` 0.335 ns;
       shift ``clk_core`` 0.560 ns, limit 0.6
   * - routing layers (``scripts/routing_layers.tcl``)
     - pass: no signal or clock wire or via above Metal5; 49 port pin
       shapes above it, all on bond pads
   * - SRAM hold cells (``scripts/sram_hold_cells.tcl``)
     - pass: 549 delay cells (207 on functional inputs, 342 on BIST inputs)
       and no hold buffer on the inputs of the seven SRAMs
   * - strict antennas (``scripts/antenna_strict.sh``)
     - pass: 0 markers

Not run
-------

``signoff run --release`` was not run on this build. ``runs/signoff.csv`` is
not renewed, since the ``record`` check, which writes it, had not started.
The full-load functional power run (``scripts/functional_power.py``) and a
separate faults run were not made on this build.
