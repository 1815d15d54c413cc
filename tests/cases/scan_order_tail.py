#!/usr/bin/env python3
"""Falling-edge flops moved from the head of their chain to its tail, in a copy of a flat netlist."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402
from scan_edit import connect, connection  # noqa: E402


def output_path_start(instances, loads, net, port_net):
    """Return the first buffer or inverter on the way from net to the scan output."""
    for name, cell, pin in loads.get(net, []):
        if pin != "A" or not (scan_chains.BUFFER.match(cell) or scan_chains.INVERTER.match(cell)):
            continue
        queue = [instances[name][1].get("Y")]
        seen = set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            if current == port_net:
                return name
            seen.add(current)
            for load, load_cell, load_pin in loads.get(current, []):
                if load_pin == "A" and (scan_chains.BUFFER.match(load_cell) or scan_chains.INVERTER.match(load_cell)):
                    queue.append(instances[load][1].get("Y"))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist whose chains start with their falling-edge flops")
    parser.add_argument("output")
    parser.add_argument("--lost", help="write the flops whose captured bit the move loses here, one a line")
    args = parser.parse_args()

    instances = scan_chains.read_netlist(args.netlist)
    chains = scan_chains.trace(instances, scan_chains.CHAINS)
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, cell, pin))
    with open(args.netlist) as handle:
        text = handle.read()

    lost = []
    for chain in chains:
        members = [member[0] for member in chain["members"]]
        falling = [member[1].startswith("SDFL") for member in chain["members"]]
        head = 0
        while head < len(members) and falling[head]:
            head += 1
        if any(falling[head:]):
            raise SystemExit(f"scan order case: chain {chain['chain']} has a falling-edge flop after its head")
        if head == 0:
            continue
        if head == len(members):
            raise SystemExit(f"scan order case: chain {chain['chain']} holds falling-edge flops only")

        # Find the nets at both ends of the moved run
        first_falling, last_falling = members[0], members[head - 1]
        first_rising, last_rising = members[head], members[-1]
        port_net = f"scan_out[{chain['chain']}]"
        start = output_path_start(instances, loads, instances[last_rising][1]["QN"], port_net)
        if start is None:
            raise SystemExit(f"scan order case: no buffer between {last_rising} and {port_net}")

        # Rewire the scan inputs and the scan output path
        text = connect(text, first_rising, "SI", connection(text, first_falling, "SI"))
        text = connect(text, first_falling, "SI", connection(text, last_rising, "QN"))
        text = connect(text, start, "A", connection(text, last_falling, "QN"))
        lost.append(last_rising)
        print(f"scan order case: chain {chain['chain']}: {', '.join(members[:head])} moved from the head to the tail, "
              f"after {last_rising}, whose captured bit is then lost")

    if not lost:
        raise SystemExit(f"scan order case: no chain of {args.netlist} starts with a falling-edge flop")
    with open(args.output, "w") as handle:
        handle.write(text)
    if args.lost:
        with open(args.lost, "w") as handle:
            handle.write("".join(f"{name}\n" for name in lost))
    return 0


if __name__ == "__main__":
    sys.exit(main())
