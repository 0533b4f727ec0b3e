Routing layers on the routed wires
==================================

Sign-off's ``routing.top_layer`` item reports the chip's 49 port nets above
Metal5, because their pins are the kit's bond pads on TopMetal2. That stays a
``tool:`` row in ``signoff/pending``. The check that stands in for it,
``scripts/routing_layers.tcl``, reads the final database's routed wires and
vias: no signal or clock wire or via may lie above Metal5, and above Metal5
only the bond-pad pins of the ports and the pad cells may have shapes. The
supply nets' special wiring is exempt.

On the rebuild of 5b7e9e7::

  Metal2 346,216 segments, Metal3 180,775, Metal4 24,891, Metal5 4,541,
  TopMetal1 and TopMetal2 none
  Via1 300,993, Via2 269,423, Via3 40,943, Via4 7,453, TopVia1 and TopVia2 none
  PASS routing layers: signal and clock wiring on Metal1 to Metal5

``tests/routing_layers/run.sh`` copies a final database, passes on it, then
moves one Metal2 segment of net ``_000001_`` to TopMetal1, and the check fails
naming that net. On closure trial 1 the check passes again with 92,909 routed
signal and clock nets and the 49 port nets from bond pad to pad cell.
