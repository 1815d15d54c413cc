#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_floorplan import CheckError, read_settings, tcl_list  # noqa: E402

# Ports timed against a budget, by their clock in the interface table
BUDGET_CLOCKS = {"core", "ring", "tck"}
# Window of the parent's slack at a port around the block's own
# The parent sees no clock path that a port register shares with the register that the budgets
# count from, so it misses the pessimism that the block removes there (up to 51 ps on the ring
# outputs at SS). It must never read a port better than the block by more than the model's
# table error and the error of a pin wire that the model lumps at the pin. Release 1.0.1 showed
# 7 ps. Release 1.1 showed 10.3 ps of hold at SS on two west inputs whose port buffers stood about
# 105 um from their pins (26 fF of wire), and placement now fixes every port buffer by its pin.
WORSE_PS = 60.0
BETTER_PS = 10.0
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;", re.M)


def netlist_ports(path):
    """Ports of the netlist's module: name, direction and width"""
    with open(path) as file:
        text = file.read(400000)
    ports = [(name, direction, abs(int(msb) - int(lsb)) + 1 if msb else 0)
             for direction, msb, lsb, name in DECLARATION.findall(text)]
    if not ports:
        raise CheckError(f"no port declarations in {path}")
    return ports


def bits(name, width):
    return [name] if width == 0 else [f"{name}[{index}]" for index in range(width)]


def write_top(netlist, out):
    ports = netlist_ports(netlist)
    lines = ["module mcw_top (" + ", ".join(name for name, _, _ in ports) + ");"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    lines.append("  mcw u_mcw (" + ", ".join(f".{name}({name})" for name, _, _ in ports) + ");")
    lines.append("endmodule")
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"readback: wrote {out} with {len(ports)} ports")


def interface_ports(path):
    """Rows of the Ports table of the interface document: direction, width, clock and edge"""
    with open(path) as file:
        text = file.read()
    section = re.search(r"\nPorts\n-----\n(.*?)\n\S[^\n]*\n-+\n", text, re.S)
    if not section:
        raise CheckError(f"{path} has no section Ports")
    rows = {}
    for row in re.split(r"\n   \* - ", section.group(1))[1:]:
        cells = [cell.strip() for cell in re.split(r"\n     - ", row)]
        if len(cells) < 5:
            continue
        name = cells[0].strip("`")
        if name == "Port":
            continue
        rows[name] = {"direction": cells[1], "width": int(cells[2]), "clock": cells[3], "edge": cells[4]}
    if not rows:
        raise CheckError(f"{path} has an empty Ports table")
    return rows


def read_seen(path):
    seen = {"pins": {}, "obstructions": [], "liberty": {}, "ports": {}}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "master":
                seen["master"] = (fields[1], float(fields[2]), float(fields[3]))
            elif kind == "instance":
                seen["instance"] = tuple(float(value) for value in fields[1:5])
            elif kind == "pin":
                pin = seen["pins"].setdefault(fields[1], {"direction": fields[2], "use": fields[3], "shapes": []})
                pin["shapes"].append((fields[4], tuple(float(value) for value in fields[5:9])))
            elif kind == "obstruction":
                seen["obstructions"].append((fields[1], tuple(float(value) for value in fields[2:6])))
            elif kind == "liberty":
                seen["liberty"][fields[1]] = fields[2]
            elif kind == "port":
                seen["ports"][fields[1]] = (fields[2], fields[3], fields[4])
            elif kind not in ("corner", "arrival"):
                raise CheckError(f"{path}: unknown line: {line.strip()}")
    for key in ("master", "instance"):
        if key not in seen:
            raise CheckError(f"{path} has no {key} line")
    return seen


def read_block_ports(path):
    ports = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3], fields[4])
    if not ports:
        raise CheckError(f"{path} lists no ports")
    return ports


def liberty_cell(path):
    """Area, leakage and bus widths of the model"""
    with open(path) as file:
        text = file.read()
    types = {name: int(width) for name, width in
             re.findall(r'type \("?(\w+)"?\) \{[^}]*?bit_width : (\d+);', text)}
    buses = {name: types.get(kind) for name, kind in re.findall(r'bus\("?(\w+)"?\) \{\s*bus_type : "?(\w+)"?;', text)}
    area = re.search(r'cell \("?mcw"?\) \{\s*area : ([0-9.]+);', text)
    leakage = re.search(r"cell_leakage_power : ([0-9.eE+-]+);", text)
    return {"area": float(area.group(1)) if area else None,
            "leakage": float(leakage.group(1)) if leakage else None, "buses": buses}


def read_bumps(path):
    bumps = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 6:
                bumps.append((fields[0], fields[1], float(fields[4]), float(fields[5])))
            elif fields:
                raise CheckError(f"{path}: expected NET LAYER X Y FEED_X FEED_Y, got: {line.strip()}")
    return bumps


class Readback:
    def __init__(self, args):
        self.args = args
        self.passes = 0
        self.failures = 0

    def report(self, check, wrong, text):
        for line in wrong[:10]:
            print(f"  {line}")
        if len(wrong) > 10:
            print(f"  and {len(wrong) - 10} more")
        print(f"{'FAIL' if wrong else 'PASS'} {check}: {text}")
        if wrong:
            self.failures += 1
        else:
            self.passes += 1

    def run(self):
        args = self.args
        settings = read_settings(args.settings)
        ports = netlist_ports(args.netlist)
        table = interface_ports(args.interface)
        self.seen = read_seen(args.seen)
        x0, y0, x1, y1 = self.seen["instance"]
        self.origin = (x0, y0)

        # Outline
        name, width, height = self.seen["master"]
        expected = (float(settings["die_width"]), float(settings["die_height"]))
        wrong = []
        if name != "mcw":
            wrong.append(f"the parent placed {name}, not mcw")
        if abs(width - expected[0]) > 0.0005 or abs(height - expected[1]) > 0.0005:
            wrong.append(f"SIZE {width} BY {height}, the die is {expected[0]} by {expected[1]}")
        if abs(x1 - x0 - width) > 0.0005 or abs(y1 - y0 - height) > 0.0005:
            wrong.append(f"placed outline {x1 - x0:.3f} x {y1 - y0:.3f} differs from SIZE")
        self.report("outline", wrong, f"{name} is {width} x {height} um, the die {expected[0]} x {expected[1]} um")

        # Pins against the netlist's ports
        signal = {pin: entry for pin, entry in self.seen["pins"].items() if entry["use"] not in ("POWER", "GROUND")}
        wanted = {bit: (direction, name, port_width) for name, direction, port_width in ports
                  for bit in bits(name, port_width)}
        wrong = [f"port {bit} has no pin" for bit in sorted(set(wanted) - set(signal))]
        wrong += [f"pin {pin} is no port of the netlist" for pin in sorted(set(signal) - set(wanted))]
        for bit in sorted(set(wanted) & set(signal)):
            direction = wanted[bit][0].upper()
            if signal[bit]["direction"] != direction:
                wrong.append(f"pin {bit} is {signal[bit]['direction']}, the netlist's port {direction}")
        for name, _, port_width in ports:
            found = sorted(int(index) for pin in signal for index in re.findall(rf"^{re.escape(name)}\[(\d+)\]$", pin))
            width_seen = len(found) if found else (1 if name in signal else 0)
            if width_seen != max(port_width, 1) or (port_width and found != list(range(port_width))):
                wrong.append(f"bus {name} has {width_seen} pins, the netlist {max(port_width, 1)} bits")
        self.report("pins", wrong, f"{len(signal)} signal pins, {len(wanted)} port bits in {len(ports)} ports "
                    "of the netlist, names, directions and bus widths")

        # Ports against the interface specification
        wrong = []
        names = {name for name, _, _ in ports}
        for name in sorted(set(table) - names):
            wrong.append(f"the interface's port {name} is not in the netlist")
        for name in sorted(names - set(table)):
            wrong.append(f"the netlist's port {name} is not in the interface")
        for name, direction, port_width in ports:
            row = table.get(name)
            if row is None:
                continue
            if row["direction"] != {"input": "in", "output": "out"}.get(direction, direction):
                wrong.append(f"{name} is {direction} in the netlist, {row['direction']} in the interface")
            if row["width"] != max(port_width, 1):
                wrong.append(f"{name} has {max(port_width, 1)} bits in the netlist, {row['width']} in the interface")
        self.report("interface", wrong, f"{len(ports)} ports against the {len(table)} rows of the interface's Ports table")

        # Sides and layers
        sides = tcl_list(settings.get("pin_sides", ""))
        patterns = [(side, pattern) for side, group in zip(sides[::2], sides[1::2]) for pattern in tcl_list(group)]
        layers = {"west": settings.get("pin_layer_horizontal"), "east": settings.get("pin_layer_horizontal"),
                  "south": settings.get("pin_layer_vertical"), "north": settings.get("pin_layer_vertical")}
        if not patterns or not all(layers.values()):
            raise CheckError("the settings give no pin sides or pin layers")
        wrong = []
        for pin, entry in sorted(signal.items()):
            matches = [side for side, pattern in patterns if fnmatch.fnmatchcase(pin, pattern)]
            if not matches:
                wrong.append(f"{pin} has no side in pin_sides")
                continue
            side = matches[-1]
            base = re.sub(r"\[\d+\]$", "", pin)
            if base in table and table[base]["edge"] != side:
                wrong.append(f"{pin} belongs on the {side} edge by pin_sides, the {table[base]['edge']} edge by the interface")
            for layer, box in entry["shapes"]:
                edges = [edge for edge, touches in (("west", box[0] <= x0), ("east", box[2] >= x1),
                                                    ("south", box[1] <= y0), ("north", box[3] >= y1)) if touches]
                if edges != [side]:
                    wrong.append(f"{pin} is on the {' and '.join(edges) or 'inside'} of the block, expected {side}")
                if layer != layers[side]:
                    wrong.append(f"{pin} is on {layer}, expected {layers[side]} on the {side} edge")
        self.report("sides", wrong, f"{len(signal)} signal pins on their edge and layer "
                    f"({layers['west']} west and east, {layers['south']} north and south)")

        # Supply pins at the bumps
        bumps = read_bumps(args.bumps)
        wrong = []
        for net in ("VDD", "VSS"):
            entry = self.seen["pins"].get(net)
            if entry is None:
                wrong.append(f"no supply pin {net}")
                continue
            use = "POWER" if net == "VDD" else "GROUND"
            if entry["use"] != use:
                wrong.append(f"{net} is USE {entry['use']}, expected {use}")
            shapes = entry["shapes"]
            off = [layer for layer, _ in shapes if layer != SUPPLY_LAYER]
            if off:
                wrong.append(f"{net} has shapes on {sorted(set(off))}, expected {SUPPLY_LAYER} only")
            sites = [bump for bump in bumps if bump[0] == net]
            for _, layer, feed_x, feed_y in sites:
                x, y = feed_x + x0, feed_y + y0
                if not any(shape_layer == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                           for shape_layer, box in shapes):
                    wrong.append(f"no {net} pin on {layer} at the feed point {feed_x} {feed_y}")
            if len(shapes) != len(sites):
                wrong.append(f"{net} has {len(shapes)} shapes for {len(sites)} bumps")
        self.report("supply", wrong, f"VDD and VSS pins on {SUPPLY_LAYER} at the {len(bumps)} bump feed points")

        # Obstructions
        wrong = []
        for layer in BLOCKED_LAYERS:
            if not any(obs_layer == layer and box[0] <= x0 and box[1] <= y0 and box[2] >= x1 and box[3] >= y1
                       for obs_layer, box in self.seen["obstructions"]):
                wrong.append(f"{layer} is not blocked over the whole block")
        for layer in ("M8", SUPPLY_LAYER):
            if not any(obs_layer == layer for obs_layer, _ in self.seen["obstructions"]):
                wrong.append(f"{layer} has no obstruction for its straps")
        self.report("obstructions", wrong, f"{BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} blocked over the block, "
                    "the M8 and M9 straps blocked where they are no pin")

        # Liberty pins, buses, area and leakage
        liberty = liberty_cell(args.liberty)
        wrong = [f"port {bit} is not in the model" for bit in sorted(set(wanted) - set(self.seen["liberty"]))]
        wrong += [f"model pin {pin} is no port" for pin in sorted(set(self.seen["liberty"]) - set(wanted))]
        for bit in sorted(set(wanted) & set(self.seen["liberty"])):
            if self.seen["liberty"][bit] != wanted[bit][0]:
                wrong.append(f"model pin {bit} is {self.seen['liberty'][bit]}, the port {wanted[bit][0]}")
        for name, _, port_width in ports:
            if port_width and liberty["buses"].get(name) != port_width:
                wrong.append(f"model bus {name} is {liberty['buses'].get(name)} bits wide, the port {port_width}")
        if liberty["area"] is None or abs(liberty["area"] - expected[0] * expected[1]) > 0.01:
            wrong.append(f"model area {liberty['area']}, the die {expected[0] * expected[1]:.4f} um2")
        if not liberty["leakage"] or liberty["leakage"] <= 0:
            wrong.append(f"model leakage {liberty['leakage']}")
        self.report("liberty", wrong, f"{len(self.seen['liberty'])} model pins, area {liberty['area']} um2, "
                    f"leakage {(liberty['leakage'] or 0) / 1e9:.3f} mW")

        # Port timing in the parent against the budgets and the block's own
        block = read_block_ports(args.block_ports)
        budgeted = {bit for name, row in table.items() if row["clock"] in BUDGET_CLOCKS
                    for bit in wanted if re.sub(r"\[\d+\]$", "", bit) == name}
        wrong = []
        worst = {}
        timed = 0
        for bit in sorted(budgeted):
            parent = self.seen["ports"].get(bit)
            own = block.get(bit)
            if parent is None or own is None:
                wrong.append(f"{bit} is missing from the {'parent' if parent is None else 'block'} timing")
                continue
            for index, check in ((1, "setup"), (2, "hold")):
                if (parent[index] == "-") != (own[index] == "-"):
                    wrong.append(f"{bit} {check}: timed in the {'block' if parent[index] == '-' else 'parent'} only")
                    continue
                if parent[index] == "-":
                    continue
                timed += 1
                slack, reference = float(parent[index]), float(own[index])
                base = re.sub(r"\[\d+\]$", "", bit)
                key = (base, check)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, reference)
                if slack < 0:
                    wrong.append(f"{bit} {check} slack {slack:.1f} ps in the parent misses its budget")
                if not -WORSE_PS <= slack - reference <= BETTER_PS:
                    wrong.append(f"{bit} {check} slack {slack:.1f} ps in the parent, {reference:.1f} ps in the block")
        for (base, check), (slack, reference) in sorted(worst.items()):
            print(f"  {base:15} {check:5} worst {slack:9.1f} ps in the parent, {reference:9.1f} ps in the block")
        self.report("timing", wrong, f"{timed} setup and hold checks of {len(budgeted)} budgeted port bits, "
                    f"slack at least 0, at most {WORSE_PS:.0f} ps worse and {BETTER_PS:.0f} ps better than the block's own")

        print(f"readback: {self.passes} passed, {self.failures} failed")
        return self.failures == 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("netlist")
    top.add_argument("out")
    check = commands.add_parser("check")
    check.add_argument("--seen", required=True)
    check.add_argument("--netlist", required=True)
    check.add_argument("--liberty", required=True)
    check.add_argument("--block-ports", required=True)
    check.add_argument("--bumps", required=True)
    check.add_argument("--settings", default="flow/settings.tcl")
    check.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()

    try:
        if args.command == "top":
            write_top(args.netlist, args.out)
            return 0
        return 0 if Readback(args).run() else 1
    except (CheckError, OSError) as error:
        print(f"FAIL readback: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
