#!/usr/bin/env python3
# Drop split by layer at a point

import argparse
import csv
import sys


def read_map(path):
    cells = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            cells.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]),
                          float(row["value (mV)"])))
    if not cells:
        sys.exit(f"ir split: no cells in {path}")
    return cells


def near(cells, x, y, radius):
    values = [value for x0, y0, x1, y1, value in cells
              if x0 - radius <= x <= x1 + radius and y0 - radius <= y <= y1 + radius]
    return max(values) if values else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of NET.LAYER.csv drop maps")
    parser.add_argument("net")
    parser.add_argument("x", type=float, nargs="?", help="default: the worst pin of NET.voltage.csv")
    parser.add_argument("y", type=float, nargs="?")
    parser.add_argument("--instance", help="take the worst pin of this instance")
    parser.add_argument("--radius", type=float, default=4.0)
    args = parser.parse_args()

    # Find the worst pin, of the die or of one instance
    if args.x is None:
        worst = None
        with open(f"{args.folder}/{args.net}.voltage.csv") as handle:
            for row in csv.DictReader(handle):
                if args.instance and row["Instance"] != args.instance:
                    continue
                volts = float(row["Voltage"])
                drop = -volts if args.net == "VDD" else volts
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
        if worst is None:
            sys.exit(f"ir split: no pin of {args.instance or 'any instance'} in {args.net}.voltage.csv")
        _, instance, args.x, args.y = worst
        print(f"{args.net}: worst pin of {instance}")

    # Print each layer's worst drop near the point and over the die
    print(f"{args.net} near ({args.x}, {args.y}), within {args.radius} um")
    print("layer  near (mV)  die worst (mV)  die mean (mV)")
    for layer in ["M9", "M8", "M7", "M6", "M5", "M4", "M3", "M2", "M1"]:
        cells = read_map(f"{args.folder}/{args.net}.{layer}.csv")
        values = [cell[4] for cell in cells if cell[4] > 0]
        local = near(cells, args.x, args.y, args.radius)
        local_text = f"{local:9.2f}" if local is not None else "        -"
        print(f"{layer:5}  {local_text}  {max(values):14.2f}  {sum(values) / len(values):13.2f}")


if __name__ == "__main__":
    main()
