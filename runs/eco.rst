ECO on the routed database, first trial
=======================================

Trial of ``flow/eco.tcl`` and ``flow/extract.tcl`` on a copy of the routed
database of 16d727c (the same as that of 6566784), on the working tree after
commit 0338340, with ``flow/late.mk`` calling them between routing and the
final views. That call is not committed: ``make gds`` does not run the stage
yet.

Each session extracts the routed database of the session before in a session
of its own (the extractor rewrote wires with diagonal jumps onto SRAM pins,
which the detailed router then refused with DRT-1010 in a first try), reads
one corner and one mode, repairs, places only new and resized cells, destroys
the wires of every net whose pins changed and routes again.

First try with both corners in one session: the timer read hold 1.35 ns short
at the port clock's reset synchronizer and 0.27 ns short in the output port,
from the divided clock's latency taken from the other corner; hence one
corner a session. An estimate beneath the SPEF stopped the resizer (EST-0104);
without it new nets are timed without wires (EST-0027) and buffering fails
(RSZ-0075), so the repairs are sizing.

Session func, slow corner (flow's own figures, extracted parasitics)::

  before  setup WNS   -0.453 ns  TNS    -1.574 ns  hold WNS   -0.060 ns
  edited  setup WNS   -0.007 ns  TNS    -0.007 ns  hold WNS    0.060 ns
  new cells 22, resized 153, nets routed again 477
  router DRC violations: 0
  antenna violations: 0

The setup margin of 0.4 ns was not reached; sign-off read the worst path
0.385 ns below the flow's view, so about -0.39 ns is to be expected there.

Session func, fast corner: hold WNS 0.025 to 0.051 ns after repair, then the
detailed router stopped with DRT-0206 (checkConnectivity) on the clk_core
trunk net at the pad's p2c pin. Not yet diagnosed. Sessions for the shift
mode, where the removal and hold misses from ``rst_n`` and ``ring_en`` lie,
have not run, and no sign-off has run on any ECO result.
