import os
import struct
import sys
import zlib

import odb

# Arguments come from the environment: PLACEMENT_ODB, PLACEMENT_PNG and
# PLACEMENT_SCALE (pixels per um).
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["PLACEMENT_ODB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
scale = float(os.environ.get("PLACEMENT_SCALE", "0.15"))
die = block.getDieArea()
width = int(die.dx() / dbu * scale) + 1
height = int(die.dy() / dbu * scale) + 1

# UNIT COLOURS
colours = {
    "u_control": (31, 119, 180),
    "u_reg_cdc": (23, 190, 207),
    "u_input_stage": (255, 127, 14),
    "u_sample_store": (214, 39, 40),
    "u_lane_array": (44, 160, 44),
    "u_channel_est": (148, 103, 189),
    "u_combiner": (140, 86, 75),
}
other = (127, 127, 127)
macro = (60, 60, 60)
pixels = bytearray([255] * (width * height * 3))


def paint(box, colour):
    x0 = int(box.xMin() / dbu * scale)
    x1 = max(x0 + 1, int(box.xMax() / dbu * scale))
    y0 = int(box.yMin() / dbu * scale)
    y1 = max(y0 + 1, int(box.yMax() / dbu * scale))
    for y in range(y0, min(y1, height)):
        row = (height - 1 - y) * width
        for x in range(x0, min(x1, width)):
            pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)


for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        paint(inst.getBBox(), macro)
        continue
    if master.getType() != "CORE":
        continue
    unit = inst.getName().split("/")[0]
    paint(inst.getBBox(), colours.get(unit, other))

# PNG
raw = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
with open(os.environ["PLACEMENT_PNG"], "wb") as handle:
    handle.write(png)
print(f"placement_image: {os.environ['PLACEMENT_PNG']} {width}x{height} {len(png)} bytes")
