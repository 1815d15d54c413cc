#!/usr/bin/env python3
"""Probes on the D and QN pins of every scan flop, for the gate-level scan testbenches."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="chain table of scan_chains.py --table")
    parser.add_argument("output", help="Verilog module to write")
    parser.add_argument("--top", default="mcw_scan_bound_tb.dut", help="path of the design instance")
    parser.add_argument("--check", default="scan-bound", help="name of the check in messages")
    args = parser.parse_args()

    # Read the flops in chain order
    flops = []
    with open(args.table) as table:
        header = table.readline().split()
        if header[:3] != ["chain", "position", "instance"]:
            print(f"{args.check}: {args.table} is not a chain table")
            return 1
        for line in table:
            words = line.split("\t")
            if len(words) >= 4:
                flops.append(words[2])
    if not flops:
        print(f"{args.check}: {args.table} lists no flop")
        return 1

    # Write one assignment a pin
    # Every name is written escaped, which is legal for plain names too.
    with open(args.output, "w") as out:
        out.write("// Scan flop probes\n\n")
        out.write("module mcw_scan_bound_probes;\n\n")
        out.write(f"  localparam int FLOPS = {len(flops)};\n\n")
        out.write("  wire qn [FLOPS];\n  wire d [FLOPS];\n\n")
        for index, name in enumerate(flops):
            path = f"{args.top}.\\{name} "
            out.write(f"  assign qn[{index}] = {path}.QN;\n")
            out.write(f"  assign d[{index}] = {path}.D;\n")
        out.write("\nendmodule\n")
    print(f"{args.check}: probes on {len(flops)} flops in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
