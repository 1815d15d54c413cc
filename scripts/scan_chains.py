#!/usr/bin/env python3
"""Scan chain trace of a flat netlist or DEF."""

import argparse
import re
import sys

CHAINS = 16
FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class TraceError(Exception):
    pass


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} of a flat structural Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        raise TraceError(f"{path} holds no module")
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^(){}]*?|\{[^}]*\})\s*\)", re.S)
    for match in statement.finditer(body.group(1)):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"):
            continue
        connections = {}
        for found in pin.finditer(pins):
            net = found.group(2).strip()
            if net and not net.startswith("{"):
                connections[found.group(1)] = clean(net)
        instances[clean(name)] = (cell, connections)

    # Take a plain assignment as a buffer
    for index, match in enumerate(re.finditer(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;",
                                              body.group(1), re.M)):
        instances[f"assign_{index}"] = ("BUF_ASSIGN", {"A": clean(match.group(2)), "Y": clean(match.group(1))})
    return instances


def read_def(path):
    """Return {instance: (cell, {pin: net})} from the COMPONENTS and NETS of a DEF."""
    with open(path) as handle:
        text = handle.read()

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not found:
            raise TraceError(f"{path} has no {name}")
        return found.group(1)

    instances = {}
    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if words:
            instances[clean(words[1])] = (words[2], {})
    for statement in section("NETS").split(";"):
        words = statement.split()
        if not words:
            continue
        net = clean(words[1])
        for found in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            instance, pin = clean(found.group(1)), found.group(2)
            if instance == "PIN":
                instances[f"port:{clean(pin)}"] = ("PORT", {"P": net})
                continue
            if instance not in instances:
                raise TraceError(f"net {net} names the unknown instance {instance}")
            instances[instance][1][pin] = net
    return instances


def trace(instances, chains):
    """Follow each chain from scan_in[i] to scan_out[i] and return its members and inversions."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, cell, pin))

    # Find the net of a port, which a netlist names after the port and a DEF may not
    def port_net(port):
        entry = instances.get(f"port:{port}")
        return entry[1]["P"] if entry else port

    def next_stage(net, inverted):
        # Walk buffers, inverters and lockup latches to the next scan input or the scan output.
        found = []
        queue = [(net, inverted, 0, 0)]
        seen = set()
        while queue:
            current, parity, latches, inverters = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_outputs:
                found.append(("port", scan_outputs[current], parity, latches, inverters))
            for name, cell, pin in loads.get(current, []):
                pins = instances[name][1]
                if FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, parity, latches, inverters))
                elif LATCH.match(cell) and pin == "D" and "Q" in pins:
                    queue.append((pins["Q"], parity, latches + 1, inverters))
                elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                    queue.append((pins["Y"], parity, latches, inverters))
                elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                    queue.append((pins["Y"], parity ^ 1, latches, inverters + 1))
        if len(found) > 1:
            raise TraceError(f"net {net} reaches {len(found)} scan inputs: "
                             + ", ".join(entry[1] for entry in found[:3]))
        return found[0] if found else None

    scan_outputs = {port_net(f"scan_out[{chain}]"): f"scan_out[{chain}]" for chain in range(chains)}
    flops = {name for name, (cell, _) in instances.items() if FLOP.match(cell)}
    visited = set()
    result = []
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        if port_net(port) not in loads:
            raise TraceError(f"{port} drives nothing")
        members = []
        latches = inverters = 0
        stage = next_stage(port_net(port), 0)
        while stage and stage[0] == "flop":
            _, flop, parity, latch_count, inverter_count = stage
            if flop in visited:
                raise TraceError(f"chain {chain} meets {flop} a second time")
            visited.add(flop)
            latches += latch_count
            inverters += inverter_count
            members.append((flop, instances[flop][0], parity))
            output = instances[flop][1].get("QN")
            if output is None:
                raise TraceError(f"chain {chain} stops at {flop}, whose QN is open")
            stage = next_stage(output, parity ^ 1)
        if not stage or stage[1] != f"scan_out[{chain}]":
            where = members[-1][0] if members else port
            raise TraceError(f"chain {chain} does not reach scan_out[{chain}] after {where}")
        latches += stage[3]
        inverters += stage[4]
        result.append({"chain": chain, "members": members, "polarity": stage[2],
                       "latches": latches, "inverters": inverters})
    missed = flops - visited
    if missed:
        raise TraceError(f"{len(missed)} scan flops are on no chain, such as {sorted(missed)[0]}")
    return result


def shift_delay(members):
    """Shift cycles from scan_in to scan_out, read just before a rising edge."""
    # Count in half periods: a rising-edge flop takes the next even one, a falling-edge flop
    # the next odd one, so a falling-edge flop at the end saves half a cycle.
    ready = 0
    for _, cell, _ in members:
        falling = cell.startswith("SDFL")
        ready += 1
        if ready % 2 != falling:
            ready += 1
    return ready // 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat netlist (.v) or DEF (.def)")
    parser.add_argument("--chains", type=int, default=CHAINS)
    parser.add_argument("--table", help="write chain, position, instance, cell and inversion here")
    parser.add_argument("--lengths", help="write each chain's length, shift delay and polarity here")
    parser.add_argument("--compare", help="a second design whose chains must match these exactly")
    parser.add_argument("--balance", type=float, help="largest spread of chain lengths in percent")
    args = parser.parse_args()

    try:
        print(f"scan chains: tracing {args.design}")
        reader = read_def if args.design.endswith(".def") else read_netlist
        chains = trace(reader(args.design), args.chains)
    except (TraceError, OSError) as error:
        print(f"FAIL: scan chains of {args.design} could not be traced: {error}")
        return 1

    failures = 0
    for entry in chains:
        print(f"chain {entry['chain']:2d}: {len(entry['members'])} flops, {entry['latches']} lockup latches, "
              f"{entry['inverters']} inverters, {'inverting' if entry['polarity'] else 'not inverting'}")

    # Write the tables
    if args.table:
        with open(args.table, "w") as table:
            table.write("chain\tposition\tinstance\tcell\tinverted\n")
            for entry in chains:
                for position, (name, cell, parity) in enumerate(entry["members"]):
                    table.write(f"{entry['chain']}\t{position}\t{name}\t{cell}\t{parity}\n")
    if args.lengths:
        with open(args.lengths, "w") as lengths:
            for entry in chains:
                lengths.write(f"{entry['chain']} {len(entry['members'])} {shift_delay(entry['members'])} "
                              f"{entry['polarity']}\n")

    # Compare with the other view
    if args.compare:
        try:
            print(f"scan chains: tracing {args.compare}")
            reader = read_def if args.compare.endswith(".def") else read_netlist
            other = trace(reader(args.compare), args.chains)
        except (TraceError, OSError) as error:
            print(f"FAIL: scan chains of {args.compare} could not be traced: {error}")
            return 1
        for mine, theirs in zip(chains, other):
            names = [member[0] for member in mine["members"]]
            their_names = [member[0] for member in theirs["members"]]
            if names != their_names:
                position = next((index for index, (a, b) in enumerate(zip(names, their_names)) if a != b),
                                min(len(names), len(their_names)))
                print(f"  chain {mine['chain']} differs from {args.compare} at position {position}")
                failures += 1
        print(f"scan chains: {'the same' if not failures else 'different'} order in both views")

    # Hold the lengths to the balance limit
    lengths = [len(entry["members"]) for entry in chains]
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    print(f"scan chains: {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, spread {spread:.2f}%")
    if args.balance is not None and spread > args.balance:
        print(f"  spread {spread:.2f}% is above {args.balance:g}%")
        failures += 1

    if failures:
        print(f"FAIL: scan chains of {args.design}")
        return 1
    print(f"PASS: scan chains of {args.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
