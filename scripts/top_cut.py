"""Fill of the top's binding cut: openroad -no_init -exit -python scripts/top_cut.py DATABASE [LIMIT_PCT]"""

import sys

from openroad import Design, Tech

LAYERS = ("M2", "M4", "M6")

database = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 75.0

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# The east column: the two slices furthest east
slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "mce_slice"),
                key=lambda inst: inst.getBBox().xMin())
east = slices[2:]
cut = min(inst.getBBox().xMin() for inst in east)
die = block.getDieArea()

# Regions along the line, south to north: open area between the slices' spans
spans = sorted((inst.getBBox().yMin(), inst.getBBox().yMax(), inst) for inst in east)
regions = []
bottom = die.yMin()
for low, high, inst in spans:
    regions.append(("open", bottom, low, None))
    regions.append((inst.getName(), low, high, inst))
    bottom = high
regions.append(("open", bottom, die.yMax(), None))
names = {0: "south margin", 2: "middle channel", 4: "north margin"}
regions = [(names.get(index, name), low, high, inst) for index, (name, low, high, inst) in enumerate(regions)]


def blocked(inst, layer_name, y):
    """Whether the partition obstructs this layer at the line and height y."""
    master = inst.getMaster()
    origin_x, origin_y = inst.getOrigin()
    for box in master.getObstructions():
        if box.getTechLayer().getName() != layer_name:
            continue
        if box.xMin() + origin_x <= cut <= box.xMax() + origin_x and box.yMin() + origin_y <= y <= box.yMax() + origin_y:
            return True
    return False


# Capacity: horizontal tracks of M2, M4 and M6 in each region, less those
# that a partition closes at the line
capacity = {}
for layer_name in LAYERS:
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    tracks = grid.getGridY()
    for index, (name, low, high, inst) in enumerate(regions):
        count = 0
        for y in tracks:
            if low <= y < high and (inst is None or not blocked(inst, layer_name, y)):
                count += 1
        capacity[index, layer_name] = count


def region_of(y):
    for index, (name, low, high, inst) in enumerate(regions):
        if low <= y < high:
            return index
    return len(regions) - 1


def ends_at_cut(net):
    """Whether the net has a pin of an east slice on the line itself."""
    for term in net.getITerms():
        if term.getInst() in east and term.getBBox().xMin() - cut < dbu:
            return True
    return False


# Usage: nets whose global-route guides span the line, one count per net and
# region, on the lowest layer that the net crosses on there. On a database
# without guides, nets with pins on both sides count once. Nets that end at
# the east slices' west-edge pins (their ingress) reach the line there
# without crossing it.
usage = {key: 0 for key in capacity}
guided = 0
crossing_nets = 0
entering = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    guides = list(net.getGuides())
    if guides:
        guided += 1
        seen = {}
        for guide in guides:
            box = guide.getBox()
            layer_name = guide.getLayer().getName()
            if box.xMin() < cut < box.xMax() and layer_name in LAYERS:
                region = region_of((box.yMin() + box.yMax()) // 2)
                seen[region] = min(seen.get(region, layer_name), layer_name)
        if not seen:
            continue
        if ends_at_cut(net):
            entering += 1
            continue
        for region, layer_name in seen.items():
            usage[region, layer_name] += 1
        crossing_nets += 1
        continue
    xs = [term.getBBox().xMin() for term in net.getITerms()]
    for bterm in net.getBTerms():
        placed, x, y = bterm.getFirstPinLocation()
        if placed:
            xs.append(x)
    if xs and min(xs) < cut < max(xs):
        if ends_at_cut(net):
            entering += 1
        else:
            crossing_nets += 1

source = "global-route guides" if guided else "pin positions"
print(f"Cut at x = {cut / dbu:.3f} um, die height {die.dy() / dbu:.3f} um, usage from {source}")
print(f"{'region':16} {'y from':>8} {'y to':>8} " + " ".join(f"{layer:>11}" for layer in LAYERS) + f" {'all':>11} {'fill':>6}")
total_used = 0
total_capacity = 0
for index, (name, low, high, inst) in enumerate(regions):
    used = sum(usage[index, layer] for layer in LAYERS)
    room = sum(capacity[index, layer] for layer in LAYERS)
    total_used += used
    total_capacity += room
    cells = " ".join(f"{usage[index, layer]:>5}/{capacity[index, layer]:<5}" for layer in LAYERS)
    fill = f"{100.0 * used / room:5.1f}%" if room else "    -"
    print(f"{name:16} {low / dbu:8.2f} {high / dbu:8.2f} {cells} {used:>5}/{room:<5} {fill}")
if not guided:
    total_used = crossing_nets
fill = 100.0 * total_used / total_capacity
print(f"Nets ending at the east slices' west edge: {entering}, not counted")
print(f"Crossing nets {crossing_nets}, crossings {total_used} on {total_capacity} tracks: {fill:.1f}% full (limit {limit:.0f}%)")
# Exit status 1 above the limit
sys.exit(0 if fill <= limit else 1)
