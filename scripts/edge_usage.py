#!/usr/bin/env python3
"""Routing demand at gcell edges"""

import argparse
import sys
from collections import defaultdict

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def read_guides(path):
    boxes = defaultdict(list)
    with open(path) as guide:
        for line in guide:
            fields = line.split()
            if len(fields) == 5:
                x_low, y_low, x_high, y_high = (int(value) for value in fields[:4])
                boxes[fields[4]].append((x_low, y_low, x_high, y_high))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Count the guide segments that cross given gcell edges")
    parser.add_argument("--guide", required=True, help="the global router's guide file")
    parser.add_argument("--edge", action="append", required=True,
                        help="x,y in um of a gcell's lower left corner; its left and right edges are counted")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    # Read the guides of every net
    print(f"edge_usage: reading {args.guide}")
    boxes = read_guides(args.guide)
    if not any(boxes.get(layer) for layer in HORIZONTAL):
        print("edge_usage: FAIL no horizontal guides found")
        return 1

    # Count the segments that run across each side of each gcell, layer by layer
    size = round(args.gcell * args.dbu)
    print(f"{'gcell (um)':>20} {'side':>6} " + " ".join(f"{layer:>4}" for layer in HORIZONTAL) + "  total")
    for edge in args.edge:
        x_um, y_um = (float(value) for value in edge.split(","))
        x = round(x_um * args.dbu)
        y = round(y_um * args.dbu)
        for side, boundary in (("left", x), ("right", x + size)):
            counts = []
            for layer in HORIZONTAL:
                counts.append(sum(1 for x_low, y_low, x_high, y_high in boxes[layer]
                                  if x_low < boundary < x_high and y_low <= y and y_high >= y + size))
            print(f"{x_um:>9.2f},{y_um:<9.2f} {side:>6} " + " ".join(f"{count:>4}" for count in counts)
                  + f"  {sum(counts):>5}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
