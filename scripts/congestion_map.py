#!/usr/bin/env python3
"""Print the global-route overflow of a congestion report as a coarse map, north up."""

import argparse
import collections
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--step", type=float, default=200.0, help="map cell size, um")
    args = parser.parse_args()

    text = open(args.report).read()
    pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+).*?"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    overflow = collections.Counter()
    kinds = collections.Counter()
    for kind, amount, x0, y0, x1, y1 in pattern.findall(text):
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        overflow[(int(x // args.step), int(y // args.step))] += int(amount)
        kinds[kind] += int(amount)
    if not overflow:
        print("no overflow")
        return
    columns = max(c for c, _ in overflow) + 1
    rows = max(r for _, r in overflow) + 1
    print("overflow by direction: " + ", ".join(f"{k.lower()} {v}" for k, v in sorted(kinds.items())))
    print("y \\ x " + "".join(f"{c * args.step:>7.0f}" for c in range(columns)))
    for row in range(rows - 1, -1, -1):
        print(f"{row * args.step:>5.0f} " + "".join(f"{overflow.get((c, row), 0):>7}" for c in range(columns)))


if __name__ == "__main__":
    main()
