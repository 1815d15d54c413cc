#!/usr/bin/env python3
"""A GDS with one shape on a base layer moved by 4 nm, as a base-layer change would."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--layer", type=int, default=7, help="GDS layer, 7 is the gate")
    args = parser.parse_args()

    # Move the first shape on the layer in the first cell that has one
    layout = db.Layout()
    layout.read(args.gds)
    index = layout.find_layer(args.layer, 0)
    if index is None:
        print(f"mask_move_shape: no layer {args.layer}/0 in {args.gds}")
        return 1
    for cell in sorted(layout.each_cell(), key=lambda each: each.name):
        for shape in cell.shapes(index).each():
            shape.transform(db.Trans(4, 0))
            layout.write(args.output)
            print(f"mask_move_shape: moved one {args.layer}/0 shape of {cell.name} by 4 nm in {args.output}")
            return 0
    print(f"mask_move_shape: no shape on {args.layer}/0")
    return 1


if __name__ == "__main__":
    sys.exit(main())
