#!/usr/bin/env python3
"""Hold-repair cells of the final netlist by the class of end point they serve."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import read_netlist  # noqa: E402

CLASSES = ["scan input", "port input", "macro input", "functional data", "output port", "other"]
HOLD_REPAIR = re.compile(r"^hold\d+$")
HOLD_PAD = re.compile(r"^hold_pad_([a-z]+)_\d+$")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
LATCH = re.compile(r"^D[HL]Lx")
MACRO = re.compile(r"^fake(ram|regfile)_")
CONE_LIMIT = 5000


def read_directions(paths):
    """Return {cell: {pin: direction}} from LEF views."""
    directions = collections.defaultdict(dict)
    for path in paths:
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    directions[cell][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_ports(path):
    """Return the input and output port nets of the netlist, bits expanded."""
    ports = {"input": set(), "output": set()}
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            found = declaration.match(line)
            if not found:
                continue
            kind, high, low, name = found.groups()
            name = name.lstrip("\\")
            if high is None:
                ports[kind].add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[kind].add(f"{name}[{bit}]")
    return ports


def instance_names(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire"):
                names.add(found.group(2).lstrip("\\"))
    return names


class Design:
    def __init__(self, netlist, directions):
        self.instances = read_netlist(netlist)
        self.ports = read_ports(netlist)
        self.directions = directions
        self.loads = collections.defaultdict(list)
        self.driver = {}
        unknown = set()
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction is None:
                    unknown.add(cell)
                elif direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            raise ValueError(f"no pin directions for {', '.join(sorted(unknown)[:5])}")

    def direction(self, cell, pin):
        if cell == "BUF_ASSIGN":
            return "OUTPUT" if pin == "Y" else "INPUT"
        return self.directions.get(cell, {}).get(pin)

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.direction(cell, pin) == "OUTPUT"]

    def end_points(self, name):
        """Follow a cell's output through buffers and logic to the pins that end its paths."""
        found = set()
        queue = list(self.outputs(name))
        seen = set()
        while queue and len(seen) < CONE_LIMIT:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports["output"]:
                found.add(("port", net))
            for load, pin in self.loads.get(net, []):
                cell = self.instances[load][0]
                if FLOP.match(cell) or LATCH.match(cell) or MACRO.match(cell) or cell.startswith("ICG"):
                    found.add((load, pin))
                else:
                    queue.extend(self.outputs(load))
        return found

    def from_input_port(self, name):
        """Whether a cell's input comes from an input port through buffers alone."""
        cell, pins = self.instances[name]
        nets = [net for pin, net in pins.items() if self.direction(cell, pin) == "INPUT"]
        for _ in range(50):
            if len(nets) != 1:
                return False
            net = nets[0]
            if net in self.ports["input"]:
                return True
            if net not in self.driver:
                return False
            source = self.driver[net][0]
            cell, pins = self.instances[source]
            if not (BUFFER.match(cell) or cell == "BUF_ASSIGN"):
                return False
            nets = [net for pin, net in pins.items() if self.direction(cell, pin) == "INPUT"]
        return False

    def classify(self, name):
        """Return the classes of the end points a hold cell serves, most specific first."""
        classes = set()
        for load, pin in self.end_points(name):
            if load == "port":
                classes.add("output port")
                continue
            cell = self.instances[load][0]
            if (cell.startswith("SDF") and pin == "SI") or (LATCH.match(cell) and pin == "D"):
                classes.add("scan input")
            elif MACRO.match(cell):
                classes.add("macro input")
            elif FLOP.match(cell) and pin == "D":
                classes.add("functional data")
            else:
                classes.add("other")
        if self.from_input_port(name) and "scan input" not in classes:
            classes.add("port input")
        return sorted(classes, key=CLASSES.index)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--placed", required=True, help="placed netlist, before any tree or hold repair")
    parser.add_argument("--tree", help="netlist after the clock trees, to tell their repair from the router's")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF views, for pin directions")
    parser.add_argument("--table", help="write each hold cell, its stage, cell and classes here")
    parser.add_argument("--limit", type=int, required=True, help="most hold cells allowed")
    args = parser.parse_args()

    # Read the netlists
    print(f"hold-buffers: {args.netlist} against {args.placed}")
    try:
        design = Design(args.netlist, read_directions(args.lef))
        placed = instance_names(args.placed)
        tree = instance_names(args.tree) if args.tree else None
    except (OSError, ValueError) as error:
        print(f"hold-buffers: FAIL, {error}")
        return 1
    added = [name for name in design.instances if name not in placed and not name.startswith("assign_")]
    print(f"hold-buffers: {len(design.instances)} cells, {len(added)} added since placement")

    # Find the hold cells and their stage
    stages = []
    rows = []
    for name in sorted(added):
        pad = HOLD_PAD.match(name)
        if pad:
            stage = f"eco {pad.group(1)}"
        elif HOLD_REPAIR.match(name):
            stage = "cts" if tree is None or name in tree else "route"
        else:
            continue
        if stage not in stages:
            stages.append(stage)
        classes = design.classify(name)
        rows.append((name, stage, design.instances[name][0], classes))
    if not rows:
        print("hold-buffers: FAIL, no hold cells found")
        return 1
    stages.sort(key=lambda stage: (not stage.startswith("cts"), not stage.startswith("route"), stage))

    # Count each cell once, under its first class
    counts = collections.defaultdict(collections.Counter)
    several = 0
    for name, stage, cell, classes in rows:
        main_class = classes[0] if classes else "other"
        counts[main_class][stage] += 1
        several += len([entry for entry in classes if entry != "port input"]) > 1

    # Print the table
    width = max(len(stage) for stage in stages + ["total"]) + 2
    print(f"{'end point':18s}" + "".join(f"{stage:>{width}s}" for stage in stages) + f"{'total':>{width}s}")
    for name in CLASSES:
        row = counts.get(name, collections.Counter())
        print(f"{name:18s}" + "".join(f"{row[stage]:{width}d}" for stage in stages)
              + f"{sum(row.values()):{width}d}")
    totals = collections.Counter(stage for _, stage, _, _ in rows)
    print(f"{'total':18s}" + "".join(f"{totals[stage]:{width}d}" for stage in stages) + f"{len(rows):{width}d}")
    cells = collections.Counter(cell for _, _, cell, _ in rows)
    print("hold-buffers: cells " + ", ".join(f"{cell} {count}" for cell, count in cells.most_common()))
    print(f"hold-buffers: {several} cells serve end points of more than one class, counted under the first")
    others = [name for name, _, _, classes in rows if classes[:1] == ["other"] or not classes]
    if others:
        print(f"hold-buffers: other end points, such as {', '.join(others[:5])}")

    if args.table:
        with open(args.table, "w") as table:
            table.write("instance\tstage\tcell\tclasses\n")
            for name, stage, cell, classes in rows:
                table.write(f"{name}\t{stage}\t{cell}\t{','.join(classes)}\n")
    verdict = "PASS" if len(rows) <= args.limit else "FAIL"
    print(f"hold-buffers: {verdict}, {len(rows)} hold cells, limit {args.limit}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
