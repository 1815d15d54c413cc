#!/usr/bin/env python3
"""Utilization of the frozen core after scan replacement, and of later layouts."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import FILL, CheckError, read_def, read_lef_sizes, read_settings  # noqa: E402

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")


def measure(path, settings, sizes, classes):
    """Return the areas of cells and taps and of macros in a DEF, and its core area."""
    design = read_def(path)
    if not design["components"]:
        raise CheckError(f"{path} has no COMPONENTS")
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = design["die"]
    dbu = design["dbu"]
    if abs((x1 - x0) / dbu - width) > 0.001 or abs((y1 - y0) / dbu - height) > 0.001:
        raise CheckError(f"{path} has a die of {(x1 - x0) / dbu:.3f} x {(y1 - y0) / dbu:.3f} um, "
                         f"not the frozen {width:.3f} x {height:.3f} um")
    cells = macros = 0.0
    count = 0
    for entry in design["components"].values():
        master = entry["master"]
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        if FILL.match(master):
            continue
        area = sizes[master][0] * sizes[master][1]
        if classes.get(master, "").startswith("BLOCK"):
            macros += area
        else:
            cells += area
            count += 1
    core = (width - 2 * margin) * (height - 2 * margin)
    return cells, macros, count, core


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("freeze_def", help="layout after scan replacement on the frozen outline")
    parser.add_argument("--frozen", type=float, required=True, help="utilization at the freeze in percent")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed difference in points")
    parser.add_argument("--also", nargs="*", default=[], help="later layouts, reported without a limit")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    # Read the views and the outline
    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        lefs += [os.path.join(platform, f"{macro}.lef") for macro in MACROS]
        sizes, classes = read_lef_sizes(lefs)
        settings = read_settings(args.settings)
    except (CheckError, OSError, KeyError) as error:
        print(f"utilization: FAIL, could not run: {error}")
        return 1

    # Measure each layout
    results = []
    for path in [args.freeze_def] + args.also:
        print(f"utilization: reading {path}")
        try:
            results.append((path,) + measure(path, settings, sizes, classes))
        except (CheckError, OSError, KeyError, ValueError) as error:
            print(f"utilization: FAIL, {path} could not be measured: {error}")
            return 1

    print(f"utilization: {'layout':40s} {'cells':>7s} {'cell um2':>9s} {'macro um2':>10s} {'core um2':>9s} {'share':>7s}")
    for path, cells, macros, count, core in results:
        share = 100.0 * (cells + macros) / core
        print(f"utilization: {path:40s} {count:7d} {cells:9.0f} {macros:10.0f} {core:9.0f} {share:6.2f}%")

    # Judge the figure at the freeze
    path, cells, macros, count, core = results[0]
    share = 100.0 * (cells + macros) / core
    difference = share - args.frozen
    verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
    print(f"utilization: {verdict}, {share:.2f}% after scan replacement, frozen at {args.frozen:g}% "
          f"within {args.tolerance:g} points ({difference:+.2f})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
