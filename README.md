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

![Routed layout](runs/routed.png)

The picture is the routed layout of closure trial 1 (`make gds` of commit
1d236a2 with the ECO stage of 6760564, runs/closure-trial-1.rst), and the
table's figures come from that run unless the Run column names another.
Closure trial 2 (`make gds` with the flow of e3a681e, which adds the new power
grid, runs/closure-trial-2.rst) passed every clock check, clock-pin slew
134 ps included, and read setup -0.598 ns on 5 FFT multiplier endpoints,
hold 0.051 ns, 3 slew and 2 capacitance misses; `signoff/pending` holds its
figures, as its flow is the one that ships. The last
whole sign-off run is the `make signoff` of commit 6566784 from a clean clone
(runs/release-6566784.rst), whose verdict was SIGNOFF OPEN with 24 checks
passing. Both closure trials ran the timing and layout checks only. The
design is not signed off: setup in the FFT multiplier and a few electrical
misses are open, each in `signoff/pending` with its figure, and the
routing-layer item is a fault of the sign-off command.

The RTL is frozen at commit ea7f7fd. A later RTL change needs a reason from a
report, a review finding or a failing test, and its record in runs/ names it.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, routed | WNS 0 in sign-off | -0.445 ns on 4 endpoints, in the FFT multiplier | closure trial 1, sign-off |
| Hold, removal, recovery | 0 at every corner in both modes | met; worst hold 0.053 ns | closure trial 1, sign-off |
| Clock insertion | at most 3.5 ns from the pad | 3.469 ns in func and in shift | closure trial 1, `scripts/clock_insertion.tcl` |
| Clock skew | at most 0.6 ns over each skew group | func 0.476 ns (`clk_core` with `clk_port`), 0.405 (`clk_smp`), 0.215 (`clk_ring`); shift 0.581 ns | closure trial 1, `scripts/clock_insertion.tcl` |
| Clock-pin slew | 150 ps at the typical corner | 156 ps on one `clk_smp` register | closure trial 1, sign-off |
| Electrical | Liberty's slew, capacitance and fanout 8 | SRAM inputs met; 7 MBIST address register inputs at up to 3.133 ns (2.507), one buffer at 472 fF (300), one SRAM output at 66 fF (64) | closure trial 1, sign-off |
| Scan shift on the final netlist | every bit through every chain | all four chains pass (2,562, 2,562, 2,562, 2,555 flops) | closure trial 1, `scripts/scan_shift.py` |
| MBIST on the final netlist | every memory passes | 7 of 7 | closure trial 1, `scripts/mbist_sim.py` |
| Routing layers | signal wiring on Metal2 to Metal5 | pass on the routed wires; sign-off's item counts the bond pads (`tool:` row) | closure trial 1, `scripts/routing_layers.tcl` |
| Routing | no overflow, no router or antenna violation | 0 overflow, 0 router and 0 antenna violations | closure trial 1, route.rpt, sign-off |
| Antennas at the SRAM inputs | no marker with diodes counted per net | 0 markers | closure trial 1, `scripts/antenna_strict.sh` |
| Crossings, equivalence, structure | pass | pass | closure trial 1, sign-off |
| Size | about 31,000 cells (limit 1.5 x 62,000) | 63,964 logic cells at N = 4, 7 SRAMs | synth_cells.rpt |
| Die | square, 6,406,000 um2 at most | 2,531 um, 6,406,000 um2, set by the core at 53% | closure trial 1, sign-off |
| Throughput | at most 12 core cycles per sample word | 12.000 | bench `+test=virus` |
| Offset latency | at most 6,000 cycles | 3,183 | bench |
| Coverage | 90% of lines and branches | 95.1% and 91.2% | CI at 16395a6 |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 15 of 20 | runs/mutants.rst |
| Static IR drop | 24 mV (1.6% at virus power) | 10.00 mV on VDD, 9.15 mV on VSS at 89.6 mW; SRAM power is the Liberty's abstract per-access figure | release run of 6566784, runs/ir-hotspots.rst |
| DRC with density | clean | pass | release run of 6566784 |
| LVS | clean | pass, 25 of 25 items | release run of 6566784 |
| Gate-level simulation | the bench on both netlists from random starts | pass, 10 of 10 (five runs; the two runs added since have not run on the netlists) | release run of 6566784 |

## Closed and open

Closed: the specification, review table and interface; the reference models;
the full RTL at four channels, frozen; the top-level bench (seven runs)
passing in sign-off on the RTL; unit benches held bit for bit to the models;
coverage and mutants in CI; constraints for both modes, with the shift mode
following the tester's drive and strobe times; the flow from synthesis to a
sealed and filled GDS in readable stages, each with its database, and an ECO
stage on the routed database timed as sign-off times it; the hand-off views
with their read-back (`make views`); the flow's timing of the routed layout,
which now equals sign-off's at every endpoint (runs/correlation.rst); hold,
removal and recovery in both modes at every corner; the slew at the SRAM
inputs and their antenna ratios; clock insertion and skew by skew group in
both modes; scan shift through every chain; the routing-layer check on routed
wires.

Open, each in `signoff/pending` with its figure and cause: setup on 4 to 5 FFT
multiplier endpoints (runs/setup-fft.rst); electrical misses that the ECO
rounds made on nets that they buffered without wires. The new power grid (a
12 um core ring and halved strap pitch over the hot region,
runs/ir-hotspots.rst) is in closure trial 2, but its drop was measured only
on a copy of an earlier layout (6.04 mV on VDD and 5.67 mV on VSS against
10.00 and 9.15). DRC, LVS, power, IR and the gate-level runs have not run on
either closure trial. The virus run
leaves the frame FIFO's SRAM idle, as the virus is random samples with no
burst to decode, and sign-off takes SRAM power from the Liberty's abstract
per-access energy, so the IR figures are estimates on that point.

## Use

The project needs the installed `signoff` command (the sign-off tool),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, and beside it the flow through placement with its floorplan check and `signoff run --early` on the placed database; at most eight cores (`CI_CORES` sets the number) |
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
| `tb/` | the top-level bench |
| `model/` | bit-true reference models of the units and of a whole channel |
| `tests/` | unit benches, generated cases in `tests/cases/`, simulation models of kit cells in `tests/models/` |
| `constraints/` | the SDC of the `func` and `shift` modes |
| `flow/` | ORFS configuration for synthesis and our own Tcl stages |
| `scripts/` | our own checks: floorplan, scan shift, netlist MBIST, four-state simulation, clock insertion and skew by group, SRAM hold cells, routing layers, IR maps and hot spots, antenna ratios with diodes per net, view read-back, wire RC fit |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes and the review table |
| `runs/` | the table of runs and their records |
