"""Sums a global-route congestion report over squares of the core.

usage: congestion_grid.py REPORT [SQUARE_UM]

Prints the overflow summed over squares of SQUARE_UM (20 by default), rows from north to
south, and the total by layer. A line that is not understood stops the script.
"""
import collections
import re
import sys

path = sys.argv[1]
square = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0

box = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
info = re.compile(r"capacity:(\d+) usage:(\d+) overflow:(\d+)")
grid = collections.Counter()
layers = collections.Counter()
overflow = None
markers = 0
with open(path) as report:
    for number, line in enumerate(report, 1):
        text = line.strip()
        if not text or text.startswith(("violation type:", "srcs:")):
            continue
        found = info.search(text)
        if found:
            overflow = int(found.group(3))
            continue
        found = box.search(text)
        if found and overflow is not None:
            x0, y0, x1, y1 = (float(v) for v in found.groups()[:4])
            cell = (int((x0 + x1) / 2 // square), int((y0 + y1) / 2 // square))
            grid[cell] += overflow
            layers[found.group(5)] += overflow
            markers += 1
            overflow = None
            continue
        sys.exit(f"{path}:{number}: line not understood: {text}")

if not markers:
    print("no congestion markers")
    sys.exit(0)
xs = sorted({x for x, _ in grid})
ys = sorted({y for _, y in grid}, reverse=True)
print("y \\ x " + "".join(f"{x * square:>8.0f}" for x in xs))
for y in ys:
    print(f"{y * square:>5.0f} " + "".join(f"{grid[(x, y)]:>8d}" for x in xs))
print("by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
print(f"markers {markers}, overflow {sum(grid.values())}")
