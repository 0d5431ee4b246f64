#!/usr/bin/env python3
"""Picture of the patched layout: cell density in grey, macros in green and
the patch's cells (eco_*) in red, written as a PNG with the standard library."""
import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
parser.add_argument("--prefix", default="eco_")
args = parser.parse_args()

# DEF: units, die, components
units = None
die = None
cells = []
component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)")
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if match:
                cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
if units is None or die is None or not cells:
    raise SystemExit("picture: no units, die area or placed components in " + args.def_file)

width = int((die[2] - die[0]) / units * args.scale) + 1
height = int((die[3] - die[1]) / units * args.scale) + 1
count = [[0] * width for _ in range(height)]
marks = []
macros = []
for name, master, x, y in cells:
    column = int((x - die[0]) / units * args.scale)
    row = height - 1 - int((y - die[1]) / units * args.scale)
    if master.startswith("fakeram"):
        macros.append((column, row))
    elif name.startswith(args.prefix):
        marks.append((column, row))
    elif not master.startswith(("FILLER", "DECAP", "TAPCELL")) and 0 <= row < height and 0 <= column < width:
        count[row][column] += 1
if not marks:
    raise SystemExit("picture: no cell named %s* in %s" % (args.prefix, args.def_file))

# grey by density, macros as green blocks at their origin, marks as red squares
peak = max(max(line) for line in count) or 1
pixels = [[(min(255, 40 + 215 * value // peak),) * 3 for value in line] for line in count]
for column, row in macros:
    for dy in range(-6, 1):
        for dx in range(0, 7):
            if 0 <= row + dy < height and 0 <= column + dx < width:
                pixels[row + dy][column + dx] = (60, 170, 60)
for column, row in marks:
    for dy in range(-3, 4):
        for dx in range(-3, 4):
            if 0 <= row + dy < height and 0 <= column + dx < width:
                pixels[row + dy][column + dx] = (230, 30, 30)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(args.out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print("picture: %d cells marked in %s (%d x %d)" % (len(marks), args.out, width, height))
