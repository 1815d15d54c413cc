#!/usr/bin/env python3
"""Idle activity doctored as if every clock gate were held open."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(.*)\(TC (\d+)\)\)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", help="net activity from the simulator")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    # Find every net behind a clock gate, through the tree's buffers and further gates
    instances = scan_chains.read_netlist(args.netlist)
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, pin, pins))
    gated = {}
    queue = []
    for cell, pins in instances.values():
        if cell.startswith("ICG") and "CLK" in pins and "GCLK" in pins:
            queue.append((pins["GCLK"], pins["CLK"], 0))
    while queue:
        net, root, inverted = queue.pop()
        if net in gated:
            continue
        gated[net] = (root, inverted)
        for cell, pin, pins in loads.get(net, []):
            if cell.startswith("ICG") and pin == "CLK":
                queue.append((pins["GCLK"], root, inverted))
            elif re.match(r"(BUF|HB\d|CKBUF)", cell) and pin == "A" and "Y" in pins:
                queue.append((pins["Y"], root, inverted))
            elif re.match(r"(INV|CKINV)", cell) and pin == "A" and "Y" in pins:
                queue.append((pins["Y"], root, inverted ^ 1))

    # Read the activity of the gates' own clocks
    roots = {root for root, _ in gated.values()}
    counts = {}
    with open(args.saif) as saif:
        lines = saif.readlines()
    for line in lines:
        found = ENTRY.match(line.strip())
        if found and found.group(1).replace("\\", "") in roots:
            counts[found.group(1).replace("\\", "")] = found.groups()
    missing = roots - set(counts)
    if missing:
        print(f"gates open: no activity for the clock {sorted(missing)[0]}")
        return 1

    # Give every gated net its root clock's toggles
    changed = 0
    with open(args.output, "w") as out:
        for line in lines:
            found = ENTRY.match(line.strip())
            net = found.group(1).replace("\\", "") if found else None
            if net in gated:
                root, inverted = gated[net]
                _, low, high, unknown, middle, toggles = counts[root]
                if inverted:
                    low, high = high, low
                line = f"({found.group(1)} (T0 {low}) (T1 {high}) (TX {unknown}){middle}(TC {toggles}))\n"
                changed += 1
            out.write(line)
    print(f"gates open: {changed} gated clock nets given the toggles of {len(roots)} clock roots")
    return 0 if changed else 1


if __name__ == "__main__":
    sys.exit(main())
