#!/usr/bin/env python3
"""Usage: scripts/soft_reset_paths.py [build folder]   (RTL_DIR replaces rtl/)

Static timing leaves clear-to-Q arcs out, so in the first cycle of a soft
reset no register that the reset leaves alone may depend on a flop that it
clears. We elaborate the core with Yosys (test_mode tied low), cut the cleared
flops into free inputs, set the sequencer registers to their first-cycle
values, fold the constants and look for a cut flop of the same clock in the
data cone of every register with a pad reset and of every gate latch. Flops
without a reset are not checked, because the pad reset leaves them unknown too.
"""

import json
import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TOP = "fluke_rx_core"
MODELS = ["tests/models/sg13g2_slgcp_1.v", "tests/models/sg13g2_mux2_2.v"]
SRAMS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# Sequencer registers in the first cycle of each soft reset
RESETS = {
    "core_reset": {"u_clk_rst.taken": "1", "u_clk_rst.taken_seen": "0",
                   "u_clk_rst.u_smp_request_sync.stage2": "0"},
    "smp_reset": {"u_clk_rst.taken": "0", "u_clk_rst.taken_seen": "0",
                  "u_clk_rst.u_smp_request_sync.stage2": "1"},
}
SOURCES = {"core_reset": "u_clk_rst.taken", "smp_reset": "u_clk_rst.u_smp_request_sync.stage2"}

# Paths accepted with their reason
ACCEPTED = {}

STATE = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
RESET_PINS = {"ARST", "SET", "CLR", "AD", "ALOAD"}
CLOCK_PINS = {"CLK"}


def fail(text):
    print("FAIL soft_reset_paths: " + text)
    sys.exit(1)


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail("yosys failed, see " + log)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if TOP not in modules:
            fail("no module " + TOP + " in " + path)
        self.module = modules[TOP]
        self.cells = self.module["cells"]
        self.names = {}
        for name, net in self.module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        self.inputs = {}
        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.inputs[bit] = name
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        if isinstance(bit, int):
                            self.driver[bit] = cell_name

    def is_state(self, cell_name):
        return self.cells[cell_name]["type"] in STATE

    def q_names(self, cell_name):
        """Register names on the cell's Q bits."""
        cell = self.cells[cell_name]
        names = set()
        for bit in cell["connections"].get("Q", []):
            if isinstance(bit, int):
                names |= {n for n in self.names.get(bit, []) if "$" not in n}
        return names or {cell_name}

    def q_name(self, cell_name):
        return min(self.q_names(cell_name), key=lambda n: (len(n), n))

    def cone(self, bits, stop_state=True):
        """Cells and input ports that feed the bits through combinational cells."""
        seen = set()
        reached_state = set()
        reached_inputs = set()
        pending = [b for b in bits if isinstance(b, int)]
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs:
                reached_inputs.add(bit)
            cell_name = self.driver.get(bit)
            if cell_name is None:
                continue
            cell = self.cells[cell_name]
            if self.is_state(cell_name) and stop_state:
                reached_state.add(cell_name)
                continue
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "input":
                    pending += [b for b in cell["connections"][pin] if isinstance(b, int)]
        return reached_state, reached_inputs

    def clock_family(self, cell_name, memo):
        """Clock inputs of the module behind a state cell's clock or latch enable."""
        if cell_name in memo:
            return memo[cell_name]
        memo[cell_name] = frozenset()
        cell = self.cells[cell_name]
        pins = [p for p in ("CLK", "EN") if p in cell["connections"]]
        if cell["type"] in {"$dffe", "$adffe", "$sdffe", "$sdffce", "$aldffe", "$dffsre"}:
            pins = ["CLK"]
        family = set()
        pending = []
        for pin in pins[:1]:
            pending += [b for b in cell["connections"][pin] if isinstance(b, int)]
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs:
                family.add(self.inputs[bit])
            driver = self.driver.get(bit)
            if driver is None:
                continue
            if self.is_state(driver):
                family |= self.clock_family(driver, memo)
                continue
            for pin, direction in self.cells[driver].get("port_directions", {}).items():
                if direction == "input":
                    pending += [b for b in self.cells[driver]["connections"][pin] if isinstance(b, int)]
        memo[cell_name] = frozenset(family)
        return memo[cell_name]


def data_pins(cell):
    return [p for p, d in cell.get("port_directions", {}).items()
            if d == "input" and p not in RESET_PINS and p not in CLOCK_PINS
            and not (cell["type"] in {"$dlatch", "$adlatch", "$dlatchsr"} and p == "EN")]


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "soft_reset_paths")
    os.makedirs(build, exist_ok=True)
    rtl = os.environ.get("RTL_DIR", "rtl")
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [rtl + f[3:] for f in json.load(handle)["files"] if not f.endswith("/fluke_rx.v")]
    sram_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    srams = [os.path.join(sram_dir, m + "_slow_1p08V_125C.lib") for m in SRAMS]
    for path in files + MODELS + srams:
        if not os.path.isfile(os.path.join(ROOT, path)):
            fail("missing " + path)

    # Elaborated core, test_mode tied low
    base = os.path.join(build, "core.json")
    yosys("".join("read_liberty -lib " + path + "; " for path in srams) +
          "read_verilog " + " ".join(files + MODELS) + "; "
          "hierarchy -top " + TOP + "; proc; flatten; memory; opt_clean; "
          "write_json " + base, os.path.join(build, "elaborate.log"))
    with open(base) as handle:
        design = json.load(handle)
    module = design["modules"][TOP]
    test_bits = module["ports"]["test_mode"]["bits"]
    tie(module, {b: "0" for b in test_bits})
    tied = os.path.join(build, "tied.json")
    with open(tied, "w") as handle:
        json.dump(design, handle)
    folded = os.path.join(build, "folded.json")
    yosys("read_json " + tied + "; opt -full; opt_clean; write_json " + folded,
          os.path.join(build, "fold.log"))
    netlist = Netlist(folded)
    memo = {}

    # Flops by the reset that clears them
    by_name = {}
    for cell_name in netlist.cells:
        if netlist.is_state(cell_name):
            for name in netlist.q_names(cell_name):
                by_name.setdefault(name, []).append(cell_name)
    for register in SOURCES.values():
        if register not in by_name:
            fail("sequencer register " + register + " not found")
    cleared = {reset: set() for reset in RESETS}
    pad_reset = []
    latches = []
    no_reset = 0
    for cell_name, cell in netlist.cells.items():
        if not netlist.is_state(cell_name):
            continue
        if cell["type"] in {"$dlatch"}:
            latches.append(cell_name)
            continue

        # A synchronous reset counts only when it comes from a reset synchronizer;
        # Yosys also makes them out of plain logic
        reset_bits = []
        for pin in ("ARST", "SET", "CLR", "SRST"):
            reset_bits += cell["connections"].get(pin, [])
        state, _ = netlist.cone(reset_bits)
        sources = set()
        for source_cell in state:
            sources |= netlist.q_names(source_cell)
        synchronous = "SRST" in cell["connections"]
        if synchronous and not any(n.startswith("u_clk_rst.u_") and n.endswith("_reset.u_sync.stage2")
                                   for n in sources):
            no_reset += 1
            continue
        if not any(isinstance(b, int) for b in reset_bits):
            no_reset += 1
            continue
        soft = False
        for reset, source in SOURCES.items():
            if source in sources and not synchronous:
                cleared[reset].add(cell_name)
                soft = True
        if not soft:
            pad_reset.append(cell_name)
    if not pad_reset or not latches or not cleared["core_reset"] or not cleared["smp_reset"]:
        fail("register classes incomplete: %d pad-reset, %d latches, %d and %d cleared"
             % (len(pad_reset), len(latches), len(cleared["core_reset"]), len(cleared["smp_reset"])))
    print("registers: %d with a pad reset only, %d gate latches, %d cleared by core_reset, "
          "%d by smp_reset, %d without reset (not checked)"
          % (len(pad_reset), len(latches), len(cleared["core_reset"]), len(cleared["smp_reset"]), no_reset))

    destinations = pad_reset + latches
    families = {c: netlist.clock_family(c, memo) for c in netlist.cells if netlist.is_state(c)}
    found = 0
    accepted = 0
    for reset, forced in RESETS.items():
        # Cleared flops become free inputs, the sequencer registers constants
        with open(folded) as handle:
            design = json.load(handle)
        module = design["modules"][TOP]
        cut = {}
        for cell_name in cleared[reset]:
            cell = module["cells"].pop(cell_name)
            bits = cell["connections"]["Q"]
            port = "cut_%d" % len(cut)
            module["ports"][port] = {"direction": "input", "bits": bits}
            cut[port] = (netlist.q_name(cell_name), families[cell_name])
        constants = {}
        for register, value in forced.items():
            for cell_name in by_name.get(register, []):
                cell = module["cells"].pop(cell_name)
                for bit in cell["connections"]["Q"]:
                    constants[bit] = value
        tie(module, constants)

        # Destinations are kept, or registers that nothing reads would go
        for cell_name in destinations:
            if cell_name in module["cells"]:
                module["cells"][cell_name].setdefault("attributes", {})["keep"] = "1"
        forced_path = os.path.join(build, reset + ".json")
        with open(forced_path, "w") as handle:
            json.dump(design, handle)
        result = os.path.join(build, reset + "_folded.json")
        yosys("read_json " + forced_path + "; opt -full; opt_clean; write_json " + result,
              os.path.join(build, reset + ".log"))
        checked = Netlist(result)
        cut_bits = {}
        for port, (name, family) in cut.items():
            for bit in checked.module["ports"].get(port, {}).get("bits", []):
                if isinstance(bit, int):
                    cut_bits[bit] = (name, family)
        by_q = {}
        for cell_name in checked.cells:
            if checked.is_state(cell_name):
                for name in checked.q_names(cell_name):
                    by_q.setdefault(name, set()).add(cell_name)

        folded_away = 0
        for cell_name in destinations:
            target = netlist.q_name(cell_name)
            family = families[cell_name]
            sources = set()
            candidates = set()
            for name in netlist.q_names(cell_name):
                candidates |= by_q.get(name, set())
            if not candidates:
                folded_away += 1
            for candidate in candidates:
                cell = checked.cells[candidate]
                bits = []
                for pin in data_pins(cell):
                    bits += cell["connections"][pin]
                _, inputs = checked.cone(bits)
                for bit in inputs:
                    if bit in cut_bits and cut_bits[bit][1] & family:
                        sources.add(cut_bits[bit][0])
            for source in sorted(sources):
                key = (target, source)
                if key in ACCEPTED:
                    accepted += 1
                    print("accepted %s: %s <- %s (%s)" % (reset, target, source, ACCEPTED[key]))
                else:
                    found += 1
                    print("PATH %s: %s <- %s" % (reset, target, source))
        print("%s: %d destinations checked, %d folded to constants" % (reset, len(destinations), folded_away))

    if found:
        fail("%d paths from flops cleared by a soft reset into registers it does not clear" % found)
    print("PASS soft_reset_paths: no path from a cleared flop into a register that the soft reset "
          "does not clear (%d accepted)" % accepted)


def tie(module, constants):
    """Replaces bits by constants in every cell connection."""
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [constants.get(b, b) if isinstance(b, int) else b for b in bits]
    for net in module["netnames"].values():
        net["bits"] = [constants.get(b, b) if isinstance(b, int) else b for b in net["bits"]]
    for port in module["ports"].values():
        if port["direction"] == "output":
            port["bits"] = [constants.get(b, b) if isinstance(b, int) else b for b in port["bits"]]


if __name__ == "__main__":
    main()
