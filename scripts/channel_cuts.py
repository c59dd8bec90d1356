#!/usr/bin/env python3
"""Lower bound of the horizontal routing demand in each channel of the top.

Reads the pin file of scripts/channel_cuts.tcl. For every vertical cut line
at x, a net whose pins lie on both sides of x needs at least one horizontal
track there, in the channel that holds its pins: the north edge channel, the
spine or the south edge channel. A net with pins in more than one of them is
counted apart, since it may cross in any. Slices block M2 to M6 and M8 is for
power, so only these channels carry horizontal wire across a column.

Usage: channel_cuts.py PINS [--step UM] [--capacity TRACKS]
Prints one line per cut and marks each cut over the capacity; exits 2 when
any cut is over it. Exits 1 when the file holds no block or no net, so that
an empty dump never reads as a clean floorplan. The capacity of 520 is the
derated M2, M4 and M6 tracks of a 12 um channel less the M2 rails.
"""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins")
    parser.add_argument("--step", type=float, default=5.0)
    parser.add_argument("--capacity", type=int, default=520)
    args = parser.parse_args()

    blocks, nets = [], []
    with open(args.pins) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "block":
                blocks.append(tuple(float(v) for v in fields[2:6]))
            elif fields[0] == "net":
                nets.append([tuple(float(v) for v in p.split(",")) for p in fields[1:]])
            else:
                sys.exit(f"unparsed line: {line.strip()}")
    if not blocks or not nets:
        sys.exit("no block or no net in the pin file")

    rows = sorted({(b[1], b[3]) for b in blocks})
    if len(rows) != 2:
        sys.exit(f"expected two rows of blocks, found {len(rows)}")
    (south_low, south_high), (north_low, north_high) = rows
    die_width = max(max(x for x, _ in net) for net in nets)

    def channel(y):
        if y <= south_low + 0.5:
            return "S"
        if south_high - 0.5 <= y <= north_low + 0.5:
            return "C"
        if y >= north_high - 0.5:
            return "N"
        return "V"

    spans = []
    for net in nets:
        xs = [x for x, _ in net]
        used = {channel(y) for _, y in net} & {"N", "C", "S"}
        spans.append((min(xs), max(xs), "".join(sorted(used))))

    worst = 0
    print("   x      north  spine  south  several")
    x = args.step
    while x < die_width:
        count = {"N": 0, "C": 0, "S": 0, "several": 0}
        for low, high, used in spans:
            if low < x < high and used:
                count[used if len(used) == 1 else "several"] += 1
        peak = max(count["N"], count["C"], count["S"])
        worst = max(worst, peak)
        mark = "  over" if peak > args.capacity else ""
        print(f"{x:7.1f} {count['N']:6d} {count['C']:6d} {count['S']:6d} {count['several']:8d}{mark}")
        x += args.step
    print(f"worst channel cut {worst} against {args.capacity}")
    if worst > args.capacity:
        sys.exit(2)


if __name__ == "__main__":
    main()
