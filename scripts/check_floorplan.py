"""Floorplan and scan targets of a placed level.

Run inside OpenROAD: openroad -no_init -exit -python scripts/check_floorplan.py LEVEL DATABASE
"""

import fnmatch
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# Targets from the specification, for each level
TARGETS = {
    "mce_slice": {
        "utilization": 44.0,
        "aspect": 1.5,
        "top_layer": "M6",
        "supply_layer": "M6",
        "bands": 1 / 3,
        "sides": [
            ("req_*", "west"),
            ("rep_*", "north"),
            ("cpl_*", "east"),
            ("*", "south"),
        ],
        "clock_middle": "south",
        "macros": "north_west",
    },
    "mce_combiner": {
        "utilization": 52.0,
        "aspect": 1.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "bands": 1 / 3,
        "sides": [
            ("*", "south"),
        ],
        "clock_middle": "south",
        "macros": "centre",
    },
    "mce_top": {
        "utilization": None,
        "aspect": 2.0,
        "top_layer": "M7",
        "supply_layer": "M9",
        "bands": 0,
        "sides": [
            ("req*", "south"),
            ("rep*", "north"),
            ("cpl*", "east"),
            ("scan_*", "south"),
            ("test_mode", "south"),
            ("clk", "south"),
            ("rst_n", "south"),
            ("*", "west"),
        ],
        "clock_middle": None,
        "macros": None,
        # Slices in two rows, with a plain channel between the rows
        "row_channel_um": 12.0,
        "row_master": "mce_slice",
        # Chains 0 to 4 run through one partition each and hold no top flop
        "partition_chains": {
            "scan_in[0]": "u_slice0",
            "scan_in[1]": "u_slice1",
            "scan_in[2]": "u_slice2",
            "scan_in[3]": "u_slice3",
            "scan_in[4]": "u_combiner",
        },
    },
}

# Kit SRAMs have every signal pin on the west edge in R0
PINS_WEST = {"R0", "MX"}
MIN_PIN_CHANNEL_UM = 5.0
PLACED_GROWTH_POINTS = 8.0
SCAN_MASTER = "SDFH"
UNSCANNED = re.compile(r"first_stage_reg$")


def settings(path):
    """The plain 'set NAME VALUE' lines of a flow settings file."""
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+([^\s\[{]+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)


def width(box):
    return box.xMax() - box.xMin()


def height(box):
    return box.yMax() - box.yMin()


def edge_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pin_side(inst):
    orient = inst.getOrient()
    return "west" if orient in PINS_WEST else "east"


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def check_layout(check, block, target, level_settings, floorplan_settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu

    # Settings against the targets
    if target["utilization"] is not None:
        check.expect(abs(float(level_settings["core_utilization"]) * 100 - target["utilization"]) < 0.01,
                     f"core_utilization setting {level_settings['core_utilization']} is not {target['utilization']}%")
    check.expect(abs(float(level_settings.get("core_aspect", target["aspect"])) - target["aspect"]) < 0.01,
                 f"core_aspect setting is not {target['aspect']}")
    check.expect(level_settings.get("max_route_layer") == target["top_layer"],
                 f"max_route_layer setting is not {target['top_layer']}")

    # Outline and utilization
    aspect = core.dx() / core.dy()
    check.expect(abs(aspect / target["aspect"] - 1) < 0.01, f"core aspect {aspect:.3f}, target {target['aspect']}")
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    used = sum(area_um2(inst.getMaster(), dbu) for inst in insts)
    utilization = 100 * used / core_area
    print(f"utilization {utilization:.1f}% of a {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um core")
    if target["utilization"] is not None:
        low = target["utilization"] - 1
        high = target["utilization"] + PLACED_GROWTH_POINTS
        check.expect(low <= utilization <= high, f"utilization {utilization:.1f}% outside {low} to {high}%")

    # Every instance placed; no cell centre inside a macro keep-out
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    check.expect(not unplaced, f"{len(unplaced)} instances unplaced, first {unplaced[:3]}")
    halo_x = round(float(floorplan_settings.get("macro_halo_x", 0)) * dbu)
    halo_y = round(float(floorplan_settings.get("macro_halo_y", 0)) * dbu)
    rows = {row.getOrigin()[1] for row in block.getRows()}
    legal = all(cell.getLocation()[1] in rows for cell in cells if cell.isPlaced())
    if not legal:
        print("cells not yet legalized: keep-outs not judged")
    for macro in macros if legal else []:
        box = macro.getBBox()
        inside = [
            cell.getName() for cell in cells
            if cell.isPlaced()
            and box.xMin() - halo_x < centre(cell)[0] < box.xMax() + halo_x
            and box.yMin() - halo_y < centre(cell)[1] < box.yMax() + halo_y
        ]
        check.expect(not inside, f"{len(inside)} cells inside the keep-out of {macro.getName()}, first {inside[:3]}")

    # Macro pins face a channel, and the macros sit where the plan puts them
    for macro in macros:
        box = macro.getBBox()
        side = pin_side(macro)
        front = (box.xMin() - core.xMin()) if side == "west" else (core.xMax() - box.xMax())
        for other in macros:
            other_box = other.getBBox()
            if other is macro or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            if side == "west" and other_box.xMax() <= box.xMin():
                front = min(front, box.xMin() - other_box.xMax())
            if side == "east" and other_box.xMin() >= box.xMax():
                front = min(front, other_box.xMin() - box.xMax())
        check.expect(front >= MIN_PIN_CHANNEL_UM * dbu,
                     f"{macro.getName()} ({macro.getOrient()}) has {front / dbu:.2f} um in front of its pins")
    if target["macros"] == "north_west" and macros:
        middle_x = (core.xMin() + core.xMax()) / 2
        for macro in macros:
            check.expect(macro.getBBox().xMax() <= middle_x, f"{macro.getName()} reaches the east half")
        tallest = max(height(macro.getBBox()) for macro in macros)
        banks = [macro for macro in macros if height(macro.getBBox()) == tallest]
        for bank in banks:
            check.expect(core.yMax() - bank.getBBox().yMax() <= 0.1 * dbu,
                         f"{bank.getName()} is not flush with the north edge")
        facing = sum(1 for bank in banks if pin_side(bank) == "east")
        check.expect(facing * 2 == len(banks), f"{facing} of {len(banks)} offset banks mirrored, not half")
        for macro in macros:
            if macro not in banks:
                check.expect(pin_side(macro) == "east", f"{macro.getName()} pins do not face east")
    if target["macros"] == "centre" and macros:
        centre_x = sum((m.getBBox().xMin() + m.getBBox().xMax()) / 2 for m in macros) / len(macros)
        centre_y = sum((m.getBBox().yMin() + m.getBBox().yMax()) / 2 for m in macros) / len(macros)
        check.expect(abs(centre_x - (core.xMin() + core.xMax()) / 2) < 0.1 * core.dx(), "macros are off the centre in x")
        check.expect(abs(centre_y - (core.yMin() + core.yMax()) / 2) < 0.1 * core.dy(), "macros are off the centre in y")
        facing = sum(1 for macro in macros if pin_side(macro) == "east")
        check.expect(facing * 2 == len(macros), f"{facing} of {len(macros)} partial banks mirrored, not half")

    # Pin sides and layers
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    top_index = layers.index(target["top_layer"])
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            check.expect(False, f"pin {name} is not placed")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            check.expect(layer == target["supply_layer"], f"supply pin {name} on {layer}, not {target['supply_layer']}")
            continue
        check.expect(layers.index(layer) <= top_index, f"pin {name} on {layer}, above {target['top_layer']}")
        side = next(side for pattern, side in target["sides"] if fnmatch.fnmatchcase(name, pattern))
        found = edge_of(box, die)
        check.expect(found == side, f"pin {name} on the {found} edge, not {side}")
    check_frozen_pins(check, block, level_settings["design_top"])
    check_pin_spacing(check, block, die)
    if target["clock_middle"]:
        clock = block.findBTerm("clk")
        box = [box for pin in clock.getBPins() for box in pin.getBoxes()][0]
        middle = (die.xMin() + die.xMax()) / 2
        check.expect(abs((box.xMin() + box.xMax()) / 2 - middle) <= dbu, "clk is not at the middle of its edge")

    # Channel between the rows of partitions
    if target.get("row_channel_um"):
        rows = [macro for macro in macros if macro.getMaster().getName() == target["row_master"]]
        for lower in rows:
            for upper in rows:
                low_box, high_box = lower.getBBox(), upper.getBBox()
                overlap = min(low_box.xMax(), high_box.xMax()) - max(low_box.xMin(), high_box.xMin())
                if overlap <= 0 or high_box.yMin() < low_box.yMax():
                    continue
                gap = (high_box.yMin() - low_box.yMax()) / dbu
                print(f"channel {lower.getName()} to {upper.getName()}: {gap:.3f} um")
                check.expect(gap <= target["row_channel_um"] + 1e-3,
                             f"channel {lower.getName()} to {upper.getName()} {gap:.3f} um, above {target['row_channel_um']} um")

    # Channels between neighbouring partitions side by side
    if target.get("row_channel_um"):
        for left in macros:
            left_box = left.getBBox()
            gaps = []
            for right in macros:
                right_box = right.getBBox()
                overlap = min(left_box.yMax(), right_box.yMax()) - max(left_box.yMin(), right_box.yMin())
                if right is left or overlap <= 0 or right_box.xMin() < left_box.xMax():
                    continue
                gaps.append(((right_box.xMin() - left_box.xMax()) / dbu, right.getName()))
            if gaps:
                gap, name = min(gaps)
                # The centre column of a row without the combiner is the top's
                # own area (its stages and logic), not a plain channel
                low, high = left_box.xMax(), left_box.xMax() + round(gap * dbu)
                beside = round((target["row_channel_um"] + 0.5) * dbu)
                column = [other for other in macros if other.getBBox().xMin() <= low + beside and other.getBBox().xMax() >= high - beside
                          and other is not left and other.getName() != name]
                if column and gap > target["row_channel_um"]:
                    print(f"open area {left.getName()} to {name}: {gap:.3f} um, the column of {column[0].getName()}")
                    continue
                print(f"channel {left.getName()} to {name}: {gap:.3f} um")
                check.expect(gap <= target["row_channel_um"] + 1e-3,
                             f"channel {left.getName()} to {name} {gap:.3f} um, above {target['row_channel_um']} um")

    # M6 bands held for the top's crossings
    if target["bands"]:
        blocked = sum(
            height(obstruction.getBBox())
            for obstruction in block.getObstructions()
            if obstruction.getBBox().getTechLayer().getName() == "M6"
            and width(obstruction.getBBox()) >= die.dx()
        )
        share = blocked / die.dy()
        print(f"M6 bands block {100 * share:.1f}% of the height")
        check.expect(share >= target["bands"] - 0.01, f"M6 bands block {100 * share:.1f}% of the height, not a third")


def trace_chain(block, start_net):
    """Flops and partitions from a scan input, through buffers and inverters, to the port it reaches."""
    flops = []
    partitions = []
    net = start_net
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        step = None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                return flops, partitions, bterm.getName()
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if iterm.getInst().getMaster().isBlock() and pin == "scan_in":
                partitions.append(iterm.getInst().getName())
                step = iterm.getInst().findITerm("scan_out").getNet()
                break
            if master.startswith(SCAN_MASTER) and pin == "SI":
                flops.append(iterm.getInst().getName())
                step = iterm.getInst().findITerm("QN").getNet()
                break
            if re.match(r"(BUF|INV|HB)", master) and iterm.isInputSignal():
                outputs = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
                step = outputs[0].getNet()
                break
        net = step
    return flops, partitions, None


FROZEN_PIN = re.compile(
    r"place_pin -pin_name \{(?P<name>[^}]+)\} -layer (?P<layer>\S+) -location \{(?P<x>\S+) (?P<y>\S+)\} "
    r"-pin_size \{(?P<width>\S+) (?P<height>\S+)\}$")


def check_frozen_pins(check, block, level):
    """Every pin where the level's frozen pin file puts it, to the nanometre."""
    path = ROOT / "flow" / "floorplan" / f"{level}.pins_frozen.tcl"
    if not path.is_file():
        return
    dbu = block.getDbUnitsPerMicron()
    frozen = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        match = FROZEN_PIN.match(line)
        if not match:
            check.expect(False, f"unparsed line in {path.name}: {line}")
            continue
        frozen[match["name"]] = match
    signal_pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    check.expect(len(frozen) == len(signal_pins), f"{len(signal_pins)} signal pins, {len(frozen)} frozen")
    moved = 0
    for bterm in signal_pins:
        name = bterm.getName()
        if name not in frozen:
            check.expect(False, f"pin {name} is not in {path.name}")
            continue
        match = frozen[name]
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            check.expect(False, f"pin {name} has {len(boxes)} shapes")
            continue
        box = boxes[0]
        want = [round(float(match[key]) * dbu) for key in ("x", "y", "width", "height")]
        have = [(box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, box.xMax() - box.xMin(), box.yMax() - box.yMin()]
        if box.getTechLayer().getName() != match["layer"] or any(abs(a - b) > 1 for a, b in zip(want, have)):
            moved += 1
            if moved <= 5:
                check.expect(False, f"pin {name} is not where {path.name} puts it")
    check.expect(moved == 0, f"{moved} pins moved from {path.name}")
    print(f"frozen pins: {len(signal_pins) - moved} of {len(signal_pins)} where {path.name} puts them")


def check_pin_spacing(check, block, die):
    """Signal pins on one edge and layer stand at least two tracks apart."""
    tech = block.getTech()
    along = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                side = edge_of(box, die)
                centre = (box.yMin() + box.yMax()) // 2 if side in ("west", "east") else (box.xMin() + box.xMax()) // 2
                along.setdefault((side, layer.getName()), []).append((centre, bterm.getName()))
    close = 0
    for (side, layer_name), pins in along.items():
        pitch = tech.findLayer(layer_name).getPitch()
        pins.sort()
        for (first, first_name), (second, second_name) in zip(pins, pins[1:]):
            if second - first < 2 * pitch - 1:
                close += 1
                if close <= 5:
                    check.expect(False, f"pins {first_name} and {second_name} on {layer_name} are {second - first} dbu apart, under two tracks")
    check.expect(close == 0, f"{close} pin pairs under two tracks apart")


def check_scan(check, block, target):
    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        name = master.getName()
        if name.startswith("ICG"):
            continue
        if name.startswith(SCAN_MASTER):
            flops.append(inst)
        else:
            check.expect(bool(UNSCANNED.search(inst.getName())),
                         f"{inst.getName()} is a {name}, not a scan flop")
    print(f"{len(flops)} scan flops")
    enable = block.findBTerm("scan_en")
    for flop in flops:
        check.expect(flop.findITerm("SE").getNet() is not None, f"{flop.getName()} SE unconnected")
    check.expect(enable is not None, "no scan_en port")

    chained = 0
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
            continue
        name = bterm.getName()
        members, partitions, end = trace_chain(block, bterm.getNet())
        through = f" through {', '.join(partitions)}" if partitions else ""
        print(f"chain {name} to {end}: {len(members)} flops{through}")
        check.expect(end == name.replace("scan_in", "scan_out"), f"chain from {name} reaches {end}")
        expected = target.get("partition_chains", {}).get(name)
        check.expect(partitions == ([expected] if expected else []),
                     f"chain from {name} runs through {partitions or 'no partition'}, not {expected or 'none'}")
        check.expect(not (expected and members), f"chain from {name} holds {len(members)} top flops")
        chained += len(members)
    check.expect(chained == len(flops), f"{chained} of {len(flops)} scan flops on chains")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in TARGETS:
        print(f"usage: check_floorplan.py {{{','.join(TARGETS)}}} DATABASE")
        return 2
    level, path = sys.argv[1], sys.argv[2]
    if not Path(path).is_file():
        print(f"FAIL: cannot read {path}")
        return 1
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        print(f"FAIL: cannot read {path}")
        return 1
    block = db.getChip().getBlock()
    level_settings = settings(ROOT / "flow" / f"{level}.tcl")
    floorplan_settings = settings(ROOT / "flow" / "floorplan" / f"{level}.tcl")

    check = Check()
    check_layout(check, block, TARGETS[level], level_settings, floorplan_settings)
    check_scan(check, block, TARGETS[level])
    for failure in check.failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan {level}: {'PASS' if not check.failures else 'FAIL'} ({len(check.failures)} failures)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a file or object that can't be read fails the check
        print(f"FAIL: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
