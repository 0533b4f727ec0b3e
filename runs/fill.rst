Metal and active fill
=====================

The kit's deck failed the first routed pass only on fill: Metal2 to Metal5
fill strips under the 1 um minimum width (M2Fil.a1 to M5Fil.a1), GatPoly
fill without its end cap over Activ fill (GFil.j), Metal2 density 24.5%
against 35% (M2.j), and 20 Metal2 and 7 Metal3 windows of 800 um
(M2Fil.h, M3Fil.h). The old fill placed one pattern over the whole die, and
the routing left gaps narrower than that pattern.

``flow/fill.py`` now fills in tiles of 200 um on six processes. The keep-out
of each layer is its own shapes grown by the fill spacing, with the outlines
of macros, pads, I/O fillers and bond pads, TRANS, NoMetFiller and the nofill
layers. Metal1 to Metal5 take squares on a grid in open areas and then strips
along the routing direction between wires, at least 1 um wide and at most
5 um long, and a clean-up drops or cuts any piece that breaks width, spacing,
area or the 5 nm grid. Metal3 to Metal5 are thinned, because their drawn
metal already reaches about 30% and a full fill put Metal4 and Metal5 over the
60% maximum. Activ fill is a 4.2 um square under a 4.6 um GatPoly square,
which meets GFil.j, and both stay outside cell outlines. Only TopMetal2 is
filled, since its drawn density (22.5%) is under the 25% minimum.

The script ran on the DEF and unfilled GDS of the first routed pass, which
has the die, pad ring and SRAMs of every later run, and took 106 s for the
fill and 118 s with the seal ring. The kit's density deck (``run_drc.py
--density_only``), the main deck's fill tables and the fill rules of the
extra deck then gave no marker. Density with fill, from the density deck:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Limits
   * - Activ
     - 39.48%
     - 35 to 55%
   * - GatPoly
     - 19.80%
     - at least 15%
   * - Metal1
     - 49.30%
     - 35 to 60%
   * - Metal2
     - 40.69%
     - 35 to 60%
   * - Metal3
     - 51.83%
     - 35 to 60%
   * - Metal4
     - 47.93%
     - 35 to 60%
   * - Metal5
     - 46.08%
     - 35 to 60%
   * - TopMetal1
     - 28.75%
     - 25 to 70%
   * - TopMetal2
     - 35.50%
     - 25 to 70%

No 800 um window fails its minimum or maximum on any layer. The full deck was
not run on this layout; it runs in sign-off on the release layout
(runs/runs.rst). The fill on Metal1 to Metal5 also lies over standard-cell
rows, and its coupling is not in the extracted parasitics that timing reads.
