# Layout picture of a placed database: cell density, macros, M6 bands and pins.
# openroad -no_init -exit -python flow/scripts/image.py DATABASE PNG
import struct
import sys
import zlib

import odb

WIDTH = 900
BIN = 6
CELL = (70, 110, 170)
MACRO = (40, 60, 90)
BAND = (230, 160, 0)
OPEN_BAND = (150, 165, 190)
PIN = (200, 30, 30)
CORE = (150, 150, 150)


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
    database, image = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = max(1, round(die.dy() * scale))
    area = [0.0] * (WIDTH * height)

    def span(low, high, limit):
        return range(max(0, int(low * scale)), min(limit, max(int(low * scale) + 1, int(high * scale))))

    # Standard cell area in each pixel, as a share of the pixel
    pixel_area = (1 / scale) ** 2
    macros = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            macros.append(box)
            continue
        x = min(WIDTH - 1, int((box.xMin() + box.xMax()) / 2 * scale))
        y = min(height - 1, int((box.yMin() + box.yMax()) / 2 * scale))
        area[y * WIDTH + x] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / pixel_area

    # Density over bins of BIN x BIN pixels
    pixels = []
    for y in range(height):
        for x in range(WIDTH):
            low_x, low_y = x - x % BIN, y - y % BIN
            total = sum(area[row * WIDTH + column]
                        for row in range(low_y, min(height, low_y + BIN))
                        for column in range(low_x, min(WIDTH, low_x + BIN)))
            weight = min(1.0, total / BIN / BIN)
            pixels.append(tuple(round(255 - (255 - c) * weight) for c in CELL))

    def fill(box, colour, mix=1.0, hatch=False):
        for y in span(box.yMin(), box.yMax(), height):
            for x in span(box.xMin(), box.xMax(), WIDTH):
                if hatch and (x + y) % 6:
                    continue
                old = pixels[y * WIDTH + x]
                pixels[y * WIDTH + x] = tuple(round(o + (c - o) * mix) for o, c in zip(old, colour))

    core = block.getCoreArea()
    for x in span(core.xMin(), core.xMax(), WIDTH):
        for y in (int(core.yMin() * scale), min(height - 1, int(core.yMax() * scale))):
            pixels[y * WIDTH + x] = CORE
    # A partition's own M6 blockages are its bands, hatched. At a level with
    # partitions the blockages close their M6 outside the bands, so there the
    # bands are the partitions' lighter part.
    partitions = any(inst.getMaster().isBlock() and inst.getMaster().getName().startswith("mce_")
                     for inst in block.getInsts())
    for box in macros:
        fill(box, OPEN_BAND if partitions else MACRO)
    for obstruction in block.getObstructions():
        if partitions:
            fill(obstruction.getBBox(), MACRO)
        else:
            fill(obstruction.getBBox(), BAND, 0.8, hatch=True)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                fill(box, PIN)

    # Rows run bottom-up in the database and top-down in the picture
    flipped = []
    for y in reversed(range(height)):
        flipped.extend(pixels[y * WIDTH:(y + 1) * WIDTH])
    write_png(image, flipped, WIDTH, height)
    print(f"wrote {image}: {WIDTH} x {height}")


main()
