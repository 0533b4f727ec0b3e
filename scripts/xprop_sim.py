#!/usr/bin/env python3
"""Usage: scripts/xprop_sim.py [rtl|NETLIST.v|DB.odb ...] [--run-us N] [--out DIR]"""
# The RTL runs 8 ms by default, past every channel's first estimate; a netlist runs 300 us.
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim as sim

STDCELL_VERILOG = sim.PDK / "libs.ref/sg13g2_stdcell/verilog"
BENCH = sim.PROJECT / "tests/xprop/xprop_tb.sv"
OUTPUTS = ("out_valid", "out_last", "ring_out", "clk_out", "out_data")


def delayed_models(folder):
    """Run-time copies of the kit's models with 100 ps on every register output.

    With zero delay, a flop behind a clock gate or buffer clocks a few delta
    cycles late and takes the new value of the flop that feeds it, so Icarus
    loses bits behind a clock tree. The delay keeps every capture on the old value.
    """
    folder.mkdir(parents=True, exist_ok=True)
    cells = folder / "sg13g2_stdcell_qdelay.v"
    text = (STDCELL_VERILOG / "sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", text)
    if count < 20:
        sim.fail(f"found only {count} register outputs in the kit's cell models")
    cells.write_text(text)
    core = folder / "sram_core_qdelay.v"
    text = sim.SRAM_MODELS[0].read_text()
    text, count = re.subn(r"assign A_DOUT=\s*dr_r;", "assign #0.1 A_DOUT = dr_r;", text)
    if count != 1:
        sim.fail("the kit's SRAM model has no A_DOUT assignment to delay")
    core.write_text("`timescale 1ns/1ps\n" + text)
    # The kit's models hold the clock gate and the lockup latch (whose output
    # gets the same delay here), so the own models of those two, written
    # for the Liberty-built cells, are left out.
    return [cells, STDCELL_VERILOG / "sg13g2_udp.v", core, *sim.SRAM_MODELS[1:],
            *[model for model in sim.OWN_MODELS if model.name not in ("sg13g2_slgcp_1.v", "lockup_latch.v")]]


def run_one(label, sources, models, out, run_us):
    vvp = out / f"{label}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(vvp), "-s", "xprop_tb",
               str(BENCH), *map(str, sources), *map(str, models)]
    sim.run(command, out / f"{label}.build.log", 1800)
    log = out / f"{label}.log"
    with open(log, "w") as stream:
        try:
            done = subprocess.run(["vvp", "-n", str(vvp), f"+run_us={run_us}"], stdout=stream,
                                  stderr=subprocess.STDOUT, timeout=7200, cwd=sim.PROJECT)
        except subprocess.TimeoutExpired:
            sim.fail(f"{label}: vvp timed out, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    if done.returncode:
        sim.fail(f"{label}: vvp exited with {done.returncode}, see {log}")
    results = {}
    ended = None
    for line in lines:
        found = re.match(r"xprop run ended at ([\d.]+) ns", line)
        if found:
            ended = float(found.group(1)) / 1000
            continue
        found = re.match(r"(PASS|FAIL) (\w+): (\d+) unknown", line)
        if found:
            results[found.group(2)] = found.group(1) == "PASS"
        elif re.match(r"(first unknown|status read|words sent|reset released)", line):
            print(f"{label}: {line}")
    if set(results) != set(OUTPUTS) or ended is None:
        sim.fail(f"{label}: the bench reported {sorted(results)} and no end, see {log}")
    for line in lines:
        if re.match(r"(PASS|FAIL) \w+: \d+ unknown", line):
            print(f"{line.split()[0]} {label} {' '.join(line.split()[1:])}")
    return all(results.values()), ended


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="*", default=["rtl", str(sim.PROJECT / "build/fluke_rx/fluke_rx.v")])
    parser.add_argument("--run-us", type=int)
    parser.add_argument("--out", default=str(sim.OWN / "xprop"))
    args = parser.parse_args()

    out = Path(args.out)
    models = delayed_models(out / "models")
    failures = 0
    for design in args.designs:
        if design == "rtl":
            files = json.loads((sim.PROJECT / "design.json").read_text())["files"]
            label, sources = "rtl", [sim.PROJECT / name for name in files]
        else:
            netlist = sim.netlist_argument(design)
            label, sources = netlist.stem, [netlist]
        run_us = args.run_us or (8000 if design == "rtl" else 300)
        ok, ended = run_one(label, sources, models, out, run_us)
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} four-state {label}: control outputs checked from the reset to {ended:.0f} us")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
