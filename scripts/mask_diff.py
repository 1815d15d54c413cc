#!/usr/bin/env python3
"""Layers on which two GDS files of one block differ, against the layers that a revision may change."""

import argparse
import hashlib
import sys

import klayout.db as db

# GDS layer numbers of ASAP7's metals and vias, by the platform's layer map
NAMES = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
         18: "V0", 21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8",
         1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active", 12: "n select",
         13: "p select", 16: "LIG", 17: "LISD", 100: "boundary", 235: "die area"}


def layer_name(layer, datatype):
    return f"{NAMES.get(layer, 'layer')} {layer}/{datatype}"


def digests(path):
    """Return a digest of each layer's content: the top cell's shapes, every cell's own shapes and
    the placements of the cells that carry the layer."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    cells = sorted(layout.each_cell(), key=lambda each: each.name)
    instances = [(instance.cell.cell_index(), f"{instance.cell.name} {instance.cplx_trans}") for instance in top.each_inst()]
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        digest = hashlib.sha256()
        carriers = set()
        for cell in cells:
            if not cell.bbox_per_layer(index).empty():
                carriers.add(cell.cell_index())
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                digest.update(f"cell {cell.name}\n".encode())
                digest.update("\n".join(shapes).encode())
        placements = sorted(text for cell_index, text in instances if cell_index in carriers)
        digest.update("\n".join(placements).encode())
        found[(info.layer, info.datatype)] = digest.hexdigest()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base release")
    parser.add_argument("revision", help="GDS of the metal revision")
    parser.add_argument("--may-change", required=True,
                        help="GDS layer numbers that the revision may change, comma separated")
    args = parser.parse_args()

    # Compare every layer of either file
    allowed = {int(number) for number in args.may_change.split(",")}
    print(f"mask-diff: {args.base} against {args.revision}")
    base = digests(args.base)
    revision = digests(args.revision)
    changed = sorted(key for key in set(base) | set(revision) if base.get(key) != revision.get(key))
    if not base or not revision:
        print("mask-diff: FAIL, a file has no layers")
        return 1
    print(f"mask-diff: {len(set(base) | set(revision))} layers compared, {len(changed)} differ")
    for layer, datatype in changed:
        print(f"mask-diff: changed {layer_name(layer, datatype)}")

    # Fail on any change outside the metal layers that the revision may cut
    forbidden = [key for key in changed if key[0] not in allowed]
    for layer, datatype in forbidden:
        print(f"mask-diff: FAIL, {layer_name(layer, datatype)} differs, and the revision may not change it")
    if forbidden:
        return 1
    masks = sorted({NAMES.get(layer, str(layer)) for layer, _ in changed},
                   key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))
    print(f"mask-diff: PASS, masks re-cut: {', '.join(masks) if masks else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
