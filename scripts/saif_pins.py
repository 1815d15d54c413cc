#!/usr/bin/env python3
"""Net activity of a flat netlist's simulation spread onto its cell pins."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from scan_chains import TraceError, clean  # noqa: E402

HEADER = re.compile(r"\((TIMESCALE|DURATION|DIVIDER)\s+([^)]*)\)")
ENTRY = re.compile(r"^\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX (\d+)\)\s*(?:\(TZ \d+\)\s*)?\(TC (\d+)\)")


def read_saif_nets(path, scope):
    """Return the header and {net: counts} of the NET entries directly inside the scope."""
    header = {}
    nets = {}
    stack = []
    with open(path) as saif:
        for line in saif:
            line = line.strip()
            found = HEADER.match(line)
            if found:
                header[found.group(1)] = found.group(2).strip()
                continue
            if line.startswith("(INSTANCE"):
                stack.append(line.split()[1])
                continue
            if line == ")" and stack:
                stack.pop()
                continue
            if line == "(NET":
                stack.append("(NET")
                continue
            entry = ENTRY.match(line)
            if entry and stack == scope + ["(NET"]:
                name = entry.group(1).replace("\\", "")
                nets[name] = entry.group(2, 3, 4, 5)
    return header, nets


def read_pins(path):
    """Return {instance: (cell, [(pin, net)])} with bus connections split into bits."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        raise TraceError(f"{path} holds no module")
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|\{[^}]*\}|[^(){}]*?)\s*\)", re.S)
    instances = {}
    for match in statement.finditer(body.group(1)):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign", "reg"):
            continue
        connections = []
        for found in pin.finditer(pins):
            net = found.group(2).strip()
            if net.startswith("{"):
                bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    connections.append((f"{found.group(1)}[{index}]", bit))
            elif net:
                connections.append((found.group(1), clean(net)))
        instances[clean(name)] = (cell, connections)
    return instances


def saif_name(name):
    # The timer keeps a bus bracket inside an escaped name as \[ and \].
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", help="net activity from the simulator")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scope", default="mcw_tb/dut", help="the design's instance in the SAIF")
    args = parser.parse_args()

    scope = args.scope.split("/")
    try:
        header, nets = read_saif_nets(args.saif, scope)
        instances = read_pins(args.netlist)
    except (TraceError, OSError) as error:
        print(f"FAIL: activity could not be read: {error}")
        return 1
    if "DURATION" not in header or "TIMESCALE" not in header:
        print(f"FAIL: {args.saif} has no DURATION or TIMESCALE")
        return 1
    if not nets:
        print(f"FAIL: {args.saif} has no nets inside {args.scope}")
        return 1

    # Write the ports, then every cell's pins with the activity of their nets
    pins = 0
    missing = set()
    with open(args.output, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n")
        out.write(f"(TIMESCALE {header['TIMESCALE']})\n(DURATION {header['DURATION']})\n")
        for name in scope:
            out.write(f"(INSTANCE {name}\n")
        out.write("(NET\n")
        for net, counts in nets.items():
            out.write(f"({saif_name(net)} (T0 {counts[0]}) (T1 {counts[1]}) (TX {counts[2]}) (TC {counts[3]}))\n")
        out.write(")\n")
        for name, (cell, connections) in instances.items():
            lines = []
            for pin, net in connections:
                if net in nets:
                    counts = nets[net]
                    lines.append(f"({saif_name(pin)} (T0 {counts[0]}) (T1 {counts[1]}) (TX {counts[2]}) (TC {counts[3]}))\n")
                elif not re.fullmatch(r"\d+'[bh][0-9a-fA-FxX]+", net):
                    missing.add(net)
            if lines:
                out.write(f"(INSTANCE {saif_name(name)}\n(NET\n")
                out.writelines(lines)
                out.write(")\n)\n")
                pins += len(lines)
        out.write(")\n" * (len(scope) + 1))
    print(f"activity: {len(nets)} nets spread onto {pins} pins of {len(instances)} instances")
    if missing:
        print(f"activity: {len(missing)} connected nets have no activity, such as {sorted(missing)[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
