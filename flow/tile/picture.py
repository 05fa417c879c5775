# ============================================================================
# picture.py : placement picture with registers coloured by unit
# ============================================================================

import os
import re
import struct
import zlib

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB_IN"])
block = db.getChip().getBlock()
die = block.getDieArea()
scale = float(os.environ.get("PIXELS_PER_UM", "8")) / block.getDbUnitsPerMicron()
width = int(die.dx() * scale) + 1
height = int(die.dy() * scale) + 1

palette = [
    (228, 26, 28), (55, 126, 184), (77, 175, 74), (152, 78, 163), (255, 127, 0),
    (166, 86, 40), (247, 129, 191), (0, 170, 170), (200, 200, 0), (90, 90, 200),
]
white = (255, 255, 255)
logic = (190, 190, 190)
physical = (235, 235, 235)

# Registers keep their RTL path, so the unit is the name up to the depth
# asked for (UNIT_DEPTH levels of hierarchy).
depth = int(os.environ.get("UNIT_DEPTH", "1"))


def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name.replace("\\", ""))
    if len(parts) == 1:
        return "top level"
    return ".".join(parts[:min(depth, len(parts) - 1)])


pixels = [[white] * width for _ in range(height)]


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(max(y0, 0), min(y1, height)):
        row = pixels[height - 1 - y]
        for x in range(max(x0, 0), min(x1, width)):
            row[x] = colour


units = {"clock gates": (0, 0, 0)}
registers = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    if master.getType() != "CORE":
        paint(inst.getBBox(), physical)
    elif master.getName().startswith("ICG"):
        registers.append(inst)
    elif master.isSequential() and unit_of(inst.getName()):
        registers.append(inst)
    else:
        paint(inst.getBBox(), logic)

for inst in registers:
    unit = "clock gates" if inst.getMaster().getName().startswith("ICG") else unit_of(inst.getName())
    if unit not in units:
        units[unit] = palette[len(units) % len(palette)]
    paint(inst.getBBox(), units[unit])

core = block.getCoreArea()
for x in range(int((core.xMin() - die.xMin()) * scale), int((core.xMax() - die.xMin()) * scale)):
    pixels[height - 1 - int((core.yMin() - die.yMin()) * scale)][x] = (0, 0, 0)
    pixels[height - 1 - int((core.yMax() - die.yMin()) * scale) + 1][x] = (0, 0, 0)

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


output = os.environ["PICTURE"]
with open(output, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))

with open(os.path.splitext(output)[0] + ".legend.txt", "w") as handle:
    handle.write("grey: logic, light grey: taps and fill, other colours: registers of a unit\n")
    for unit, colour in sorted(units.items()):
        handle.write(f"#{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}  {unit}\n")
print(f"picture: {output}, {width} x {height} px, {len(units)} units")
