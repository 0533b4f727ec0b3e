Clock gates cloned to the leaves
================================

The core clock's insertion was 3.87 ns on the routed c8495e6 against 3.5 ns.
A clock path to the latest register behind the demodulator's gate, read on
the first routed pass at the slow corner, shows where it goes:

.. list-table::
   :header-rows: 1

   * - Section
     - Delay
   * - pad and the five ``sg13g2_buf_16`` of the trunk to the sinks' centroid
     - 1.19 ns
   * - tree of the tap net down to the gate, with four balance buffers
     - 0.90 ns
   * - ``sg13g2_slgcp_1`` driving the wire to its drive buffer, and the buffer
     - 0.66 ns
   * - the gated net's own tree, nine levels of ``sg13g2_buf_8``, 6,000 sinks
     - 1.30 ns

Every gate had a tree above it and another below it, and all branches were
then balanced to the latest one. The tree step now replaces each gate by
clones that drive at most eight sinks within 60 um, grouped by recursive
bisection of their locations (each SRAM gets its own), so one tree from the
tap reaches every clone and every ungated register and no gated net needs a
tree. The enable nets, which now reach up to 750 clones each, are buffered
before the tree. The early tap for the divider and the test clock muxes moved
one trunk stage back, because with the clones the divider and the sample mux
became the latest branches.

The figures are the flow's clock report after the tree, at the slow corner
in the functional mode, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Placement of
     - Tree step
     - Core insertion, min to max
     - Skew
     - Clones
   * - 1e21ded
     - one tree per gate
     - 3.674 to 4.191 ns
     - 0.517 ns
     -
   * - 1e21ded
     - clones
     - 3.232 to 3.718 ns
     - 0.485 ns
     - 1,293
   * - 455b496
     - one tree per gate
     - 4.085 to 4.643 ns
     - 0.558 ns
     -
   * - 455b496
     - clones
     - 3.387 to 3.867 ns
     - 0.480 ns
     - 1,293
   * - 455b496
     - clones, early tap two stages back (commit b26d6e1)
     - 3.358 to 3.836 ns
     - 0.479 ns
     - 1,293
   * - e834aec (run stopped after the tree)
     - as b26d6e1
     - 3.374 to 3.783 ns
     - 0.409 ns
     - 1,299

On the routed c8495e6 the insertion read 3.87 ns where its tree step had
estimated 4.19 ns, so the clones should land near the target once routed;
the routed figure is in runs/runs.rst. In the shift mode the skew is still
about 1 ns, set by the ``out_ready`` register on the falling edge of the port
clock. The SRAM clock lead fell from 0.2 to 0.3 ns to between -0.06 and
+0.15 ns, because an SRAM's clone sits on the same tree level as the
registers at its pins, and the lead step can only add delay; hold cells on
SRAM inputs rose from 373 to 401 on 455b496.
