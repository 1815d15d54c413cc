#!/usr/bin/env python3
# Supply feed points for sign-off

import argparse
import re
import sys

START = "# Supply feed points"


def feed_points(bump_file):
    points = {}
    with open(bump_file) as bumps:
        for line in bumps:
            fields = line.split()
            if not fields:
                continue
            # net, layer, bump site, feed point
            net, layer, _, _, x, y = fields
            points.setdefault(net, []).append((layer, float(x), float(y)))
    return points


def toml_lines(points):
    lines = [START]
    for net in sorted(points):
        entries = ", ".join(f'["{layer}", {x:.4f}, {y:.4f}]' for layer, x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bumps", help="bump list of the floorplan: NET LAYER X Y a line")
    parser.add_argument("config", help="sign-off configuration whose feed points are rewritten")
    parser.add_argument("--check", action="store_true",
                        help="fail if the configuration's feed points differ, and write nothing")
    args = parser.parse_args()

    # Read the bumps
    points = feed_points(args.bumps)
    for net, entries in sorted(points.items()):
        print(f"power sources: {net} fed at {len(entries)} bumps")

    # Replace the block from its heading to the next blank line
    with open(args.config) as config:
        lines = config.read().split("\n")
    if START not in lines:
        sys.exit(f"power sources: no '{START}' block in {args.config}")
    first = lines.index(START)
    last = first
    while last < len(lines) and lines[last].strip():
        last += 1
    if args.check:
        if lines[first:last] != toml_lines(points):
            sys.exit(f"power sources: {args.config} does not hold the feed points of {args.bumps}")
        print(f"power sources: {args.config} holds the feed points of {args.bumps}")
        return
    lines[first:last] = toml_lines(points)
    with open(args.config, "w") as config:
        config.write("\n".join(lines))
    print(f"power sources: wrote {args.config}")


if __name__ == "__main__":
    main()
