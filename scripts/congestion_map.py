"""Global route of a level as a picture: partitions in grey, and each gcell shaded by its
busiest routing layer, the route's guides on that layer against the layer's tracks across the
gcell (yellow from 50%, orange from 75%, red from 100%); the gcells that the router's congestion
report lists in dark red. Guides against raw tracks is a rough measure: the router's own
capacity also takes off blockages, rails and its layer adjustments, and its layer assignment
overflow is not in its report.

openroad -no_init -exit -python scripts/congestion_map.py DATABASE CONGESTION_REPORT PNG
"""

import re
import struct
import sys
import zlib

import odb

WIDTH = 900
BACKGROUND = (255, 255, 255)
PARTITION = (200, 200, 200)
OVERFLOW = (120, 0, 0)
SHADES = ((1.0, (230, 40, 40)), (0.75, (245, 160, 40)), (0.5, (250, 235, 150)))
HORIZONTAL = ("M2", "M4", "M6")


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(c for pixel in pixels[y * width:(y + 1) * width] for c in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    database, report, image = sys.argv[1:4]
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None or db.getChip() is None:
        print(f"FAIL: cannot read {database}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = [BACKGROUND] * (WIDTH * height)

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            row = (height - 1 - y) * WIDTH
            for x in range(max(0, int(x0 * scale)), min(WIDTH, int(x1 * scale) + 1)):
                pixels[row + x] = colour

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), PARTITION)

    # Guides by gcell and layer; the gcell is the most common guide height
    # on a horizontal layer
    guides = []
    for net in block.getNets():
        if net.isSpecial():
            continue
        for guide in net.getGuides():
            box = guide.getBox()
            guides.append((guide.getLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not guides:
        print(f"FAIL: {database} has no route guides")
        return 1
    heights = {}
    for layer, x0, y0, x1, y1 in guides:
        if layer in HORIZONTAL:
            heights[y1 - y0] = heights.get(y1 - y0, 0) + 1
    gcell = max(heights, key=heights.get)
    demand = {}
    for layer, x0, y0, x1, y1 in guides:
        if layer in HORIZONTAL:
            row = y0 // gcell
            for column in range(x0 // gcell, max(x0 // gcell + 1, x1 // gcell)):
                demand[(layer, column, row)] = demand.get((layer, column, row), 0) + 1
        else:
            column = x0 // gcell
            for row in range(y0 // gcell, max(y0 // gcell + 1, y1 // gcell)):
                demand[(layer, column, row)] = demand.get((layer, column, row), 0) + 1
    tracks = {}
    for layer in {key[0] for key in demand}:
        pitch = db.getTech().findLayer(layer).getPitch()
        tracks[layer] = gcell / pitch if pitch else 0
    busiest = {}
    over = {}
    for (layer, column, row), count in demand.items():
        if not tracks[layer]:
            continue
        ratio = count / tracks[layer]
        if ratio > busiest.get((column, row), 0):
            busiest[(column, row)] = ratio
        if ratio > 1.0:
            over[layer] = over.get(layer, 0) + 1
    for (column, row), ratio in busiest.items():
        for floor, colour in SHADES:
            if ratio >= floor:
                fill(column * gcell, row * gcell, (column + 1) * gcell, (row + 1) * gcell, colour)
                break

    # Gcells of the router's congestion report on top
    text = open(report).read()
    entries = re.findall(r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.strip() and not entries:
        print(f"FAIL: {report} has text but no overflow entry that this script reads")
        return 1
    total = 0
    for overflow, x0, y0, x1, y1 in entries:
        total += int(overflow)
        fill(float(x0) * dbu, float(y0) * dbu, float(x1) * dbu, float(y1) * dbu, OVERFLOW)
    write_png(image, pixels, WIDTH, height)
    print(f"wrote {image}: gcell {gcell / dbu:.3f} um, gcells with guides over tracks by layer "
          f"{dict(sorted(over.items()))}; {len(entries)} gcells in the congestion report, {total} overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
