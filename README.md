# Fluke-RX

Fluke-RX is a four-channel receiver for 2-FSK tire-pressure bursts in IHP
SG13G2, clocked at 118 MHz. It takes the time-multiplexed samples of a
truck's four tire antennas, decimates each channel by 16 into its own
512-sample burst buffer, estimates the crystal offset of a burst with a
512-point FFT, replays the buffer through an NCO, mark and space matched
filters and a noncoherent Viterbi detector with a tracking loop, and queues
the decoded frames for an 8-bit output port. A serial register ring on its
own clock carries configuration, status and memory BIST. The chip is one flat
level with its 69-pad ring and seven SRAMs.

![Routed layout](runs/routed_d772e2d.png)

The picture and the table come from the sign-off of commit d772e2d, unless
the Run column names another run (runs/signoff-d772e2d.rst). `make signoff
SIGNOFF_ARGS=--record` ran in the clean clone of the 4158566 record after it
was brought to d772e2d. No flow input changed between the two, so every flow
stage and the views were current: the layout is the one built at 4158566
(runs/signoff-4158566.rst), judged with d772e2d's bench, planted faults and
configuration. The verdict is SIGNOFF OPEN, so the design is not signed off.
28 checks pass, among them slack, clocks, electrical, DRC, LVS, equivalence,
power, IR drop, gate-level simulation, bench, coverage, mutants and faults.
The one open item is sign-off's routing-layer item. It counts the bond
pads' TopMetal2 as routing, so it stands in `signoff/pending` as a fault of
the command (`tool:` row), and our own check of the routed wires passes in
its place. The seven own checks that read the final views pass, and so do
the IR maps drawn from the sign-off run's drop. The die is
held at the specification's outline limit of 2,531 um, because this netlist
at 53% would need 2,542 um, so the starting utilization is 53.61%.

The mutants check caught 27 of 30 of the whole draw (26 needed) and 14 of
20 of the control draw (14 needed). The bench that does this ends the
tracking entry at `loop_kp` 2 and `loop_ki` 0 with one noisy burst per
channel, whose outcome must equal what the bit-true models compute from the
same port samples (runs/mutants.rst). The control draw is caught at exactly
its limit. CI of 93ba33d (the code and bench of d772e2d), on eight cores
from a fresh clone with an empty HOME, passed all five steps in 1,613 s with
the same mutant counts and 9 of 9 planted faults.

Before d772e2d, release 1.2 (b422c0e, with the RTL of ea7f7fd) was the last
build whose only open item was the `tool:` row (runs/release-1.2.rst), and
its RTL has the faults that are repaired below. `signoff run --release` has not been run
since release 1.0. Those views ended SIGNOFF FAIL on the build's two pending
items (slack and routing).

The repaired RTL, with the tone-range repairs of 3f019c0 and 21fdee1, is the
frozen RTL. A later RTL change needs a reason from a report, a review finding
or a failing test, and its record in runs/ names it.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, routed | WNS 0 in sign-off | +0.228 ns at the slow corner in func (+0.162 ns before the ECO stage, in the build of 4158566) | d772e2d, sign-off |
| Hold, removal, recovery | 0 at every corner in both modes | met; worst hold 0.051 ns (func and shift, fast corner) | d772e2d, sign-off |
| Clock insertion | at most 3.5 ns from the pad | 3.424 ns in func and in shift | d772e2d, `scripts/clock_insertion.tcl` |
| Clock skew | at most 0.6 ns over each skew group | func 0.554 ns (`clk_core` with `clk_port`), 0.342 (`clk_smp`), 0.413 (`clk_ring`); shift 0.554 ns | d772e2d, `scripts/clock_insertion.tcl` |
| Clock checks | sign-off's clock checks, clock-pin slew 150 ps at the typical corner | pass, 19 of 19 (ec0a66d failed at one pin, 171.14 ps) | d772e2d, sign-off |
| Electrical | Liberty's slew, capacitance and fanout 8 | pass, 19 of 19 items | d772e2d, sign-off |
| Scan shift on the final netlist | every bit through every chain | all four chains pass (2,592, 2,592, 2,592, 2,581 flops) | d772e2d, `scripts/scan_shift.py` |
| MBIST on the final netlist | every memory passes | 7 of 7 | d772e2d, `scripts/mbist_sim.py` |
| Four-state simulation | no unknown on a control output after reset | pass on the RTL and the final netlist | d772e2d, `scripts/xprop_sim.py` |
| Routing layers | signal wiring on Metal2 to Metal5 | pass on the routed wires; sign-off's item counts the bond pads (`tool:` row) | d772e2d, `scripts/routing_layers.tcl` |
| Routing | no overflow, no router or antenna violation | 0 overflow, 0 router and 0 antenna violations | build of 4158566, route and ECO reports |
| Antennas with diodes per net | no marker | 0 markers | d772e2d, `scripts/antenna_strict.sh` |
| Crossings, equivalence, structure | pass | pass (5 of 5, 6 of 6, 7 of 7) | d772e2d, sign-off |
| Size | about 31,000 cells (limit 1.5 x 62,000) | 65,516 logic cells at synthesis (the flow's count; sign-off's size check passes), 7 SRAMs | build of 4158566, flow; d772e2d, sign-off |
| Die | square, 6,406,000 um2 at most | 2,531 um, 6,405,961 um2, held at that limit; the core at 53.61% | build of 4158566, flow |
| Throughput | at most 12 core cycles per sample word | 12.000 | d772e2d, sign-off's bench (`+test=virus`), 17 of 17 |
| Offset latency | at most 6,000 cycles | 3,186 | d772e2d, sign-off's bench |
| Coverage | 90% of lines and branches | pass: 96.2% of lines, 93.2% of branches | d772e2d, sign-off |
| Mutants | 26 of 30 and 14 of 20 caught | pass: 27 of 30 and 14 of 20 (survivors 19, 21, 24; control 93, 97, 99, 101, 102, 109) | d772e2d, sign-off |
| Static IR drop | 24 mV (1.6% at virus power) | 5.40 mV on VDD (0.45%), 5.05 mV on VSS (0.42%) at 77.4 mW (the drop analysis's total power); SRAM power is the Liberty's abstract per-access figure | d772e2d, sign-off |
| DRC with density | clean | pass, 0 violations (838 markers where a bond pad meets its I/O cell, inside black boxes, not counted) | d772e2d, sign-off |
| LVS | clean | pass, 25 of 25 items | d772e2d, sign-off |
| Gate-level simulation | the bench on both netlists from random starts | pass, 24 of 24 items (twelve runs from four starts on each netlist) | d772e2d, sign-off |
| Sign-off faults | each planted cause caught | pass, 9 of 9 | d772e2d, sign-off |
| Hand-off views | built and read back by their consumers | 9 read-backs pass | build of 4158566, `make views` |

## Repairs after release 1.2

Ten faults of release 1.2's RTL are repaired, each with a test that fails
without its mend and passes now (runs/rtl-repairs.rst, runs/rtl-tone-range.rst):

| Fault | Test |
| --- | --- |
| a chip-phase search cut by a disable, a BIST hold or a `chip_len` write left the channel in the search for good | bench `+test=search`, demod unit case `cut` |
| the offset estimate landed D/2 bins off at `chip_len` 6, 7, 9 and 10; each spectral line is now measured over two bins, with `line_spacing` = 512 / `chip_len` rounded and a `tone_step` range for each `chip_len` | bench `+test=chip_len`, seven FFT unit cases |
| a disabled channel filled `fifo_overflow`, and a re-enabled one armed on old samples | bench `+test=disable` |
| frames lost in a BIST flush of the frame FIFO were counted | bench `+test=flush`, back unit hold runs |
| `mbist_busy` read 0 in a core reset that ended a BIST run | bench `+test=flush` |
| a core reset changed `out_data` between `clk_port` edges | bench `+test=flush`, front unit `tb_clk_rst` |
| a soft reset's assertion reached registers that it does not clear through untimed clear-to-Q arcs | `scripts/soft_reset_paths.py` (CI), front unit `soft_reset` |
| at odd `chip_len` the late half-chip sum held one sample more than the early one, so the chip timing moved at every block and bursts above the nominal `tone_step` were lost | `+test=tone_range` at 7/28, 9/23, 9/27 (CI), demod unit case `odd` |
| at the top of the `tone_step` range the correlator's reference phase started at the chip's first sample, up to a whole sample's tone advance from the boundary, and bursts at `chip_len` 6 and 7 were lost | `+test=tone_range` at 6/41 and 7/35 (CI), demod unit case `top` |
| the tracking loop's phase detector had a gain of 0.8 to 1.6 per radian, close to oscillation at `loop_kp` 0 | bench `+test=tracking`, which fails with the reference mend alone (3f019c0) |

The crossing list names only the bits its synchronizer reason covers
(`rd_bin[3]`, `setting[0]`, `setting[1]`). Each cause is planted back as a
sign-off fault (tests/faults/). The sign-off of d772e2d caught all nine.
The plan's changes were reviewed once more (findings V1 to V6 in
doc/design_review.rst). Finding V4 stays open: the last sample word written
as `smp_reset` asserts can reach the decimator, which the documents now
leave free.

The repaired RTL was first laid out and signed off in the build of 0cc0413
(runs/signoff-0cc0413.rst). On it the crossing check passes with the narrowed list, and a separate
`signoff run --only faults` on the same clone caught all nine planted causes.

## Release 1.3 work

The flow at commits d27938f and e4a1ee8 carries the changes for release
1.3, which takes back area and power that closure spent on release 1.2
(runs/recovery.rst). The changes are:

- Each SRAM clock gate is tapped two stages above the clones of its
  registers, so that the SRAM clock leads its registers within a bound set
  by its skew group.
- Clock-gate clusters hold about five clones, each on a `buf_4`.
- The tree stage repairs hold at a margin of 0.05 ns.
- Long-wire buffering and setup repair run on the global routes, ahead of
  the detailed router.
- The ECO clock rounds resize the buffer ahead of a clock gate.

The first release run of 1.3 (runs/release-1.3-run1.rst) is a clean clone of
0278d81. Sign-off gave SIGNOFF OPEN with only the `tool:` routing row, and
8 of 9 own checks passed. The clock check failed: insertion 3.544 ns, skew
0.616 ns in func and 0.718 ns in shift. The cause is the ECO stage's shift
clock round. Its resized leaf buffers had their parent net routed again on
Metal2, which added about 0.12 ns that the round had not foreseen.

Commit 7414a53 keeps the clock nets that a round routes again to Metal3 and
above. On a copy of that run's ECO stage, func then passes (3.496 ns, skew
0.568 ns). Shift still fails at 0.675 ns, since the shift skew was already
0.667 ns before the clock rounds.

The build of ec0a66d, with the tone-range repairs, has 549 delay cells on the
SRAM inputs (207 functional, 342 BIST), +0.162 ns of routed setup before the
ECO stage and two setup rounds in it, clock insertion 3.436 ns and skew
0.560 ns. The layout of the repaired RTL (0cc0413) was made with this flow and
the later clock changes. Its figures stand beside those of the first run in
the table; they come from a different RTL, so they judge the flow only
loosely. The state column is that of the first run. The layout that the
sign-off of d772e2d judged (built at 4158566) has 553 delay cells on the
SRAM inputs (211 functional, 342 BIST), 1,465,440 um2 of cells, 81.05 mW,
and clock insertion 3.424 ns with skew 0.554 ns in both modes; no second
release run of 1.3 has been made.

| Release 1.3 target | Release 1.2 | Target | First release run (0278d81) | Repaired RTL (0cc0413) | State |
| --- | --- | --- | --- | --- | --- |
| Delay cells on SRAM inputs | 900 | at most 450 | 458 (186 functional, 272 BIST) | 473 (198 functional, 275 BIST) | missed after three attempts |
| Area of the cells closure added | 146,858 um2 | a quarter less | not counted on this run; 123,740 um2 (-15.7%) on the routed trial | not counted | missed after three attempts |
| Standard-cell area, sign-off | 1,467,380 um2 | lower | 1,442,530 um2 | not read (the sign-off run had not ended) | met |
| Power, virus window, sign-off | 89.76 mW | at most 87.5 mW | 80.05 mW | 81.37 mW (sum of the power check's table) | met |
| Routed setup before the ECO stage | -0.736 ns, five setup rounds | at least -0.20 ns, at most two rounds | +0.222 ns, two rounds | -0.356 ns, three setup rounds | met |
| Full-load functional run (`+test=all`), typical corner, `scripts/functional_power.py` | 61.58 mW (rebuild of b422c0e) | reported | 51.85 mW | not run | reported |
| Clock insertion and skew | 3.431 ns, skew 0.481 / 0.548 ns | 3.5 ns, 0.6 ns | 3.544 ns, skew 0.616 / 0.718 ns | 3.413 ns, skew 0.564 / 0.564 ns | **fail** |
| Every other limit | pass | pass | pass: setup +0.264 ns, hold 0.050 ns, DRC, LVS, IR 5.55 / 5.00 mV, gate-level runs, scan, MBIST, four-state, antennas | pass but the clock-pin slew: setup +0.160 ns, hold 0.050 ns, DRC, LVS, IR 5.38 / 5.01 mV, scan, MBIST, four-state, antennas; gate-level runs not ended | met |

## Closed and open

Closed: the sign-off of the repaired RTL at d772e2d, where every check but
the `tool:` row passes, mutants and planted faults included; the
specification, review table and interface; the reference models;
the full RTL at four channels, repaired after release 1.2 and frozen; the
top-level bench passing on the RTL (the sign-off's twelve runs, and seven `+test=tone_range` runs in CI); unit benches held bit for bit to the models;
coverage, mutants and the planted faults in CI; constraints for both modes, with the shift mode
following the tester's drive and strobe times; the flow from synthesis to a
sealed and filled GDS in readable stages, each with its database, and an ECO
stage on the routed database timed as sign-off times it, which buffers the
long wires that the placer stretches across the SRAMs and puts antenna
diodes at gates within 10% of a limit (runs/eco.rst); setup at every
endpoint; the hand-off views with their read-back (`make views`); the flow's timing of the
routed layout, which equals sign-off's at every endpoint
(runs/correlation.rst); hold, removal and recovery in both modes at every
corner; every slew, capacitance and fanout limit; clock insertion and skew
in both modes, which the ECO stage's clock rounds trim (runs/clock-trim.rst),
and every clock check of sign-off; gate-level simulation, DRC, LVS and
equivalence of the layout; scan shift through
every chain and MBIST of every memory on the final netlist; the routing-layer
check on routed wires; the power grid with a 12 um core ring and halved strap
pitch over the hot region, and its static drop under the power virus
(runs/ir-hotspots.rst).

Open: the routing-layer item of the sign-off command (`tool:` row), the
one item open in the sign-off of d772e2d. The mutants of the control draw
are caught at exactly the limit (14 of 20), and survivors 19, 21 and 24 of
the whole draw and 93, 97, 99, 101, 102 and 109 of the control draw have no
test yet. In the functional mode, 24 only holds the demodulator's clock gate
open, and 21 changes only when the first configuration transfer after
`rst_n` lands. The conformance check rests on four noisy bursts, so whether
it catches a given mutant depends on the draw (runs/mutants.rst). Also open are finding V4 of the review (the last
sample word as `smp_reset` asserts) and finding B2 of the review (SRAM clock pins tapped only 0.014 to 0.114 ns early
in release 1.2, so 900 delay cells carry the SRAMs' hold), which the taps of
the release 1.3 flow address: its first release run left 458 delay cells and
the builds of 0cc0413, ec0a66d and 4158566 473, 549 and 553, and B2 closes only on a
passing release run.
Release 1.3 itself is open: its first run failed the clock insertion and
skew limits, which the build of 0cc0413 met with the same flow's later clock
changes (3.413 ns, skew 0.564 ns in both modes). Two targets are missed after
three attempts: the delay cells and closure's area. The ECO clock rounds
judge a resize on the old wires; the new wires can then cost about 0.1 ns
more. The ECO stage reaches setup through rounds whose own figures read well
above what extraction then gives (runs/eco.rst). The virus run leaves the
frame FIFO's SRAM idle, as the virus is random samples with no burst to
decode, and sign-off takes SRAM power from the Liberty's abstract per-access
energy, so the IR figures are estimates on that point. The die is held at
the specification's outline limit, so the starting utilization is 53.61%
and not 53%.

## Use

The project needs the installed `signoff` command (the sign-off tool),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants,faults`, then the seven `+test=tone_range` runs of the bench on the RTL, and beside both the flow through placement with its floorplan check and `signoff run --early` on the placed database; at most eight cores (`CI_CORES` sets the number) |
| `make test` | the unit benches against the models, which CI does not run |
| `make flow` | synthesis to detailed placement, then the floorplan check |
| `make gds` | every stage to the sealed and filled GDS (scan stitching, clock tree, hold, routing, ECO, final views, seal ring and fill), with the final netlist and DEF |
| `make views` | the hand-off views from the final database (GDS, netlists, SPEF at three corners, LEF, Liberty models, SDC), each read back by its consumer |
| `make signoff` | `make gds` and `make views`, then the whole sign-off run and, beside it, our own checks on the final views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, `SIGNOFF_JOBS` sets the sign-off command's cores (10) |
| `make synth NUM_CHANNELS=3` | the trial synthesis at three channels, in its own folder |

`build/` holds every result and is not committed. A stage reruns when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the Verilog, one module per file; `fluke_rx.v` is the pad ring, `fluke_rx_core.v` the core |
| `tb/` | the top-level bench; `tb/conformance_cases.svh` is generated by `tests/bench/gen_conformance.py` |
| `model/` | bit-true reference models of the units and of a whole channel |
| `tests/` | unit benches, generated cases in `tests/cases/`, simulation models of kit cells in `tests/models/` |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | ORFS configuration for synthesis and our own Tcl stages |
| `scripts/` | our own checks: floorplan, scan shift, netlist MBIST, four-state simulation, clock insertion and skew by group with each SRAM clock pin's lead, SRAM hold cells by port, routing layers, IR maps and hot spots, antenna ratios with diodes per net, view read-back, wire RC fit; and measurements: cells by class, stage and power, long nets by unit pair, SRAM paths at both corners, registers by distance from their clock-gate clone |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes and the review table |
| `runs/` | the table of runs and their records |
