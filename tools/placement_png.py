#!/usr/bin/env python3

import re
import struct
import sys
import zlib

if len(sys.argv) != 3:
    sys.exit("usage: placement_png.py PLACED_SVG OUT_PNG")

rect_re = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" stroke="[^"]*" fill="([^"]*)"')

# USED BELS PER TILE
# Tiles sit on a 50-unit pitch in nextpnr's drawing; each becomes a 5x5 pixel
# block shaded by its number of placed cells.
size_re = re.compile(r'viewBox="0 0 ([\d.]+) ([\d.]+)"')
text = open(sys.argv[1]).read()
size = size_re.search(text)
if not size:
    sys.exit("placement_png: no viewBox in %s" % sys.argv[1])
PITCH, BLOCK = 50.0, 5
columns = int(float(size.group(1)) / PITCH) + 1
rows = int(float(size.group(2)) / PITCH) + 1
used = [[0] * columns for _ in range(rows)]
count = 0
for match in rect_re.finditer(text):
    x, y, w, h, fill = match.groups()
    if fill == "none" or fill.upper() == "#FFF":
        continue
    used[int(float(y) / PITCH)][int(float(x) / PITCH)] += 1
    count += 1
if count == 0:
    sys.exit("placement_png: no placed cell found in %s" % sys.argv[1])

# IMAGE
levels = sorted(value for line in used for value in line if value)
full = levels[int(len(levels) * 0.95)]
WIDTH, height = columns * BLOCK, rows * BLOCK
raw = bytearray()
for pixel_row in range(height):
    raw.append(0)
    for pixel_column in range(WIDTH):
        value = used[pixel_row // BLOCK][pixel_column // BLOCK]
        level = min(1.0, value / full)
        edge = pixel_row % BLOCK == BLOCK - 1 or pixel_column % BLOCK == BLOCK - 1
        if value:
            raw += bytes((int(255 - 75 * level), int(235 * (1 - level)), int(215 * (1 - level))))
        else:
            raw += bytes((235, 235, 235) if edge else (250, 250, 250))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b"")
open(sys.argv[2], "wb").write(png)
print("%d placed cells drawn into %s (%dx%d)" % (count, sys.argv[2], WIDTH, height))
