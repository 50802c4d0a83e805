# ==========================================================================
# congestion_map.py : picture of global-routing overflow over the floorplan
# ==========================================================================
#
# Reads the router's congestion report (global_route -congestion_report_file)
# and the placed DEF, and writes a PNG: the overflow of each gcell summed in
# tiles, dark blue (none) to red (the most), with the outlines of the
# macros in white. Plain Python, so that it needs no imaging package.
#
#   python3 flow/congestion_map.py REPORT DEF PNG [PIXELS_PER_UM]

import re
import struct
import sys
import zlib

report, def_file, png = sys.argv[1:4]
scale = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die_w = float(die.group(3)) / units
die_h = float(die.group(4)) / units

# macro outlines, sizes as placed
sizes = {"roi_quarter": (182.304, 143.1), "fakeram_256x128": (16.72, 84.0)}
boxes = []
for master, x, y, orient in re.findall(
        r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
    if master in sizes:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = float(x) / units, float(y) / units
        boxes.append((x0, y0, x0 + w, y0 + h))
if len(boxes) != 8:
    sys.exit("expected 4 quarters and 4 stream buffers in %s, found %d macros" % (def_file, len(boxes)))

entries = re.findall(
    r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(report).read())
if not entries:
    sys.exit("no overflow entries in %s" % report)

tile = 4.0
cols, rows = int(die_w / tile) + 1, int(die_h / tile) + 1
grid = [[0] * cols for _ in range(rows)]
for overflow, x0, y0, x1, y1 in entries:
    cx = (float(x0) + float(x1)) / 2
    cy = (float(y0) + float(y1)) / 2
    grid[min(int(cy / tile), rows - 1)][min(int(cx / tile), cols - 1)] += int(overflow)
peak = max(max(row) for row in grid)

width, height = int(die_w * scale), int(die_h * scale)


def colour(value):
    if value == 0:
        return (10, 10, 40)
    level = min(1.0, (value / peak) ** 0.5)
    return (int(255 * level), int(200 * (1 - abs(level - 0.5) * 2)), int(255 * (1 - level)))


pixels = []
for py in range(height):
    y = (height - 1 - py) / scale
    row = []
    for px in range(width):
        x = px / scale
        r, g, b = colour(grid[min(int(y / tile), rows - 1)][min(int(x / tile), cols - 1)])
        for x0, y0, x1, y1 in boxes:
            on_x = abs(x - x0) < 0.6 or abs(x - x1) < 0.6
            on_y = abs(y - y0) < 0.6 or abs(y - y1) < 0.6
            if (on_x and y0 <= y <= y1) or (on_y and x0 <= x <= x1):
                r, g, b = 255, 255, 255
        row.append(bytes((r, g, b)))
    pixels.append(b"\x00" + b"".join(row))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(pixels), 9)))
    out.write(chunk(b"IEND", b""))
print("%s: %d entries, %d overflow in all, peak %d in a %.0f um tile" %
      (png, len(entries), sum(int(e[0]) for e in entries), peak, tile))
