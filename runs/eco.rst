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

The NCO endpoint after release 1.0
----------------------------------

Release 1.0 left one endpoint at -0.042 ns: the NCO's ``sin_q[1]`` to
``sum_real[19]``, 40 cells of logic (``sum_real`` is ``real_cos -
imag_sin``, two 12 by 8 products and a 21-bit difference in one cycle). Its
clock does not work against it: the launch clock arrives at 3.147 ns (late
derate) and the capture clock 2.884 ns after its edge (early derate), and
the reconvergence credit of 0.289 ns on the shared tree leaves 0.027 ns in
the path's favour; the pending row of release 1.0 gave the capture clock's
0.26 ns without that credit.

Timed again on the release build's databases (flow's timing with sign-off's
scaling, slow corner, func), the third round did not help that endpoint::

  layout                                            sum_real[19]   worst path through
  eco_2, extracted (what round 3 read)               -0.019 ns     _156199_, fanout4032
  eco_3 with the same parasitics (round 3's edits)   +0.019 ns     (the round read +0.238 ns)
  eco_3, extracted                                   -0.042 ns     _156190_, fanout3084 (buf_1, 0.487 ns)

The round's own figure, +0.238 ns, is the resizer's after its edits; the
same edits timed in a new session on the parasitics that the round had read
gave +0.019 ns. Why the two differ was not traced further. Once extracted, the worst path to the endpoint was another one,
through ``fanout3084``, a ``buf_1`` whose stage took 0.487 ns: over the
0.45 ns stage limit, but the long-stage search read only each endpoint's
worst path, so no round had seen it.

Trial rounds on a scratch copy of the release build's final ECO database
(``/var/cache``), each extracted again and timed as above::

  round  code                          before     edited (read)   extracted   changes
  t1     twenty paths an endpoint      -0.042     +0.229          +0.003      buf_4 at _157250_ (nand3b_1); fanout3084, fanout4686 sized to buf_4; 75 nets routed
  t2     further round, antenna step   +0.003     +0.042          +0.004      setup repair stopped at once (RSZ-0074); 36 antenna diodes; 46 nets routed

Both rounds routed with 0 router and 0 antenna violations. In t2 the resizer
stopped on ``net12547``, the net of a buffer that t1 had added and routed,
whose global route it found to reach one of its two pins (RSZ-0074), and it
stopped the same way with ``-skip_buffering``; the stage up to then let that
error end the session.

The antenna margin
------------------

Sign-off's antenna check, with the kit's deck, passes release 1.0, and the
strict check (diodes counted per net, ``scripts/antenna_strict.sh``) found
15 markers on the three gates of ``wire5828``. The router's checker reads
that net, ``net5829``, at a cumulative ratio of 199.88 on Metal3 against
200, where the deck reads 200.47, so no repair ran. ``repair_antennas`` with
a ratio margin judges only the nets that the session's global router routed:
on the final database it found no violation at margins of 10, 30 and 60%.
Read from ``check_antennas -verbose`` on the same database, 36 gates are
within 10% of a limit (20 within 5%, 3 within 2%), on Metal2 to Metal4.

Changes to the stage (cd4f177, 5a29abc, 52b6006)
------------------------------------------------

- ``flow/long_nets.tcl`` reads the twenty worst distinct paths to each
  endpoint within the setup target, not only the worst one.
- ``flow/late.mk`` runs up to two further func/slow rounds after the third.
  A further round changes nothing, and keeps the layout, once the extracted
  layout meets the 0.05 ns margin with no slew or capacitance miss, since a
  round on a layout that meets can only lose slack (round 3 above).
- ``flow/eco.tcl``: a timing repair that the resizer stops with an error is
  reported in the round's report and the round goes on (RSZ-0074 above).
- ``flow/antenna_margin.tcl``: each round reads every gate's ratios from the
  routed wires before its edits and puts a ``sg13g2_antennanp`` beside each
  gate within 10% of a gate-area or cumulative-area limit; detailed placement
  legalises it and the net is routed again. In t2 the 36 diodes left no gate
  within 10%, and ``net5829``'s limit on Metal3 became 68,580 with the diode.

The release 1.1 build
---------------------

The eight rounds in ``make signoff`` of 52b6006 (release-1.1.rst), on the
routed database of the release 1.0 build, flow's figures at each round's
corner, slack in ns, misses with the twelve output pads::

  round          before setup / hold   edited setup / hold   new  resized  nets routed  long-net buffers / sized  diodes
  func/slow 1    -0.736 / 0.196        -0.293 / 0.196        179    289      1022          53 / 52 (71 new repair buffers)  55
  func/slow 2    -0.124 / 0.185        +0.133 / 0.185          9     26       174           3 / 3  (5)                       1
  func/slow 3    -0.152 / 0.185        +0.236 / 0.185          4     12        95           1 / 1  (1)                       2
  func/slow 4    -0.090 / 0.185        +0.246 / 0.185          4      0        66           1 / 0  (3)                       0
  func/slow 5    +0.043 / 0.185        +0.047 / 0.185          0      0         7           setup repair stopped (RSZ-0074)  0
  func/fast       3.042 / 0.022         3.042 / 0.050          2      0         9                                            0
  shift/slow      3.931 / 0.184        nothing to change, routing kept
  shift/fast      3.321 / 0.050        nothing to change, routing kept

(before: the round's extraction of the layout it starts from.) Every round
that routed ended with 0 router and 0 antenna violations. The 58 diodes of
the antenna step went in over the first three rounds. The fifth round ran
because +0.043 ns is under the 0.05 ns margin; its resizer stopped at once
(RSZ-0074), so it changed nothing but the clock trunk's nets, which every
round that routes takes again. The NCO's sum registers traded the worst
slack from round to round (``sum_real[19]`` -0.124 to -0.028 ns and
``sum_imag[20]`` -0.073 to -0.152 ns in round 2). The stage took 86 minutes
on six threads (07:54 to 09:21 by the files' times).

The first round also routed 17 clock leaf nets again, those of registers
that it resized or moved, ``gated_clock_1872`` among them. That net, from a
clock-gate clone (``sg13g2_slgcp_1``) to four FFT multiplier registers,
came out with more capacitance: its slew went from 0.188 to 0.212 ns and the
gate's delay from 0.272 to 0.290 ns, and ``u_cmul.im_neg[2]``, the latest
``clk_core`` leaf, from 3.403 to 3.431 ns at the slow corner (release 1.0
against this build, the same clock path to the leaf buffer within 0.01 ns).
In shift, where the earliest leaf is a register-ring flop at 2.830 ns, that
made the skew 0.601 ns against 0.6 (``scripts/clock_insertion.tcl``,
release-1.1.rst). The stage does not keep the wires of clock nets; its clock
rounds (clock-trim.rst, release 1.2) trim the skew that such rerouting leaves.

A trial round on a scratch copy of this build's second round (``/var/cache``,
not part of the flow) put a ``sg13g2_dlygate4sd1_1`` in front of the clock
pin of each NCO register that missed and whose paths out kept more than
5.7 ns of setup slack and whose paths in kept more than 1.6 ns of hold
slack (five registers): extracted again after routing, the layout read
+0.090 ns where the build's third round, without it, read -0.090 ns. Before
routing, a ``buf_1`` there gave 0.074 ns, a ``dlygate4sd1_1`` 0.170 ns and
a ``dlygate4sd2_1`` 0.245 ns on ``sum_imag[20]``.

The release 1.2 build
---------------------

``make signoff`` of b422c0e from a clean clone (release-1.2.rst) ran the
stage with the clock rounds of f22e704 (clock-trim.rst). The routed database
was release 1.0's to the picosecond (-0.736 ns, hold 0.196 ns), and rounds 1
to 5 repeated release 1.1's figures above exactly, as the stage's inputs for
them were unchanged and the threads pinned. Then::

  round          before setup / hold   edited setup / hold   new  resized  nets routed
  shift/slow 6   3.931 / 0.185         3.931 / 0.185           0      3        11    clock: skew 0.6009 -> 0.5476 ns, three ring-tree buffers buf_8 -> buf_4
  func/slow 7    +0.061 / 0.185        nothing to change (clock: every group within 0.57 ns)
  func/slow 8    +0.061 / 0.185        met at the margin, round skipped
  func/fast 9     3.042 / 0.022         3.042 / 0.050          2      0         9
  shift/slow 10   3.931 / 0.184        nothing to change, routing kept
  shift/fast      3.321 / 0.050        nothing to change, routing kept

Every round that routed ended with 0 router and 0 antenna violations. The
stage took 108 minutes on six threads (16:30 to 18:18 by the files' times),
beside another run on four.

What the stage cannot do yet
----------------------------

Without an estimate beneath the SPEF the resizer times the nets that it makes
without wires (EST-0027), and with one it stops (EST-0104). Its own
buffering therefore fails (RSZ-0075, makeBufferedNet), and the stage mends by
sizing and by the buffers that ``flow/long_nets.tcl`` places itself. A
round's own edited figure reads well above what the same edits give once
timed again (above), and only the next round's extraction tells what the
round gained.
