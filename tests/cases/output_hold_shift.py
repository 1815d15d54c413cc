#!/usr/bin/env python3
"""A repair table whose reading of sign-off's worst output end is 25 ps off."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("repair")
    parser.add_argument("signoff")
    parser.add_argument("output")
    parser.add_argument("--shift-ps", type=float, default=25.0)
    args = parser.parse_args()

    # Find sign-off's worst output end
    worst = None
    with open(args.signoff) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[:3] == ["slack", "min", "output hold"] and (worst is None or float(words[4]) < worst[1]):
                worst = (words[5], float(words[4]))
    if worst is None:
        print(f"output_hold_shift: no output hold item in {args.signoff}")
        return 1

    # Shift its repair reading
    shifted = 0
    with open(args.repair) as source, open(args.output, "w") as target:
        for line in source:
            words = line.rstrip("\n").split("\t")
            if words[0] == worst[0]:
                words[1] = f"{float(words[1]) + args.shift_ps:.1f}"
                shifted += 1
            target.write("\t".join(words) + "\n")
    if shifted != 1:
        print(f"output_hold_shift: {worst[0]} is not in {args.repair}")
        return 1
    print(f"output_hold_shift: {worst[0]} read {args.shift_ps:g} ps later in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
