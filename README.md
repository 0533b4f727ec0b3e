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

![Placed layout](runs/placed.png)

The figures below come from commit f7be494 (RTL of commit 1a9ea8b) unless a
row names another run. The design is not signed off.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 8.474 ns at the slow corner, 5% OCV, 0.25 ns uncertainty | placed WNS -0.355 ns, ideal clocks | runs/placement.rst |
| Placed timing | within 5% of the period (-0.42 ns) | -0.355 ns, 6 endpoints in the FFT | runs/placement.rst |
| Hold | met at the fast corner | -0.232 ns before the clock tree | runs/placement.rst |
| Size | about 31,000 cells (limit 1.5 x 62,000) | 62,424 logic cells, 7 SRAMs | runs/trial-synthesis.rst |
| Utilization | 53% at the floorplan | 52.89% | runs/placement.rst |
| Die | square, enlarged only for the pads | 2520 um, set by the core | runs/placement.rst |
| Throughput | at most 12 core cycles per sample word | 12.000 | bench `+test=virus` |
| Offset latency | at most 6,000 cycles | 3,171 | bench |
| Coverage | 90% of lines and branches | 97.3% and 95.6% | sign-off coverage, commit ec94cef |
| Mutants | 26 of 30 and 14 of 20 caught | 16 of 30, control passes | sign-off mutants, commit 1a9ea8b |
| Clock insertion and skew | 3.5 ns and 0.6 ns | not yet built to target | |
| Static IR drop | 24 mV (1.6% at virus power) | not run | |
| DRC, LVS, GDS with seal ring and fill | clean | not run | |

## Closed and open

Closed: the specification, review table and interface; the reference models
of every unit and the end-to-end model of a channel; the full RTL at four
channels; the top-level bench (four runs, 33 s) passing in sign-off on the
RTL as written and as the synthesis front end reads it; unit benches of every
unit held bit for bit to the models; coverage; constraints for both modes;
the flow through placement within 5% of the period; the floorplan check.

Open: mutants (16 of 30 caught, listed in `signoff/pending`); the size
(twice the planned 31,000 cells, see runs/trial-synthesis.rst); six FFT
paths short by up to 0.355 ns; scan stitching, clock tree, routing, chip
finishing, power and IR drop, DRC and LVS, which are in progress in
`flow/late.mk`.

## Use

The project needs the installed `signoff` command (the sign-off tool),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its floorplan check, and `signoff run --early` on the placed database |
| `make test` | the unit benches alone |
| `make flow` | synthesis to detailed placement, then the floorplan check |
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
| `scripts/` | our own checks: floorplan, scan shift, netlist MBIST, four-state simulation, clock insertion, SRAM hold cells, IR maps |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes and the review table |
| `runs/` | the table of runs and their records |
