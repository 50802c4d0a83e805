# ==========================================================================
# pins.py : pin groups, edges and bit order of an abstract LEF
# ==========================================================================

import re
import sys
from collections import defaultdict

# Each signal pin's first rectangle gives its layer and centre. A bus is
# listed with the centres of its bit 0 and its last bit, so its order on
# the edge shows, and its pitch is the step between neighbouring bits.
lef_file, report_file = sys.argv[1], sys.argv[2]
text = open(lef_file).read()
macro = re.search(r"^MACRO (\S+)", text, re.M).group(1)
width, height = (float(value) for value in re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M).groups())

pins = {}
for found in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.M | re.S):
    name, body = found.groups()
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    rectangle = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
    if rectangle is None:
        sys.exit("pin %s has no rectangle" % name)
    layer = rectangle.group(1)
    x0, y0, x1, y1 = (float(value) for value in rectangle.groups()[1:])
    pins[name] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
if not pins:
    sys.exit("no signal pin in %s" % lef_file)


def edge(x, y):
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


buses = defaultdict(dict)
for name, place in pins.items():
    found = re.match(r"(.+)\[(\d+)\]$", name)
    base, bit = (found.group(1), int(found.group(2))) if found else (name, 0)
    buses[base][bit] = place

lines = ["pins of %s from %s, %.3f x %.3f um, centres in um" % (macro, lef_file, width, height),
         "%-18s %5s %-6s %-5s %-22s %-22s %8s" % ("pin", "bits", "edge", "layer", "bit 0", "last bit", "pitch")]
rows = []
for base, bits in buses.items():
    first, last = bits[min(bits)], bits[max(bits)]
    sides = {edge(x, y) for _, x, y in bits.values()}
    layers = {layer for layer, _, _ in bits.values()}
    steps = sorted(abs(bits[bit][1] - bits[bit - 1][1]) + abs(bits[bit][2] - bits[bit - 1][2])
                   for bit in bits if bit - 1 in bits)
    pitch = "%.3f" % steps[len(steps) // 2] if steps else "-"
    along = first[1] if sides <= {"south", "north"} else first[2]
    row = "%-18s %5d %-6s %-5s %-22s %-22s %8s" % (
        base, len(bits), "/".join(sorted(sides)), "/".join(sorted(layers)),
        "(%.3f, %.3f)" % first[1:], "(%.3f, %.3f)" % last[1:], pitch)

    # A bus whose bits run in more than one stretch, or turn back, is listed
    # stretch by stretch.
    index = 1 if sides <= {"south", "north"} else 2
    stretches = []
    for bit in sorted(bits):
        here = bits[bit][index]
        if stretches and bit - 1 == stretches[-1][1]:
            step = here - bits[bit - 1][index]
            start, end, direction = stretches[-1]
            if abs(step) <= 2 * float(pitch) and direction in (0, (step > 0) - (step < 0)):
                stretches[-1] = [start, bit, (step > 0) - (step < 0)]
                continue
        stretches.append([bit, bit, 0])
    if len(stretches) > 1:
        for start, end, direction in stretches:
            row += "\n  bits %d to %d: %.3f to %.3f, %s" % (start, end, bits[start][index], bits[end][index],
                                                          "rising" if direction >= 0 else "falling")
    rows.append((min(sides), along, row))
lines += [row for _, _, row in sorted(rows)]
lines.append("RESULT pins %s: %d pins in %d groups" % (macro, len(pins), len(buses)))
open(report_file, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
