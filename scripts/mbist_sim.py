#!/usr/bin/env python3
"""Usage: scripts/mbist_sim.py [NETLIST.v|DB.odb] [--sram-model FILE] [--out DIR]"""
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim as sim

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default=str(sim.PROJECT / "build/fluke_rx/fluke_rx.v"))
parser.add_argument("--sram-model", help="replaces the kit's behavioral SRAM core model")
parser.add_argument("--out", default=str(sim.OWN / "mbist"))
parser.add_argument("--limit-us", type=int, default=2000)
args = parser.parse_args()

netlist = sim.netlist_argument(args.netlist)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

srams = None
if args.sram_model:
    srams = [Path(args.sram_model).resolve(), *sim.SRAM_MODELS[1:]]
binary = sim.verilate("mbist", "mbist_tb", [netlist, sim.PROJECT / "tests/netlist/mbist_tb.sv"],
                      sram_models=srams)
lines = sim.simulate(binary, [f"+limit_us={args.limit_us}"], out / "mbist.log", 3600)

memories = 0
failures = 0
for line in lines:
    if re.match(r"(PASS|FAIL|mbist) ", line):
        print(line)
        memories += line.startswith(("PASS memory", "FAIL memory"))
        failures += line.startswith("FAIL")
if memories != 7 and not failures:
    sim.fail(f"the bench reported {memories} memories, not 7; see {out / 'mbist.log'}")
print(f"{'FAIL' if failures else 'PASS'} mbist on {netlist}: {7 - failures} of 7 memories pass")
sys.exit(1 if failures else 0)
