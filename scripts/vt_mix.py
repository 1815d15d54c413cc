#!/usr/bin/env python3
"""Threshold voltage mix of a flat netlist."""

import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_counts import INSTANCE, KEYWORDS, VT_SUFFIX  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Count the cells of each threshold
    # Tap, fill and decap cells hold no logic and are left out of the share, which makes
    # the share larger than the count over all standard cells.
    print(f"vt-mix: counting cells in {args.netlist}")
    counts = collections.Counter()
    physical = collections.Counter()
    macros = 0
    try:
        with open(args.netlist) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if not match or match.group(1) in KEYWORDS:
                    continue
                cell = match.group(1)
                vt = VT_SUFFIX.search(cell)
                if not vt:
                    macros += 1
                elif PHYSICAL.match(cell):
                    physical[vt.group(1)] += 1
                else:
                    counts[vt.group(1)] += 1
    except OSError as error:
        print(f"vt-mix: FAIL, {error}")
        return 1

    logic = sum(counts.values())
    if logic == 0:
        print(f"vt-mix: FAIL, no standard cells found in {args.netlist}")
        return 1
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    print(f"vt-mix: {logic} logic cells, {sum(physical.values())} tap, fill and decap cells, {macros} macros")
    for vt in ("R", "L", "SL"):
        print(f"vt-mix: {names[vt]:5s} {counts[vt]:7d} {100.0 * counts[vt] / logic:6.2f}%")
    share = 100.0 * counts["SL"] / logic
    everything = 100.0 * (counts["SL"] + physical["SL"]) / (logic + sum(physical.values()))
    print(f"vt-mix: SLVT share {everything:.2f}% of all standard cells, taps included")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"vt-mix: {verdict}, SLVT {share:.2f}% of logic cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
