Recovering what closure spent (release 1.3 work)
================================================

Release 1.2 meets every limit, but closure paid for it in cells and power:
900 delay cells on the SRAM inputs, a clock tree of 1,617 buffers whose leaf
buffers drive under three clock gates each, and a routed layout that reads
-0.736 ns of setup until the ECO stage buffers its long wires. This record
measures release 1.2 by class, then gives each change of the flow with its
cause, its fix and its trials, the failed ones included. The RTL is frozen
at ea7f7fd and the testbench is unchanged.

Release 1.2 by class
--------------------

The release's databases were lost with its machine, so b422c0e was built again
from a clean clone (``/var/cache/fluke_rx/rel12``, the pinned thread counts,
``make gds``). Its routed database repeats release 1.2's (-0.736 ns of setup,
0.196 ns of hold, 0 router violations), but its ECO rounds do not: the first
round's edited figure was -0.293 ns where the release's was -0.311 ns. The
stage still ended at +0.061 ns of setup and 0.050 ns of hold, and the final
database has 1,467,381.5 um2 of standard cells where sign-off of release 1.2
read 1,467,380. The classes below are of this rebuild, from
``scripts/cell_classes.tcl``, which places each cell by its master and name
and each buffer by the first stage database that holds it.

Power is sign-off's per-instance file of a power run on this rebuild
(``signoff run --only power``, 89.758 mW in the virus window, as in the
release).

.. list-table:: Standard cells of the rebuilt release 1.2 (final.odb), power in the virus window
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Power (mW)
   * - flip-flops
     - 10,241
     - 650,477
     - 40.41
   * - lockup latches
     - 13
     - 377
     - 0.02
   * - clock gates (8 from synthesis, 2,200 clones)
     - 2,208
     - 68,105
     - 13.97
   * - clock trunk buffers
     - 6
     - 272
     - 0.19
   * - clock tree, levels 1 to 10 above the leaves
     - 379
     - 8,940
     - 5.71
   * - clock tree leaf buffers
     - 1,238
     - 29,174
     - 14.82
   * - clock tree dummy loads
     - 799
     - 10,262
     - 2.16
   * - clock balance and SRAM clock delay
     - 31
     - 709
     - 0.28
   * - hold and delay cells
     - 798
     - 13,031
     - 0.16
   * - repair buffers, placement
     - 6,617
     - 53,311
     - 1.40
   * - repair buffers, scan stitching
     - 1,865
     - 13,710
     - 0.02
   * - repair buffers, tree stage
     - 912
     - 7,784
     - 0.03
   * - repair buffers, hold stage
     - 2
     - 47
     - 0.00
   * - repair buffers, ECO stage
     - 138
     - 2,012
     - 0.03
   * - antenna diodes
     - 1,412
     - 7,686
     - 0.00
   * - tie cells
     - 5,935
     - 43,074
     - 0.00
   * - logic
     - 62,323
     - 558,411
     - 4.26
   * - standard cells
     - 94,917
     - 1,467,382
     - 83.47
   * - SRAM macros (not in the area above)
     - 7
     - 527,808
     - 2.60
   * - pad cells (not in the area above)
     - 69
     - 993,600
     - 3.69

The cells that closure added (trunk, tree, dummy loads, balance and SRAM
delay buffers, hold and delay cells, repair and ECO buffers and antenna
diodes, those of synthesis left out) are 14,193 cells and 146,858 um2, 10.0%
of the standard-cell area, and take 24.80 mW. This is the baseline for the
area target. The clock network without the flops takes 37.13 mW: trunk 0.19,
upper tree 5.71, leaf buffers 14.82, dummy loads 2.16, balance and SRAM delay
buffers with the clock muxes 0.28, clock gates 13.97. The flops' 40.41 mW
include their clock pins, which the per-instance file cannot split off.


SRAM clock taps (finding B2)
----------------------------

Cause. An SRAM's inputs need 0.91 ns of hold at the slow corner and 0.36 ns
at the fast one. In release 1.2 each SRAM's clock gate hangs on the same leaf
nets as the clones of the registers at its pins, so the SRAM clock pin leads
those registers by 0.014 to 0.114 ns and the hold repair puts one or two
``sg13g2_dlygate4sd3_1`` (0.67 ns at the slow corner, 0.27 ns at the fast
one) on most inputs. The routed trial of moved gates (sram-inputs.rst) took
the cells to 487, but hung channel 2's gate 461 um away on a level-6 net
shared with the FFT multiplier, and broke insertion (3.611 ns) and skew
(0.806 ns).

Fix (``flow/cts.tcl``, step "SRAM clock taps"). After the tree, each SRAM's
gate is moved onto a tree net that already feeds the registers at its pins:
the candidates are the nets one and two stages above those registers' clones,
taken in order of the number of those registers below them, two stages
first. A candidate is kept when the lead it gives is positive and the latest
``clk_core`` leaf moves by at most 0.02 ns; one stage up is tried only within
80 um of the gate. The lead is then held to a bound of its own for each SRAM
(finding P4, doc/design_review.rst): 0.57 ns less the distance from the latest leaf to the mean of
the registers at its pins, less 0.08 ns for routing, and at most 0.45 ns. The
SRAM pin and its registers then share the tree down to the tap, so OCV acts
only on the last two stages (finding P2). The step writes
``build/fluke_rx/sram_taps.rpt``.

.. list-table:: SRAM clock taps at the hold stage (parasitics estimated, slow corner for the clocks)
   :header-rows: 1

   * - Figure
     - Release 1.2 rebuild
     - A: taps
     - B: A, register clusters 100 um, buf_4 leaves
     - C: B, clone clusters 100 um
     - D: C, tree-stage hold margin 0.05 ns
   * - SRAM clock lead over its registers (bound)
     - 0.014 to 0.114 ns
     - 0.236 to 0.345 ns (0.350 to 0.379)
     - 0.280 to 0.377 ns (0.351 to 0.390)
     - 0.249 to 0.331 ns (0.304 to 0.368)
     - as C
   * - delay cells on SRAM inputs, functional / BIST / total
     - 424 / 474 / 898
     - 224 / 303 / 527
     - 218 / 288 / 506
     - 213 / 278 / 491
     - 182 / 272 / 454
   * - ``clk_core`` latest leaf
     - 3.327 ns
     - 3.327 ns
     - 3.336 ns
     - 3.336 ns
     - 3.336 ns
   * - ``clk_core`` skew, func / shift
     - 0.355 / 0.466 ns
     - 0.469 / 0.466 ns
     - 0.477 / 0.512 ns
     - 0.498 / 0.512 ns
     - 0.499 / 0.512 ns

Every SRAM took a tap two stages above its registers' clones, on a level-6
net in A and a level-4 net in C, and in A the seven taps together moved the
latest leaf by 0.005 ns. In
func the earliest leaf becomes an SRAM clock pin or a register near one, so
the skew rises by 0.11 to 0.14 ns and stays inside the 0.57 ns that the ECO
stage trims to. Counted with ``scripts/sram_hold_cells.tcl``, which follows
each input back through buffers and delay cells, so a cell that serves two
inputs counts twice.

The remaining delay cells (D) are one a pin, because the slow corner's 0.91 ns
of hold leaves 0.1 to 0.4 ns to cover after a lead of 0.25 to 0.33 ns, and
the one delay cell in the kit that is used gives 0.67 ns there. A larger lead
needs a tap a further stage up, whose nets reach the SRAM only through a long
wire, the case of the earlier trial that broke the clock limits. The tree stage's hold
margin of 0.1 ns had put a whole delay cell on inputs that missed by a few
picoseconds (C to D).

The hold and setup paths into and out of every SRAM after the tree (C, from
``scripts/sram_paths.tcl``, one corner a session, parasitics estimated) all
meet. The worst hold into an SRAM is 0.231 ns at the slow corner
(``g_ch[3]`` ``A_DIN[30]``) and 0.058 ns at the fast one (``u_mem_b``
``A_ADDR[3]``), against 0.202 and 0.055 ns in the release rebuild. The worst
setup out of an SRAM is 0.418 ns at the slow corner (``g_ch[0]``
``A_DOUT[1]``). For each macro's worst path the last common clock pin lies
between ``clkbuf_0`` and level 4 of the tree, and the pessimism removed is
0.186 to 0.291 ns at the slow corner and 0.075 to 0.116 ns at the fast one.


Clock network
-------------

Cause. The tree builder files the 2,208 clock-gate clones as macros and
clustered them with a diameter of 60 um, so 787 clusters took them, under
three a leaf buffer, each leaf a ``sg13g2_buf_8``. The upper tree follows
the number of leaves.

Fix (``flow/cts.tcl``, step "Tree"). Clusters of up to 100 um for the clones
and for the registers, and a ``sg13g2_buf_4`` for each cluster. The clones
keep four sinks each, since ``sg13g2_slgcp_1`` is the kit's only gate. The
clone clusters fell from 787 to 430.

Clock power by part, own estimate: OpenROAD's ``report_power`` per
instance at the slow corner with the default activity, on the routed
database of each build with the flow's extraction (scaled as sign-off
scales it). The activity is not the virus workload's, so the figures compare
the trees with each other and not with sign-off's 89.76 mW. Buffers are
parted here by the names the tree builder gives them, so the leaf count
differs from ``scripts/cell_classes.tcl``, which parts them by what they
drive.

.. list-table:: Clock network, routed (estimate, slow corner)
   :header-rows: 1

   * - Part
     - Release 1.2 rebuild
     - Routed trial (C)
   * - trunk, 6 buffers
     - 0.16 mW
     - 0.16 mW
   * - upper tree
     - 483 buffers, 7.26 mW
     - 291 buffers, 4.21 mW
   * - leaf buffers
     - 1,135 ``buf_8``, 11.30 mW
     - 782 ``buf_4``, 7.10 mW
   * - dummy loads
     - 798, 1.84 mW
     - 442, 0.88 mW
   * - balance and SRAM clock delay buffers
     - 25, 0.21 mW
     - 33, 0.26 mW
   * - clock gates
     - 2,208, 13.16 mW
     - 2,208, 13.01 mW
   * - clock network without the flops
     - 33.93 mW
     - 25.62 mW
   * - flip-flops, whole cells
     - 143.40 mW
     - 145.02 mW

The tree loses 8.3 mW (24%) of its estimated power. Sign-off's power run on
the routed trial's final database (``signoff run --only power``, 2,743 s)
read 79.989 mW in the virus window against 89.758 mW, and its per-instance
file gives the clock network without the flops 27.39 mW against 37.13 mW:
upper tree 3.41 against 5.71, leaf buffers 8.53 against 14.82, dummy loads
1.09 against 2.16, clock gates 13.83 against 13.97. The flops take 40.42 mW
in both, and the cells that closure added 15.19 mW against 24.80 mW. The flops' clock pins
cannot be split from the flops' own power in either this estimate or
sign-off's per-instance file, which gives one total an instance. The flops
read 1.6 mW more in the trial, with the clones' input edges slower behind a
``buf_4``. The clock-pin slew limit of 150 ps is a sign-off check and was not
run on the trial.


Placement by data flow
----------------------

Cause. ``scripts/long_nets_by_unit.tcl`` lists the nets on the worst path
of every endpoint within 0.5 ns of the period. On release 1.2's placed
layout (ideal clocks, -0.043 ns) the 309 such endpoints lie inside the
Viterbi detector, the matched filters, acquisition and the FFT, with nets of
up to 1.1 mm. On its routed layout (extracted, -0.736 ns) there are 532,
and the worst pairs are::

  driver unit          load unit            nets  total um  longest um  worst slack
  u_fft.u_cmul         u_fft.u_cmul          177    5539.4       367.4       -0.736
  g_ch[0].u_dec        g_ch[0].u_dec         179    9713.6      1531.0       -0.460
  u_fft                u_fft                 284   21121.0       826.4       -0.352
  g_ch[1].u_bb         g_ch[1].u_bb           30    2650.2       667.2       -0.285
  u_nco                u_nco                 212   11284.4       487.7       -0.246

The synthesized netlist is flat, so the pairs are named by the registers that
start and end each path, and most long nets lie inside one unit: the units
are spread, and a few nets cross an SRAM row. No pair joins an SRAM to
another unit.

Attempt 1, regions for the FFT and the burst buffers (rejected).
``flow/regions.tcl`` gives each unit its cells by tracing back from its named
registers and SRAM wrapper, and puts them in regions for global placement
only: the FFT in the channel north of its two memories and in the gaps
beside them (279,700 um2, 47% filled), each burst buffer in a 44 um strip
along its macro's pin edge. Placement read -1.242 ns (against -0.043 ns),
with 56 FFT endpoints missing, the worst ``u_cmul.im_one[4]`` to
``product_im[15]``. The placer packed the FFT into a wedge in the middle of
the channel (``runs/placed_regions_fft_bb.png``, regions in blue), and
global routing of its hold-stage database still had overflow after 18 extra
rounds and 20 minutes, where the release routes with none in about five. The
run was stopped.

Attempt 2, buffering at global route (adopted). The release's first ECO
round gained its 0.61 ns by buffering long wires on weak drivers. That round
now runs in ``flow/route.tcl`` on the global routes, with the fitted layer RC,
before the detailed router: ``repair_design``, a ``buf_4`` at each driver
whose stage takes over 0.45 ns on a path within 0.25 ns, and
``repair_timing`` to 0.25 ns. The new and resized cells are legalized with
the others locked, and the incremental global route wires them. On the
database of trial C::

  global route:  setup WNS -0.956 ns  TNS -146.074 ns
  long nets: 122 buffers at drivers, 122 buffers sized up
  after repair: setup WNS -0.048 ns  TNS -0.078 ns

The detailed route then read +0.265 ns once extracted (-0.736 ns in the
release, -0.627 ns for trial C routed without this step), with 0 router and
0 antenna violations, and 36 endpoints within 0.5 ns instead of 532. The
longest pair left is a ``g_ch[0].u_dec`` fanout net of 1,554 um at
+0.482 ns.

Attempt 3, regions for the burst buffers alone (rejected). The strips of
attempt 1 without the FFT region placed at +0.011 ns, but the global route of
its hold-stage database read -1.83 ns at ``u_fft.abs_re[14]`` (release
-0.90 ns, both on the unchanged tree step) with 10.6% more wire, as the FFT
was pushed out of the strips' rows (``runs/placed_regions_bb.png``).

No region is used: ``place_regions`` in ``flow/settings.tcl`` is empty, and
the placement of release 1.3 is release 1.2's (``runs/placed.png``).

.. list-table:: Placement trials, slow corner, func
   :header-rows: 1

   * - Trial
     - Placed WNS
     - Global route WNS / TNS
     - Routed WNS before the ECO stage
   * - release 1.2 rebuild
     - -0.043 ns
     - -0.90 / -126.0 ns
     - -0.736 ns
   * - attempt 1, FFT and burst-buffer regions
     - -1.242 ns
     - not converged, stopped
     - not routed
   * - C, clock changes only
     - as the release
     - -0.96 / -136.5 ns
     - -0.627 ns
   * - attempt 2 on C, buffering at global route
     - as the release
     - -0.048 / -0.078 ns after the repair
     - +0.265 ns
   * - attempt 3, burst-buffer regions
     - +0.011 ns
     - -1.83 / -186.5 ns
     - not routed

Global-route figures come from the flow's timing on the global routes with
the fitted RC (``estimate_parasitics -global_routing``), routed ones from the
ECO stage's first extraction.


Routed trial
------------

A scratch copy of the flow ran trial C's hold database through routing with
attempt 2, the ECO stage with its third func round as a further round, the
final stage, seal ring and fill (05:18 to 07:00, six threads beside other
runs). That flow is d27938f's but for two later edits: its tree stage
repaired hold at 0.1 ns (trial C, 491 delay cells at the hold stage, where
d27938f's margin of 0.05 ns gives 454), and its clock rounds had not yet the
fix of e4a1ee8. Own checks and a sign-off power run were made on its final
database; the rest of sign-off was not. Its layout is
``runs/routed_trial_1.3.png``.

.. list-table:: Routed trial against the rebuilt release 1.2, final databases
   :header-rows: 1

   * - Figure
     - Release 1.2 rebuild
     - Routed trial
   * - routed setup before the ECO stage, func, slow, extracted
     - -0.736 ns (532 endpoints within 0.5 ns)
     - +0.265 ns (36 endpoints)
   * - func/slow ECO rounds that edited setup
     - 5 (rounds 1 to 5)
     - 2 (round 1 added only 34 antenna diodes, round 2 one buffer and two resizes; rounds 3 to 5 skipped)
   * - setup after the ECO stage, func, slow (flow)
     - +0.061 ns
     - +0.136 ns
   * - hold after the ECO stage, fast (flow)
     - 0.050 ns
     - 0.051 ns
   * - ``clk_core`` insertion (``scripts/clock_insertion.tcl``)
     - 3.431 ns
     - 3.474 ns
   * - ``clk_core`` skew, func / shift
     - 0.481 / 0.548 ns
     - 0.605 / 0.605 ns, over the 0.6 ns limit
   * - SRAM clock lead over its registers, routed (bound)
     - -0.038 to 0.038 ns
     - 0.256 to 0.345 ns (0.295 to 0.424)
   * - delay cells on SRAM inputs, functional / BIST / total
     - 426 / 474 / 900
     - 216 / 278 / 494
   * - cells that closure added
     - 14,193 cells, 146,858 um2
     - 13,452 cells, 123,740 um2 (-15.7%)
   * - clock tree buffers with dummy loads
     - 2,416, 48,376 um2
     - 1,515, 24,179 um2
   * - standard-cell area
     - 1,467,382 um2
     - 1,444,438 um2 (-1.6%)
   * - power in the virus window (sign-off's ``power`` alone)
     - 89.758 mW
     - 79.989 mW

The trial missed the skew limit by 5 ps in both modes. Its clock rounds found
the early leaves behind clock-gate clones, which have no other size, and
kept them::

  clk_core 10268 leaves  early 2.8650  late 3.4745  skew 0.6095 ns (before)
    early leaves behind clock_gate_clone_429 (sg13g2_slgcp_1): no weaker buffer, kept
  clk_core 10268 leaves  early 2.8703  late 3.4745  skew 0.6042 ns (after, on the wires as extracted)

With five clones now on a ``buf_4`` leaf buffer, e4a1ee8 resizes the buffer
that drives a gate's clock input and judges it on the leaves of every gate
on its net. Run on the trial's own databases and extractions, without
routing the edits, it took the skew to 0.5679 ns in shift (five buffers
from ``buf_8`` to ``buf_4``) and in func (three). The lead figures of the
release rebuild come from the same check on its final database.

Trial E, the tree without dummy loads (``-dont_use_dummy_load``), was judged
at the hold stage on d27938f's flow: 1.5 mW less in the tree estimate and
6,006 um2 less area, func skew 0.446 ns and shift 0.534 ns at the tree
stage, but 498 delay cells on SRAM inputs against 454, as its taps gave
leads of only 0.190 to 0.347 ns. It is not in the flow.

A clean clone of d27938f started ``make gds`` at 06:05 to check the committed
flow: its global route read -0.962 ns, and -0.069 ns after the repair
(119 buffers at drivers, 111 sized up), as in the trial. It was still routing
when this record was written.


Targets
-------

These are trial figures; the targets are judged on the release run of 1.3,
which has not been made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Target
     - Best trial figure
     - State
   * - delay cells on SRAM inputs
     - 900
     - at most 450
     - 454 at the hold stage (D); 494 routed and through the ECO stage (C)
     - open, three attempts (taps, tree clusters, hold margin); limited by one 0.67 ns delay cell a pin where 0.1 to 0.4 ns is missing
   * - area of the cells closure added
     - 146,858 um2
     - a quarter less, 110,144 um2
     - 123,740 um2 (-15.7%)
     - open; placement repair buffers (53,817 um2) and scan-stitching buffers (13,711 um2), which no change here touches, are 55% of what is left
   * - ``cell_area_um2``
     - 1,467,380
     - lower
     - 1,444,438 (own count of the trial's final database)
     - trial met, sign-off not run
   * - ``power_mw``, virus window
     - 89.76
     - at most 87.5
     - 79.989 mW
     - trial met, sign-off's ``power`` alone
   * - routed setup before the ECO stage, and setup rounds
     - -0.736 ns, five rounds
     - at least -0.20 ns, at most two rounds
     - +0.265 ns, two rounds
     - trial met
   * - full-load functional power on the final netlist
     - not measured
     - reported
     - not measured
     - open: the functional run's activity on the final netlist was not simulated
   * - every other limit
     - pass
     - pass
     - insertion 3.474 ns; skew 0.605 ns in the trial, 0.5679 ns with e4a1ee8 on its wires; SRAM paths met at both corners after the tree
     - open until the release run

First release run
-----------------

runs/release-1.3-run1.rst has the run of 0278d81 from a clean clone. Sign-off
gave SIGNOFF OPEN with only the ``tool:`` routing row, and 8 of 9 own checks
passed. Clock insertion and skew failed (3.544 ns; skew 0.616 ns in func and
0.718 ns in shift). The cause, and the partial fix in 7414a53, are in that
record. These targets were met on that run:

- routed setup before the ECO stage: +0.222 ns, with two setup rounds;
- sign-off's power: 80.05 mW;
- sign-off's cell area: 1,442,530 um2.

The delay cells on SRAM inputs came to 458 (186 functional, 272 BIST),
against the target of 450.

Full-load functional power
--------------------------

``scripts/functional_power.py`` runs the bench's ``+test=all`` on the final
netlist in Verilator. That run sends bursts on all four channels, with
samples at the full rate. Verilator writes the pin activity of every cell
instance over the whole run (0 to 10,718,726 ns) as SAIF. OpenROAD then
reads it with the typical corner's Liberty and sign-off's typical
parasitics.

The check failed once, as it should on a bad input. Before
``--trace-underscore`` and instance tracing, 0.36% of the pins took their
activity from the run, against the 95% the script requires, and the script
failed.

.. list-table:: Power of the +test=all run, typical corner (mW)
   :header-rows: 1

   * - Group
     - Rebuild of release 1.2 (b422c0e)
     - First release run of 1.3 (0278d81)
   * - sequential
     - 23.19
     - 23.19
   * - combinational
     - 1.28
     - 1.28
   * - clock network
     - 33.44
     - 23.70
   * - SRAM macros
     - 0.005
     - 0.005
   * - pads
     - 3.68
     - 3.68
   * - total
     - 61.58
     - 51.85
   * - pins annotated from the run
     - 97.30%
     - 97.82%

In this run the SRAMs are enabled for 0.3% of the cycles, and the FFT runs
four times. The datapath is idle between bursts, so the figure lies well
below the virus window's. The SRAM figure rests on the Liberty's abstract
per-access energy. Pins of the clock network take the clocks' activity from
the constraints.
