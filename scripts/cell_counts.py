#!/usr/bin/env python3
"""Cell counts of a flat netlist, by unit and by cell type."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    units = collections.Counter()
    types = collections.Counter()
    thresholds = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            name = name.lstrip("\\")
            units[name.split(".")[0] if "." in name else "(top)"] += 1
            types[cell] += 1
            vt = VT_SUFFIX.search(cell)
            thresholds[vt.group(1) if vt else "macro"] += 1

    total = sum(types.values())
    if total == 0:
        print(f"FAIL: no cells found in {args.netlist}")
        return 1
    print(f"{total} cells in {args.netlist}")
    print("\nunit                 cells")
    for unit, count in units.most_common():
        print(f"{unit:20s} {count:6d}")
    print("\ncell type                      cells")
    for cell, count in types.most_common():
        print(f"{cell:30s} {count:6d}")
    print("\nthreshold  cells  share")
    for vt, count in thresholds.most_common():
        print(f"{vt:9s} {count:6d} {100.0 * count / total:5.1f}%")
    standard = total - thresholds["macro"]
    slvt = 100.0 * thresholds["SL"] / standard
    verdict = "PASS" if slvt <= args.slvt_limit else "FAIL"
    print(f"\n{verdict}: SLVT {slvt:.1f}% of standard cells, limit {args.slvt_limit:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
