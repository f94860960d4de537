#!/usr/bin/env python3
# Wight-DPD release 1.1 layout picture

import os
import sys

import numpy

# Take the colors, lettering and drawing helpers of the release picture
# Its own drawing starts at the argument check, which is left out.
release = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "picture.py")
source = open(release).read()
exec(compile(source[:source.index("if len(sys.argv) != 4:")], release, "exec"))

# Dim the units so that the marked cells stand out
for key in list(COLORS):
    if key != "pin":
        COLORS[key] = tuple(int(0.45 * value) for value in COLORS[key])
COLORS["spare"] = (0, 235, 255)
COLORS["changed"] = (255, 255, 255)
LEGEND.append(("spare", "SPARE CELLS"))
LEGEND.append(("changed", "NEW AND CHANGED CELLS"))
MARK_PIXELS = 5

if len(sys.argv) != 5:
    sys.exit("usage: picture.py CELLS_TSV MARKS_TSV PNG WIDTH")
rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[1])]
marks = dict(reversed(line.rstrip("\n").split("\t")) for line in open(sys.argv[2]) if line.strip())
die = [float(value) for value in rows[0][1:5]]
width = int(sys.argv[4])
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
image = numpy.full((height, width, 3), 20, dtype=numpy.uint8)
print("picture: drawing %d objects, %d of them marked, at %.1f pixels per um" % (len(rows) - 1, len(marks), scale))
if not marks:
    sys.exit("picture: %s marks no cell" % sys.argv[2])

units = propagate_units(rows[1:])


def box_of(fields):
    x0, y0, x1, y1 = [float(value) for value in fields[1:5]]
    left = int((x0 - die[0]) * scale)
    right = max(left + 1, int((x1 - die[0]) * scale))
    top = height - max(int((y0 - die[1]) * scale), 1)
    bottom = height - int((y1 - die[1]) * scale)
    return left, right, top, bottom


# Draw the layout as the release picture does, dimmed
order = {"macro": 0, "fill": 1, "tap": 2, "cell": 3, "pin": 4}
for fields in sorted(rows[1:], key=lambda fields: order[fields[0]]):
    kind, name = fields[0], fields[5]
    left, right, top, bottom = box_of(fields)
    color = COLORS["pin"] if kind == "pin" else color_of(name, kind, units)
    image[max(bottom, 0):top, max(left, 0):right] = color
    if kind == "macro":
        image[max(bottom, 0):top, [max(left, 0), right - 1]] = (230, 230, 230)
        image[[max(bottom, 0), top - 1], max(left, 0):right] = (230, 230, 230)

# Mark the spare and the new cells, each at least a few pixels wide
found = 0
for fields in rows[1:]:
    if fields[0] != "cell" or fields[5] not in marks:
        continue
    found += 1
    left, right, top, bottom = box_of(fields)
    centre_x, centre_y = (left + right) // 2, (top + bottom) // 2
    half = MARK_PIXELS // 2
    left, right = min(left, centre_x - half), max(right, centre_x + half + 1)
    bottom, top = min(bottom, centre_y - half), max(top, centre_y + half + 1)
    image[max(bottom, 0):min(top, height), max(left, 0):min(right, width)] = COLORS[marks[fields[5]]]
if found != len(marks):
    sys.exit("picture: %d of %d marked cells are not in %s" % (len(marks) - found, len(marks), sys.argv[1]))

image = numpy.concatenate([image, legend(width, max(1, width // 800))])
write_png(sys.argv[3], image)
print("picture: wrote %s" % sys.argv[3])
