#!/usr/bin/env python3
"""Usage: scripts/scan_shift.py [NETLIST.v|DB.odb] [--out DIR] [--seed N]"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim as sim

CHAINS = 4
BUFFER = re.compile(r"sg13g2_(buf|dlygate|clkbuf)")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
LOCKUP = re.compile(r"sg13g2_dll")
SOFT_RESET = re.compile(r"u_reg_ring\.setting\[[01]\]")
SYNCHRONIZER = re.compile(r"u_clk_rst\.\w*(reset|request_sync)\.(u_sync\.)?stage[12]")


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def output_pins(model_files):
    outputs = defaultdict(set)
    for file in model_files:
        text = re.sub(r"//.*", "", Path(file).read_text(errors="replace"))
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            for names in re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;)]", body):
                outputs[module].update(name.strip() for name in names.split(",") if name.strip())
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", "", text, flags=re.S)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        alias = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(module|endmodule|input|output|inout|wire|reg|supply0|supply1)\b", statement):
                continue
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if found:
                alias[clean(found.group(1))] = clean(found.group(2))
                continue
            found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not found:
                raise ValueError(f"unparsed statement in {path}: {statement[:120]}")
            cell, name, body = found.group(1), clean(found.group(2)), found.group(3)
            self.cells[name] = cell
            pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
            self.pins[name] = pins
            for pin, net in pins.items():
                if not net or net.startswith("{"):
                    continue
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        # Aliases join their nets' loads
        for target, source in alias.items():
            self.loads[source].extend(self.loads.pop(target, []))
            if target in self.driver and source not in self.driver:
                self.driver[source] = self.driver[target]

    def pad_net(self, port, pin):
        for name, pad_pin in self.loads.get(port, []) + ([self.driver[port]] if port in self.driver else []):
            if self.cells[name].startswith("sg13g2_IOPad") and pad_pin == "pad":
                return self.pins[name].get(pin)
        raise LookupError(f"no pad cell on port {port}")

    def through_buffers(self, net):
        """Every (instance, pin, inverted) that a net reaches through buffers and inverters."""
        found, seen, todo = [], set(), [(net, False)]
        while todo:
            current, inverted = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                cell = self.cells[name]
                if BUFFER.match(cell) and pin == "A":
                    todo.append((self.pins[name]["X"], inverted))
                elif INVERTER.match(cell) and pin == "A":
                    todo.append((self.pins[name]["Y"], not inverted))
                else:
                    found.append((name, pin, inverted))
        return found

    def reaches(self, net, target):
        """True if net reaches target through buffers only."""
        seen, todo = set(), [net]
        while todo:
            current = todo.pop()
            if current == target:
                return True
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                if BUFFER.match(self.cells[name]) and pin == "A":
                    todo.append(self.pins[name]["X"])
        return False


def falling_edge(netlist, flop):
    """True if a flop's clock reaches it inverted, so that it shifts on the falling edge."""
    net, inverted, seen = netlist.pins[flop]["CLK"], False, set()
    while net in netlist.driver and net not in seen:
        seen.add(net)
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        if BUFFER.match(cell):
            net = netlist.pins[name]["A"]
        elif INVERTER.match(cell):
            net, inverted = netlist.pins[name]["A"], not inverted
        elif cell.startswith("sg13g2_slgcp"):
            net = netlist.pins[name]["CLK"]
        elif cell.startswith("sg13g2_mux2"):
            net = netlist.pins[name]["A1"]
        else:
            break
    return inverted


def trace_chain(netlist, chain, test_mode):
    """Scan flops in order from smp_iq[chain] to out_data[chain], and whether the path inverts."""
    out_pad = netlist.pad_net(f"out_data[{chain}]", "c2p")
    net = netlist.pad_net(f"smp_iq[{chain}]", "p2c")
    flops, lockups, inverted, seen = [], 0, False, set()
    while True:
        steps = []
        for name, pin, flip in netlist.through_buffers(net):
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                steps.append(("flop", name, flip))
            elif LOCKUP.match(cell) and pin == "D":
                steps.append(("lockup", name, flip))
            elif cell.startswith("sg13g2_mux2") and pin == "A1" and netlist.reaches(netlist.pins[name]["X"], out_pad):
                steps.append(("out", name, flip))
        if len(steps) != 1:
            where = flops[-1] if flops else f"smp_iq[{chain}]"
            raise LookupError(f"chain {chain} has {len(steps)} scan successors after {where} ({len(flops)} flops in)")
        kind, name, flip = steps[0]
        inverted ^= flip
        if name in seen:
            raise LookupError(f"chain {chain} loops at {name}")
        seen.add(name)
        if kind == "out":
            select = netlist.pins[name]["S"]
            if not netlist.reaches(test_mode, select):
                raise LookupError(f"chain {chain} leaves through {name}, whose select is {select}, not test_mode")
            return flops, lockups, inverted
        if kind == "lockup":
            lockups += 1
        else:
            flops.append(name)
        net = netlist.pins[name]["Q"]


def check_stream(trace, chain, length, inverted, alternating):
    """Every bit driven into a chain must come out exactly length cycles later."""
    bits_in = [(value >> chain) & 1 for value in trace[0]]
    bits_out = [(value >> chain) & 1 for value in trace[1]]
    cycles = len(bits_in)

    def misses(delay, first, last):
        return sum(1 for n in range(first, min(last, cycles - delay)) if bits_out[n + delay] != bits_in[n] ^ inverted)

    alternating_misses = misses(length, 0, alternating)
    random_misses = misses(length, alternating, cycles)
    compared = cycles - length
    if alternating_misses or random_misses:
        near = [delay for delay in range(max(1, length - 200), min(cycles - 100, length + 200))
                if misses(delay, alternating, cycles) == 0]
        seen = f", the random bits come out after {near[0]} shifts" if near else ", no shift count matches the random bits"
        return False, (f"chain {chain}: {alternating_misses} alternating and {random_misses} random bits wrong "
                       f"of {compared} compared after {length} shifts{seen}")
    return True, (f"chain {chain}: {length} flops, {compared} bits (alternating then random) "
                  f"come out after exactly {length} shifts")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(sim.PROJECT / "build/fluke_rx/fluke_rx.v"))
    parser.add_argument("--out", default=str(sim.OWN / "scan"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    netlist_file = sim.netlist_argument(args.netlist)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Chains from the netlist
    models = [sim.liberty_models(), *sim.OWN_MODELS, *sim.SRAM_MODELS]
    try:
        netlist = Netlist(netlist_file, output_pins(models))
        test_mode = netlist.pad_net("test_mode", "p2c")
        all_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
        if not all_flops:
            sim.fail(f"no scan flops in {netlist_file}")
        chains = [trace_chain(netlist, chain, test_mode) for chain in range(CHAINS)]
    except (LookupError, ValueError, KeyError) as error:
        sim.fail(f"tracing the chains: {error}")

    failures = 0
    lengths = [len(flops) for flops, _, _ in chains]
    for chain, (flops, lockups, inverted) in enumerate(chains):
        print(f"chain {chain}: {len(flops)} scan flops, {lockups} lockup latches, "
              f"{'inverting' if inverted else 'non-inverting'}, smp_iq[{chain}] to out_data[{chain}]")
        falling = [(position, flop) for position, flop in enumerate(flops) if falling_edge(netlist, flop)]
        if falling:
            # Behind a rising-edge flop, a falling-edge one passes its bit on in the same cycle
            print(f"chain {chain}: {len(falling)} falling-edge flops, first at position "
                  f"{falling[0][0]} of {len(flops)} ({falling[0][1]}); each one after the head shortens the shift by one")
    chained = set().union(*(set(flops) for flops, _, _ in chains))
    left = sorted(all_flops - chained)
    ok = not left
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} chained flops: {len(chained)} of {len(all_flops)} scan flops"
          + (f", not on a chain: {', '.join(left[:5])}" if left else ""))

    # The shift must pass through the ring's soft-reset bits and the reset synchronizers
    position = {flop: (chain, index) for chain, (flops, _, _) in enumerate(chains) for index, flop in enumerate(flops)}
    soft = sorted(flop for flop in all_flops if SOFT_RESET.search(flop))
    synchronizers = sorted(flop for flop in all_flops if SYNCHRONIZER.search(flop))
    ok = len(soft) == 2 and bool(synchronizers) and all(flop in position for flop in soft + synchronizers)
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'} reset flops on the chains: ring soft-reset bits "
          + ", ".join(f"chain {position[flop][0]} position {position[flop][1]}" if flop in position else f"{flop} unchained"
                      for flop in soft)
          + f", {sum(flop in position for flop in synchronizers)} of {len(synchronizers)} synchronizer stages")

    # Shift
    longest = max(lengths)
    alternating = 2 * longest
    cycles = 4 * longest + 64
    binary = sim.verilate("scan", "scan_shift_tb", [netlist_file, sim.PROJECT / "tests/scan/scan_shift_tb.sv"])
    trace_file = out / "shift_trace.txt"
    sim.simulate(binary, [f"+cycles={cycles}", f"+alternating={alternating}", f"+seed={args.seed}",
                          f"+trace={trace_file}"], out / "shift.log", 3600)
    rows = [line.split() for line in trace_file.read_text().splitlines()]
    if len(rows) != cycles:
        sim.fail(f"the bench recorded {len(rows)} of {cycles} cycles")
    trace = ([int(row[1], 16) for row in rows], [int(row[2], 16) for row in rows])

    for chain, (flops, lockups, inverted) in enumerate(chains):
        ok, text = check_stream(trace, chain, len(flops), inverted, alternating)
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {text}")

    print(f"{'FAIL' if failures else 'PASS'} scan shift on {netlist_file}: chains of {', '.join(map(str, lengths))} flops")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
