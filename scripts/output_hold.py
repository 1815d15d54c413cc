#!/usr/bin/env python3
"""Output-port hold at the fast corner as the hold repair read it, against sign-off's routed reading."""

import argparse
import sys


def read_repair(path):
    readings = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[:2] != ["port", "hold_ps"]:
            raise ValueError(f"{path} does not begin with the port and hold_ps columns")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 3:
                raise ValueError(f"{path} line {number} has {len(words)} columns")
            readings[words[0]] = float(words[1])
    return readings


def read_signoff(path):
    readings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[:3] != ["slack", "min", "output hold"]:
                continue
            if len(words) < 6:
                raise ValueError(f"{path} line {number} has {len(words)} columns")
            port = words[5]
            slack = float(words[4]) * 1000.0
            readings[port] = min(slack, readings.get(port, slack))
    return readings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("repair", help="table that the routing stage wrote before its hold repair")
    parser.add_argument("signoff", help="sign-off's timing table of the functional mode at FF")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--bound", type=float, default=10.0, help="largest difference in ps")
    args = parser.parse_args()

    # Read both readings
    try:
        repair = read_repair(args.repair)
        signoff = read_signoff(args.signoff)
    except (OSError, ValueError) as error:
        print(f"output-hold: FAIL, {error}")
        return 1
    if not signoff:
        print(f"output-hold: FAIL, no output hold item in {args.signoff}")
        return 1
    print(f"output-hold: {len(repair)} outputs read by the repair, {len(signoff)} by sign-off")

    # Compare the worst ends of sign-off
    worst = sorted(signoff, key=signoff.get)[:args.count]
    print(f"output-hold: {'rank':>4s}  {'port':24s} {'repair':>8s} {'signoff':>8s} {'diff':>7s}")
    failed = []
    for rank, port in enumerate(worst, 1):
        if port not in repair:
            print(f"output-hold: {rank:4d}  {port:24s} {'-':>8s} {signoff[port]:8.1f}")
            failed.append(f"{port} has no repair reading")
            continue
        gap = repair[port] - signoff[port]
        print(f"output-hold: {rank:4d}  {port:24s} {repair[port]:8.1f} {signoff[port]:8.1f} {gap:7.1f}")
        if abs(gap) > args.bound:
            failed.append(f"{port} differs by {gap:.1f} ps")

    # Judge
    if failed:
        print(f"output-hold: FAIL, {len(failed)} of {len(worst)} beyond {args.bound:g} ps, first {failed[0]}")
        return 1
    print(f"output-hold: PASS, the {len(worst)} worst output ends agree within {args.bound:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
