Sign-off of the ECO clock-slew bound: commit 4158566
====================================================

How the run was made
--------------------

The clean clone of the ec0a66d record (runs/signoff-ec0a66d.rst) in
``/var/cache/fluke_rx/rel14`` was brought to 4158566. Between the two, the
only flow input that changed is ``flow/clock_trim.tcl`` (a5e1c60). It bounds a
clock-tree resize in the ECO stage's clock rounds at 0.225 ns of slow-corner
slew, where it was 0.3 ns. ``make gds views`` found synthesis to the routed
database current and reran the ECO stage, the final stage, the seal ring,
fill and the views. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` then
ran ``tests/signoff.sh``, which runs the sign-off command and our own checks
side by side. The RTL is that of ec0a66d. Every figure below comes from this
build unless it says otherwise.

The ECO stage took 49 minutes (21:32 to 22:21), and the final stage, seal
ring, fill and views took 11 minutes. The sign-off step started at 22:32.

Flow
----

The ECO stage's first five rounds repeat those of ec0a66d exactly. The
clock rounds now keep the ring-tree branch buffer that failed ``clocks``
there.

.. list-table::
   :header-rows: 1

   * - Figure
     - ec0a66d
     - 4158566
   * - setup rounds (``eco_1``, ``eco_2``)
     - +0.257, +0.267 ns
     - +0.257, +0.267 ns
   * - shift clock round, ``clk_core`` skew
     - 0.668 to 0.579 ns
     - 0.668 to 0.584 ns
   * - func clock round, ``clk_core`` skew
     - 0.594 to 0.562 ns
     - 0.585 to 0.570 ns
   * - hold rounds, worst hold
     - 0.051 ns
     - 0.051 ns
   * - ``clk_core`` insertion and skew (own check)
     - 3.436 ns, 0.560 ns
     - 3.424 ns, 0.554 ns
   * - worst clock-pin slew at the typical corner (``clocks``)
     - 171.14 ps at ``u_reg_ring.status_copy[82]`` (fail)
     - within 150 ps (pass, 19 of 19 items)
   * - delay cells on SRAM inputs
     - 549 (207 functional, 342 BIST)
     - 553 (211 functional, 342 BIST)

Sign-off
--------

The sign-off step ended at 02:02 with this verdict::

  SIGNOFF FAIL fluke_rx (not signed off): 26 passed; failed: mutants, faults;
  open: routing; not applicable: lock, frozen, rebuilt, levels, record

Its log, less the notes and the ``lock`` line (``lock`` finds no locked
limits to compare in a clone outside the project's working folder, and CI
compares them)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 53 s
  PASS  structure    7 of 7 items passed, 62 s
  PASS  placement    3 of 3 items passed, 79 s
  PASS  crossings    5 of 5 items passed, 214 s
  PASS  antenna      1 of 1 items passed, 227 s
  PASS  bench        17 of 17 items passed, 231 s
  PASS  grid         11 of 11 items passed, 263 s
  PASS  parasitics   3 of 3 items passed, 297 s
  PASS  electrical   19 of 19 items passed, 297 s
  PASS  corners      12 of 12 items passed, 310 s
  PASS  slack        36 of 36 items passed, 310 s
  PASS  macros       11 of 11 items passed, 332 s
  PASS  coverage     3 of 3 items passed, 343 s
  PASS  exceptions   3 of 3 items passed, 405 s
  PASS  clocks       19 of 19 items passed, 405 s
  PASS  constrained  19 of 19 items passed, 405 s
  PASS  sdc          22 of 22 items passed, 406 s
  PASS  lvs          25 of 25 items passed, 1665 s
  OPEN  routing      5 of 6 items passed, 3985 s
  PASS  power        5 of 5 items passed, 4107 s
  PASS  ir           2 of 2 items passed, 4364 s
  PASS  drc          3 of 3 items passed, 8534 s
  PASS  rtl          6 of 6 items passed, 9057 s
  PASS  equiv        6 of 6 items passed, 9082 s
  FAIL  mutants      1 of 2 items passed, 9565 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  PASS  gatesim      24 of 24 items passed, 12308 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  ERROR faults       8 of 9 items passed, 279 s
          error search_live_chip_len: patch exited with 1: patching file rtl/fluke_rx_core.v
  N/A   record       16 figures were written to runs/signoff.csv, not compared

Two checks fail, and neither concerns the layout:

- ``mutants`` caught 24 of 30 of the ``all`` draw, as CI of a5e1c60 did on
  the same bench, with survivors 19, 20, 21, 22, 24 and 26.
- ``faults`` could not apply one planted cause. One hunk of
  ``tests/faults/search_live_chip_len.patch`` no longer matched
  ``matched_filter.v`` after the tone-range repairs (3f019c0), which changed
  the chip-length lines it edits. Nothing had applied the patches since
  0cc0413, because CI did not run this check. adbb248 rebases the patch,
  keeping the same fault (the matched filter times search chips with the
  live ``chip_len`` and ends the search on its own pass count), and 6fb24ce
  adds the check to CI. ``signoff run --only faults`` of adbb248 then
  passed, 9 of 9 in 293 s.

Gate-level simulation passed all 24 items: the twelve runs from four starts
on the synthesized and on the final netlist. DRC found 0 violations. Its 838
markers where a bond pad meets its I/O cell lie inside black boxes and are
not counted. ``runs/signoff.csv`` is renewed from this run: 81.05 mW of
power, 1,465,440 um2 of cell area, 4.07 m of wire and 51,965 timed endpoints.

Worst slack by mode and corner, from the sign-off timing (``timing/*/*/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup ns
     - Hold ns
   * - func
     - slow
     - +0.228
     - 0.114
   * - func
     - typical
     - +2.213
     - 0.080
   * - func
     - fast
     - +2.891
     - 0.051
   * - shift
     - slow
     - +3.826
     - 0.114
   * - shift
     - typical
     - +3.498
     - 0.080
   * - shift
     - fast
     - +3.293
     - 0.051

The static drop is 5.40 mV (0.45%) on VDD and 5.05 mV (0.42%) on VSS at
77.4 mW (``ir/VDD.log``, ``ir/VSS.log``), the same as on ec0a66d. The worst
points are at (1270.5, 1160.6) um on VDD and (1240.3, 937.8) um on VSS,
from ``scripts/ir_maps.py``:

.. image:: ir_vdd_4158566.png

.. image:: ir_vss_4158566.png
``routing`` stays on its ``tool:`` row with the same 49 port nets.

d6312d0 adds the noisy-burst conformance check to the tracking entry at
``loop_kp`` 2 and ``loop_ki`` 0 (runs/mutants.rst). CI of d6312d0 caught 27
of 30 (90%, at least 85) and 14 of 20 of the control draw (70%, at least
70). That bench change also reruns gatesim and mutants, so it needs its own
``make signoff``.

Own checks
----------

Every own check passes on the final views of this build, and so do the IR
maps drawn from the sign-off run's drop:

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
     - ``clk_core`` 3.424 ns and 0.554 ns in both modes, ``clk_smp`` 2.480
       and 0.342 ns, ``clk_ring`` 2.086 and 0.413 ns
   * - routing layers
     - no signal or clock wire or via above Metal5; 49 port pin shapes on
       bond pads
   * - SRAM hold cells
     - 553 delay cells, 0 hold buffers
   * - strict antenna deck
     - 0 markers
