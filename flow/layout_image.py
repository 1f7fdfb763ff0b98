# Placement picture of a database, run as: openroad -python -exit flow/layout_image.py
# with ODB, PNG and WIDTH in the environment.
import os
import re
import struct
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
die = block.getDieArea()

width = int(os.environ.get("WIDTH", "600"))
height = int(round(width * die.dy() / die.dx()))
scale = width / die.dx()
pixels = [bytearray(b"\xff" * 3 * width) for _ in range(height)]


def fill(box, colour):
    left = max(0, int((box.xMin() - die.xMin()) * scale))
    right = min(width, max(left + 1, int(round((box.xMax() - die.xMin()) * scale))))
    bottom = max(0, int((box.yMin() - die.yMin()) * scale))
    top = min(height, max(bottom + 1, int(round((box.yMax() - die.yMin()) * scale))))
    for y in range(bottom, top):
        pixels[height - 1 - y][3 * left:3 * right] = bytes(colour) * (right - left)


# Instances by kind, drawn in this order so that flops and gates stay visible
kinds = [
    ("macro", (175, 175, 175), lambda master: master.isBlock()),
    ("tap", (120, 120, 120), lambda master: master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))),
    ("buffer", (60, 180, 60), lambda master: re.match(r"(BUF|HB|INV)", master.getName()) is not None),
    ("clock gate", (240, 200, 0), lambda master: master.getName().startswith("ICG")),
    ("flop", (220, 60, 60), lambda master: master.getName().startswith(("SDF", "DFF", "DLL", "DHL", "ASYNC"))),
    ("logic", (70, 120, 220), lambda master: True),
]
boxes = {kind: [] for kind, _, _ in kinds}
for instance in block.getInsts():
    master = instance.getMaster()
    for kind, _, matches in kinds:
        if matches(master):
            boxes[kind].append(instance.getBBox())
            break

# Placement blockages (the keep-out) under the cells
for blockage in block.getBlockages():
    fill(blockage.getBBox(), (230, 150, 230))
for kind in ("macro", "tap", "logic", "buffer", "clock gate", "flop"):
    colour = next(colour for name, colour, _ in kinds if name == kind)
    for box in boxes[kind]:
        fill(box, colour)

# Signal pins in black, supply pins left out
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            fill(shape, (0, 0, 0))

# Die outline
for row in (pixels[0], pixels[-1]):
    row[:] = b"\x00" * 3 * width
for row in pixels:
    row[0:3] = b"\x00\x00\x00"
    row[-3:] = b"\x00\x00\x00"


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in pixels)
with open(os.environ["PNG"], "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"{os.environ['PNG']}: {width} x {height}, " + ", ".join(f"{len(boxes[kind])} {kind}" for kind, _, _ in kinds))
