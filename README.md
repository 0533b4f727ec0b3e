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

The picture is the routed layout of commit c8495e6, rebuilt from a clean
checkout (runs/rebuild-c8495e6.rst). The table's figures come from that
commit for synthesis, placement and routing (RTL of commit 1a9ea8b), from
the CI run of commit 6799ea7 for the bench, coverage and mutants, and from
the first routed pass,
which was placed from a working tree between commits, for the sign-off
figures that are marked so. The design is not signed off.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, placed | 8.474 ns, slow corner, 5% OCV, 0.25 ns uncertainty; within 5% of the period (-0.42 ns) | WNS -0.355 ns, ideal clocks | runs/placement.rst |
| Core clock, routed | WNS 0 in sign-off | -0.94 ns in sign-off, 117 endpoints, FFT to the burst-buffer SRAM address and to memory A (-0.48 ns in the flow's report) | runs/rebuild-c8495e6.rst |
| Hold | 0 at every corner | -0.034 ns inside the core; -1.59 ns at the sample inputs in sign-off (port budgets count from the pin) | runs/rebuild-c8495e6.rst |
| Clock insertion | at most 3.5 ns from the pad | 3.87 ns | runs/rebuild-c8495e6.rst |
| Clock skew | at most 0.6 ns over every sink | func 0.68 ns without and 1.43 ns with the early-tapped divider registers; shift 2.08 ns | runs/rebuild-c8495e6.rst |
| Scan shift on the final netlist | every bit through every chain | chains 1 to 3 pass, chain 0 one shift early (falling-edge register) | runs/rebuild-c8495e6.rst |
| MBIST on the final netlist | every memory passes | 7 of 7 | runs/rebuild-c8495e6.rst |
| Crossings | every crossing with a listed scheme | pass | sign-off on the final netlist of c8495e6 |
| Size | about 31,000 cells (limit 1.5 x 62,000) | 62,424 logic cells at N = 4, 7 SRAMs | runs/trial-synthesis.rst |
| Utilization | 53% at the floorplan | 52.89% | runs/placement.rst |
| Die | square, enlarged only for the pads | 2520 um, set by the core | runs/placement.rst |
| Throughput | at most 12 core cycles per sample word | 12.000 | bench `+test=virus`, CI at 6799ea7 |
| Offset latency | at most 6,000 cycles | 3,171 | bench, CI at 6799ea7 |
| Coverage | 90% of lines and branches | 94.8% and 91.2% | CI at 6799ea7 |
| Mutants | 26 of 30 and 14 of 20 caught | 21 of 30 and 15 of 20 | CI at 6799ea7 |
| Routing | no overflow, no router or antenna violation | 0, 0, 0 | runs/rebuild-c8495e6.rst |
| DRC with density | clean | fails on fill only: strips under the 1 um minimum, GatPoly fill end caps, Metal2 density 24.5% (35%), 27 Metal2 and Metal3 windows | first routed pass, runs/first-signoff.rst |
| Static IR drop | 24 mV (1.6% at virus power) | 10.29 mV on VDD, 9.12 mV on VSS (0.86%, 0.76%) at 87.2 mW | runs/rebuild-c8495e6.rst |
| LVS | clean | 25 of 25 items pass | first routed pass, runs/first-signoff.rst |

## Closed and open

Closed: the specification, review table and interface; the reference models
of every unit and the end-to-end model of a channel; the full RTL at four
channels; the top-level bench (five runs, 34 s) passing in sign-off on the
RTL as written and as the synthesis front end reads it; unit benches of every
unit held bit for bit to the models; coverage; constraints for both modes;
the flow through placement within 5% of the period; the floorplan check; CI.

Open: mutants (21 of 30 caught, listed in `signoff/pending`); the size
(twice the planned 31,000 cells, see runs/trial-synthesis.rst); the FFT path
from the twiddle product to memory A, which needs a register after the
butterfly add; clock insertion and skew, which need smaller clock gates
placed with their logic; hold at the ports and the reset's removal check;
the output pads' limits at the 10 pF board load; Metal2 and Metal3 fill
density and fill shapes. Power and IR drop pass on the rebuild of c8495e6;
LVS passed on the first routed pass, which was placed from a working tree.
`make gds` has run end to end from a clean checkout; `make signoff` exists
but has not run end to end, and the RTL is not frozen.

## Use

The project needs the installed `signoff` command (the sign-off tool),
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its floorplan check, and `signoff run --early` on the placed database |
| `make test` | the unit benches alone |
| `make flow` | synthesis to detailed placement, then the floorplan check |
| `make gds` | every stage to the sealed and filled GDS, with the final netlist and DEF |
| `make signoff` | `make gds`, then the whole sign-off run and our own checks on the final views |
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
