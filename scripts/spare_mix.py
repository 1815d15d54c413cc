#!/usr/bin/env python3
"""Cell functions that the control units of a flat netlist use most, for the spare cell mix."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
FUNCTION = re.compile(r"^([A-Z]+[0-9]*?)(x[0-9p]+|xp[0-9]+)(f?)_ASAP7_75t_(R|L|SL)$")

# Units whose logic is control: the ring and TAP registers, memory test, resets, the tree
# walker, the count pipeline and the allocator. The payload, descriptor and context units
# are wide data paths.
CONTROL_UNITS = ("u_ring", "u_tap", "u_mbist", "u_reset", "u_walker", "u_counts", "u_alloc")

# Spare class of each cell function
CLASSES = [
    (re.compile(r"^(INV|CKINVDC)$"), "inverter"),
    (re.compile(r"^(BUF|HB\d)$"), "buffer or delay"),
    (re.compile(r"^(NAND\d|AND\d)$"), "AND and NAND"),
    (re.compile(r"^(NOR\d|OR\d)$"), "OR and NOR"),
    (re.compile(r"^AOI?\d+$"), "AND-OR"),
    (re.compile(r"^OAI?\d+$"), "OR-AND"),
    (re.compile(r"^(XOR2|XNOR2|MAJ|MAJI)$"), "XOR and majority"),
    (re.compile(r"^(DFF|SDF|DLL|DHL|ICG)"), "register or gate"),
    (re.compile(r"^TIE"), "tie"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=15, help="functions to list")
    args = parser.parse_args()

    # Count the cells of the control units by function
    functions = collections.Counter()
    total = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            name = name.lstrip("\\")
            if name.split(".")[0] not in CONTROL_UNITS:
                continue
            found = FUNCTION.match(cell)
            if not found:
                continue
            functions[found.group(1)] += 1
            total += 1
    if total == 0:
        print(f"FAIL: no control cells found in {args.netlist}")
        return 1

    # List the functions and the spare classes
    print(f"{total} cells in the control units {', '.join(CONTROL_UNITS)}")
    print("\nfunction   cells  share")
    for function, count in functions.most_common(args.top):
        print(f"{function:9s} {count:6d} {100.0 * count / total:5.1f}%")
    classes = collections.Counter()
    for function, count in functions.items():
        for pattern, name in CLASSES:
            if pattern.match(function):
                classes[name] += count
                break
        else:
            classes["other"] += count
    print("\nspare class          cells  share")
    for name, count in classes.most_common():
        print(f"{name:19s} {count:6d} {100.0 * count / total:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
