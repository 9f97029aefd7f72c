"""Horizontal usage of the global route guides, per gcell, as a PNG map."""
import re
import struct
import sys
import zlib
from collections import defaultdict

guide_path, def_path, png_path = sys.argv[1:4]
PITCH = {"M2": 36, "M4": 48}      # track pitch in database units
ADJUSTMENT = 0.75                 # capacity left by the flow's layer adjustment

# GUIDES
usage = defaultdict(int)
gcell = None
with open(guide_path) as guides:
    for line in guides:
        parts = line.split()
        if len(parts) != 5 or parts[4] not in PITCH:
            continue
        x0, y0, x1, y1 = map(int, parts[:4])
        height = y1 - y0
        gcell = gcell or height
        if x1 - x0 <= height:
            continue
        for column in range(x0 // height, x1 // height):
            usage[(column, y0 // height)] += 1

capacity = sum(gcell / pitch for pitch in PITCH.values()) * ADJUSTMENT

# DIE AND MACROS
text = open(def_path).read()
die = list(map(int, re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()))
columns, rows = die[2] // gcell + 1, die[3] // gcell + 1
macros = []
for name, x, y in re.findall(r"- (\S+) fakeregfile_64x64 .*?\( (\d+) (\d+) \)", text):
    macros.append((name, int(x), int(y), int(x) + 8360, int(y) + 28000))

# MACRO ENDS
# Rows just above and below each buffer, across its width plus a gcell.
print(f"gcell {gcell / 1000:.2f} um, horizontal capacity {capacity:.1f} tracks")
print(f"{'macro':40s} {'end':6s} {'mean':>6s} {'peak':>6s}")
for name, x0, y0, x1, y1 in macros:
    for end, row in (("south", y0 // gcell - 1), ("north", y1 // gcell)):
        cells = [usage[(c, r)] / capacity for c in range(x0 // gcell - 1, x1 // gcell + 2)
                 for r in (row, row + (1 if end == "north" else -1))]
        print(f"{name:40s} {end:6s} {sum(cells) / len(cells):6.2f} {max(cells):6.2f}")

# CROSSING STRIPS
# Wires that pass both columns run between the ends of two buffers that
# follow each other in y, or beyond the first and last buffer.
left = min(m[1] for m in macros) // gcell - 1
right = max(m[3] for m in macros) // gcell + 1
ends = sorted(macros, key=lambda m: m[2])
strips = [("south of " + ends[0][0], 0, ends[0][2])]
strips += [(f"{low[0]} to {high[0]}", low[4], high[2]) for low, high in zip(ends, ends[1:])]
strips.append(("north of " + ends[-1][0], ends[-1][4], die[3]))
print(f"{'strip':60s} {'um':>5s} {'mean':>6s} {'peak':>6s}")
for name, bottom, top in strips:
    cells = [usage[(c, r)] / capacity for c in range(left, right + 1)
             for r in range(bottom // gcell, (top - 1) // gcell + 1)]
    print(f"{name:60s} {(top - bottom) / 1000:5.2f} {sum(cells) / len(cells):6.2f} {max(cells):6.2f}")
everything = [usage[(c, r)] / capacity for c in range(columns) for r in range(rows)]
print(f"{'whole partition':40s} {'':6s} {sum(everything) / len(everything):6.2f} {max(everything):6.2f}")

# PICTURE
scale = 4
pixels = []
for r in reversed(range(rows)):
    line = bytearray()
    for c in range(columns):
        ratio = min(usage[(c, r)] / capacity, 1.2) / 1.2
        colour = (int(255 * ratio), int(255 * (1 - abs(ratio - 0.5) * 2)), int(255 * (1 - ratio)))
        inside = any(x0 <= c * gcell < x1 and y0 <= r * gcell < y1 for _, x0, y0, x1, y1 in macros)
        if inside:
            colour = (40, 40, 40)
        line += bytes(colour) * scale
    pixels += [bytes(line)] * scale
raw = b"".join(b"\x00" + line for line in pixels)
width, height = columns * scale, rows * scale


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
