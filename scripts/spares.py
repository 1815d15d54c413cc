#!/usr/bin/env python3
"""Spare cell clusters of a layout against the spare plan: cells, ties, open outputs and reach."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import FILL, CheckError, read_def, read_lef_sizes, read_settings, tcl_list  # noqa: E402

SPARE = re.compile(r"^(spare_\d+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^(spare_\d+_[a-z0-9]+_\d+)_tie$")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")
OUTPUTS = {"Y", "QN", "H", "L"}
SCAN_PINS = {"CLK", "SE", "SI"}


def read_inputs(paths, masters):
    """Return the signal input pins of each named master in the LEFs."""
    inputs = {master: set() for master in masters}
    master = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1] if words[1] in inputs else None
                elif master and words[:1] == ["PIN"]:
                    pin = words[1]
                elif master and pin and words[:2] == ["DIRECTION", "INPUT"]:
                    inputs[master].add(pin)
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                    pin = None
    return inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--reach", type=float, required=True, help="planned farthest logic cell from a cluster in um")
    parser.add_argument("--used", default="", help="file of the spares that a metal revision uses, one a line")
    parser.add_argument("--table", help="write the spares by cluster and type here")
    args = parser.parse_args()

    # Read the plan and the layout
    try:
        settings = read_settings(args.settings)
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lefs += [os.path.join(platform, f"{macro}.lef") for macro in MACROS]
        sizes, classes = read_lef_sizes(lefs)
        design = read_def(args.def_file)
    except (CheckError, KeyError, OSError) as error:
        print(f"spares: FAIL, {error}")
        return 1
    plan_words = tcl_list(settings["spare_cluster"])
    plan = collections.Counter({plan_words[i]: int(plan_words[i + 1]) for i in range(0, len(plan_words), 2)})
    clusters_planned = int(settings["spare_clusters"])
    reach_planned = args.reach
    used_planned = set()
    if args.used:
        with open(args.used) as handle:
            used_planned = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
    dbu = design["dbu"]
    failures = []
    input_pins = read_inputs(lefs, plan)
    for master, found in input_pins.items():
        if not found and not master.startswith("TIE"):
            print(f"spares: FAIL, no input pins of {master} in the LEFs")
            return 1

    # Index the pins of each instance
    pins = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins[instance][pin] = net
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if pin in OUTPUTS:
                drivers.setdefault(net, []).append((instance, pin))

    # Sort the spares into clusters
    clusters = collections.defaultdict(collections.Counter)
    boxes = {}
    spares = {}
    for name, entry in design["components"].items():
        found = SPARE.match(name) or TIE.match(name)
        if not found:
            continue
        if "x" not in entry:
            failures.append(f"{name} is not placed")
            continue
        cluster = name.split("_")[0] + "_" + name.split("_")[1]
        width, height = sizes[entry["master"]]
        box = (entry["x"], entry["y"], entry["x"] + round(width * dbu), entry["y"] + round(height * dbu))
        old = boxes.get(cluster, box)
        boxes[cluster] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
        if SPARE.match(name):
            clusters[cluster][entry["master"]] += 1
            spares[name] = entry["master"]

    # Compare each cluster with the plan
    if len(clusters) != clusters_planned:
        failures.append(f"{len(clusters)} clusters, the plan has {clusters_planned}")
    for cluster, counts in sorted(clusters.items()):
        if counts != plan:
            missing = plan - counts
            extra = counts - plan
            failures.append(f"{cluster} differs from the plan: missing {dict(missing)}, extra {dict(extra)}")

    # Check that every free spare input is on its own tie and every free output is open
    used = {}
    for name, master in sorted(spares.items()):
        connected = pins.get(name, {})
        tie_net = f"{name}_low"
        tied = not master.startswith("TIE")
        if tied and drivers.get(tie_net) != [(f"{name}_tie", "L")]:
            tied = False
        free = True
        for pin in input_pins[master] - SCAN_PINS if master.startswith("SDF") else input_pins[master]:
            if pin not in connected:
                free = False
        for pin, net in connected.items():
            if pin in OUTPUTS:
                if not (master.startswith("SDF") and pin == "QN"):
                    free = False
            elif master.startswith("SDF") and pin in SCAN_PINS:
                continue
            elif net != tie_net or not tied:
                free = False
        if master.startswith("SDF"):
            for pin in ("CLK", "SE", "SI", "QN"):
                if pin not in connected:
                    failures.append(f"{name} has no {pin} connection, so it is not a scan flop of a chain")
        if not free:
            used[name] = connected
    for name in sorted(set(used) - used_planned):
        nets = ", ".join(f"{pin} {net}" for pin, net in sorted(used[name].items()))
        failures.append(f"{name} ({spares[name]}) is not free: {nets}")
    for name in sorted(used_planned - set(used)):
        failures.append(f"{name} is listed as used but is still free")

    # Measure the farthest logic cell from its nearest cluster
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes.values()]
    farthest = 0.0
    farthest_name = ""
    for name, entry in design["components"].items():
        master = entry["master"]
        if SPARE.match(name) or TIE.match(name) or FILL.match(master) or master.startswith("TAPCELL") \
                or classes.get(master, "").startswith("BLOCK") or "x" not in entry:
            continue
        width, height = sizes[master]
        x = entry["x"] + width * dbu / 2
        y = entry["y"] + height * dbu / 2
        nearest = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        if nearest > farthest:
            farthest = nearest
            farthest_name = name
    farthest /= dbu
    if farthest > reach_planned:
        failures.append(f"{farthest_name} is {farthest:.1f} um from its nearest cluster, the plan allows {reach_planned:.1f}")

    # Report
    total = collections.Counter()
    for counts in clusters.values():
        total.update(counts)
    area = sum(sizes[master][0] * sizes[master][1] * count for master, count in total.items())
    ties = sum(1 for name in design["components"] if TIE.match(name))
    tie_area = ties * sizes["TIELOx1_ASAP7_75t_R"][0] * sizes["TIELOx1_ASAP7_75t_R"][1]
    print(f"spares: {len(clusters)} clusters, {sum(total.values())} spares and {ties} input ties, "
          f"{area + tie_area:.1f} um2")
    for master, count in sorted(total.items()):
        print(f"spares: {master} {count}")
    print(f"spares: farthest logic cell {farthest_name} at {farthest:.1f} um from its nearest cluster "
          f"(plan {reach_planned:.1f} um)")
    for name in sorted(used):
        nets = ", ".join(f"{pin} {net}" for pin, net in sorted(used[name].items()))
        print(f"spares: used {name} ({spares[name]}): {nets}")
    if args.table:
        with open(args.table, "w") as table:
            table.write("cluster\tx1_um\ty1_um\tx2_um\ty2_um\t" + "\t".join(sorted(plan)) + "\n")
            for cluster, counts in sorted(clusters.items()):
                box = boxes[cluster]
                table.write(f"{cluster}\t" + "\t".join(f"{value / dbu:.3f}" for value in box) + "\t"
                            + "\t".join(str(counts[master]) for master in sorted(plan)) + "\n")
    for failure in failures:
        print(f"spares: FAIL, {failure}")
    if failures:
        return 1
    print(f"spares: PASS, {len(used)} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
