#!/usr/bin/env python3
"""Builds and runs the acquisition and FFT unit benches; prints 'N passed, M failed'."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "acq")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

RTL = ["rtl/acq_ctrl.v", "rtl/acq_rssi.v", "rtl/fft.v", "rtl/fft_cmul.v", "rtl/fft_cos_rom.v",
       "rtl/burst_buffer.v", "rtl/sram_sp.v"]
MODELS = [os.path.join(SRAM, "RM_IHPSG13_1P_512x32_c2_bm_bist.v"),
          os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]

FFT_CASES = ["pos19", "neg19", "neg28", "wide28", "fullscale", "loudtone", "silent",
             "chip6", "chip7", "chip9", "chip10", "chip6wide", "chip10narrow", "chip9narrow"]
ACQ_RUNS = [
    "+case=single",
    "+case=all",
    "+case=all +phase=1",
    "+case=reset",
    "+case=single +force=0",
    "+case=single +force=1",
    "+case=single +force=2",
    "+case=single +force=3 +phase=0",
    "+case=single +force=4 +phase=7",
    "+case=single +hold=1",
    "+case=single +hold=2",
    "+case=single +reset_at=900",
    "+case=all +reset_at=1300",
    "+case=all +continuous",
]
THREE_CHANNEL_RUNS = ["+case=all", "+case=all +continuous", "+case=single +hold=1"]


def build(top, bench, extra=()):
    if shutil.which("verilator") is None:
        print("FAIL verilator not found")
        return None
    for model in MODELS:
        if not os.path.exists(model):
            print("FAIL missing %s" % model)
            return None
    obj = os.path.join(BUILD, "obj_" + top + "".join(extra).replace("-G", "_").replace("=", ""))
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", top, "-Mdir", obj, "-o", top, bench] + list(extra) + RTL + MODELS
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        print("FAIL build of %s" % top)
        return None
    return os.path.join(obj, top)


def run(binary, args, label):
    try:
        result = subprocess.run([binary] + args, cwd=ROOT, capture_output=True, text=True, timeout=120)
        lines = result.stdout.splitlines()
    except subprocess.TimeoutExpired:
        lines = ["FAIL time-out"]
    passed = any(line.startswith("PASS") for line in lines) and not any(line.startswith("FAIL") for line in lines)
    figures = [line for line in lines if line.startswith("FIGURE")]
    print("%s %-45s %s" % ("pass" if passed else "FAIL", label, figures[-1] if figures else ""))
    if not passed:
        for line in [l for l in lines if l.startswith("FAIL")][:5]:
            print("    " + line)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases", help="case folder, relative to the repository")
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)

    results = []
    fft_bench = build("fft_tb", "tests/acq/fft_tb.v")
    if fft_bench is None:
        results += [False] * len(FFT_CASES)
    else:
        for name in FFT_CASES:
            results.append(run(fft_bench, ["+cases=" + args.cases, "+case=" + name], "fft " + name))
        results.append(run(fft_bench, ["+cases=" + args.cases, "+case=neg19", "+hold"], "fft neg19 +hold"))

    acq_bench = build("acq_tb", "tests/acq/acq_tb.v")
    if acq_bench is None:
        results += [False] * len(ACQ_RUNS)
    else:
        for plusargs in ACQ_RUNS:
            results.append(run(acq_bench, ["+cases=" + args.cases] + plusargs.split(), "acq " + plusargs))

    three_bench = build("acq_tb", "tests/acq/acq_tb.v", ["-GN=3"])
    if three_bench is None:
        results += [False] * len(THREE_CHANNEL_RUNS)
    else:
        for plusargs in THREE_CHANNEL_RUNS:
            results.append(run(three_bench, ["+cases=" + args.cases] + plusargs.split(), "acq N=3 " + plusargs))

    print("%d passed, %d failed" % (results.count(True), results.count(False)))
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
