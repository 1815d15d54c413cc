#!/usr/bin/env python3
"""Idle activity doctored as if every macro clock pin toggled each cycle."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402
from gates_open import ENTRY  # noqa: E402

MACRO = re.compile(r"^fake(ram|regfile)_")
MACRO_CLOCK = re.compile(r"^[rw]?clk$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", help="net activity from the simulator")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    # Find the drivers of the clock tree's nets
    instances = scan_chains.read_netlist(args.netlist)
    drivers = {}
    for cell, pins in instances.values():
        if cell.startswith("ICG") and "GCLK" in pins and "CLK" in pins:
            drivers[pins["GCLK"]] = (pins["CLK"], 0)
        elif scan_chains.BUFFER.match(cell) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = (pins["A"], 0)
        elif scan_chains.INVERTER.match(cell) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = (pins["A"], 1)

    # Trace each macro clock pin back through gates, buffers and inverters to its clock
    paths = {}
    for cell, pins in instances.values():
        if not MACRO.match(cell):
            continue
        for pin, net in pins.items():
            if not MACRO_CLOCK.match(pin):
                continue
            path = []
            inverted = 0
            while net in drivers and net not in path:
                path.append(net)
                net, flip = drivers[net]
                inverted ^= flip
            paths.update({step: (net, inverted) for step in path})
    if not paths:
        print("macro gates open: no macro clock pin found")
        return 1

    # Read the activity of the clocks
    roots = {root for root, _ in paths.values()}
    counts = {}
    with open(args.saif) as saif:
        lines = saif.readlines()
    for line in lines:
        found = ENTRY.match(line.strip())
        if found and found.group(1).replace("\\", "") in roots:
            counts[found.group(1).replace("\\", "")] = found.groups()
    missing = roots - set(counts)
    if missing:
        print(f"macro gates open: no activity for the clock {sorted(missing)[0]}")
        return 1

    # Give every net between a clock and its macro pins the clock's toggles
    changed = 0
    with open(args.output, "w") as out:
        for line in lines:
            found = ENTRY.match(line.strip())
            net = found.group(1).replace("\\", "") if found else None
            if net in paths:
                root, inverted = paths[net]
                _, low, high, unknown, middle, toggles = counts[root]
                if inverted:
                    low, high = high, low
                line = f"({found.group(1)} (T0 {low}) (T1 {high}) (TX {unknown}){middle}(TC {toggles}))\n"
                changed += 1
            out.write(line)
    print(f"macro gates open: {changed} nets to the macro clock pins given the toggles of {', '.join(sorted(roots))}")
    return 0 if changed else 1


if __name__ == "__main__":
    sys.exit(main())
