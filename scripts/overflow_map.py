#!/usr/bin/env python3
"""Map of a global route's overflow over the top's die.

Reads a congestion report that OpenROAD's global_route writes
(-congestion_report_file), sums the overflow of its gcells in square tiles
and writes a plain PPM picture: black where no tile overflows, the slices'
outlines in grey-blue, and tiles from yellow (one track short) to red (twelve
or more short). The slices' outline is taken from the die and slice sizes
given on the command line, as the floorplan places them.

    overflow_map.py REPORT OUT.ppm [--tile 2.0] [--scale 3]

Prints the total overflow read and the largest tile sum; exits 1 when the
report holds no overflow entry it can parse.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("out")
parser.add_argument("--tile", type=float, default=2.0)
parser.add_argument("--scale", type=int, default=3)
parser.add_argument("--die", type=float, nargs=2, default=(552.2, 203.4))
parser.add_argument("--slice", type=float, nargs=2, default=(125.55, 83.7))
parser.add_argument("--channels", type=float, nargs=4, default=(10.0, 10.0, 12.0, 12.0),
                    help="side, column, edge and spine channel widths in um")
args = parser.parse_args()

width, height = args.die
side, column, edge, spine = args.channels
slice_w, slice_h = args.slice
slices = []
for col in range(4):
    x0 = side + col * (slice_w + column)
    slices.append((x0, edge, x0 + slice_w, edge + slice_h))
    slices.append((x0, edge + slice_h + spine, x0 + slice_w, edge + 2 * slice_h + spine))

nx = int(width / args.tile) + 1
ny = int(height / args.tile) + 1
tiles = [[0] * nx for _ in range(ny)]
total = 0
entries = 0
pattern = re.compile(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)")
with open(args.report) as report:
    for match in pattern.finditer(report.read()):
        overflow = int(match.group(1))
        x, y = float(match.group(2)), float(match.group(3))
        i, j = int(x / args.tile), int(y / args.tile)
        if not (0 <= i < nx and 0 <= j < ny):
            sys.exit(f"overflow_map: gcell at ({x}, {y}) lies off the die")
        tiles[j][i] += overflow
        total += overflow
        entries += 1
if not entries:
    sys.exit("overflow_map: no overflow entry found in the report")


def in_slice(x, y):
    return any(a <= x < c and b <= y < d for a, b, c, d in slices)


with open(args.out, "w") as out:
    out.write(f"P3\n{nx * args.scale} {ny * args.scale}\n255\n")
    for j in range(ny - 1, -1, -1):
        row = []
        for i in range(nx):
            value = tiles[j][i]
            if value:
                share = min(1.0, value / 12.0)
                colour = (255, int(255 * (1 - share)), 0)
            elif in_slice((i + 0.5) * args.tile, (j + 0.5) * args.tile):
                colour = (60, 60, 90)
            else:
                colour = (20, 20, 20)
            row.extend([colour] * args.scale)
        line = " ".join(f"{r} {g} {b}" for r, g, b in row)
        for _ in range(args.scale):
            out.write(line + "\n")
print(f"overflow {total} in {entries} gcells; largest tile {max(max(r) for r in tiles)}")
