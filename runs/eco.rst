ECO stage on the routed database
================================

``flow/eco.tcl`` runs between routing and the final views in ``make gds``
(``flow/late.mk``), as six rounds: func at the slow corner three times,
func at the fast corner, shift at the slow corner and shift at the fast
corner (four rounds, with one func/slow round, before 251e68d). Each round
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

Long wires on weak drivers
--------------------------

Closure trial 2 left setup at -0.598 ns and five electrical misses, every
one on a net that a single-strength cell drives across an SRAM or a
millimetre of core. Read on its final database with sign-off's
parasitics (``report_net``; driver and loads in um)::

  _174088_   xor2_1  (1785, 1778) -> 91 fF -> _174089_ buf_1 (1777, 1476)   0.99 ns of the -0.598 ns path
  _198891_   o21ai_1 (632, 1461)  -> 172 fF -> two loads at (630, 1786)     slew 2.567 ns (2.507)
  fanout16295 buf_1  (1913, 1786) -> 356 fF, 9 loads from x 782 to 1909     capacitance (300 fF)
  g_ch[2] SRAM A_DOUT[15] (1933, 1977) -> 66 fF -> wire5836 buf_4 (1748, 1926)   capacitance (64 fF)

The first two run over the second row of SRAMs (y 1472 to 1741 um): the
placer put driver and loads on either side of a macro. No larger xor2,
o21ai or SRAM exists, and the resizer cannot buffer once extracted
parasitics are loaded (above), so ``flow/long_nets.tcl`` (since 251e68d)
puts a ``sg13g2_buf_4`` at the driver's own pin of each such net and lets
it drive the wire, and sizes a weaker buffer up to ``buf_4``. Its targets
are the drivers of every pin over a slew or capacitance limit (the output
pads' board load excepted) and, in func at the slow corner, every driver
whose stage takes more than 0.45 ns on a path within the setup target. The
buffers that ``repair_design`` adds in a session are sized up to ``buf_4``
at once, because they are sized without a wire: in the first trial round it
added ``fanout16297``, a ``buf_1`` that drove 390 fF once routed.

Trial rounds on the final database of closure trial 2 (``/var/cache``
scratch copy), each followed by a fresh extraction and the flow's timing
with sign-off's scaling (slow corner, func)::

  round  setup aim  before            edited (read)   extracted again   misses after
  1      0.05 ns    -0.598 / 15 / 14   -0.353 ns       -0.143 ns         slew 12, cap 13 (12 pads + fanout16297)
  2      0.05 ns    -0.143 / 12 / 13   +0.052 ns       -0.137 ns         slew 12, cap 12 (the pads only)
  3      0.25 ns    -0.137 / 12 / 12   +0.108 ns       -0.019 ns         slew 12, cap 12 (the pads only)

(before: setup WNS in ns / slew misses / capacitance misses, pads included.)
The first round buffered the xor, the o21ai and the SRAM output and sized
``fanout16295``; the second buffered three more long stages of the NCO and
the multiplier and sized the new ``fanout16297``. Both rounds routed with 0
router and 0 antenna violations. The miss left after round 2 is the NCO's
``real_q[1]`` to ``sum_real[19]``: 40 cells of logic and 0.36 ns of clock
skew against it, with no stage over 0.34 ns. Each round read 0.19 ns more
slack than the next extraction gave, because the wires of new and resized
cells are not yet extracted when the round times them. Round 3 aimed at
0.25 ns: it buffered 24 more long stages, sized 24 buffers and 158 cells in
all, routed 534 nets again with 0 violations, and read -0.019 ns on one NCO
endpoint once extracted, with hold at 0.185 ns at the slow corner. The flow
therefore runs three func/slow rounds, each aiming at 0.25 ns.

The release build
-----------------

The six rounds in ``make gds`` from a clean clone of 3c15911 (the release
build, release-1.0.rst), flow's figures at each round's corner, slack in ns,
misses with the twelve output pads::

  round        before setup / hold   edited setup / hold   new  resized  nets routed  long-net buffers / sized
  func/slow 1  -0.736 / 0.196        -0.311 / 0.196        111    267       906         40 / 30 (and 71 new repair buffers)
  func/slow 2  -0.087 / 0.187        +0.117 / 0.187          8     32       179          3 / 0  (5)
  func/slow 3  -0.019 / 0.187        +0.238 / 0.187          2      7        98          1 / 0  (1)
  func/fast     3.050 / 0.025         3.050 / 0.051          1      0         7
  shift/slow    3.909 / 0.187        nothing to change, routing kept
  shift/fast    3.313 / 0.051        nothing to change, routing kept

Slew misses fell from 16 to the 12 pads in the first round, capacitance
misses from 13 to the 12 pads in the second. Every round that routed ended
with 0 router and 0 antenna violations. The final layout, extracted again
and timed by the flow with sign-off's scaling in four sessions, reads setup
-0.042 ns on one endpoint in func at the slow corner (the NCO's
``sin_q[1]`` to ``sum_real[19]``), hold 0.054 ns at the fast corner in both
modes, and no slew or capacitance miss but the pads. The third round read
+0.238 ns after sizing 7 cells, and its new wires took that back to
-0.042 ns. The stage took about 73 minutes on six threads (02:55 to 04:08 by the logs).

What the stage cannot do yet
----------------------------

Without an estimate beneath the SPEF the resizer times the nets that it makes
without wires (EST-0027), and with one it stops (EST-0104). Buffering
therefore fails (RSZ-0075, makeBufferedNet), and the stage mends by sizing
only. That leaves the FFT multiplier's last long wire (setup-fft.rst).
