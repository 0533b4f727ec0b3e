#!/usr/bin/env python3
"""Usage: scripts/functional_power.py [--netlist V] [--db ODB] [--spef SPEF] [--test RUN]
                                     [--from-ns T] [--to-ns T] [--out DIR]

Power of the final netlist in a functional run of the bench, an estimate.

The bench's run (+test=all by default: bursts on all four channels, with
samples at the full rate) is simulated on the final netlist with Verilator,
which writes the toggle counts and high times of every cell instance's pins
in the window as a SAIF file.
OpenROAD then reads the routed database, the typical corner's Liberty and
parasitics, the functional mode's constraints and that activity, and reports
power by group. The SRAMs' figure rests on their Liberty, an abstract energy
per access. The step fails when the bench does not pass, when no SAIF is
written, or when fewer than MIN_ANNOTATED of the cells' signal pins take
their activity from the run. Pins of the clock network (tree buffers, the
clock gates' and ungated flops' clock pins) take the clocks' own activity
from the constraints instead, and count as not annotated.
"""
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim as sim

MIN_ANNOTATED = 0.95
PDK = sim.PDK
CORNER_LIBS = [
    PDK / "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    PDK / "libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
    PDK / "libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
    PDK / "libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=str(sim.PROJECT / "build/fluke_rx/fluke_rx.v"))
parser.add_argument("--db", default=str(sim.PROJECT / "build/fluke_rx/final.odb"))
parser.add_argument("--spef", default=str(sim.PROJECT / "build/signoff/fluke_rx/parasitics/typ_1p20V_25C.spef"))
parser.add_argument("--sdc", default=str(sim.PROJECT / "constraints/fluke_rx_func.sdc"))
parser.add_argument("--test", default="all")
parser.add_argument("--from-ns", type=float, default=0.0)
parser.add_argument("--to-ns", type=float, default=-1.0, help="default: the end of the run")
parser.add_argument("--out", default=str(sim.OWN / "functional_power"))
parser.add_argument("--timeout", type=int, default=4 * 3600)
args = parser.parse_args()

out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
for path in (args.db, args.spef, args.sdc, *CORNER_LIBS):
    if not Path(path).is_file():
        sim.fail(f"cannot read {path}")
netlist = sim.netlist_argument(args.netlist)

# OpenROAD takes activity from each cell instance's pins, so the SAIF holds
# every instance; names such as _123_ need --trace-underscore
bench = sim.PROJECT / "tb/fluke_rx_tb.sv"
binary = sim.verilate(
    "power", "fluke_rx_tb", [netlist, bench],
    options=["--trace-saif", "--trace-underscore", f"-I{sim.PROJECT / 'tb'}", "--prefix", "Vbench", "-o", "Vfluke_rx_tb"],
    main=sim.PROJECT / "tests/power/saif_main.cpp", timeout=3 * 3600)

saif = out / f"{args.test}.saif"
if saif.exists():
    saif.unlink()
lines = sim.simulate(binary, [f"+test={args.test}", f"+saif={saif}", f"+saif_from_ns={args.from_ns}",
                              f"+saif_to_ns={args.to_ns}"], out / f"{args.test}.log", args.timeout)
if "BENCH PASS" not in lines:
    sim.fail(f"the bench's run {args.test} did not pass on {netlist}, see {out / (args.test + '.log')}")
window = [float(m.group(1)) for line in lines for m in [re.match(r"SAIF (?:from|to) ([\d.]+) ns", line)] if m]
if len(window) != 2 or not saif.is_file():
    sim.fail(f"no SAIF window in {out / (args.test + '.log')}")
start_ns, end_ns = window
if end_ns <= start_ns:
    sim.fail(f"empty SAIF window {start_ns} to {end_ns} ns")

# Verilator counts DURATION, T0 and T1 from time zero; the window's own
# duration replaces it, and T1 is clamped to it. Toggle counts are the window's.
text = saif.read_text()
scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\)", text)
if not scale:
    sim.fail(f"no TIMESCALE in {saif}")
per_ns = {"ps": 1000.0, "ns": 1.0}[scale.group(2)] / int(scale.group(1))
duration = round((end_ns - start_ns) * per_ns)
text, count = re.subn(r"\(DURATION\s+\d+\)", f"(DURATION {duration})", text)
if count != 1:
    sim.fail(f"{count} DURATION lines in {saif}")
text = re.sub(r"\(T1 (\d+)\)", lambda m: f"(T1 {min(int(m.group(1)), duration)})", text)
text = re.sub(r"\(T0 (\d+)\)", lambda m: f"(T0 {min(int(m.group(1)), duration)})", text)
window_saif = out / f"{args.test}_window.saif"
window_saif.write_text(text)

report = out / "power.rpt"
script = out / "power.tcl"
script.write_text(f"""foreach lib {{{' '.join(map(str, CORNER_LIBS))}}} {{ read_liberty $lib }}
read_db {args.db}
read_spef {args.spef}
read_sdc {args.sdc}
read_saif -scope TOP/fluke_rx_tb/dut {window_saif}
set origins [dict create]
set pins 0
foreach inst [get_cells *] {{
  if {{[get_property $inst is_hierarchical]}} continue
  foreach pin [get_pins -of_objects $inst] {{
    if {{[$pin is_pwr_gnd]}} continue
    if {{[get_nets -quiet -of_objects $pin] eq ""}} continue
    incr pins
    dict incr origins [lindex [get_property $pin activity] 2]
  }}
}}
puts "PINS $pins"
dict for {{origin n}} $origins {{ puts "ORIGIN $origin $n" }}
report_power -digits 5
""")
sim.run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)], report, 3600)
text = report.read_text(errors="replace")
pins = re.search(r"^PINS (\d+)", text, re.M)
origins = dict((name, int(n)) for name, n in re.findall(r"^ORIGIN (\S+) (\d+)", text, re.M))
total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
if not pins or not total or not origins:
    sim.fail(f"cannot read the pin count or the power table in {report}")
annotated = origins.get("saif", 0) + origins.get("vcd", 0)
share = annotated / int(pins.group(1))
print(f"run {args.test} on {netlist}, window {start_ns:.1f} to {end_ns:.1f} ns")
print(f"pins annotated from the run: {annotated} of {pins.group(1)} ({100 * share:.2f}%); {origins}")
for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
    row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if row:
        print(f"{group:<14} internal {float(row.group(1)) * 1e3:9.3f} mW  switching {float(row.group(2)) * 1e3:9.3f} mW  "
              f"leakage {float(row.group(3)) * 1e3:8.4f} mW  total {float(row.group(4)) * 1e3:9.3f} mW")
if share < MIN_ANNOTATED:
    sim.fail(f"only {100 * share:.2f}% of the pins take their activity from the run (at least {100 * MIN_ANNOTATED:.0f}%)")
print(f"PASS functional power: {float(total.group(4)) * 1e3:.3f} mW in run {args.test}, typical corner")
