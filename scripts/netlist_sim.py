"""Cell models and Verilator builds shared by the netlist simulations."""
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
OWN = PROJECT / "build" / "own"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
STDCELL_LIB = PDK / "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [PDK / "libs.ref/sg13g2_sram/verilog" / name for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v")]

# Yosys builds a model from each cell's Liberty function, but leaves out the
# clock gate, so that one comes from its own model with the pads.
OWN_MODELS = [*(PROJECT / "tests/models" / name for name in (
    "sg13g2_slgcp_1.v", "sg13g2_IOPadIn.v", "sg13g2_IOPadOut16mA.v",
    "sg13g2_IOPadVdd.v", "sg13g2_IOPadVss.v", "sg13g2_IOPadIOVdd.v", "sg13g2_IOPadIOVss.v")),
    PROJECT / "tests/netlist/physical_cells.v", PROJECT / "tests/netlist/lockup_latch.v"]

# Cells whose Liberty function is kept under another name, for an own model
# that wraps it
WRAPPED = ("sg13g2_dllrq_1",)

BUILD_JOBS = 3


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if done.returncode:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {done.returncode}, see {log}")


def liberty_models():
    """Verilog models of every standard cell, from the kit's Liberty."""
    folder = OWN / "models"
    folder.mkdir(parents=True, exist_ok=True)
    raw = folder / "sg13g2_stdcell_liberty.v"
    target = folder / "sg13g2_stdcell_functions.v"
    if not STDCELL_LIB.is_file():
        fail(f"cannot read {STDCELL_LIB}")
    if not raw.is_file() or raw.stat().st_mtime < STDCELL_LIB.stat().st_mtime:
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {raw}"],
            folder / "liberty_models.log", 300)
    text = raw.read_text()
    for cell in WRAPPED:
        text, count = re.subn(rf"\bmodule {cell}\(", f"module {cell}_function(", text)
        if count != 1:
            fail(f"no single model of {cell} in {raw}")
    if not target.is_file() or target.read_text() != text:
        target.write_text(text)
    return target


def netlist_from_odb(odb, target):
    """A flat Verilog netlist written from an OpenROAD database."""
    target.parent.mkdir(parents=True, exist_ok=True)
    if target.is_file() and target.stat().st_mtime > odb.stat().st_mtime:
        return target
    # The tree builder names some buffers after their nets, which Verilog forbids,
    # so such instances are renamed in the session before the netlist is written.
    script = target.with_suffix(".tcl")
    script.write_text(f"""read_db {odb}
set block [ord::get_db_block]
foreach inst [$block getInsts] {{
  if {{[$block findNet [$inst getName]] ne "NULL"}} {{ $inst rename "[$inst getName]_cell" }}
}}
write_verilog {target}
""")
    run(["openroad", "-exit", "-no_init", str(script)], target.with_suffix(".log"), 900)
    if not target.is_file():
        fail(f"openroad wrote no netlist from {odb}")
    return target


def netlist_argument(path):
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read {path}")
    if path.suffix == ".odb":
        return netlist_from_odb(path, OWN / "netlists" / (path.stem + ".v"))
    return path


def verilate(name, top, sources, defines=(), sram_models=None, timeout=3600, options=(), main=None):
    """Build a bench with Verilator; the build folder is named by a hash of its inputs.

    options are further Verilator arguments; main is a C++ file that replaces
    Verilator's own main loop."""
    models = [liberty_models(), *OWN_MODELS, *(sram_models or SRAM_MODELS)]
    files = [*models, *map(Path, sources)]
    for file in files:
        if not file.is_file():
            fail(f"cannot read {file}")
    digest = hashlib.sha256()
    for file in files:
        digest.update(str(file).encode())
        digest.update(str(file.stat().st_mtime_ns).encode())
    for define in (*defines, *options, str(main or "")):
        digest.update(define.encode())
    if main:
        digest.update(Path(main).read_bytes())
    folder = OWN / "sim" / f"{name}-{digest.hexdigest()[:12]}"
    binary = folder / f"V{top}"
    if binary.is_file():
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    entry = ["--cc", "--exe", "--build", str(main)] if main else ["--binary"]
    command = ["verilator", *entry, "--timing", *options, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", str(folder), "-j", str(BUILD_JOBS),
               "--build-jobs", str(BUILD_JOBS), "-DFUNCTIONAL",
               *[f"-D{define}" for define in defines], *map(str, files)]
    print(f"building {name} in {folder}", flush=True)
    run(command, folder / "build.log", timeout)
    if not binary.is_file():
        fail(f"Verilator built no {binary}")
    return binary


def simulate(binary, plusargs, log, timeout):
    """Run a bench and return its printed lines; a crash or time-out fails."""
    with open(log, "w") as stream:
        try:
            done = subprocess.run([str(binary), *plusargs], stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout, cwd=PROJECT)
        except subprocess.TimeoutExpired:
            fail(f"simulation timed out after {timeout} s, see {log}")
    lines = Path(log).read_text(errors="replace").splitlines()
    if done.returncode:
        print("\n".join(lines[-10:]))
        fail(f"simulation exited with {done.returncode}, see {log}")
    return lines
