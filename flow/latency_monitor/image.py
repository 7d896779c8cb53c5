# Small picture of a top database, run by 'openroad -python': partitions blue, flow-state macros
# red, standard cells grey, ports black. The GUI's own image writer fails without a display.
import os
import re
import struct
import zlib

import odb

SCALE = 2  # pixels per um
COLOURS = {"table_stage": (70, 110, 200), "fakeregfile_128x64": (200, 60, 60)}

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["TOP_ODB"])
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / unit * SCALE) + 1
height = int(die.dy() / unit * SCALE) + 1
pixels = [bytearray(b"\xff" * 3 * width) for _ in range(height)]


def fill(box, colour):
    x0, y0 = int(box.xMin() / unit * SCALE), int(box.yMin() / unit * SCALE)
    x1, y1 = max(x0 + 1, int(box.xMax() / unit * SCALE)), max(y0 + 1, int(box.yMax() / unit * SCALE))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[3 * x:3 * x + 3] = bytes(colour)


for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
        continue
    fill(inst.getBBox(), COLOURS.get(master.getName(), (150, 150, 150)))
# CLOCK TRUNK
# With TOP_CLOCK set, the trunk's, taps' and drops' wires are drawn green over the cells, widened
# to a pixel, and their buffers and the delay buffers dark green.
if os.environ.get("TOP_CLOCK"):
    trunk = re.compile(r"^clock_(trunk|tap|drop|delay|subroot)_")
    for net in block.getNets():
        if not trunk.match(net.getName()) or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        half = unit // (2 * SCALE)
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                box = segment.shape.getBox()
                fill(odb.Rect(box.xMin() - half, box.yMin() - half, box.xMax() + half, box.yMax() + half), (0, 170, 0))
    for inst in block.getInsts():
        if trunk.match(inst.getName()):
            box = inst.getBBox()
            fill(odb.Rect(box.xMin() - unit // 2, box.yMin() - unit // 2, box.xMax() + unit // 2, box.yMax() + unit // 2),
                 (0, 90, 0))
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(odb.Rect(box.xMin() - unit, box.yMin() - unit, box.xMax() + unit, box.yMax() + unit), (0, 0, 0))

raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(os.environ["TOP_IMAGE"], "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
