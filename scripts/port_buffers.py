#!/usr/bin/env python3
"""Distance of each port buffer from its pin, and the first cell behind every port, in a DEF."""

import argparse
import collections
import re
import sys

BUFFER = re.compile(r"^(BUF|HB\d)")
PORT_BUFFER = re.compile(r"^port_buffer_")
EDGES = ["west", "east", "south", "north"]


def unescape(name):
    return name.replace("\\", "")


def statements(handle, end):
    """Yield the words of each statement of a section, up to its END line."""
    words = []
    for line in handle:
        if line.startswith(end):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def net_statements(handle):
    """Yield the name and connections of each net, skipping its wires."""
    name = None
    connections = []
    wiring = False
    for line in handle:
        if line.startswith("END NETS"):
            break
        words = line.split()
        if not words:
            continue
        if words[0] == "-":
            name = unescape(words[1])
            connections = []
            wiring = False
            words = words[2:]
        if name is None:
            continue
        if not wiring:
            for index, word in enumerate(words):
                if word == "+":
                    wiring = True
                    break
                if word == "(" and index + 2 < len(words):
                    connections.append((unescape(words[index + 1]), words[index + 2]))
        if words and words[-1] == ";":
            yield name, connections
            name = None


def read_def(path):
    """Die, cells, pins and the connections of every net of a DEF."""
    design = {"dbu": 1000, "die": None, "cells": {}, "pins": {}, "nets": {}, "net_of": {}}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = tuple(numbers[:4])
            elif line.startswith("COMPONENTS "):
                for words in statements(handle, "END COMPONENTS"):
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED"):
                            design["cells"][unescape(words[1])] = (words[2], int(words[index + 2]),
                                                                    int(words[index + 3]), word)
                            break
            elif line.startswith("PINS "):
                for words in statements(handle, "END PINS"):
                    entry = {"net": unescape(words[words.index("NET") + 1]) if "NET" in words else None,
                             "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None,
                             "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL"}
                    if "LAYER" in words:
                        index = words.index("LAYER")
                        rect = [int(words[i]) for i in (index + 3, index + 4, index + 7, index + 8)]
                    else:
                        rect = [0, 0, 0, 0]
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER"):
                            entry["x"] = int(words[index + 2]) + (rect[0] + rect[2]) // 2
                            entry["y"] = int(words[index + 3]) + (rect[1] + rect[3]) // 2
                            break
                    if "x" in entry:
                        design["pins"][unescape(words[1])] = entry
            elif line.startswith("NETS "):
                for name, connections in net_statements(handle):
                    design["nets"][name] = connections
                    for cell, pin in connections:
                        if cell != "PIN":
                            design["net_of"][(cell, pin)] = name
                break
    if design["die"] is None:
        raise ValueError(f"{path} has no DIEAREA")
    return design


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(gaps, key=gaps.get)


def distance(design, pin, cell):
    _, x, y, _ = design["cells"][cell]
    return (abs(x - pin["x"]) + abs(y - pin["y"])) / design["dbu"]


def chain_behind(design, port, pin):
    """Cells from a port's pin inward through single buffers, ending at the first other cell."""
    chain = []
    net = pin["net"]
    seen = set()
    while net and net not in seen:
        seen.add(net)
        cells = [(cell, name) for cell, name in design["nets"].get(net, []) if cell != "PIN"]
        if pin["direction"] == "INPUT":
            ends = [(cell, name) for cell, name in cells if name != "Y"]
        else:
            ends = [(cell, name) for cell, name in cells if name in ("Y", "Q", "QN", "GCLK")]
        if len(ends) != 1:
            chain.append(("no cell" if not ends else "several cells", None))
            break
        cell, _ = ends[0]
        master = design["cells"].get(cell, ("?",))[0]
        chain.append((cell, master))
        if not BUFFER.match(master) or PORT_BUFFER.match(cell):
            break
        net = design["net_of"].get((cell, "Y" if pin["direction"] == "INPUT" else "A"))
    return chain


def kind_of(cell, master):
    if PORT_BUFFER.match(cell):
        return "port buffer"
    if cell.startswith("hold_pad_"):
        return "hold pad"
    if re.match(r"^hold\d+$", cell):
        return "hold buffer"
    if re.match(r"^(rebuffer|split|wire|max_length|max_cap|load_slew)\d+$", cell):
        return "repair buffer"
    if re.match(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)", master):
        return "register"
    if master.startswith("fake"):
        return "macro"
    return "other cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--bound", type=float, help="largest distance in um of a port buffer from its pin")
    parser.add_argument("--list", action="store_true", help="list every port buffer with its distance")
    args = parser.parse_args()

    # Read the layout
    print(f"port_buffers: reading {args.def_file}")
    try:
        design = read_def(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"port_buffers: FAIL, could not read {args.def_file}: {error}")
        return 1
    buffers = [cell for cell in design["cells"] if PORT_BUFFER.match(cell)]
    if not buffers:
        print("port_buffers: FAIL, no port buffers in the layout")
        return 1

    # Walk inward from every signal pin
    chains = {}
    for port, pin in sorted(design["pins"].items()):
        if pin["use"] == "SIGNAL" and pin["net"]:
            chains[port] = chain_behind(design, port, pin)

    # Find the distance of each port buffer from its pin
    farthest = {}
    counts = collections.Counter()
    rows = []
    for port, chain in chains.items():
        pin = design["pins"][port]
        for cell, _ in chain:
            if PORT_BUFFER.match(cell):
                edge = edge_of(pin, design["die"])
                gap = distance(design, pin, cell)
                counts[edge] += 1
                rows.append((cell, port, edge, gap))
                if edge not in farthest or gap > farthest[edge][0]:
                    farthest[edge] = (gap, cell, port)
    reached = {row[0] for row in rows}
    apart = [cell for cell in buffers if cell not in reached]
    if args.list:
        for cell, port, edge, gap in sorted(rows, key=lambda row: -row[3]):
            print(f"port_buffers: {cell:40s} {port:24s} {edge:6s} {gap:7.1f} um")

    # Report the farthest buffer of each edge
    print(f"port_buffers: {'edge':6s} {'buffers':>7s} {'farthest':>9s}  buffer (port)")
    for edge in EDGES:
        if edge in farthest:
            gap, cell, port = farthest[edge]
            print(f"port_buffers: {edge:6s} {counts[edge]:7d} {gap:6.1f} um  {cell} ({port})")
        else:
            print(f"port_buffers: {edge:6s} {0:7d} {'-':>9s}")

    # Name the first cell behind every signal pin
    first = collections.Counter()
    others = []
    for port, chain in chains.items():
        pin = design["pins"][port]
        edge = edge_of(pin, design["die"])
        if not chain or chain[0][1] is None:
            first[(edge, chain[0][0] if chain else "no cell")] += 1
            continue
        cell, master = chain[0]
        first[(edge, kind_of(cell, master))] += 1
        if not PORT_BUFFER.match(cell) and any(PORT_BUFFER.match(name) for name, _ in chain):
            others.append((port, pin, chain))
    print("port_buffers: first cell behind each pin, by edge")
    for (edge, kind), count in sorted(first.items(), key=lambda item: (EDGES.index(item[0][0]), item[0][1])):
        print(f"port_buffers:   {edge:6s} {kind:14s} {count:5d}")
    print(f"port_buffers: {len(others)} ports with other cells ahead of their buffer")
    for port, pin, chain in others:
        steps = ", ".join(f"{cell} ({master}) {distance(design, pin, cell):.1f} um" for cell, master in chain)
        print(f"port_buffers:   {port}: {steps}")

    # Compare with the bound
    if apart:
        print(f"port_buffers: FAIL, {len(apart)} port buffers are not on a port net, first {apart[0]}")
        return 1
    if args.bound is None:
        print("port_buffers: no bound given, nothing checked")
        return 0
    over = [row for row in rows if row[3] > args.bound]
    if over:
        worst = max(over, key=lambda row: row[3])
        print(f"port_buffers: FAIL, {len(over)} port buffers stand more than {args.bound:g} um from their pins, "
              f"worst {worst[0]} at {worst[3]:.1f} um")
        return 1
    print(f"port_buffers: PASS, every one of {len(rows)} port buffers within {args.bound:g} um of its pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
