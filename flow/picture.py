#!/usr/bin/env python3
# Wight-DPD placement picture

import struct
import sys
import zlib

import numpy

COLORS = {
    "u_forward": (80, 160, 255),
    "u_correlator": (90, 210, 120),
    "u_solver": (240, 170, 60),
    "u_capture": (220, 90, 200),
    "u_regs": (240, 230, 90),
    "u_sequencer": (240, 230, 90),
    "u_bridge": (255, 120, 100),
    "u_sram": (150, 230, 230),
    "macro": (110, 110, 120),
    "tap": (55, 55, 60),
    "other": (170, 170, 170),
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def color_of(name, kind):
    if kind in ("macro", "tap"):
        return COLORS[kind]
    unit = name.split(".")[0]
    if unit.startswith("u_sram"):
        return COLORS["u_sram"]
    return COLORS.get(unit, COLORS["other"])


if len(sys.argv) != 4:
    sys.exit("usage: picture.py CELLS_TSV PNG WIDTH")
rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[1])]
die = [float(value) for value in rows[0][1:5]]
width = int(sys.argv[3])
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
image = numpy.full((height, width, 3), 20, dtype=numpy.uint8)
print("picture: drawing %d objects at %.1f pixels per um" % (len(rows) - 1, scale))

# Draw macros first, then cells, then pins on top
order = {"macro": 0, "tap": 1, "cell": 2, "pin": 3}
for fields in sorted(rows[1:], key=lambda fields: order[fields[0]]):
    kind, name = fields[0], fields[5]
    x0, y0, x1, y1 = [float(value) for value in fields[1:5]]
    left = int((x0 - die[0]) * scale)
    right = max(left + 1, int((x1 - die[0]) * scale))
    top = height - max(int((y0 - die[1]) * scale), 1)
    bottom = height - int((y1 - die[1]) * scale)
    color = (255, 60, 60) if kind == "pin" else color_of(name, kind)
    image[max(bottom, 0):top, max(left, 0):right] = color
    if kind == "macro":
        image[max(bottom, 0):top, [max(left, 0), right - 1]] = (230, 230, 230)
        image[[max(bottom, 0), top - 1], max(left, 0):right] = (230, 230, 230)

write_png(sys.argv[2], image)
print("picture: wrote %s" % sys.argv[2])
