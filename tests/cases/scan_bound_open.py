#!/usr/bin/env python3
"""Remove one bounding gate from a macro's read data in a copy of a flat netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--macro", default="u_l2", help="wrapper instance whose macro loses a gate")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instances = scan_chains.read_netlist(args.netlist)
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, cell, pin))

    # Follow test_mode through its buffers and inverters
    tree = {"test_mode"}
    queue = ["test_mode"]
    while queue:
        net = queue.pop()
        for name, cell, pin in loads.get(net, []):
            output = instances[name][1].get("Y")
            if pin == "A" and output and (BUFFER.match(cell) or INVERTER.match(cell)) and output not in tree:
                tree.add(output)
                queue.append(output)

    # Find the macro's read data bits
    head = re.compile(r"^\s*fake\w+\s+" + re.escape(escaped(args.macro + ".u_macro")).replace("\\ ", r"\s")
                      + r"\s*\((.*?)\);", re.S | re.M)
    found = head.search(text)
    if not found:
        raise SystemExit(f"scan-bound case: no macro {args.macro}.u_macro in {args.netlist}")
    bus = re.search(r"\.(rd_out|rdata_out)\s*\(\s*\{(.*?)\}\s*\)", found.group(1), re.S)
    bits = [scan_chains.clean(net) for net in bus.group(2).split(",")]

    # Take a two-input AND of one data bit and test_mode, preferring one that drives a scan flop
    candidates = []
    for net in reversed(bits):
        for name, cell, pin in loads.get(net, []):
            pins = instances[name][1]
            others = [other for other in pins if other not in ("Y", pin)]
            if cell.startswith("AND2") and len(others) == 1 and pins[others[0]] in tree:
                direct = any(scan_chains.FLOP.match(load[1]) and load[2] == "D" for load in loads.get(pins["Y"], []))
                candidates.append((not direct, name, net, pins["Y"]))
    if not candidates:
        raise SystemExit(f"scan-bound case: no bounding gate found on {args.macro}")
    _, gate, raw, bounded = min(candidates, key=lambda entry: entry[0])

    # Replace the gate by a wire from the raw bit
    statement = re.compile(r"^\s*\w+\s+" + re.escape(escaped(gate)).replace("\\ ", r"\s") + r"\s*\(.*?\);\n",
                           re.S | re.M)
    text, count = statement.subn("", text, count=1)
    if count != 1:
        raise SystemExit(f"scan-bound case: could not remove {gate}")
    end = text.rindex("endmodule")
    text = text[:end] + f" assign {escaped(bounded)} = {escaped(raw)};\n" + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan-bound case: removed {gate}, so {bounded} takes {args.macro}'s raw read bit {raw}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
