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

The picture is the routed layout of `make signoff` of commit 6566784 from a
clean clone; the table's figures come from that run (runs/release-6566784.rst) unless the last column names another run.
The design is not signed off: the sign-off command's verdict on that run is
SIGNOFF OPEN: 24 checks pass, DRC with density, LVS, power, IR drop, the
gate-level runs and the clock checks among them; slack, electrical, routing
and mutants are open, each in `signoff/pending` with its figure.

The RTL is frozen at commit ea7f7fd. A later RTL change needs a reason from a
report, a review finding or a failing test, and its record in runs/ names it.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, placed | 8.474 ns, slow corner, 5% OCV, 0.25 ns uncertainty; within 5% of the period (-0.42 ns) | WNS -0.022 ns, ideal clocks | place.rpt |
| Core clock, routed | WNS 0 in sign-off | -0.838 ns on 45 endpoints, in the FFT multiplier | sign-off |
| Hold | 0 at every corner | -0.045 ns at 8 FFT memory inputs in func; in shift, removal from `rst_n` -0.571 ns and hold from `ring_en` -0.215 ns | sign-off |
| Clock insertion | at most 3.5 ns from the pad | 3.371 ns in func; 3.910 ns in shift at the falling-edge `out_ready` register | `scripts/clock_insertion.tcl` |
| Clock skew | at most 0.6 ns over every sink | 0.368 ns over registers and SRAM pins in func; 1.421 ns with the early-tapped divider registers, 1.961 ns in shift | `scripts/clock_insertion.tcl` |
| Clock-pin slew | 150 ps at the typical corner | 148 ps | sign-off |
| Scan shift on the final netlist | every bit through every chain | chains 1 to 3 pass, chain 0 one shift early; all four pass with the latch model of 9108103 on the same netlist | `scripts/scan_shift.py` |
| MBIST on the final netlist | every memory passes | 7 of 7 | `scripts/mbist_sim.py` |
| Crossings | every crossing with a listed scheme | pass | sign-off |
| Equivalence, netlist with RTL | every register | pass | sign-off |
| Size | about 31,000 cells (limit 1.5 x 62,000) | 63,964 logic cells at N = 4, 7 SRAMs | synth_cells.rpt |
| Utilization | 53% at the floorplan | 52.97% | floorplan.rpt |
| Die | square, enlarged only for the pads | 2531 um, set by the core | floorplan.rpt |
| Throughput | at most 12 core cycles per sample word | 12.000 | bench `+test=virus` |
| Offset latency | at most 6,000 cycles | 3,183 | bench |
| Coverage | 90% of lines and branches | 95.1% and 91.2% | CI at 16395a6 |
| Mutants | 26 of 30 and 14 of 20 caught | 21 of 30 and 15 of 20 | CI at 16395a6 |
| Routing | no overflow, no router or antenna violation | 0 overflow, 0 router and 0 antenna violations | route.rpt, sign-off |
| Electrical | Liberty's slew, capacitance and fanout 8 | 15 SRAM inputs at up to 1.551 ns of slew against 0.595 ns | sign-off |
| DRC with density | clean | pass (838 pad-to-bond-pad markers inside black boxes not counted) | sign-off |
| Gate-level simulation | the bench on both netlists from random starts | pass, 10 of 10 | sign-off |
| Static IR drop | 24 mV (1.6% at virus power) | 10.00 mV on VDD, 9.15 mV on VSS (0.83%, 0.76%) at 89.6 mW | sign-off, `scripts/ir_maps.py` |
| LVS | clean | pass, 25 of 25 items | sign-off |

## Closed and open

Closed: the specification, review table and interface; the reference models;
the full RTL at four channels, frozen; the top-level bench (five runs) passing
in sign-off on the RTL, on the RTL as the synthesis front end reads it and on
both netlists; unit benches held bit for bit to the models; coverage in CI;
constraints for both modes; the flow from synthesis to a sealed and filled GDS
in readable stages, each with its database; the FFT paths that missed by
0.94 ns; clock insertion in the functional mode; hold and removal at every
input port in the functional mode; the output pads at the board load; the fanout limit; fill and
density on the first routed pass (runs/fill.rst); the four-state check on the
RTL; MBIST on the final netlist; crossings, equivalence, power, IR drop, DRC
with density and LVS in sign-off; CI.

Closed since the release run of 4330239: the clock-pin slew, the test-mode
net's slew and the SRAM output loads (clones of four sinks, a buffered
test-mode net); antennas in sign-off; clock insertion in func; the gate-level
runs of the final netlist (patience 5); the first `--record` row.

Open, each listed in `signoff/pending` with its figure: setup on 45 endpoints
of the FFT multiplier; hold on 8 FFT memory inputs in func and removal from
`rst_n` and hold from `ring_en` in shift; the slew at 15 SRAM inputs behind
hold delay cells. The hold and slew misses come from repairs that time wires
with the platform's per-micron estimate (runs/release-6566784.rst). An ECO stage on the
routed database, timed on extracted parasitics (`flow/eco.tcl`,
`flow/extract.tcl`), is on trial and not yet called by `make gds`
(runs/eco.rst). Also open: clock insertion and skew in the shift mode and the
skew with the early-tapped divider registers; scan chain 0 in the release run
(a simulation race, which commit 9108103 removes; not yet through
`make signoff`); mutants (21 of 30); the routing layer check on the bond
pads, which is a fault of the sign-off command (a `tool:` row, with
`scripts/check_floorplan.tcl` holding the routing layers in its place; tried
again on signoff 1.6d with the same result). An own antenna check with the
kit's deck counting diodes per net (`scripts/antenna_strict.sh`) finds gates
inside the SRAMs over the ratio; diodes at the SRAM inputs are still to be
placed.

## Use

The project needs the installed `signoff` command (the sign-off tool),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its floorplan check, and `signoff run --early` on the placed database |
| `make test` | the unit benches alone |
| `make flow` | synthesis to detailed placement, then the floorplan check |
| `make gds` | every stage to the sealed and filled GDS (scan stitching, clock tree, hold, routing, final views, seal ring and fill), with the final netlist and DEF |
| `make signoff` | `make gds`, then the whole sign-off run and our own checks on the final views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
| `scripts/` | our own checks: floorplan, scan shift, netlist MBIST, four-state simulation, clock insertion, SRAM hold cells, IR maps, antenna ratios with diodes per net |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes and the review table |
| `runs/` | the table of runs and their records |
