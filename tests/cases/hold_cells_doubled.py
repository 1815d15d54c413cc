#!/usr/bin/env python3
"""Final netlist with a second hold cell beside each one, driving an open net."""

import argparse
import re
import sys

CELL = re.compile(r"^(\s*)(\S+)\s+(hold\d+)\s*\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    copies = []
    for number, match in enumerate(CELL.finditer(text)):
        indent, cell, name, pins = match.groups()
        input_net = re.search(r"\.A\(([^()]*)\)", pins)
        if not input_net:
            continue
        copies.append(f"{indent}{cell} hold{900000 + number} (.A({input_net.group(1)}),\n"
                      f"{indent}    .Y(hold_copy_net_{number}));")
    if not copies:
        print("hold_cells_doubled: no hold cell found")
        return 1
    wires = "".join(f" wire hold_copy_net_{number};\n" for number in range(len(copies)))
    end = text.rindex("endmodule")
    with open(args.output, "w") as handle:
        handle.write(text[:end] + wires + "\n".join(copies) + "\n" + text[end:])
    print(f"hold_cells_doubled: {len(copies)} hold cells copied into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
