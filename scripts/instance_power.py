#!/usr/bin/env python3
"""Power of one instance, macros included, at the workload and at idle."""

import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
MINIMUM_COVERAGE_PCT = 95.0


def read_report(path):
    """Return the parasitics, the pin coverage, each group's total and each macro's (master, total) in mW."""
    with open(path) as report:
        text = report.read()
    parasitics = re.search(r"^parasitics: (.*)$", text, re.M)
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not (parasitics and annotated and unannotated):
        raise ValueError(f"{path} lacks the parasitics or the annotation counts")
    coverage = 100.0 * int(annotated.group(1)) / max(int(annotated.group(1)) + int(unannotated.group(1)), 1)

    # Read the groups, in watts
    groups = {}
    for group in GROUPS:
        row = re.search(rf"^{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s", text, re.M)
        if not row:
            raise ValueError(f"{path} has no {group} row")
        groups[group] = float(row.group(4)) * 1e3

    # Read the macros
    macros = {}
    for name, master in re.findall(r"^macro (\S+) (\S+)$", text, re.M):
        row = re.search(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{re.escape(name)}$", text, re.M)
        if not row:
            raise ValueError(f"{path} has no power row for the macro {name}")
        macros[name] = (master, float(row.group(4)) * 1e3)
    if not macros:
        raise ValueError(f"{path} names no macro")

    # The macro rows must add up to the macro group
    total = sum(power for _, power in macros.values())
    if abs(total - groups["Macro"]) > 0.005 * groups["Macro"] + 1e-3:
        raise ValueError(f"{path}: the {len(macros)} macro rows give {total:.3f} mW, "
                         f"the macro group {groups['Macro']:.3f} mW")
    return parasitics.group(1), coverage, groups, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("workload_report")
    parser.add_argument("idle_report")
    parser.add_argument("--workload-window", nargs=2, type=float, required=True, metavar=("START", "END"))
    parser.add_argument("--idle-window", nargs=2, type=float, required=True, metavar=("START", "END"))
    parser.add_argument("--workload-limit", type=float, required=True, help="largest workload power in mW")
    parser.add_argument("--idle-limit", type=float, required=True, help="largest idle power in mW")
    parser.add_argument("--share-limit", type=float, required=True,
                        help="largest idle standard-cell power in percent of the workload's")
    parser.add_argument("--table", required=True, help="TSV of each macro's power")
    args = parser.parse_args()

    results = {}
    for name, path in (("workload", args.workload_report), ("idle", args.idle_report)):
        try:
            results[name] = read_report(path)
        except (OSError, ValueError) as error:
            print(f"instance-power: FAIL, the {name} power could not be read: {error}")
            return 1
    if set(results["workload"][3]) != set(results["idle"][3]):
        print("instance-power: FAIL, the two reports name different macros")
        return 1

    # Print the groups of both windows
    # Standard-cell power is the total without macros and pads, clock network included.
    print("instance-power: typical corner")
    for name, (start, end) in (("workload", args.workload_window), ("idle", args.idle_window)):
        print(f"instance-power: {name} window from {start:g} ns to {end:g} ns ({end - start:.1f} ns)")
    print(f"instance-power: {'window':9s} {'sequential':>11s} {'combinational':>14s} {'clock':>9s} "
          f"{'macros':>9s} {'cells':>9s} {'total':>9s}  (mW)")
    cells = {}
    totals = {}
    coverage_failures = []
    for name, (_, _, groups, _) in results.items():
        cells[name] = groups["Total"] - groups["Macro"] - groups["Pad"]
        totals[name] = groups["Total"]
        print(f"instance-power: {name:9s} {groups['Sequential']:11.3f} {groups['Combinational']:14.3f} "
              f"{groups['Clock']:9.3f} {groups['Macro']:9.3f} {cells[name]:9.3f} {totals[name]:9.3f}")
    for name, (parasitics, coverage, _, _) in results.items():
        print(f"instance-power: {name} activity on {coverage:.1f}% of the pins, parasitics {parasitics}")
        if coverage < MINIMUM_COVERAGE_PCT:
            coverage_failures.append(f"the {name} activity covers {coverage:.1f}% of the pins, "
                                     f"less than {MINIMUM_COVERAGE_PCT:g}%")

    # Print and write each macro
    macros = results["workload"][3]
    idle_macros = results["idle"][3]
    print(f"instance-power: {len(macros)} macros at their Liberty power")
    print(f"instance-power: {'macro':24s} {'master':20s} {'workload':>9s} {'idle':>9s}  (mW)")
    with open(args.table, "w") as table:
        table.write("instance\tmaster\tworkload_mw\tidle_mw\n")
        for name in sorted(macros):
            master, workload = macros[name]
            idle = idle_macros[name][1]
            print(f"instance-power: {name:24s} {master:20s} {workload:9.3f} {idle:9.3f}")
            table.write(f"{name}\t{master}\t{workload:.4f}\t{idle:.4f}\n")
    print(f"instance-power: macro figures in {args.table}")
    if cells["workload"] <= 0:
        print("instance-power: FAIL, the workload shows no standard-cell power")
        return 1

    # Judge each target
    share = 100.0 * cells["idle"] / cells["workload"]
    verdicts = [
        (totals["workload"] <= args.workload_limit,
         f"workload power {totals['workload']:.2f} mW with the macros, limit {args.workload_limit:g} mW"),
        (totals["idle"] <= args.idle_limit,
         f"idle power {totals['idle']:.2f} mW with the macros, limit {args.idle_limit:g} mW"),
        (share <= args.share_limit,
         f"idle standard-cell power {share:.2f}% of the workload's, limit {args.share_limit:g}%"),
    ]
    for passed, text in verdicts:
        print(f"instance-power: {'PASS' if passed else 'FAIL'}, {text}")
    for failure in coverage_failures:
        print(f"instance-power: FAIL, {failure}")
    missed = sum(not passed for passed, _ in verdicts)
    if missed or coverage_failures:
        print(f"instance-power: FAIL, {missed} of {len(verdicts)} targets missed"
              + (", activity incomplete" if coverage_failures else ""))
        return 1
    print(f"instance-power: PASS, all {len(verdicts)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
