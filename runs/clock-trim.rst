Clock skew trim in the ECO stage
================================

Release 1.1 (runs/release-1.1.rst) missed the shift skew by 1 ps in
``scripts/clock_insertion.tcl``::

  PASS shift clk_core insertion 3.431 ns (limit 3.5), 0 leaves over
  FAIL shift clk_core skew 0.601 ns (limit 0.6)
       early 2.830 ns u_core.u_reg_ring.status_copy[196]$_DFFE_PN0P_/CLK (clk_core rise)
       late  3.431 ns u_core.u_fft.u_cmul.im_neg[2]$_DFF_P_/CLK (clk_core rise)

Cause
-----

Late side. The ECO's first setup round upsized ``u_cmul.im_neg[2]`` and
``im_neg[3]`` from ``sg13g2_sdfrbpq_1`` to ``sdfrbpq_2``, and the placer,
which moves only new and resized cells, put ``im_neg[2]`` 57.6 um west of
where it stood (read from the route and round-1 databases of release 1.1).
Both registers hang on ``gated_clock_1872``, the net of a clock-gate clone
(``sg13g2_slgcp_1``) to four multiplier registers. Routed again, that net's
slew went from 0.188 to 0.212 ns and the gate's delay from 0.272 to 0.290 ns,
and the leaf from 3.403 to 3.431 ns (runs/eco.rst). The kit has no stronger
clock gate, and the ECO leaves ``slgcp_1`` out of its repairs.

Early side. In shift the register ring and the sample capture are clocked
from ``clk_core`` through the test clock muxes. The three earliest leaves,
``status_copy[196]`` at 2.830, ``shift[115]`` at 2.833 and ``status_copy[23]``
at 2.845 ns, are registers that the tree builder hung directly on level-4
branch nets of the ring tree (``clkbuf_4_11``, ``4_14`` and ``4_13``, each a
``sg13g2_buf_8``), one buffer stage above the leaf buffers that clock their
neighbours. The next leaves arrive at 2.884 ns.

Fix
---

Commit f22e704 adds clock rounds to the ECO stage (``flow/clock_trim.tcl``,
sourced by ``flow/eco.tcl`` with ``ROUND=clock``), one session in each mode at
the slow corner, after the setup rounds and before the hold rounds. A round
measures every skew group as ``scripts/clock_insertion.tcl`` does, on the
extracted parasitics of the round before, and where a group's skew exceeds
0.57 ns (the 0.6 ns limit less 0.03 ns for the later rounds' rerouting):

- steps each buffer that drives one of the leaves below the window's floor
  down in drive (``buf_8`` to ``buf_4``, ``buf_2``, ``buf_1``), keeping the
  strongest size that brings its own leaves to the floor, keeps the group's
  latest leaf where it was and keeps the buffer's slew under 0.3 ns, each
  size judged by timing the whole group again;
- steps each buffer that drives one of the latest leaves up in drive where
  it is a buffer; a clock gate is reported and kept.

The round then places the resized buffers and routes their nets again, as
the other rounds do. A further func setup round follows (skipped while the
layout meets the 0.05 ns margin), then the hold rounds, since a trimmed
branch moves hold at its registers.

Trial
-----

On a scratch copy of release 1.1's round-5 database (outside the
repository), the rounds after round 5 ran as ``flow/late.mk`` of f22e704 runs
them, then ``flow/finish.tcl`` and ``scripts/clock_insertion.tcl``::

  clock skew trim in shift, target 0.570 ns, limit 0.600 ns
    clk_core 10268 leaves  early 2.8304  late 3.4313  skew 0.6009 ns (before)
        clkbuf_4_14__f_u_core.clk_ring_tree as sg13g2_buf_4: its leaves 2.9185-2.9185 ns, group 2.8304-3.4313 ns, slew 0.163 ns
        clkbuf_4_11__f_u_core.clk_ring_tree as sg13g2_buf_4: its leaves 2.9208-2.9208 ns, group 2.8449-3.4313 ns, slew 0.175 ns
        clkbuf_4_13__f_u_core.clk_ring_tree as sg13g2_buf_4: its leaves 2.9371-2.9371 ns, group 2.8837-3.4313 ns, slew 0.180 ns
      late leaves behind clock_gate_clone_1872 (sg13g2_slgcp_1): no stronger buffer, kept
    clk_core 10268 leaves  early 2.8837  late 3.4313  skew 0.5476 ns (after, on the wires as extracted)

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Release 1.1
     - Trial, after routing and extraction
   * - shift ``clk_core`` skew
     - 0.601 ns (FAIL)
     - 0.548 ns (pass)
   * - ``shift[115]`` / ``status_copy[196]`` / ``status_copy[23]``
     - 2.833 / 2.830 / 2.845 ns
     - 2.915 / 2.929 / 2.939 ns
   * - func ``clk_ring`` skew
     - 0.200 ns
     - 0.225 ns
   * - func ``clk_core`` and ``clk_smp`` skew
     - 0.481 / 0.358 ns
     - 0.481 / 0.358 ns
   * - insertion, both modes
     - 3.431 ns
     - 3.431 ns
   * - func setup WNS, extracted
     - 0.061 ns
     - 0.061 ns
   * - func hold WNS at the fast corner before its round
     - 0.022 ns, repaired to 0.050 ns with 2 cells
     - 0.022 ns, repaired to 0.050 ns with 2 cells

The routed arrivals of the three trimmed leaves came within 8 ps of the
round's prediction. The func clock round found every group inside the target
and changed nothing; the further setup round was skipped at 0.061 ns.

Release 1.2 (runs/release-1.2.rst) ran the whole flow with these rounds from
a clean clone. Its routed database is the same as release 1.1's, and its
clock rounds repeated the trial's figures above exactly.

What the trim does not do: it does not keep the wires of the clock nets that
a setup round reroutes, and it cannot speed a leaf behind a clock gate. A
later setup round that moves a gated register can widen the window again,
which the clock rounds then see only from their own extraction.
