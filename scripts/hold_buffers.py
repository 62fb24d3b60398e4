"""Hold buffers of a database by the endpoints that they serve.

openroad -no_init -exit -python scripts/hold_buffers.py DATABASE [WORST]

Hold repair names its buffers hold<N>, and mend_hold.tcl names its delay
cells holdmend_<round>_<N>. A buffer is followed through further buffers
and inverters down to the pins that end its chain and up to the cell or
port that drives it, and counts once, in the first class of CLASSES that a
sink or its source falls in. Each end pin counts in its own class, ranked
by the hold buffers in front of it.
"""

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

HOLD_NAME = re.compile(r"^hold(mend_\d+_)?\d+$")
CLASSES = ("SRAM input", "scan link", "clock gate enable", "port", "register D", "other")


def is_buffer(master):
    name = master.getName()
    return name.startswith(("BUF", "HB", "INV"))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def input_net(inst):
    iterm = inst.findITerm("A")
    return None if iterm is None else iterm.getNet()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_register(master):
    return master.findMTerm("CLK") is not None and not master.getName().startswith("ICG") and not master.isBlock()


def clock_net(inst):
    iterm = inst.findITerm("CLK")
    return None if iterm is None or iterm.getNet() is None else iterm.getNet().getName()


def sink_class(sink):
    """Class of one pin that ends a chain."""
    if isinstance(sink, odb.dbBTerm):
        return "port"
    inst = sink.getInst()
    master = inst.getMaster()
    pin = sink.getMTerm().getName()
    if master.isBlock():
        return "SRAM input"
    if master.getName().startswith("ICG") and pin in ("ENA", "SE"):
        return "clock gate enable"
    if is_register(master) and pin == "SI":
        return "scan link"
    if is_register(master) and pin == "D":
        return "register D"
    return "other"


def sink_name(sink):
    if isinstance(sink, odb.dbBTerm):
        return sink.getName()
    return f"{sink.getInst().getName()}/{sink.getMTerm().getName()}"


class Chains:
    def __init__(self, block):
        self.hold = {}
        self.not_buffers = []
        for inst in block.getInsts():
            if HOLD_NAME.match(inst.getName()):
                if is_buffer(inst.getMaster()) and input_net(inst) is not None and output_net(inst) is not None:
                    self.hold[inst.getName()] = inst
                else:
                    self.not_buffers.append(inst.getName())
        self.loads = {}

    def sinks(self, net):
        """Pins that end the buffer tree of a net: output ports and the inputs of other cells."""
        name = net.getName()
        if name not in self.loads:
            self.loads[name] = []
            found = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                load = iterm.getInst()
                if is_buffer(load.getMaster()) and output_net(load) is not None:
                    found.extend(self.sinks(output_net(load)))
                else:
                    found.append(iterm)
            self.loads[name] = found
        return self.loads[name]

    def upstream(self, net):
        """The source of a net back through buffers and inverters, and the hold buffers passed."""
        count = 0
        seen = set()
        while net is not None and net.getName() not in seen:
            seen.add(net.getName())
            pin = driver(net)
            if pin is None or isinstance(pin, odb.dbBTerm):
                return pin, count
            inst = pin.getInst()
            if not is_buffer(inst.getMaster()):
                return pin, count
            count += inst.getName() in self.hold
            net = input_net(inst)
        return None, count


def source_name(source):
    if source is None:
        return "(undriven)"
    if isinstance(source, odb.dbBTerm):
        return f"port {source.getName()}"
    return f"{source.getInst().getName()}/{source.getMTerm().getName()}"


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: hold_buffers.py DATABASE [WORST]")
        return 2
    path = sys.argv[1]
    worst = int(sys.argv[2]) if len(sys.argv) == 3 else 5
    if not Path(path).is_file():
        print(f"FAIL: cannot read {path}")
        return 1
    # OpenDB aborts on a file that is not a database, so the schema mark is checked first
    with open(path, "rb") as stream:
        if stream.read(8) != b"EHTABDAN":
            print(f"FAIL: {path} is not an OpenDB database")
            return 1
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL: cannot read {path}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    chains = Chains(block)
    if not chains.hold:
        print(f"FAIL: no hold buffer in {path} (names hold<N> or holdmend_<round>_<N>)")
        return 1

    # Each buffer by its sinks and source
    buffers = Counter()
    area = Counter()
    masters = defaultdict(Counter)
    buses = Counter()
    ends = {}
    for name, inst in chains.hold.items():
        sinks = chains.sinks(output_net(inst))
        source, _ = chains.upstream(input_net(inst))
        classes = {sink_class(sink) for sink in sinks}
        if isinstance(source, odb.dbBTerm):
            classes.add("port")
        kind = next(item for item in CLASSES if item in classes | {"other"})
        master = inst.getMaster()
        buffers[kind] += 1
        area[kind] += master.getWidth() * master.getHeight() / dbu / dbu
        masters[kind][master.getName()] += 1
        if kind == "port":
            ports = [source] if isinstance(source, odb.dbBTerm) else \
                [sink for sink in sinks if isinstance(sink, odb.dbBTerm)]
            for port in ports[:1]:
                buses[re.sub(r"\[\d+\]$", "", port.getName())] += 1
        for sink in sinks:
            ends[sink_name(sink)] = sink

    # Endpoints by the hold buffers in front of them
    endpoints = defaultdict(dict)
    leaves = defaultdict(Counter)
    for key, sink in ends.items():
        net = sink.getNet()
        source, count = chains.upstream(net)
        classes = {sink_class(sink)}
        if isinstance(source, odb.dbBTerm):
            classes.add("port")
        kind = next(item for item in CLASSES if item in classes | {"other"})
        endpoints[kind][key] = (count, source_name(source))
        if kind in ("scan link", "register D") and isinstance(source, odb.dbITerm) \
                and is_register(source.getInst().getMaster()):
            same = clock_net(source.getInst()) == clock_net(sink.getInst())
            leaves[kind]["same leaf" if same else "other leaf"] += 1

    total = sum(buffers.values())
    total_area = sum(area.values())
    print(f"Hold buffers of {path}: {total}, {total_area:.1f} um2")
    if chains.not_buffers:
        print(f"  {len(chains.not_buffers)} cells named like them are not buffers, such as {chains.not_buffers[0]}")
    print(f"  {'class':20} {'buffers':>8} {'share':>6} {'area um2':>9} {'endpoints':>9}  masters")
    for kind in CLASSES:
        if not buffers[kind] and not endpoints[kind]:
            continue
        text = ", ".join(f"{name} {count}" for name, count in masters[kind].most_common())
        print(f"  {kind:20} {buffers[kind]:8d} {100.0 * buffers[kind] / total:5.1f}% {area[kind]:9.1f} "
              f"{len(endpoints[kind]):9d}  {text}")
    if buses:
        print("  port buffers by bus: " + ", ".join(f"{bus} {count}" for bus, count in buses.most_common()))
    for kind in ("scan link", "register D"):
        if leaves[kind]:
            print(f"  {kind} sources on the sink's clock leaf: {leaves[kind]['same leaf']}, "
                  f"on another leaf: {leaves[kind]['other leaf']}")
    for kind in CLASSES:
        if not endpoints[kind]:
            continue
        ranked = sorted(endpoints[kind].items(), key=lambda item: (-item[1][0], item[0]))
        print(f"  Most hold buffers in front of a {kind} endpoint:")
        for key, (count, source) in ranked[:worst]:
            print(f"    {count:3d}  {key}  from {source}")
    print(f"hold_buffers: {total} buffers, largest class {buffers.most_common(1)[0][0]}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a database that can't be read or walked fails
        print(f"FAIL: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
