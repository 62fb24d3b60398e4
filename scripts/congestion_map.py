"""Global-route overflow of a level as a picture: partitions in grey, overflow in red.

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
OVERFLOW = (200, 20, 20)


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

    # Overflow of each gcell, its shade from the largest
    entries = re.findall(r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                         open(report).read())
    if not entries:
        print(f"FAIL: no overflow entries in {report}")
        return 1
    most = max(int(entry[0]) for entry in entries)
    total = 0
    for overflow, x0, y0, x1, y1 in entries:
        total += int(overflow)
        share = min(1.0, 0.25 + 0.75 * int(overflow) / most)
        colour = tuple(int(b + (o - b) * share) for b, o in zip(BACKGROUND, OVERFLOW))
        fill(float(x0) * dbu, float(y0) * dbu, float(x1) * dbu, float(y1) * dbu, colour)
    write_png(image, pixels, WIDTH, height)
    print(f"wrote {image}: {len(entries)} gcells with overflow, {total} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
