#!/usr/bin/env python3
"""Compare the memory test sequence table of the interface document with the TAP driver's."""

import argparse
import re
import sys

SECTION = "TAP and memory test"


def cell_text(text):
    return " ".join(text.replace("``", "").split())


def read_tables(path):
    """Return the list-tables of one section, each a list of rows of cell texts."""
    lines = open(path).read().splitlines()
    start = next((index for index, line in enumerate(lines)
                  if line.strip() == SECTION and index + 1 < len(lines) and set(lines[index + 1]) == {"-"}), None)
    if start is None:
        raise SystemExit(f"tap-sequence: FAIL, {path} has no section {SECTION}")
    end = next((index for index in range(start + 2, len(lines))
                if index + 1 < len(lines) and lines[index] and set(lines[index + 1]) == {"-"}
                and len(lines[index + 1]) >= len(lines[index].strip())), len(lines))
    tables = []
    rows = None
    for line in lines[start:end]:
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is None:
            continue
        elif re.match(r"^   \* - ?", line):
            rows.append([line.split("-", 1)[1]])
        elif re.match(r"^     - ?", line) and rows:
            rows[-1].append(line.split("-", 1)[1])
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line
        elif line and not line.startswith(" "):
            rows = None
    return [[[cell_text(cell) for cell in row] for row in table] for table in tables]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("document")
    parser.add_argument("listing", help="simulation log with the driver's tap-row lines")
    args = parser.parse_args()

    # Take the table whose first column is Step
    tables = [table for table in read_tables(args.document) if table and table[0] and table[0][0] == "Step"]
    if len(tables) != 1:
        print(f"tap-sequence: FAIL, {args.document} has {len(tables)} sequence tables in {SECTION}")
        return 1
    header, *documented = tables[0]
    driven = [[cell_text(cell) for cell in line.split(":", 1)[1].split("|")]
              for line in open(args.listing) if line.startswith("tap-row:")]
    if not driven:
        print(f"tap-sequence: FAIL, {args.listing} lists no step")
        return 1
    print(f"tap-sequence: {len(documented)} steps in the document, {len(driven)} in the driver")

    # Compare cell by cell
    faults = 0
    if len(documented) != len(driven):
        print(f"  the document has {len(documented)} steps and the driver {len(driven)}")
        faults += 1
    for number, (mine, theirs) in enumerate(zip(documented, driven), 1):
        if len(mine) != len(theirs):
            print(f"  step {number}: {len(mine)} cells in the document, {len(theirs)} in the driver")
            faults += 1
            continue
        for column, (written, played) in enumerate(zip(mine, theirs)):
            if written != played:
                print(f"  step {number}, {header[column]}: the document says '{written}', the driver '{played}'")
                faults += 1
    if faults:
        print(f"tap-sequence: FAIL, {faults} differences")
        return 1
    print("tap-sequence: PASS, the document's table is the sequence that the benches drive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
