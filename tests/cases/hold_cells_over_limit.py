#!/usr/bin/env python3
"""Final netlist with copies of its hold cells, more than the limit, each driving an open net."""

import argparse
import re
import sys

CELL = re.compile(r"^(\s*)(\S+)\s+(hold\d+)\s*\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Collect the hold cells that can be copied
    originals = []
    for match in CELL.finditer(text):
        indent, cell, _, pins = match.groups()
        input_net = re.search(r"\.A\(([^()]*)\)", pins)
        if input_net:
            originals.append((indent, cell, input_net.group(1)))
    if not originals:
        print("hold_cells_over_limit: no hold cell found")
        return 1

    # Copy them in turn until the copies alone pass the limit
    copies = []
    for number in range(args.limit + 1):
        indent, cell, input_net = originals[number % len(originals)]
        copies.append(f"{indent}{cell} hold{900000 + number} (.A({input_net}),\n"
                      f"{indent}    .Y(hold_copy_net_{number}));")
    wires = "".join(f" wire hold_copy_net_{number};\n" for number in range(len(copies)))
    end = text.rindex("endmodule")
    with open(args.output, "w") as handle:
        handle.write(text[:end] + wires + "\n".join(copies) + "\n" + text[end:])
    print(f"hold_cells_over_limit: {len(copies)} copies of {len(originals)} hold cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
