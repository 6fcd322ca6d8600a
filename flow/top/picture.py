import struct
import sys
import zlib

import odb

SIZE = 600
COLOURS = {
    "background": (255, 255, 255),
    "notch": (205, 205, 205),
    "bank": (120, 150, 200),
    "victim": (220, 140, 60),
    "cell": (40, 120, 60),
    "tap": (170, 200, 170),
    "pin": (200, 30, 30),
    "outline": (0, 0, 0),
}

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = SIZE / max(die.dx(), die.dy())
pixels = [[COLOURS["background"]] * SIZE for _ in range(SIZE)]


def fill(box, colour, grow=0):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale) - grow)
    x1 = min(SIZE - 1, int((box.xMax() - die.xMin()) * scale) + grow)
    y0 = max(0, int((box.yMin() - die.yMin()) * scale) - grow)
    y1 = min(SIZE - 1, int((box.yMax() - die.yMin()) * scale) + grow)
    for y in range(y0, y1 + 1):
        row = pixels[SIZE - 1 - y]
        for x in range(x0, x1 + 1):
            row[x] = colour


def frame(box, colour):
    x0, x1 = int((box.xMin() - die.xMin()) * scale), min(SIZE - 1, int((box.xMax() - die.xMin()) * scale))
    y0, y1 = int((box.yMin() - die.yMin()) * scale), min(SIZE - 1, int((box.yMax() - die.yMin()) * scale))
    for x in range(x0, x1 + 1):
        pixels[SIZE - 1 - y0][x] = pixels[SIZE - 1 - y1][x] = colour
    for y in range(y0, y1 + 1):
        pixels[SIZE - 1 - y][x0] = pixels[SIZE - 1 - y][x1] = colour


# BLOCKAGES, MACROS, CELLS, PINS
for blockage in block.getBlockages():
    fill(blockage.getBBox(), COLOURS["notch"])
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.getName() == "l2c_tag_bank":
        fill(box, COLOURS["bank"])
        frame(box, COLOURS["outline"])
    elif master.isBlock():
        fill(box, COLOURS["victim"])
        frame(box, COLOURS["outline"])
    elif master.getName().startswith("TAPCELL"):
        fill(box, COLOURS["tap"])
    else:
        fill(box, COLOURS["cell"])
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        fill(pin.getBBox(), COLOURS["pin"], grow=1)
frame(die, COLOURS["outline"])

# PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(sys.argv[2], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"picture: {sys.argv[2]}")
