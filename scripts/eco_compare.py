"""Functional patch of a late change, from a database's netlist and the new synthesis.

python3 scripts/eco_compare.py --liberty LIB ... --base BASE.v --new NEW.v [--plan PLAN.tcl] [--check]

BASE.v is the netlist of the database to patch (write_verilog), NEW.v the
flow's synthesis of the patched RTL. Registers, clock gates, SRAMs and ports
are matched by name; gate and net names are not, and the few registers that
synthesis left with generated names are paired by their D logic. Both
netlists are simulated on the same random values at every register output,
SRAM output and input port, with runs of vectors biased towards 0 and 1.
An endpoint (register or SRAM input, clock gate enable, output port) is
unchanged only when ABC proves its two cones equal, since random values
missed a difference in one of the slice's count masks.

The plan first moves the loads of nets inside the base to a net of the new
netlist wherever that mends several changed endpoints and breaks none, then
copies the new netlist's cone of each endpoint still changed, and of each
new register, back to nets that ABC proves equal to a net of the database.
The patched base is then proved equal to the new netlist at every endpoint
before the plan is written.

With --check the script only compares, and exits with 1 when an endpoint
differs or a register is missing on either side. This checks that the
database took the plan as written; sign-off's equivalence check is the
proof of record.
"""

import argparse
import gzip
import heapq
import itertools
import os
import random
import re
import subprocess
import sys
import zlib
from collections import defaultdict


# Vectors in runs of equal length, each run biased by ANDing (negative
# count) or ORing (positive count) that many random words: 1/2, 1/2, 1/4,
# 3/4, 1/8, 7/8, 1/32 and 31/32 of the bits are 1
VECTORS = 8192
BIASES = (1, 1, -2, 2, -3, 3, -5, 5)
# A net whose values hold fewer ones or zeros than this is too close to a
# constant for its values to stand for its function
TRUSTED = 48
SCAN_PINS = {"SE", "SI"}
SCAN_PORTS = {"scan_out"}
INVERTER = "INVx1_ASAP7_75t_L"


# Liberty: pin directions and functions, and which cells hold state

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.box = False


def read_liberty(paths):
    cells = {}
    cell_start = re.compile(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    pin_start = re.compile(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in cell_start.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if name in cells:
                continue
            cell = Cell(name)
            cell.box = bool(re.search(r'\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell|is_macro_cell\s*:\s*true'
                                      r'|memory\s*\(', body))
            pins = list(pin_start.finditer(body))
            for pin_index, match in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[match.end():pin_end]
                pin_name = match.group(2)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
                if not direction:
                    continue
                if re.search(r'\bclock\s*:\s*true', pin_body):
                    cell.clocks.add(pin_name)
                if direction.group(1) == "input":
                    cell.inputs.append(pin_name)
                elif direction.group(1) == "output":
                    function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                    cell.outputs[pin_name] = function.group(1) if function else None
            if any(function is None for function in cell.outputs.values()):
                cell.box = True
            cells[name] = cell
    return cells


# Liberty functions as Python expressions over the pins, each value an
# integer that holds one bit for every vector

def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = expression()
            take()
            result = f"({inner})"
        elif token == "0":
            result = "ZERO"
        elif token == "1":
            result = "ONE"
        else:
            result = f"p[{pins.index(token)}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join(f"({term})" for term in terms)

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    source = expression()
    return eval(f"lambda p, ZERO, ONE: {source}")


# Structural Verilog as written by Yosys and OpenROAD, one flat module

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")


def db_name(token):
    """Name as the database spells it: escaped identifiers with their brackets escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        # A port assigned from another net whose own name is also used for
        # pins: the netlist would join two nets
        used = {net for cell, pins in self.instances.values() for net in pins.values()}
        joined = sorted(name for name in self.aliases if name in used)
        if joined:
            raise SystemExit(f"netlist: {', '.join(joined[:5])} name both a port's assigned net and another net")

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise SystemExit(f"netlist: expected {expected}, found {token} at token {self.position}")
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.take() != "module":
            pass
        self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                for bit_left, bit_right in zip(left, right):
                    self.aliases[bit_left] = bit_right
            else:
                self.instance(token)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = db_name(self.take())
            if width:
                self.widths[name] = width
            if kind != "wire":
                self.ports[name] = kind
            if self.take() == ";":
                return

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self):
        """Bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), 2 if value[0] in "bB" else 16))[2:] \
                if value[0] in "bBhH" else bin(int(value[1:]))[2:]
            digits = digits.zfill(int(size))[-int(size):]
            return [f"1'b{digit}" for digit in digits]
        name = db_name(token)
        if self.position < len(self.tokens) and self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def instance(self, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name = db_name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


def port_bits(netlist, direction):
    bits = []
    for name, kind in netlist.ports.items():
        if kind == direction:
            bits.extend(netlist.bits(name))
    return bits


def cell_pin_base(pin):
    return pin.split("[")[0]


class Model:
    """A netlist with its cells' functions, simulated on random leaf values."""

    def __init__(self, netlist, cells, renames=None):
        self.netlist = netlist
        self.cells = cells
        self.renames = renames or {}
        self.original = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf = {}
        self.endpoints = {}
        self.boxes = {}
        missing = set()
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if pins:
                    missing.add(cell_name)
                continue
            if cell.box:
                instance = name
                name = self.renames.get(name, name)
                self.boxes[name] = cell_name
                self.original[name] = instance
            for pin, net in pins.items():
                net = netlist.resolve(net)
                base = cell_pin_base(pin)
                if base in cell.outputs or pin in cell.outputs:
                    self.driver[net] = (self.original.get(name, name), pin)
                    if cell.box:
                        self.leaf[net] = f"out:{name}/{pin}"
                else:
                    self.loads[net].append((self.original.get(name, name), pin))
                    if cell.box and base not in cell.clocks and base not in SCAN_PINS:
                        self.endpoints[f"pin:{name}/{pin}"] = net
        if missing:
            raise SystemExit(f"netlist: no Liberty view of {', '.join(sorted(missing))}")
        for bit in port_bits(netlist, "input"):
            self.leaf[bit] = f"in:{bit}"
        for bit in port_bits(netlist, "output"):
            if cell_pin_base(bit) not in SCAN_PORTS:
                self.endpoints[f"port:{bit}"] = netlist.resolve(bit)
        self.functions = {}

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            cell = self.cells[cell_name]
            self.functions[key] = compile_function(cell.outputs[pin], cell.inputs)
        return self.functions[key]

    def simulate(self):
        values = {}
        for net, key in self.leaf.items():
            values[net] = leaf_values(key)
        values["1'b0"] = ZERO
        values["1'b1"] = ONE
        values["1'bx"] = ZERO
        order = self.order()
        self.topo = {name: index for index, name in enumerate(order)}
        self.values = values
        self.evaluate(order, values)

    def evaluate(self, gates, values, base=None):
        for name in gates:
            cell_name, pins = self.netlist.instances[name]
            cell = self.cells[cell_name]
            inputs = []
            for pin in cell.inputs:
                if pin not in pins:
                    inputs.append(ZERO)
                    continue
                net = self.netlist.resolve(pins[pin])
                value = values.get(net)
                if value is None:
                    value = base.get(net, ZERO) if base is not None else ZERO
                inputs.append(value)
            for pin in cell.outputs:
                if pin in pins:
                    values[self.netlist.resolve(pins[pin])] = \
                        self.function(cell_name, pin)(inputs, ZERO, ONE) & ONE

    def fanout(self, net, limit):
        """Gates after a net in order, and the nets they drive, or None past limit gates."""
        gates = set()
        nets = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in self.loads.get(current, []):
                if name in self.topo and name not in gates:
                    gates.add(name)
                    if len(gates) > limit:
                        return None
                    cell_name, pins = self.netlist.instances[name]
                    for output in self.cells[cell_name].outputs:
                        if output in pins:
                            driven = self.netlist.resolve(pins[output])
                            if driven not in nets:
                                nets.add(driven)
                                stack.append(driven)
        return sorted(gates, key=self.topo.get), nets

    def endpoints_on(self):
        on = defaultdict(list)
        for key, net in self.endpoints.items():
            on[self.netlist.resolve(net)].append(key)
        return on

    def order(self):
        pending = {}
        users = defaultdict(list)
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None or cell.box:
                continue
            count = 0
            for pin in cell.inputs:
                if pin not in pins:
                    continue
                net = self.netlist.resolve(pins[pin])
                if net in self.driver and net not in self.leaf:
                    count += 1
                    users[net].append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            cell_name, pins = self.netlist.instances[name]
            for pin in self.cells[cell_name].outputs:
                if pin in pins:
                    for user in users.get(self.netlist.resolve(pins[pin]), []):
                        pending[user] -= 1
                        if pending[user] == 0:
                            ready.append(user)
        if len(order) != len(pending):
            raise SystemExit(f"netlist: {len(pending) - len(order)} gates on combinational loops")
        return order

    def value(self, net):
        return self.values.get(self.netlist.resolve(net), ZERO)


ONE = (1 << VECTORS) - 1
ZERO = 0
LEAVES = {}


def leaf_values(key):
    if key in LEAVES:
        return LEAVES[key]
    generator = random.Random(zlib.crc32(key.encode()))
    run = VECTORS // len(BIASES)
    value = 0
    for index, bias in enumerate(BIASES):
        bits = generator.getrandbits(run)
        for count in range(abs(bias) - 1):
            if bias < 0:
                bits &= generator.getrandbits(run)
            else:
                bits |= generator.getrandbits(run)
        value |= bits << (index * run)
    LEAVES[key] = value
    return value


def ones(value):
    return value.bit_count()


def trusted(value):
    count = ones(value)
    return TRUSTED <= count <= VECTORS - TRUSTED


UNNAMED = re.compile(r"^_\d+_$")


def match_unnamed(base, new_netlist, cells):
    """Registers that synthesis left with a generated name are paired by the
    values at their D pins, one round per level of such registers in each
    other's cones. Each pair takes the base's name."""
    renames = {}
    while True:
        new = Model(new_netlist, cells, renames)
        new.simulate()
        base_unnamed = {}
        for name in base.boxes:
            if UNNAMED.match(name) and name not in new.boxes and f"pin:{name}/D" in base.endpoints:
                value = base.value(base.endpoints[f"pin:{name}/D"])
                base_unnamed.setdefault(value, []).append(name)
        found = {}
        for name in new.boxes:
            if UNNAMED.match(name) and name not in base.boxes and f"pin:{name}/D" in new.endpoints:
                value = new.value(new.endpoints[f"pin:{name}/D"])
                candidates = base_unnamed.get(value, [])
                if len(candidates) == 1:
                    found[new.original[name]] = candidates[0]
        if not found:
            found = pair_in_loop(base, new_netlist, cells, renames, base_unnamed, new)
        if not found:
            return new
        for name, base_name in found.items():
            print(f"eco_compare: register {name} of the new netlist is {base_name} of the base")
        renames.update(found)


def pair_in_loop(base, new_netlist, cells, renames, base_unnamed, new):
    """A few unnamed registers that feed each other's D pins, or whose D
    logic the change rewrites: every pairing is tried, and the one under
    which the fewest endpoints differ is taken."""
    left_base = sorted(name for names in base_unnamed.values() for name in names)
    left_new = sorted(new.original[name] for name in new.boxes
                      if UNNAMED.match(name) and name not in base.boxes and f"pin:{name}/D" in new.endpoints)
    if not left_base or len(left_base) != len(left_new) or len(left_base) > 4:
        return {}
    best = None
    for order in itertools.permutations(left_base):
        trial = dict(renames, **dict(zip(left_new, order)))
        model = Model(new_netlist, cells, trial)
        model.simulate()
        differing = sum(1 for key, net in model.endpoints.items() if key in base.endpoints
                        and not base.value(base.endpoints[key]) == model.value(net))
        if best is None or differing < best[0]:
            best = (differing, dict(zip(left_new, order)))
    return best[1]


def compare(base, new, cells, folder):
    """Endpoints of both netlists that ABC cannot prove equal. Those whose
    values already differ are not given to it."""
    changed = []
    pairs = []
    for key, net in new.endpoints.items():
        if key not in base.endpoints:
            continue
        if base.value(base.endpoints[key]) != new.value(net):
            changed.append(key)
        else:
            pairs.append(key)
    results = prove(cells, [((base, "base", base.endpoints[key]), (new, "new", new.endpoints[key]))
                            for key in pairs], folder)
    late = [key for key, result in zip(pairs, results) if not result]
    return sorted(changed + late), len(late)


class Shared:
    """What the patches of one plan share: the new registers and their output nets."""

    def __init__(self, base, new):
        self.new_flops = [name for name in new.boxes if name not in base.boxes]
        self.flop_nets = {}
        self.flop_outputs = {}


def value_index(model):
    index = defaultdict(list)
    for net, value in model.values.items():
        if net.startswith("1'b") or not trusted(value):
            continue
        index[value].append(net)
    return index


class Patch:
    """Cones of the new netlist copied onto the database's nets."""

    def __init__(self, base, new, prefix, banned=(), counter=None, index=None, shared=None):
        self.base = base
        self.new = new
        self.prefix = prefix
        self.banned = banned
        self.counter = counter if counter is not None else itertools.count(1)
        self.shared = shared if shared is not None else Shared(base, new)
        self.mapped = {}
        self.matches = {}
        self.cells = []
        self.copied = {}
        self.flop_outputs = self.shared.flop_outputs
        self.new_flops = self.shared.new_flops
        self.index = index if index is not None else value_index(base)
        self.ties = {}
        for net, (name, pin) in base.driver.items():
            cell_name = base.netlist.instances[name][0]
            if cell_name.startswith("TIEHI"):
                self.ties.setdefault("1", net)
            elif cell_name.startswith("TIELO"):
                self.ties.setdefault("0", net)

    def fresh(self, kind):
        return f"{self.prefix}_{kind}_{next(self.counter)}"

    def rank(self, net):
        """Preference among database nets with the same values: driven by a
        cell that is not a hold buffer, then the most loads."""
        driver = self.base.driver.get(net)
        hold = driver is not None and re.match(r"hold", driver[0]) is not None
        port = driver is None
        return (hold, port, -len(self.base.loads.get(net, [])))

    def net(self, net, inverted=False):
        net = self.new.netlist.resolve(net)
        if inverted:
            return self.inverse(net)
        if net in self.mapped:
            return self.mapped[net]
        result = self.map(net)
        self.mapped[net] = result
        return result

    def inverse(self, net):
        """The complement of a net of the new netlist: an existing net of the
        opposite values, or an inverter after the net's copy."""
        key = ("inverse", net)
        if key in self.mapped:
            return self.mapped[key]
        value = ~self.new.value(net) & ONE
        candidates = [candidate for candidate in self.index.get(value, [])
                      if (key, candidate) not in self.banned]
        if candidates:
            match = min(candidates, key=self.rank)
            self.matches[key] = match
            self.mapped[key] = ("db", match)
            return self.mapped[key]
        source = self.net(net)
        output = self.fresh("net")
        self.cells.append((self.fresh("gate"), INVERTER, [("A", source), ("Y", ("new", output))]))
        self.mapped[key] = ("new", output)
        return self.mapped[key]

    def map(self, net):
        if net in ("1'b0", "1'b1", "1'bx"):
            return self.tie("1" if net == "1'b1" else "0")
        leaf = self.new.leaf.get(net)
        if leaf is not None and leaf.startswith("out:"):
            name = leaf[4:].rsplit("/", 1)[0]
            if name in self.new_flops:
                return ("new", self.flop_output(name))
        value = self.new.value(net)
        candidates = [candidate for candidate in self.index.get(value, [])
                      if (net, candidate) not in self.banned]
        if candidates:
            match = min(candidates, key=self.rank)
            self.matches[net] = match
            return ("db", match)
        if leaf is not None:
            if leaf.startswith("in:"):
                return ("db", leaf[3:])
            name, pin = leaf[4:].rsplit("/", 1)
            if name not in self.base.netlist.instances:
                raise SystemExit(f"plan: {name} is in neither netlist's registers")
            base_pins = self.base.netlist.instances[name][1]
            return ("db", self.base.netlist.resolve(base_pins[pin]))
        driver = self.new.driver.get(net)
        if driver is None:
            raise SystemExit(f"plan: net {net} of the new netlist has no driver")
        cell_name = self.new.netlist.instances[driver[0]][0]
        if cell_name.startswith("TIEHI"):
            return self.tie("1")
        if cell_name.startswith("TIELO"):
            return self.tie("0")
        return ("new", self.copy(driver[0], net))

    def tie(self, level):
        if level in self.ties:
            return ("db", self.ties[level])
        raise SystemExit(f"plan: the database has no tie cell for {level}")

    def copy(self, name, net):
        """Copy of a gate of the new netlist; returns the new name of net."""
        if name not in self.copied:
            cell_name, pins = self.new.netlist.instances[name]
            cell = self.new.cells[cell_name]
            outputs = {}
            for pin in cell.outputs:
                if pin in pins:
                    outputs[self.new.netlist.resolve(pins[pin])] = (pin, self.fresh("net"))
            gate = self.fresh("gate")
            self.copied[name] = (gate, outputs)
            for output_net, (pin, new_net) in outputs.items():
                self.mapped[output_net] = ("new", new_net)
            connections = []
            for pin in cell.inputs:
                if pin in pins:
                    connections.append((pin, self.net(pins[pin])))
            for output_net, (pin, new_net) in outputs.items():
                connections.append((pin, ("new", new_net)))
            self.cells.append((gate, cell_name, connections))
        return self.copied[name][1][net][1]

    def flop_output(self, name):
        nets = self.shared.flop_nets
        if name not in nets:
            nets[name] = self.fresh("net")
            cell_name, pins = self.new.netlist.instances[self.new.original[name]]
            output = [pin for pin in self.new.cells[cell_name].outputs if pin in pins][0]
            self.flop_outputs[nets[name]] = f"out:{name}/{output}"
        return nets[name]

    def build(self, changed):
        self.reconnect = [(key, self.net(self.new.endpoints[key])) for key in changed]
        self.flops = []
        for name in self.new_flops:
            cell_name, pins = self.new.netlist.instances[self.new.original[name]]
            cell = self.new.cells[cell_name]
            if not cell_name.startswith("DFF"):
                raise SystemExit(f"plan: new box {name} ({cell_name}) is not a plain register")
            clock = self.new.netlist.resolve(pins["CLK"])
            driver = self.new.driver.get(clock)
            clock_source = f"gate {driver[0]}" if driver else f"port {clock}"
            data = self.net(pins["D"])
            output = [pin for pin in cell.outputs if pin in pins][0]
            db_flop = f"{self.prefix}_register_{len(self.flops) + 1}" if UNNAMED.match(name) else name
            self.flops.append((name, db_flop, cell_name, clock_source, data, output))

    def producers(self):
        """The copied gate that drives each new net."""
        producers = {}
        for gate, cell_name, connections in self.cells:
            cell = self.new.cells[cell_name]
            for pin, reference in connections:
                if pin in cell.outputs:
                    producers[reference[1]] = (gate, cell_name, connections)
        return producers


# Proof by ABC: both cones of each pair in one network, an XOR of each pair
# as an output, and SAT sweeping, which turns the XOR of an equal pair into
# a constant 0

TABLES = {}


def truth_rows(cells, cell_name, pin):
    key = (cell_name, pin)
    if key not in TABLES:
        cell = cells[cell_name]
        count = len(cell.inputs)
        size = 1 << count
        mask = (1 << size) - 1
        inputs = []
        for index in range(count):
            word = 0
            for row in range(size):
                if row >> index & 1:
                    word |= 1 << row
            inputs.append(word)
        table = compile_function(cell.outputs[pin], cell.inputs)(inputs, 0, mask) & mask
        rows = ["".join("1" if row >> index & 1 else "0" for index in range(count)) + " 1"
                for row in range(size) if table >> row & 1]
        TABLES[key] = rows
    return TABLES[key]


class Miter:
    def __init__(self, cells):
        self.cells = cells
        self.names = {}
        self.lines = []
        self.inputs = []
        self.outputs = []

    def name(self, key):
        if key not in self.names:
            self.names[key] = f"s{len(self.names)}"
        return self.names[key]

    def constant(self, level):
        key = ("constant", level)
        if key not in self.names:
            self.lines.append(f".names {self.name(key)}" + ("\n1" if level else ""))
        return self.name(key)

    def leaf(self, key):
        full = ("leaf", key)
        if full not in self.names:
            self.inputs.append(self.name(full))
        return self.name(full)

    def gate(self, key, cell_name, pin, inputs):
        if key in self.names:
            return self.names[key]
        output = self.name(key)
        rows = truth_rows(self.cells, cell_name, pin)
        self.lines.append(f".names {' '.join(inputs)} {output}")
        self.lines.extend(rows)
        return output

    def model_net(self, model, tag, net):
        net = model.netlist.resolve(net)
        if net in ("1'b0", "1'bx"):
            return self.constant(0)
        if net == "1'b1":
            return self.constant(1)
        if net in model.leaf:
            return self.leaf(model.leaf[net])
        driver = model.driver.get(net)
        if driver is None:
            return self.constant(0)
        name, pin = driver
        key = (tag, name, pin)
        if key in self.names:
            return self.names[key]
        cell_name, pins = model.netlist.instances[name]
        cell = self.cells[cell_name]
        inputs = [self.model_net(model, tag, pins[input_pin]) if input_pin in pins else self.constant(0)
                  for input_pin in cell.inputs]
        return self.gate(key, cell_name, pin, inputs)

    def patch_net(self, patch, producers, reference):
        kind, name = reference
        if kind == "db":
            return self.model_net(patch.base, "base", name)
        if name in patch.flop_outputs:
            return self.leaf(patch.flop_outputs[name])
        gate, cell_name, connections = producers[name]
        pin = [pin for pin, target in connections if target == reference][0]
        key = ("patch", gate, pin)
        if key in self.names:
            return self.names[key]
        cell = self.cells[cell_name]
        pins = dict(connections)
        inputs = [self.patch_net(patch, producers, pins[input_pin]) if input_pin in pins else self.constant(0)
                  for input_pin in cell.inputs]
        return self.gate(key, cell_name, pin, inputs)

    def side(self, side):
        if side[0] == "not":
            source = self.side(side[1])
            key = ("not", source)
            if key not in self.names:
                self.lines.append(f".names {source} {self.name(key)}\n0 1")
            return self.names[key]
        if isinstance(side[0], Patch):
            return self.patch_net(*side)
        return self.model_net(*side)

    def prove(self, pairs, folder):
        """For each pair of sides, whether ABC proves them equal."""
        for index, (left, right) in enumerate(pairs):
            output = f"x{index}"
            self.lines.append(f".names {self.side(left)} {self.side(right)} {output}\n10 1\n01 1")
            self.outputs.append(output)
        source = os.path.join(folder, "eco_miter.blif")
        result = os.path.join(folder, "eco_miter_swept.blif")
        with open(source, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(self.inputs) + "\n")
            handle.write(".outputs " + " ".join(self.outputs) + "\n")
            handle.write("\n".join(self.lines) + "\n.end\n")
        run = subprocess.run(["yosys-abc", "-c", f"read_blif {source}; strash; &get -n; &fraig; &put; "
                              f"write_blif {result}"], capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            raise SystemExit(f"prove: ABC failed: {run.stdout[-2000:]} {run.stderr[-2000:]}")
        constant = set()
        with open(result) as handle:
            lines = handle.read().splitlines()
        for index, line in enumerate(lines):
            words = line.split()
            if len(words) == 2 and words[0] == ".names":
                following = lines[index + 1].strip() if index + 1 < len(lines) else ""
                if following in ("0", "") or following.startswith("."):
                    constant.add(words[1])
        os.remove(source)
        os.remove(result)
        return [f"x{index}" in constant for index in range(len(pairs))]


def match_pairs(new, base, matches):
    """Sides to prove for each net of the base reused for a net of the new netlist."""
    pairs = []
    for key, match in matches:
        if isinstance(key, tuple):
            pairs.append((("not", (new, "new", key[1])), (base, "base", match)))
        else:
            pairs.append(((new, "new", key), (base, "base", match)))
    return pairs


def prove(cells, pairs, folder):
    if not pairs:
        return []
    return Miter(cells).prove(pairs, folder)


def add_gates(netlist, gates):
    for gate, cell_name, connections in gates:
        netlist.instances[gate] = (cell_name, {pin: reference[1] for pin, reference in connections})


def add_flop_outputs(netlist, new, shared):
    """New registers that the patch already reads, as registers with only
    their output, so that the base's simulation sees them."""
    for name, net in shared.flop_nets.items():
        if name not in netlist.instances:
            cell_name, pins = new.netlist.instances[new.original[name]]
            output = [pin for pin in new.cells[cell_name].outputs if pin in pins][0]
            netlist.instances[name] = (cell_name, {output: net})


def fan_in_counts(base, cells, keys, depth):
    """How many of the endpoints each gate output reaches within depth gates."""
    counts = defaultdict(int)
    for key in keys:
        seen = set()
        frontier = [base.netlist.resolve(base.endpoints[key])]
        for level in range(depth):
            following = []
            for net in frontier:
                if net in seen or net in base.leaf:
                    continue
                seen.add(net)
                driver = base.driver.get(net)
                if driver is None or driver[0] not in base.topo:
                    continue
                counts[net] += 1
                cell_name, pins = base.netlist.instances[driver[0]]
                following.extend(base.netlist.resolve(pins[pin]) for pin in cells[cell_name].inputs if pin in pins)
            frontier = following
    return counts


def rectify(base_netlist, base, new, cells, changed, prefix, plan, folder):
    """Nets inside the base whose loads, moved to a net of the new netlist,
    mend several changed endpoints at once and break none. Each round takes
    the move that mends the most endpoints for the fewest copied gates. The
    endpoints left are patched at their own pins afterwards."""
    names = [net for net in new.values if not net.startswith("1'b")]
    functions = [new.values[net] for net in names]
    port_nets = {base.netlist.resolve(bit) for bit in port_bits(base.netlist, "output")}
    changed = set(changed)
    banned = set()
    for round_number in range(1, 200):
        endpoints_on = base.endpoints_on()
        index = value_index(base)
        counts = fan_in_counts(base, cells, [key for key in changed if key in base.endpoints], 10)
        candidates = sorted((net for net, count in counts.items() if net not in port_nets),
                            key=lambda net: -counts[net])[:300]
        best = None
        for net in candidates:
            reach = base.fanout(net, 3000)
            if reach is None:
                continue
            gates, nets = reach
            reached = [key for driven in nets for key in endpoints_on.get(driven, []) if key in new.endpoints]
            if not any(key in changed for key in reached):
                continue
            # The nearest functions of the new netlist, either polarity
            own = base.values[net]
            distance = [(other ^ own).bit_count() for other in functions]
            positions = range(len(names))
            nearest = [(distance[position], position, False)
                       for position in heapq.nsmallest(7, positions, key=distance.__getitem__)]
            nearest += [(VECTORS - distance[position], position, True)
                        for position in heapq.nlargest(7, positions, key=distance.__getitem__)]
            tried = 0
            for gap, position, inverted in sorted(nearest):
                if tried == 6:
                    break
                if gap == 0:
                    continue
                tried += 1
                replacement = names[position]
                function = new.values[replacement]
                state = {net: (~function & ONE) if inverted else function}
                base.evaluate(gates, state, base.values)
                mended = 0
                broken = 0
                for key in reached:
                    endpoint = base.netlist.resolve(base.endpoints[key])
                    equal = state.get(endpoint, base.values.get(endpoint, ZERO)) == new.value(new.endpoints[key])
                    if key in changed:
                        mended += equal
                    elif not equal:
                        broken += 1
                if broken or not mended:
                    continue
                trial = Patch(base, new, prefix, banned, index=index, shared=plan.shared_copy())
                reference = trial.net(replacement, inverted)
                used = {target[1] for gate in trial.cells for pin, target in gate[2] if target[0] == "db"}
                if reference[0] == "db":
                    used.add(reference[1])
                if used & nets:
                    continue
                score = 4 * mended - len(trial.cells)
                if best is None or score > best[0]:
                    best = (score, net, replacement, inverted, mended, len(trial.cells))
        if best is None or best[0] <= 0:
            break
        score, net, replacement, inverted, mended, cost = best
        patch = Patch(base, new, prefix, banned, counter=plan.counter, index=index, shared=plan.shared)
        reference = patch.net(replacement, inverted)
        pairs = list(patch.matches.items())
        results = prove(cells, match_pairs(new, base, pairs), folder)
        refuted = [pair for pair, result in zip(pairs, results) if not result]
        if refuted:
            banned.update(refuted)
            continue
        add_gates(base_netlist, patch.cells)
        add_flop_outputs(base_netlist, new, plan.shared)
        plan.gates.extend(patch.cells)
        loads = list(base.loads[net])
        for inst, pin in loads:
            base_netlist.instances[inst][1][pin] = reference[1]
        plan.rewires.append((net, reference, loads))
        base = Model(base_netlist, cells)
        base.simulate()
        changed = {key for key in changed if key in base.endpoints
                   and base.value(base.endpoints[key]) != new.value(new.endpoints[key])} \
            | {key for key in changed if key not in base.endpoints}
        print(f"eco_compare: move {len(plan.rewires)}: loads of {net} to {reference[1]}, "
              f"{mended} endpoints mended for {cost} gates, {len(changed)} left")
    return base, sorted(changed)


class Plan:
    """Gates, moved loads and reconnected endpoints, in the order that the
    database takes them."""

    def __init__(self, base, new):
        self.counter = itertools.count(1)
        self.shared = Shared(base, new)
        self.gates = []
        self.rewires = []

    def shared_copy(self):
        copy = Shared.__new__(Shared)
        copy.new_flops = self.shared.new_flops
        copy.flop_nets = dict(self.shared.flop_nets)
        copy.flop_outputs = dict(self.shared.flop_outputs)
        return copy

    def prune(self, patch):
        """Drops gates that a later move left without loads."""
        producers = {}
        for gate in self.gates:
            for pin, reference in gate[2]:
                if pin in patch.new.cells[gate[1]].outputs:
                    producers[reference[1]] = gate
        needed = [reference for net, reference, loads in self.rewires]
        needed += [reference for key, reference in patch.reconnect]
        needed += [flop[4] for flop in patch.flops]
        live = set()
        while needed:
            reference = needed.pop()
            gate = producers.get(reference[1])
            if gate is None or gate[0] in live:
                continue
            live.add(gate[0])
            needed.extend(target for pin, target in gate[2] if pin not in patch.new.cells[gate[1]].outputs)
        dropped = len(self.gates) - len(live)
        self.gates = [gate for gate in self.gates if gate[0] in live]
        print(f"eco_compare: {dropped} gates left without loads by later moves dropped")

    def created(self):
        nets = set(self.shared.flop_nets.values())
        for gate, cell_name, connections in self.gates:
            for pin, reference in connections:
                if reference[0] == "new":
                    nets.add(reference[1])
        return nets


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def write_plan(path, plan, patch, changed, removed):
    created = plan.created()

    def net(reference):
        kind, name = reference
        if name in created:
            kind = "new"
        return tcl_list([kind, tcl_word(name)])

    with open(path, "w") as handle:
        handle.write("# Generated by scripts/eco_compare.py\n")
        handle.write(f"set eco_plan_changed {tcl_list(tcl_word(key) for key in changed)}\n")
        handle.write(f"set eco_plan_removed {tcl_list(tcl_word(name) for name in removed)}\n")
        handle.write("set eco_plan_cells {\n")
        for gate, cell_name, connections in plan.gates:
            pins = " ".join(f"{pin} {net(reference)}" for pin, reference in connections)
            handle.write(f"  {{{gate} {cell_name} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_plan_flops {\n")
        for flop, db_flop, cell_name, clock_source, data, output in patch.flops:
            handle.write(f"  {{{tcl_word(db_flop)} {cell_name} {tcl_word(clock_source)} {net(data)} "
                         f"{output} {patch.flop_output(flop)}}}\n")
        handle.write("}\n")
        handle.write("set eco_plan_rewire {\n")
        for old, reference, loads in plan.rewires:
            pins = " ".join(tcl_list([tcl_word(inst), pin]) for inst, pin in loads)
            handle.write(f"  {{{tcl_word(old)} {net(reference)} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_plan_reconnect {\n")
        for key, reference in patch.reconnect:
            handle.write(f"  {{{tcl_word(key)} {net(reference)}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--no-moves", action="store_true", help="patch every changed endpoint at its own pin")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = read_liberty(arguments.liberty)
    base_netlist = Netlist(arguments.base)
    new_netlist = Netlist(arguments.new)
    base = Model(base_netlist, cells)
    base.simulate()
    new = match_unnamed(base, new_netlist, cells)

    folder = os.path.dirname(os.path.abspath(arguments.plan or arguments.base))
    changed, late = compare(base, new, cells, folder)
    added = sorted(name for name in new.boxes if name not in base.boxes)
    removed = sorted(name for name in base.boxes if name not in new.boxes)
    print(f"eco_compare: {len(base.boxes)} registers, SRAMs and clock gates in the base, {len(new.boxes)} in the new netlist")
    print(f"eco_compare: {len(changed)} endpoints differ ({late} of them equal on the random values), "
          f"{len(added)} new and {len(removed)} removed registers")
    for key in changed[:50]:
        print(f"  differs: {key}")
    for name in added[:50]:
        print(f"  new: {name}")
    for name in removed[:50]:
        print(f"  removed: {name}")
    if arguments.check:
        failed = bool(changed or added or removed)
        print(f"eco_compare: {'FAIL' if failed else 'PASS'}")
        return 1 if failed else 0

    plan = Plan(base, new)
    if not arguments.no_moves:
        base, changed = rectify(base_netlist, base, new, cells, changed, arguments.prefix, plan, folder)
        changed, late = compare(base, new, cells, folder)
        print(f"eco_compare: {len(plan.rewires)} moves, {len(plan.gates)} gates, {len(changed)} endpoints left")
        for key in changed:
            print(f"  left: {key}")

    # Each net reused on equal values is proved equal, and a refuted pair is
    # banned before the cones are copied again
    banned = set()
    index = value_index(base)
    for attempt in range(1, 8):
        shared = plan.shared_copy()
        patch = Patch(base, new, arguments.prefix, banned, counter=plan.counter, index=index, shared=shared)
        patch.build(changed)
        pairs = list(patch.matches.items())
        results = prove(cells, match_pairs(new, base, pairs), folder)
        refuted = [pair for pair, result in zip(pairs, results) if not result]
        print(f"eco_compare: cones {attempt}, {len(patch.cells)} gates, {len(pairs) - len(refuted)} of "
              f"{len(pairs)} reused nets proved equal")
        if not refuted:
            break
        banned.update(refuted)
    else:
        raise SystemExit("eco_compare: reused nets still refuted")
    plan.shared = shared
    plan.gates.extend(patch.cells)

    # The patched base against the new netlist at every endpoint
    add_gates(base_netlist, patch.cells)
    add_flop_outputs(base_netlist, new, plan.shared)
    for flop, db_flop, cell_name, clock_source, data, output in patch.flops:
        base_netlist.instances[flop][1]["D"] = data[1]
    for key, reference in patch.reconnect:
        if key.startswith("pin:"):
            inst, pin = key[4:].rsplit("/", 1)
            base_netlist.instances[inst][1][pin] = reference[1]
    patched = Model(base_netlist, cells)
    patched.simulate()
    differing, late = compare(patched, new, cells, folder)
    ports = [(key, reference) for key, reference in patch.reconnect if key.startswith("port:")]
    results = prove(cells, [((patch, patch.producers(), reference), (new, "new", new.endpoints[key]))
                            for key, reference in ports], folder)
    differing = [key for key in differing if not key.startswith("port:")]
    differing += [key for (key, reference), result in zip(ports, results) if not result]
    print(f"eco_compare: patched base against the new netlist, {len(differing)} endpoints differ")
    if differing:
        for key in differing[:50]:
            print(f"  differs: {key}")
        raise SystemExit("eco_compare: the plan differs from the new netlist")

    plan.prune(patch)
    write_plan(arguments.plan, plan, patch, changed, removed)
    print(f"eco_compare: {len(plan.gates)} gates to copy, {len(patch.flops)} registers to add, "
          f"{len(plan.rewires)} nets whose loads move, {len(patch.reconnect)} endpoints to reconnect, "
          f"{len(removed)} registers to remove; plan in {arguments.plan}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
