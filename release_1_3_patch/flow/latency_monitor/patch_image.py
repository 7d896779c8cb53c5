# Picture of a patched top, run by 'openroad -python': cells pale grey, partitions pale blue, the
# patch's spare cells red and the changed nets' wiring dark green, enlarged so that they show.
import json
import os
import struct
import zlib

import odb

SCALE = 3  # pixels per um

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PATCH_ODB"])
block = database.getChip().getBlock()
record = json.load(open(os.environ["PATCH_RECORD"]))
changed = json.load(open(os.environ["PATCH_NETS"]))
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / unit * SCALE) + 1
height = int(die.dy() / unit * SCALE) + 1
pixels = [bytearray(b"\xff" * 3 * width) for _ in range(height)]


def fill(x0, y0, x1, y1, colour, grow=0):
    x0, y0 = int(x0 / unit * SCALE) - grow, int(y0 / unit * SCALE) - grow
    x1, y1 = max(x0 + 1, int(x1 / unit * SCALE) + grow), max(y0 + 1, int(y1 / unit * SCALE) + grow)
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[3 * x:3 * x + 3] = bytes(colour)


for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
        continue
    box = inst.getBBox()
    colour = (200, 215, 240) if master.isBlock() else (225, 225, 225)
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)

# WIRING OF THE CHANGED NETS
for name in changed:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                box = shape.shape.getBox()
                fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (20, 120, 40), grow=1)

# SPARE CELLS OF THE PATCH
for cell in record["cells"]:
    box = block.findInst(cell["instance"]).getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (210, 30, 30), grow=2)

raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(os.environ["PATCH_IMAGE"], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
