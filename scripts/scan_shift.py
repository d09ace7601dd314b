#!/usr/bin/env python3
# ============================================================================
# scan_shift.py -- scan chain trace and shift simulation
# ============================================================================

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "sepiolite_rkb"
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")

# Chain clocks as the stitching assigns them
CHAIN_CLOCKS = {0: "cclk", 1: "cclk", 2: "cclk", 3: "cclk", 4: "cclk",
                5: "cclk", 6: "cclk", 7: "cclk", 8: "lclk", 9: "hclk"}

LIBRARY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
LIBRARY_FLAVOURS = ("RVT", "LVT", "SLVT")

BUFFER = re.compile(r"^((BUF|HB)\w*_ASAP7_75t_\w+|assign)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")

# The latch is open while CLK is low, as in the kit's statetable, and the
# scan enable forces the gate on.
CLOCK_GATE_MODEL = """\
module {name} (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def finish():
    print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT PASS")
    sys.exit(1 if failures else 0)


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("id", escaped if PLAIN_NAME.match(escaped) else "\\" + escaped)
        elif name is not None:
            yield ("id", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path, top):
    stream = tokens(pathlib.Path(path).read_text())
    netlist = None
    current = None
    lookahead = []

    def take():
        return lookahead.pop() if lookahead else next(stream)

    def peek():
        if not lookahead:
            lookahead.append(next(stream))
        return lookahead[-1]

    def expect(value):
        kind, text = take()
        if text != value:
            raise SyntaxError(f"expected '{value}', found '{text}'")

    def net_expression():
        kind, text = take()
        if text == "{":
            bits = []
            while True:
                bits += net_expression()
                kind, text = take()
                if text == "}":
                    return bits
        if kind == "number":
            return [text]
        if peek()[1] == "[":
            take()
            high = int(take()[1])
            kind, closing = take()
            if closing == ":":
                low = int(take()[1])
                expect("]")
                step = -1 if high >= low else 1
                return [f"{text}[{index}]" for index in range(high, low + step, step)]
            return [f"{text}[{high}]"]
        return netlist.bits(text)

    while True:
        try:
            kind, text = take()
        except StopIteration:
            break
        if text == "module":
            name = take()[1]
            current = Netlist() if name == top else None
            if current is not None:
                netlist = current
            while take()[1] != ";":
                pass
            continue
        if netlist is None or current is None or kind != "id":
            continue
        if text == "endmodule":
            current = None
            continue

        # declarations
        if text in ("input", "output", "inout", "wire"):
            declared = None
            if peek()[1] == "[":
                take()
                high = int(take()[1])
                expect(":")
                low = int(take()[1])
                expect("]")
                declared = (high, low)
            while True:
                name = take()[1]
                if declared:
                    netlist.ranges[name] = declared
                if text != "wire":
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = text
                if take()[1] == ";":
                    break
            continue
        # an assignment joins two nets, which the trace treats as a buffer
        if text == "assign":
            targets = net_expression()
            expect("=")
            values = net_expression()
            expect(";")
            if len(targets) != len(values):
                raise SyntaxError(f"assignment to {targets[0]} has {len(values)} bits for {len(targets)}")
            for target, value in zip(targets, values):
                netlist.instances[f"assign {target}"] = ("assign", {"A": value, "Y": target})
            continue

        # cell instance
        cell = text
        instance = take()[1]
        expect("(")
        pins = {}
        while True:
            kind, symbol = take()
            if symbol == ")":
                break
            if symbol == ",":
                continue
            pin = take()[1]
            expect("(")
            if peek()[1] == ")":
                take()
                continue
            bits = net_expression()
            expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        expect(";")
        netlist.instances[instance] = (cell, pins)

    if netlist is None:
        raise SyntaxError(f"module {top} is not in the netlist")
    return netlist


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def library_files():
    directory = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for flavour in LIBRARY_FLAVOURS:
        for group in LIBRARY_GROUPS:
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise FileNotFoundError(f"no {group} {flavour} TT Liberty file in {directory}")
            files.append(found[0])
    return files


def port_directions(text):
    directions = {}
    module = None
    for line in text.splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            directions[module] = {}
            continue
        match = re.match(r"\s*(input|output)\b(?:\s+(?:logic|wire|reg))?\s*(\[[^\]]*\])?\s*(\w+)", line)
        if match and module:
            directions[module][match.group(3)] = match.group(1)
    return directions


def write_models(netlist, build):
    cells = sorted({cell for cell, pins in netlist.instances.values()} - {"assign"})
    liberty_models = build / "liberty_cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in library_files())
    script += f" write_verilog -noattr {liberty_models}"
    if run(["yosys", "-q", "-p", script], build / "liberty_cells.log") != 0:
        raise RuntimeError(f"yosys could not read the Liberty files, see {build / 'liberty_cells.log'}")

    directions = port_directions(liberty_models.read_text())
    directions["assign"] = {"A": "input", "Y": "output"}
    extra = []
    sources = [liberty_models]
    for cell in cells:
        if cell in MACROS:
            model = ROOT / "tb" / "models" / f"{cell}.sv"
            sources.append(model)
            directions.update(port_directions(model.read_text()))
        elif CLOCK_GATE.match(cell):
            extra.append(CLOCK_GATE_MODEL.format(name=cell))
            directions[cell] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
        elif cell not in directions:
            used = [pins for name, pins in netlist.instances.values() if name == cell]
            if any(used):
                raise RuntimeError(f"cell {cell} has pins but no model")
            extra.append(f"module {cell} ();\nendmodule\n")
            directions[cell] = {}

    own_models = build / "own_cells.v"
    own_models.write_text("".join(extra))
    sources.append(own_models)
    return sources, directions


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        self.scan_output = {}
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            elif bit.startswith("scan_out["):
                self.scan_output[bit] = bit
        for instance, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                direction = directions.get(cell, {}).get(pin.split("[")[0])
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def pin(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def clock_root(self, instance):
        net = self.pin(instance, "CLK")
        for _ in range(1000):
            source, pin = self.driver.get(net, (None, None))
            if source is None:
                return None
            if source == "port":
                return pin
            cell = self.cell(source)
            if CLOCK_GATE.match(cell):
                net = self.pin(source, "CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin(source, "A")
            else:
                return None
        return None

    # Scan inputs and scan output ports reached from a net through buffers
    # and inverters, each with the inversion on the way.
    def reach(self, net):
        scan_inputs = []
        ports = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversion = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_output:
                ports.append((net, inversion))
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    scan_inputs.append((instance, inversion))
                elif BUFFER.match(cell):
                    pending.append((self.pin(instance, "Y"), inversion))
                elif INVERTER.match(cell):
                    pending.append((self.pin(instance, "Y"), inversion ^ 1))
        return scan_inputs, ports


def trace_chains(connectivity):
    chains = {}
    member = {}
    for chain in CHAIN_CLOCKS:
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        net = scan_in
        flops = []
        parity = 0
        while True:
            scan_inputs, ports = connectivity.reach(net)
            if len(scan_inputs) == 1 and not ports:
                flop, inversion = scan_inputs[0]
                if flop in member:
                    fail(f"chain {chain} runs into {flop}, already stage {member[flop][1]} of chain {member[flop][0]}")
                    break
                member[flop] = (chain, len(flops))
                flops.append(flop)
                parity ^= inversion ^ 1
                net = connectivity.pin(flop, "QN")
                continue
            if not scan_inputs and len(ports) == 1 and ports[0][0] == scan_out:
                parity ^= ports[0][1]
                chains[chain] = (flops, parity)
                break
            last = flops[-1] if flops else scan_in
            if not scan_inputs and not ports:
                fail(f"chain {chain} stops after {len(flops)} flops at {last}, short of {scan_out}")
            elif not scan_inputs:
                fail(f"chain {chain} reaches {', '.join(port for port, _ in ports)} instead of {scan_out}")
            else:
                fail(f"chain {chain} forks after {last} into {len(scan_inputs)} scan inputs"
                     f"{' and ' + ports[0][0] if ports else ''}")
            break
    return chains, member


def check_chains(netlist, connectivity, chains, member):
    for chain, (flops, parity) in sorted(chains.items()):
        clocks = {}
        for flop in flops:
            clocks.setdefault(connectivity.clock_root(flop), []).append(flop)
        names = sorted(clocks, key=lambda clock: (clock is None, clock or ""))
        label = "/".join(clock or "untraced" for clock in names)
        print(f"chain {chain:<2}  {label:<6}  {len(flops):6d} flops  parity {'odd ' if parity else 'even'}"
              f"  scan_out {'inverted' if parity else 'true'}")
        if not flops:
            fail(f"chain {chain} holds no flops")
        elif len(clocks) > 1:
            detail = ", ".join(f"{len(clocks[clock])} on {clock or 'an untraced clock'}" for clock in names)
            fail(f"chain {chain} mixes clocks: {detail}")
        elif names[0] != CHAIN_CLOCKS.get(chain):
            fail(f"chain {chain} runs on {label}, expected {CHAIN_CLOCKS.get(chain)}")

    orphans = []
    storage = []
    for instance, (cell, pins) in netlist.instances.items():
        if SCAN_FLOP.match(cell):
            if instance not in member:
                orphans.append(instance)
        elif re.match(r"^(DFF|DHL|DLL)", cell):
            storage.append(instance)
    if orphans:
        fail(f"{len(orphans)} scan flops in no chain, first {', '.join(sorted(orphans)[:3])}")
    if storage:
        fail(f"{len(storage)} flops or latches without scan, first {', '.join(sorted(storage)[:3])}")


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def simulate(netlist, sources, chains, build, seed):
    bench = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
    objects = build / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--Mdir", str(objects), "-o", "scan_shift"]
    command += [str(path) for path in sources] + [netlist, str(bench)]
    started = time.monotonic()
    if run(command, build / "verilator.log") != 0:
        fail(f"the Verilator build failed, see {build / 'verilator.log'}")
        return
    print(f"build {time.monotonic() - started:.0f} s")

    arguments = [str(objects / "scan_shift"), f"+seed={seed}"]
    for chain, (flops, parity) in chains.items():
        arguments += [f"+length{chain}={len(flops)}", f"+invert{chain}={parity}"]
    started = time.monotonic()
    log = build / "simulation.log"
    status = run(arguments, log)
    print(f"simulation {time.monotonic() - started:.0f} s, seed {seed}")

    results = {}
    for line in log.read_text().splitlines():
        match = re.match(r"chain (\d+) checked (\d+) mismatches (\d+)(?: first cycle (\d+))?", line)
        if match:
            results[int(match.group(1))] = match.groups()[1:]
    for chain in sorted(chains):
        if chain not in results:
            fail(f"chain {chain} has no result in {log}")
            continue
        checked, mismatches, first = results[chain]
        if int(checked) < len(chains[chain][0]):
            fail(f"chain {chain} checked only {checked} bits")
        elif int(mismatches):
            fail(f"chain {chain} shifted {mismatches} of {checked} bits wrong, first at cycle {first}")
        else:
            print(f"chain {chain:<2}  {checked} bits shifted through")
    if status != 0 and not failures:
        fail(f"the simulation ended with status {status}, see {log}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.environ.get("RKB_NETLIST"))
    parser.add_argument("--build", default=str(ROOT / "build" / "scan"))
    parser.add_argument("--seed", type=int, default=random.randrange(1 << 31))
    options = parser.parse_args()

    if not options.netlist or not pathlib.Path(options.netlist).is_file():
        fail(f"netlist '{options.netlist}' is missing; give a path or set RKB_NETLIST")
        return

    build = pathlib.Path(options.build)
    build.mkdir(parents=True, exist_ok=True)
    print(f"netlist {options.netlist}")

    started = time.monotonic()
    netlist = read_netlist(options.netlist, TOP)
    sources, directions = write_models(netlist, build)
    connectivity = Connectivity(netlist, directions)
    chains, member = trace_chains(connectivity)
    check_chains(netlist, connectivity, chains, member)
    print(f"trace {time.monotonic() - started:.0f} s")

    # A chain that does not trace leaves nothing to shift through.
    if failures:
        print("simulation not run")
        return
    simulate(options.netlist, sources, chains, build, options.seed)


try:
    main()
except (OSError, SyntaxError, RuntimeError, KeyError) as error:
    fail(f"{type(error).__name__}: {error}")
finish()
