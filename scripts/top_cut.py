"""Fill of the top's regions on its global route.

openroad -no_init -exit -python scripts/top_cut.py DATABASE [LIMIT_PCT]

Four cut lines: just inside the west column's east edge and the east column's
west edge (horizontal wires, M2, M4 and M6), and through the middle of each
row of partitions (vertical wires, M3, M5 and M7). Along each line the
partitions and the gaps between them are the regions of the floorplan's
region plan. A region's fill is the number of nets whose route guides cross
the line there, against the tracks of those layers that neither a partition
nor the top's own blockages close at the line.
"""

import sys

from openroad import Design, Tech

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")

database = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 75.0

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
slices = sorted((inst for inst in partitions if inst.getMaster().getName() == "mce_slice"),
                key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
if len(slices) != 4:
    print(f"FAIL: {len(slices)} slices in {database}")
    sys.exit(1)
west_column, east_column = slices[:2], slices[2:]
south_row = sorted(slices, key=lambda inst: inst.getBBox().yMin())[:2]
north_row = [inst for inst in slices if inst not in south_row]

# Obstructions by layer: the partitions' own, placed, and the top's blockages
obstructions = {}
for inst in partitions:
    origin_x, origin_y = inst.getOrigin()
    for box in inst.getMaster().getObstructions():
        obstructions.setdefault(box.getTechLayer().getName(), []).append(
            (box.xMin() + origin_x, box.yMin() + origin_y, box.xMax() + origin_x, box.yMax() + origin_y))
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    obstructions.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def closed(layer_name, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in obstructions.get(layer_name, ()))


def regions_along(axis, position, gap_names):
    """Partitions crossed by the line and the gaps between them, in order."""
    low_key, high_key = (lambda box: box.yMin(), lambda box: box.yMax()) if axis == "x" else \
        (lambda box: box.xMin(), lambda box: box.xMax())
    inside = []
    for inst in partitions:
        box = inst.getBBox()
        span = (box.xMin(), box.xMax()) if axis == "x" else (box.yMin(), box.yMax())
        if span[0] <= position <= span[1]:
            inst_box = inst.getBBox()
            inside.append((low_key(inst_box), high_key(inst_box), inst.getName()))
    inside.sort()
    end = die.yMax() if axis == "x" else die.xMax()
    regions = []
    bottom = die.yMin() if axis == "x" else die.xMin()
    gaps = list(gap_names) if len(gap_names) == len(inside) + 1 else [f"gap {index}" for index in range(len(inside) + 1)]
    for (low, high, name), gap in zip(inside, gaps):
        regions.append((gap, bottom, low))
        regions.append((name, low, high))
        bottom = high
    regions.append((gaps[-1], bottom, end))
    return regions


def measure(title, axis, position, gap_names, layers):
    """axis 'x': a vertical line at x = position, crossed by horizontal wires."""
    regions = regions_along(axis, position, gap_names)
    capacity = {}
    for layer_name in layers:
        grid = block.findTrackGrid(block.getTech().findLayer(layer_name))
        tracks = grid.getGridY() if axis == "x" else grid.getGridX()
        for index, (name, low, high) in enumerate(regions):
            count = 0
            for track in tracks:
                if low <= track < high:
                    x, y = (position, track) if axis == "x" else (track, position)
                    if not closed(layer_name, x, y):
                        count += 1
            capacity[index, layer_name] = count

    def region_of(value):
        for index, (name, low, high) in enumerate(regions):
            if low <= value < high:
                return index
        return len(regions) - 1

    usage = {key: 0 for key in capacity}
    for net, guides in net_guides.items():
        seen = {}
        for layer_name, box in guides:
            if layer_name not in layers:
                continue
            if axis == "x" and box.xMin() < position < box.xMax():
                region = region_of((box.yMin() + box.yMax()) // 2)
            elif axis == "y" and box.yMin() < position < box.yMax():
                region = region_of((box.xMin() + box.xMax()) // 2)
            else:
                continue
            seen[region] = min(seen.get(region, layer_name), layer_name)
        for region, layer_name in seen.items():
            usage[region, layer_name] += 1

    print(f"{title}, {'x' if axis == 'x' else 'y'} = {position / dbu:.3f} um")
    print(f"  {'region':30} {'from':>8} {'to':>8} " + " ".join(f"{layer:>11}" for layer in layers) + f" {'all':>11} {'fill':>6}")
    over = []
    for index, (name, low, high) in enumerate(regions):
        used = sum(usage[index, layer] for layer in layers)
        room = sum(capacity[index, layer] for layer in layers)
        cells = " ".join(f"{usage[index, layer]:>5}/{capacity[index, layer]:<5}" for layer in layers)
        if room:
            fill = 100.0 * used / room
            text = f"{fill:5.1f}%"
        else:
            fill = 0.0 if used == 0 else float("inf")
            text = "    -" if used == 0 else "  inf"
        print(f"  {name:30} {low / dbu:8.2f} {high / dbu:8.2f} {cells} {used:>5}/{room:<5} {text}")
        if fill > limit:
            over.append(f"{title}: {name} {text.strip()}")
    return over


# Route guides of every signal net
net_guides = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    guides = [(guide.getLayer().getName(), guide.getBox()) for guide in net.getGuides()]
    if guides:
        net_guides[net.getName()] = guides
if not net_guides:
    print(f"FAIL: {database} has no global-route guides")
    sys.exit(1)

west_cut = max(inst.getBBox().xMax() for inst in west_column) - dbu
east_cut = min(inst.getBBox().xMin() for inst in east_column) + dbu
north_middle = sum(inst.getBBox().yMin() + inst.getBBox().yMax() for inst in north_row) // 4
south_middle = sum(inst.getBBox().yMin() + inst.getBBox().yMax() for inst in south_row) // 4
horizontal_gaps = ("south margin", "middle channel", "north margin")

print(f"Regions of {database}: {len(net_guides)} routed nets, limit {limit:.0f}%")
over = []
over += measure("Cut inside the west column's east edge", "x", west_cut, horizontal_gaps, HORIZONTAL)
over += measure("Cut inside the east column's west edge", "x", east_cut, horizontal_gaps, HORIZONTAL)
over += measure("Across the north row", "y", north_middle,
                ("west margin", "channel west of the combiner", "channel east of the combiner", "east margin"), VERTICAL)
over += measure("Across the south row", "y", south_middle, ("west margin", "open area", "east margin"), VERTICAL)
for item in over:
    print(f"OVER: {item}")
print(f"top_cut: {'PASS' if not over else 'FAIL'} ({len(over)} regions above {limit:.0f}%)")
sys.exit(1 if over else 0)
