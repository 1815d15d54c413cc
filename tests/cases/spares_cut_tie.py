#!/usr/bin/env python3
"""A DEF with one spare input taken off its tie, as if a metal change had used it unlisted."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--spare", default="spare_07_nand2x1_0")
    parser.add_argument("--pin", default="A")
    args = parser.parse_args()

    # Drop the pin from its tie net
    with open(args.def_file) as handle:
        text = handle.read()
    net = re.escape(f"{args.spare}_low")
    pin = re.compile(rf"(^\s*- {net}\b.*?)\(\s*{re.escape(args.spare)}\s+{args.pin}\s*\)", re.S | re.M)
    text, count = pin.subn(r"\1", text, count=1)
    if count != 1:
        print(f"spares_cut_tie: no pin {args.spare}/{args.pin} on {args.spare}_low")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"spares_cut_tie: {args.spare}/{args.pin} taken off its tie in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
