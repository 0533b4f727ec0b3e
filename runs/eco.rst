ECO stage on the routed database
================================

``flow/eco.tcl`` runs between routing and the final views in ``make gds``
(``flow/late.mk``), as four rounds: func at the slow corner, func at the fast
corner, shift at the slow corner and shift at the fast corner. Each round
extracts the database of the round before in a session of its own
(``flow/extract.tcl``), reads one mode at one corner, reads the extraction with
sign-off's corner scaling (``flow/signoff_timing.tcl``, see correlation.rst),
repairs slew, capacitance, setup (func, slow) and hold, places only new and
resized cells, destroys the wires of every net whose pins changed and routes
them again. A round with nothing to change keeps the routing. Each round's
before and after figures are in ``build/fluke_rx/eco_*.rpt``, and the nets it
routed again in ``eco_*_rerouted.txt``.

DRT-0206 in the second round
----------------------------

The first trial stopped in its func/fast round with DRT-0206 (checkConnectivity)
on the ``clk_core`` trunk. Rerunning that round on the trial layout (commit
1d236a2 with ``flow/eco.tcl`` of the working tree) gave the router's own
lines::

  Error: clk_core_trunk_net14527 2 pin not visited #guides = 17
  Error: clk_core_trunk_net14526 3 pin not visited #guides = 17
  Error: clk_core_trunk_net14525 1 pin not visited #guides = 5

None of these nets was on either round's list of nets routed again, so the
router found pins of untouched nets no longer reached by their wires. They are
exactly the trunk nets that carry the double-width, double-spacing rule
(``clock_trunk`` in ``flow/cts.tcl``). Routing only the pad net again moved
the error to the next three trunk nets. Since 6760564 every round that routes
also routes the nets with a non-default rule again, and the func/fast round
then passed the router's connectivity check and its first optimization
iterations. We have not found why the incremental router loses these wires;
the five trunk nets cost seconds to route again.

Trial rounds
------------

On the trial layout of 1d236a2 (flow's own figures, slow corner, timing as
sign-off reads it only from 6964c4f on, so the first trial's setup margin was
0.4 ns)::

  func/slow  before  setup WNS -0.451 ns  hold WNS -0.251 ns
             edited  setup WNS  0.187 ns  hold WNS  0.099 ns
             new cells 62, resized 175, nets routed again 563
             router DRC violations 0, antenna violations 0
  func/fast  before  hold WNS 0.006 ns
             edited  hold WNS 0.050 ns

Closure trial 1 (closure-trial-1.rst) ran all four rounds in ``make gds``,
with timing as sign-off reads it and margins of 0.05 ns. The flow's own
figures, which sign-off's timing of the final layout matches to the
picosecond on hold (0.053 ns at the fast corner in both modes)::

  round        before setup / hold     edited setup / hold    new  resized  nets routed
  func/slow    -0.619 / 0.157 ns       -0.214 / 0.157 ns       73     72      338
  func/fast     3.043 / 0.014 ns        3.043 / 0.053 ns        6      0       17
  shift/slow    3.904 / 0.202 ns        3.904 / 0.202 ns        3      3       14
  shift/fast    3.317 / 0.053 ns        nothing to change, routing kept

Every round that routed ended with 0 router and 0 antenna violations. Slew
and capacitance misses fell from 35 and 16 to 12 and 13 in the shift/slow
round; the 12 left in the flow's count are the output pads at the 10 pF board
load, which sign-off takes under ``[[timing.macro_pin]]``. Sign-off read the
func/slow setup at -0.445 ns once the first round's new wires were
extracted (setup-fft.rst). The four rounds took about 50 minutes on six
threads, most of it in the detailed router's pin access and antenna rounds.

What the stage cannot do yet
----------------------------

Without an estimate beneath the SPEF the resizer times the nets that it makes
without wires (EST-0027), and with one it stops (EST-0104). Buffering
therefore fails (RSZ-0075, makeBufferedNet), and the stage mends by sizing
only. That leaves the FFT multiplier's last long wire (setup-fft.rst).
