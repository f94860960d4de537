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
    "fill": (38, 38, 44),
    "other": (170, 170, 170),
    "spare": (0, 235, 235),
    "pin": (255, 60, 60),
}

# Legend lettering, 5 x 7 pixels a glyph
GLYPHS = {
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}

LEGEND = [
    ("u_forward", "FORWARD PATH"),
    ("u_correlator", "CORRELATOR"),
    ("u_solver", "SOLVER"),
    ("u_capture", "CAPTURE"),
    ("u_regs", "REGISTERS AND SEQUENCER"),
    ("u_bridge", "APB BRIDGE"),
    ("u_sram", "SRAM WRAPPERS"),
    ("macro", "SRAM MACROS"),
    ("tap", "TAP CELLS"),
    ("fill", "FILL"),
    ("other", "BUFFERS AND TOP LEVEL"),
    ("spare", "SPARE CELLS"),
    ("pin", "PINS"),
]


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


def draw_text(image, text, left, top, size):
    for glyph in text:
        rows = GLYPHS[glyph].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * size
                    x = left + column * size
                    image[y:y + size, x:x + size] = (235, 235, 235)
        left += 6 * size
    return left


def legend(width, size):
    swatch = 7 * size
    line = swatch + 4 * size
    band = numpy.full((2 * line + 2 * size, width, 3), 20, dtype=numpy.uint8)
    left, top = 2 * size, size
    for key, label in LEGEND:
        span = swatch + 2 * size + 6 * size * len(label) + 4 * size
        if left + span > width:
            left, top = 2 * size, top + line
        band[top - 1:top + swatch + 1, left - 1:left + swatch + 1] = (150, 150, 150)
        band[top:top + swatch, left:left + swatch] = COLORS[key]
        left = draw_text(band, label, left + swatch + 2 * size, top, size) + 4 * size
    return band


def unit_of(name):
    if name.startswith("spare_"):
        return "spare"
    unit = name.split(".")[0] if "." in name else ""
    if unit.startswith("u_sram"):
        return "u_sram"
    return unit if unit in COLORS else ""


def propagate_units(rows):
    """Give unnamed cells the unit most of their small nets lead to."""
    units = {}
    members = {}
    for fields in rows:
        if fields[0] != "cell":
            continue
        units[fields[5]] = unit_of(fields[5])
        for net in fields[6].split() if len(fields) > 6 else []:
            members.setdefault(net, []).append(fields[5])
    nets_of = {}
    for net, names in members.items():
        for name in names:
            nets_of.setdefault(name, []).append(net)
    for _ in range(40):
        changes = {}
        for name, unit in units.items():
            if unit:
                continue
            votes = {}
            for net in nets_of.get(name, []):
                for other in members[net]:
                    if units[other]:
                        votes[units[other]] = votes.get(units[other], 0) + 1
            if votes:
                changes[name] = max(sorted(votes), key=votes.get)
        if not changes:
            break
        units.update(changes)
    return units


def color_of(name, kind, units):
    if kind in ("macro", "tap", "fill"):
        return COLORS[kind]
    return COLORS.get(units.get(name, ""), COLORS["other"])


if len(sys.argv) != 4:
    sys.exit("usage: picture.py CELLS_TSV PNG WIDTH")
rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[1])]
die = [float(value) for value in rows[0][1:5]]
width = int(sys.argv[3])
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
image = numpy.full((height, width, 3), 20, dtype=numpy.uint8)
print("picture: drawing %d objects at %.1f pixels per um" % (len(rows) - 1, scale))

units = propagate_units(rows[1:])
named = sum(1 for unit in units.values() if unit)
print("picture: %d of %d cells placed in a unit" % (named, len(units)))

# Draw macros first, then cells, then pins on top
order = {"macro": 0, "fill": 1, "tap": 2, "cell": 3, "pin": 4}
for fields in sorted(rows[1:], key=lambda fields: order[fields[0]]):
    kind, name = fields[0], fields[5]
    x0, y0, x1, y1 = [float(value) for value in fields[1:5]]
    left = int((x0 - die[0]) * scale)
    right = max(left + 1, int((x1 - die[0]) * scale))
    top = height - max(int((y0 - die[1]) * scale), 1)
    bottom = height - int((y1 - die[1]) * scale)
    color = COLORS["pin"] if kind == "pin" else color_of(name, kind, units)
    image[max(bottom, 0):top, max(left, 0):right] = color
    if kind == "macro":
        image[max(bottom, 0):top, [max(left, 0), right - 1]] = (230, 230, 230)
        image[[max(bottom, 0), top - 1], max(left, 0):right] = (230, 230, 230)

# Add the legend under the die
image = numpy.concatenate([image, legend(width, max(1, width // 800))])
write_png(sys.argv[2], image)
print("picture: wrote %s" % sys.argv[2])
