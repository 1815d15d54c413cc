#!/usr/bin/env python3
"""A DEF with one port buffer moved into the core, as a placer that draws it to its loads would."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--buffer", default="port_buffer_cell_data_190_")
    parser.add_argument("--shift-um", type=float, default=105.0)
    args = parser.parse_args()

    # Move the buffer east
    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        print(f"port_buffer_moved: no units in {args.def_file}")
        return 1
    shift = round(args.shift_um * int(units.group(1)))
    place = re.compile(rf"(^\s*- {re.escape(args.buffer)}\S*\s+\S+.*?\+ (?:PLACED|FIRM|FIXED) \( )(-?\d+)", re.S | re.M)
    text, count = place.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + shift}", text, count=1)
    if count != 1:
        print(f"port_buffer_moved: no placed {args.buffer} in {args.def_file}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"port_buffer_moved: {args.buffer} moved {args.shift_um:g} um east in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
