#!/usr/bin/env python3
"""Scan shift simulation of every chain of one level's netlist."""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = {"mce_top": ["mce_slice", "mce_combiner"]}
SCAN_FLOP = "SDFH"

# Cell models: the clock gate and the SRAMs by hand, the rest from Liberty
HAND_MODELS = sorted((ROOT / "tb" / "cells").glob("ICG*.sv")) + sorted((ROOT / "rtl" / "macros").glob("*.sv"))
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIBERTY_FLAVOURS = ["LVT", "RVT", "SLVT"]

# Shift mode: scan enable and test mode high, resets released
CLOCKS = ["clk", "pclk"]
HELD_HIGH = ["scan_en", "test_mode", "rst_n", "presetn"]

# Bits shifted past the chain length in each sequence
TAIL = 16


class NetlistError(Exception):
    pass


# Netlist parsing

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.drivers = None

    def bits(self, name):
        """Bit names of a whole net, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for name, kind in self.ports.items() if kind == direction for bit in self.bits(name)]


class Parser:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}' but found '{token}' (token {self.position})")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"{self.path}: expected a name but found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number but found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def names(self):
        names = [self.name()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.name())
        self.take(";")
        return names

    def expression(self, module):
        """Bits of a connection, most significant first; constants become 1'b0 or 1'b1."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            if re.search(r"[xXzZ]", value):
                raise NetlistError(f"{self.path}: unknown constant {token} in {module.name}")
            number = int(value[1:].replace("_", ""), base)
            width = int(size) if size else 32
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def module(self):
        self.take("module")
        module = Module(self.name())
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout"):
                self.take()
                width = self.range()
                for name in self.names():
                    module.ports[name] = token
                    if width:
                        module.widths[name] = width
            elif token == "wire":
                self.take()
                width = self.range()
                for name in self.names():
                    if width:
                        module.widths[name] = width
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += zip(left, right)
            else:
                cell = self.name()
                if self.peek() == "#":
                    raise NetlistError(f"{self.path}: parameters on {cell} are not expected in a netlist")
                instance = self.name()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[instance] = (cell, pins)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise NetlistError(f"{self.path}: expected 'module' but found '{self.peek()}'")
            module = self.module()
            modules[module.name] = module
        return modules


def model_ports(path):
    """Pin directions of each module in a cell model file."""
    directions = {}
    module = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            directions[module] = {}
            continue
        found = re.match(r"\s*(input|output)\b(.*?)(;|,|$)", line)
        if found and module:
            names = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[.*?\]|\blogic\b|\bwire\b|\breg\b", " ", found.group(2)))
            for name in names:
                directions[module][name] = found.group(1)
    return directions


# Chain tracing

class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = dict(directions)
        for name, module in modules.items():
            self.directions[name] = module.ports
        self.clock_roots = {}

    def drivers(self, module):
        if module.drivers is not None:
            return module.drivers
        drivers = {}

        def drive(bit, source):
            if bit.startswith("1'b"):
                return
            if bit in drivers:
                raise NetlistError(f"{module.name}: net {bit} has two drivers, {drivers[bit]} and {source}")
            drivers[bit] = source

        for bit in module.port_bits("input"):
            drive(bit, ("port", bit))
        for left, right in module.assigns:
            drive(left, ("assign", right))
        for instance, (cell, pins) in module.instances.items():
            if cell not in self.directions:
                raise NetlistError(f"{module.name}: no model for cell {cell} of {instance}")
            for pin, bits in pins.items():
                if self.directions[cell].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        drive(bit, ("cell", instance, pin, index))
        module.drivers = drivers
        return drivers

    def clock_root(self, module, bit):
        """Input port behind a clock net, through buffers, inverters and clock gates."""
        key = (module.name, bit)
        if key in self.clock_roots:
            return self.clock_roots[key]
        drivers = self.drivers(module)
        net = bit
        root = None
        for _ in range(1000):
            source = drivers.get(net)
            if source is None:
                break
            if source[0] == "port":
                root = net
                break
            if source[0] == "assign":
                net = source[1]
                continue
            cell, pins = module.instances[source[1]]
            if cell.startswith("ICG"):
                net = pins["CLK"][0]
            elif re.match(r"(BUF|HB|INV|CKINV)", cell):
                net = pins["A"][0]
            else:
                break
        self.clock_roots[key] = root
        return root

    def held_high(self, module, net):
        """Whether a net is a port held high in shift, through buffers only."""
        drivers = self.drivers(module)
        for _ in range(1000):
            source = drivers.get(net)
            if source is None:
                return False
            if source[0] == "port":
                return net in HELD_HIGH
            if source[0] == "assign":
                net = source[1]
                continue
            cell, pins = module.instances[source[1]]
            if not re.match(r"(BUF|HB)", cell):
                return False
            net = pins["A"][0]
        return False

    def trace(self, module, scan_out, scan_in, path=""):
        """Flops from scan_in to scan_out, and the inversions between them, traced backwards."""
        drivers = self.drivers(module)
        flops = []
        clocks = set()
        inversions = 0
        partitions = []
        net = scan_out
        seen = set()
        while net != scan_in:
            if net in seen:
                raise NetlistError(f"{module.name}: chain to {scan_out} loops at {net}")
            seen.add(net)
            source = drivers.get(net)
            if source is None:
                raise NetlistError(f"{module.name}: chain to {scan_out} reaches {net}, which nothing drives")
            if source[0] == "port":
                raise NetlistError(f"{module.name}: chain to {scan_out} starts at port {net}, not {scan_in}")
            if source[0] == "assign":
                net = source[1]
                if net.startswith("1'b"):
                    raise NetlistError(f"{module.name}: chain to {scan_out} is tied to {net}")
                continue
            _, instance, pin, _ = source
            cell, pins = module.instances[instance]
            if cell in self.modules:
                if pin != "scan_out":
                    raise NetlistError(f"{module.name}: chain to {scan_out} leaves {instance} at {pin}")
                inner = self.trace(self.modules[cell], "scan_out", "scan_in", f"{path}{instance}/")
                flops = inner["flops"] + flops
                inversions += inner["inversions"]
                for clock in inner["clocks"]:
                    clocks.add(self.clock_root(module, pins[clock][0]) if clock in pins else None)
                partitions.insert(0, instance)
                net = pins["scan_in"][0]
            elif cell.startswith(SCAN_FLOP) and pin == "QN":
                flops.insert(0, path + instance)
                clocks.add(self.clock_root(module, pins["CLK"][0]))
                inversions += 1
                net = pins["SI"][0]
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = pins["A"][0]
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                inversions += 1
                net = pins["A"][0]
            elif re.match(r"AND2", cell) and pin == "Y" and self.held_high(module, pins["B"][0]):
                net = pins["A"][0]
            else:
                raise NetlistError(f"{module.name}: chain to {scan_out} reaches {cell} {instance}/{pin}")
            if net.startswith("1'b"):
                raise NetlistError(f"{module.name}: chain to {scan_out} is tied to {net}")
        return {"flops": flops, "inversions": inversions, "clocks": clocks, "partitions": partitions}

    def scan_flops(self, module, path=""):
        """Every scan flop of a module and the partitions below it."""
        flops = []
        for instance, (cell, _) in module.instances.items():
            if cell in self.modules:
                flops += self.scan_flops(self.modules[cell], f"{path}{instance}/")
            elif cell.startswith(SCAN_FLOP):
                flops.append(path + instance)
        return flops


def chain_ports(module):
    """(scan_in, scan_out) bit pairs of a level, in chain order."""
    inputs = [bit for bit in module.port_bits("input") if re.fullmatch(r"scan_in(\[\d+\])?", bit)]
    outputs = set(bit for bit in module.port_bits("output") if re.fullmatch(r"scan_out(\[\d+\])?", bit))
    pairs = []
    for scan_in in sorted(inputs, key=lambda bit: int(re.sub(r"\D", "", bit) or 0)):
        scan_out = scan_in.replace("scan_in", "scan_out")
        if scan_out not in outputs:
            raise NetlistError(f"{module.name}: {scan_in} has no {scan_out}")
        pairs.append((scan_in, scan_out))
    if not pairs:
        raise NetlistError(f"{module.name}: no scan_in port")
    return pairs


# Faults for the checker's own test

def instance_pattern(name):
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    return re.escape(escaped) + r"\s*\("


def apply_fault(fault, netlist, chains, out_path):
    """Copy of a netlist with one scan connection changed."""
    chain = chains[fault["chain"]]
    flops = chain["flops"]
    position = int(fault["position"] * (len(flops) - 1))
    target = fault.get("instance", flops[position])
    if "/" in target:
        raise NetlistError("faults inside a partition are not supported")
    text = Path(netlist).read_text()

    def connection(name, pin):
        found = re.search(instance_pattern(name) + r"(.*?)\);", text, flags=re.S)
        if not found:
            raise NetlistError(f"fault: instance {name} not found in {netlist}")
        pin_found = re.search(r"\.%s\(([^()]*)\)" % pin, found.group(1))
        if not pin_found:
            raise NetlistError(f"fault: {name} has no pin {pin}")
        return found, found.start(1) + pin_found.start(1), found.start(1) + pin_found.end(1)

    if fault["edit"] == "tie":
        value = fault["value"]
    elif fault["edit"] == "skip":
        if position == 0:
            raise NetlistError("fault: the first flop of a chain cannot be skipped")
        _, start, end = connection(flops[position - 1], "SI")
        value = text[start:end]
    else:
        raise NetlistError(f"fault: unknown edit {fault['edit']}")
    _, start, end = connection(target, fault["pin"])
    where = "" if "instance" in fault else f", flop {position + 1} of {len(flops)}"
    print(f"fault {fault['name']}: {target}/{fault['pin']} ({text[start:end].strip()}) now {value.strip()}"
          f"{where} on the chain to {fault['chain']}")
    Path(out_path).write_text(text[:start] + value + text[end:])


# Simulation

def liberty_files():
    directory = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for flavour in LIBERTY_FLAVOURS:
        for group in LIBERTY_GROUPS:
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if not found:
                raise NetlistError(f"no {group} {flavour} TT Liberty file in {directory}")
            files.append(found[-1])
    return files


def cell_models(cells, work):
    """Verilog models of the standard cells a netlist uses, from the kit's Liberty functions."""
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files()]
    script.append("select " + " ".join(sorted(cells)))
    script.append(f"write_verilog -noattr -selected {work / 'cells.v'}")
    (work / "cells.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "cells.log"), "-s", str(work / "cells.ys")],
                            capture_output=True, text=True)
    if result.returncode:
        raise NetlistError(f"yosys failed on the cell models:\n{result.stdout}{result.stderr}")
    return work / "cells.v"


def bench(module, pairs, cycles, work):
    """Testbench that shifts a stimulus file into every chain and writes what comes out."""
    width = len(pairs)
    lines = [
        "module scan_shift_tb;",
        "",
        *[f"  logic {clock} = 1'b0;" for clock in CLOCKS if clock in module.ports],
        f"  logic [{width - 1}:0] chain_in = '0;",
        f"  logic [{width - 1}:0] chain_out;",
        f"  logic [{width - 1}:0] stimulus [{cycles}];",
        "  int response;",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for port, direction in module.ports.items():
        if port in CLOCKS:
            connections.append(f".{port}({port})")
        elif port in HELD_HIGH:
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".scan_in(chain_in{'' if width > 1 else '[0]'})")
        elif port == "scan_out":
            connections.append(f".scan_out(chain_out{'' if width > 1 else '[0]'})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(",\n".join(f"      {connection}" for connection in connections))
    lines += [
        "  );",
        "",
        "  // Scan in changes after the falling edge; scan out is sampled",
        "  // just before the rising edge that shifts",
        "  initial begin",
        f'    $readmemb("{work / "stimulus.txt"}", stimulus);',
        f'    response = $fopen("{work / "response.txt"}", "w");',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      chain_in = stimulus[cycle];",
        "      #2.5;",
        '      $fwrite(response, "%b\\n", chain_out);',
        "      #2.5;",
        *[f"      {clock} = 1'b1;" for clock in CLOCKS if clock in module.ports],
        "      #5;",
        *[f"      {clock} = 1'b0;" for clock in CLOCKS if clock in module.ports],
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path = work / "scan_shift_tb.sv"
    path.write_text("\n".join(lines))
    return path


def patterns(length, seed):
    """An alternating and then a random sequence, each longer than the chain."""
    generator = random.Random(seed)
    count = length + TAIL
    return [index % 2 for index in range(count)] + [generator.randint(0, 1) for _ in range(count)]


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def simulate(top, netlists, pairs, chains, work, jobs, seed):
    streams = [patterns(len(chains[scan_out]["flops"]), seed + index) for index, (_, scan_out) in enumerate(pairs)]
    cycles = max(len(chains[scan_out]["flops"]) + len(stream) for stream, (_, scan_out) in zip(streams, pairs))
    with open(work / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            bits = [stream[cycle] if cycle < len(stream) else 0 for stream in streams]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    sources = [str(path) for path in netlists] + [str(work / "cells.v")] + [str(path) for path in HAND_MODELS]
    sources.append(str(bench(top, pairs, cycles, work)))
    started = time.time()
    # Without optimization the C++ of a gate netlist compiles several times
    # faster and still runs in seconds. Verilator's data-flow optimization
    # takes most of the top's build time for no gain here, so it stays off.
    code = run(["verilator", "--binary", "--timing", "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--timescale", "1ns/1ps", "-j", str(jobs), "--top-module", "scan_shift_tb",
                "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                "-Mdir", str(work / "obj"), *sources], work / "verilator.log")
    built = time.time() - started
    if code:
        errors = [line for line in open(work / "verilator.log") if "%Error" in line or "error:" in line][:20]
        raise NetlistError("verilator failed:\n" + "".join(errors))
    started = time.time()
    code = run([str(work / "obj" / "Vscan_shift_tb")], work / "simulation.log")
    simulated = time.time() - started
    if code:
        raise NetlistError(f"simulation exited with {code}, see {work / 'simulation.log'}")
    response = [line.strip() for line in open(work / "response.txt") if line.strip()]
    if len(response) != cycles:
        raise NetlistError(f"simulation wrote {len(response)} of {cycles} cycles")

    results = {}
    for index, ((scan_in, scan_out), stream) in enumerate(zip(pairs, streams)):
        length = len(chains[scan_out]["flops"])
        parity = chains[scan_out]["inversions"] % 2
        mismatches = []
        for cycle, bit in enumerate(stream):
            seen = response[cycle + length][len(pairs) - 1 - index]
            if seen not in "01" or int(seen) != bit ^ parity:
                mismatches.append(cycle)
        results[scan_out] = mismatches
    return results, cycles, built, simulated


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--netlist", help="the level's netlist (default build/LEVEL/6_final.v)")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=NETLIST",
                        help="a partition's netlist (default build/NAME/6_final.v)")
    parser.add_argument("--work", help="build folder (default build/h_scan/LEVEL)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", help="JSON file of a fault to plant; the run must then fail")
    options = parser.parse_args()

    started = time.time()
    level = options.level
    work = Path(options.work or ROOT / "build" / "h_scan" / level)
    fault = None
    if options.fault:
        fault = json.loads(Path(options.fault).read_text())
        if fault["level"] != level:
            print(f"FAIL: fault {fault['name']} is planted in {fault['level']}, not {level}")
            return 1
        work = work / f"fault_{fault['name']}"
    work.mkdir(parents=True, exist_ok=True)
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    if not re.match(r"Verilator 5\.", version):
        print(f"FAIL: Verilator 5 is needed, found {version}")
        return 1

    netlists = {level: Path(options.netlist or ROOT / "build" / level / "6_final.v")}
    for partition in PARTITIONS.get(level, []):
        netlists[partition] = ROOT / "build" / partition / "6_final.v"
    for item in options.partition:
        name, _, path = item.partition("=")
        if name not in netlists or name == level:
            print(f"FAIL: {name} is not a partition of {level}")
            return 1
        netlists[name] = Path(path)
    for name, path in netlists.items():
        if not path.is_file():
            print(f"FAIL: no netlist for {name} at {path}")
            return 1
        print(f"netlist {name}: {path}")

    try:
        modules = {}
        for name, path in netlists.items():
            found = Parser(path).modules()
            if name not in found:
                raise NetlistError(f"{path} holds no module {name}")
            modules.update(found)
        top = modules[level]
        used = {cell for module in modules.values() for cell, _ in module.instances.values()} - set(modules)
        directions = {}
        for path in HAND_MODELS:
            directions.update(model_ports(path))
        library = used - set(directions)
        models = cell_models(library, work)
        directions.update(model_ports(models))
        missing = sorted(used - set(directions))
        if missing:
            raise NetlistError(f"no model for {', '.join(missing)}")

        tracer = Tracer(modules, directions)
        pairs = chain_ports(top)
        chains = {scan_out: tracer.trace(top, scan_out, scan_in) for scan_in, scan_out in pairs}

        if fault:
            faulty = work / f"{level}.v"
            apply_fault(fault, netlists[level], chains, faulty)
            netlists[level] = faulty
            modules.update(Parser(faulty).modules())
            top = modules[level]
            tracer = Tracer(modules, directions)
            chains = {scan_out: tracer.trace(top, scan_out, scan_in) for scan_in, scan_out in pairs}

        problems = []
        on_chains = [flop for chain in chains.values() for flop in chain["flops"]]
        every = tracer.scan_flops(top)
        if len(set(on_chains)) != len(on_chains):
            problems.append("a scan flop is on two chains")
        off_chain = sorted(set(every) - set(on_chains))
        if off_chain:
            problems.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
        for scan_out, chain in chains.items():
            if not chain["flops"]:
                problems.append(f"chain to {scan_out} holds no flop")
            if len(chain["clocks"]) != 1 or None in chain["clocks"]:
                problems.append(f"chain to {scan_out} is clocked from {sorted(map(str, chain['clocks']))}")
        traced = time.time() - started
        print(f"traced {len(on_chains)} of {len(every)} scan flops on {len(pairs)} chains in {traced:.1f} s")
        if problems:
            raise NetlistError("\n".join(problems))

        results, cycles, built, simulated = simulate(top, list(netlists.values()), pairs, chains, work,
                                                     options.jobs, options.seed)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return expect_failure(fault, str(error))

    print(f"verilator build {built:.0f} s, {cycles} shift cycles in {simulated:.1f} s")
    print()
    print(f"{'chain':<28}{'clock':<8}{'flops':>7}{'inversions':>12}  {'parity':<10}result")
    failed = []
    for scan_in, scan_out in pairs:
        chain = chains[scan_out]
        mismatches = results[scan_out]
        through = f" via {','.join(chain['partitions'])}" if chain["partitions"] else ""
        parity = "inverted" if chain["inversions"] % 2 else "true"
        verdict = "PASS" if not mismatches else f"FAIL ({len(mismatches)} bits wrong, first at bit {mismatches[0]})"
        print(f"{scan_in + ' to ' + scan_out:<28}{next(iter(chain['clocks'])):<8}{len(chain['flops']):>7}"
              f"{chain['inversions']:>12}  {parity:<10}{verdict}{through}")
        if mismatches:
            failed.append(scan_out)
    print()
    elapsed = time.time() - started
    if failed:
        print(f"scan shift {level}: FAIL on {', '.join(failed)} ({elapsed:.0f} s)")
        return expect_failure(fault, "mismatch")
    print(f"scan shift {level}: PASS, {len(pairs)} chains ({elapsed:.0f} s)")
    return expect_failure(fault, None)


def expect_failure(fault, reason):
    """A planted fault must fail the run, for the reason its case names."""
    if fault is None:
        return 1 if reason is not None else 0
    if reason is not None and fault["expect"] in reason:
        print(f"fault {fault['name']}: failed as expected ({fault['expect']})")
        return 0
    print(f"FAIL: fault {fault['name']} was not caught")
    return 1


if __name__ == "__main__":
    sys.exit(main())
