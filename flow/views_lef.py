#!/usr/bin/env python3
# Block abstract with supply pins at the bumps

import argparse
import math
import re
import sys

SIGNAL_OBSTRUCTIONS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
UNITS = 1000


def snap(value):
    return math.floor(value * UNITS + 0.5)


def read_straps(path):
    straps = []
    with open(path) as file:
        for line in file:
            net, layer, *box = line.split()
            straps.append((net, layer, tuple(snap(float(value)) for value in box)))
    return straps


def read_bumps(path):
    bumps = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                sys.exit(f"views_lef: {path}: expected NET LAYER X Y FEED_X FEED_Y, got: {line.strip()}")
            net, layer, *numbers = fields
            bumps.append((net, layer, *(snap(float(value)) for value in numbers)))
    return bumps


def landing(bump, straps):
    net, layer, x, y, feed_x, feed_y = bump
    for strap_net, strap_layer, (x0, y0, x1, y1) in straps:
        if strap_net == net and strap_layer == layer and x0 <= feed_x <= x1 and y0 <= feed_y <= y1:
            half = (x1 - x0) // 2
            return (x0, max(y0, feed_y - half), x1, min(y1, feed_y + half))
    sys.exit(f"views_lef: no {net} strap on {layer} under the feed point {feed_x / UNITS} {feed_y / UNITS} "
             f"of the bump at {x / UNITS} {y / UNITS}")


def cut(strap, holes):
    """Pieces of an upright strap outside the pin boxes that lie on it"""
    x0, y0, x1, y1 = strap
    pieces = []
    bottom = y0
    for hole in sorted(hole for hole in holes if hole[0] == x0 and hole[2] == x1):
        if hole[1] > bottom:
            pieces.append((x0, bottom, x1, hole[1]))
        bottom = max(bottom, hole[3])
    if bottom < y1:
        pieces.append((x0, bottom, x1, y1))
    return pieces


def rect(box):
    return "RECT " + " ".join(f"{value / UNITS:.3f}".rstrip("0").rstrip(".") for value in box) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("straps")
    parser.add_argument("bumps")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.raw) as file:
        text = file.read()

    # Split the macro into its head, its signal pins and the rest
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.S | re.M)
    if not macro:
        sys.exit(f"views_lef: no macro in {args.raw}")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    if not size:
        sys.exit(f"views_lef: no SIZE in {args.raw}")
    width, height = snap(float(size.group(1))), snap(float(size.group(2)))
    head = body[: body.index("  PIN ")]
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M)
    signal_pins = [(pin, block) for pin, block in pins if "USE SIGNAL" in block or "USE CLOCK" in block]
    supply_nets = [pin for pin, block in pins if re.search(r"USE (POWER|GROUND)", block)]
    if sorted(supply_nets) != ["VDD", "VSS"]:
        sys.exit(f"views_lef: expected the supply pins VDD and VSS, found {supply_nets}")

    # Land each bump on its own net's strap
    straps = read_straps(args.straps)
    bumps = read_bumps(args.bumps)
    pads = {"VDD": [], "VSS": []}
    for bump in bumps:
        pads[bump[0]].append((bump[1], landing(bump, straps)))

    lines = text[: macro.start()].splitlines() + [f"MACRO {name}"] + head.rstrip("\n").splitlines()
    for pin, block in signal_pins:
        lines += [f"  PIN {pin}"] + block.rstrip("\n").splitlines() + [f"  END {pin}"]

    # Write a port at each bump
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for layer, box in pads[net]:
            lines += ["    PORT", f"      LAYER {layer} ;", f"        {rect(box)}", "    END"]
        lines += [f"  END {net}"]

    # Block the signal layers and the straps
    # The M9 straps are obstructions wherever no bump lands, so that a parent sees the metal.
    lines += ["  OBS"]
    for layer in SIGNAL_OBSTRUCTIONS:
        lines += [f"    LAYER {layer} ;", f"      {rect((0, 0, width, height))}"]
    holes = [box for net in pads for _, box in pads[net]]
    for layer in ("M8", "M9"):
        boxes = [box for _, strap_layer, box in straps if strap_layer == layer]
        if layer == "M9":
            boxes = [piece for box in boxes for piece in cut(box, holes)]
        if boxes:
            lines += [f"    LAYER {layer} ;"] + [f"      {rect(box)}" for box in boxes]
    lines += ["  END", f"END {name}", "END LIBRARY"]

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"views: wrote {args.out}, {len(signal_pins)} signal pins, "
          f"{len(pads['VDD'])} VDD and {len(pads['VSS'])} VSS bump ports")


if __name__ == "__main__":
    main()
