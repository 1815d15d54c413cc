#!/usr/bin/env python3
"""Idle standard-cell power against the workload's."""

import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_report(path):
    """Return the parasitics line, the annotated and unannotated pin counts and each group's power."""
    with open(path) as report:
        text = report.read()
    parasitics = re.search(r"^parasitics: (.*)$", text, re.M)
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    groups = {}
    for group in GROUPS:
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not row:
            raise ValueError(f"{path} has no {group} row")
        groups[group] = [float(value) for value in row.groups()]
    if not (parasitics and annotated and unannotated):
        raise ValueError(f"{path} lacks the parasitics or the annotation counts")
    return parasitics.group(1), int(annotated.group(1)), int(unannotated.group(1)), groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("idle_report")
    parser.add_argument("workload_report")
    parser.add_argument("--limit", type=float, required=True, help="largest idle share in percent")
    parser.add_argument("--window-ns", type=float, required=True)
    args = parser.parse_args()

    results = {}
    for name, path in (("idle", args.idle_report), ("workload", args.workload_report)):
        try:
            results[name] = read_report(path)
        except (OSError, ValueError) as error:
            print(f"idle-power: FAIL, the {name} power could not be read: {error}")
            return 1

    # Standard-cell power is the total without macros and pads, clock network included
    print(f"idle-power: windows of {args.window_ns:.1f} ns, typical corner")
    print(f"idle-power: {'window':9s} {'sequential':>11s} {'combinational':>14s} {'clock':>9s} "
          f"{'macros':>9s} {'cells':>9s}  (mW)")
    cells = {}
    failures = 0
    for name, (parasitics, annotated, unannotated, groups) in results.items():
        cells[name] = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        print(f"idle-power: {name:9s} {groups['Sequential'][3] * 1e3:11.3f} {groups['Combinational'][3] * 1e3:14.3f} "
              f"{groups['Clock'][3] * 1e3:9.3f} {groups['Macro'][3] * 1e3:9.3f} {cells[name] * 1e3:9.3f}")
        coverage = 100.0 * annotated / max(annotated + unannotated, 1)
        print(f"idle-power: {name} activity on {annotated} of {annotated + unannotated} pins ({coverage:.1f}%), "
              f"parasitics {parasitics}")
        if coverage < 95.0:
            print(f"idle-power: the {name} activity covers too few pins")
            failures += 1
    if cells["workload"] <= 0:
        print("idle-power: FAIL, the workload shows no standard-cell power")
        return 1

    share = 100.0 * cells["idle"] / cells["workload"]
    verdict = "PASS" if share <= args.limit and not failures else "FAIL"
    print(f"idle-power: {verdict}, idle standard-cell power {share:.2f}% of the workload's, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
