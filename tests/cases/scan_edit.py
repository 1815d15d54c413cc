#!/usr/bin/env python3
"""Scan chain faults written into a copy of a flat netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def escaped(name):
    """The name as the netlist writes it."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def pin_span(text, instance, pin):
    """Return where one pin's connection of one instance starts and ends in the text."""
    head = re.compile(r"^\s*\w+\s+" + re.escape(escaped(instance)).replace("\\ ", r"\s") + r"\s*\(", re.M)
    found = head.search(text)
    if not found:
        raise SystemExit(f"scan edit: no instance {instance}")
    end = text.index(");", found.end())
    match = re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()]*?)\s*\)").search(text, found.end(), end)
    if not match:
        raise SystemExit(f"scan edit: {instance} has no pin {pin}")
    return match.start(1), match.end(1)


def connection(text, instance, pin):
    start, end = pin_span(text, instance, pin)
    return text[start:end]


def connect(text, instance, pin, net):
    """Point one pin of one instance at another net, written as the netlist writes it."""
    start, end = pin_span(text, instance, pin)
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="file of edits: swap C P, tie-enable C P, move C P COUNT TO_C TO_P")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    instances = scan_chains.read_netlist(args.netlist)
    chains = scan_chains.trace(instances, scan_chains.CHAINS)
    members = [[member[0] for member in chain["members"]] for chain in chains]
    with open(args.netlist) as handle:
        text = handle.read()

    def scan_input(chain, position):
        flop = members[chain][position]
        return flop, connection(text, flop, "SI")

    for line in open(args.case):
        words = line.split("#")[0].split()
        if not words:
            continue
        action, numbers = words[0], [int(word) for word in words[1:]]

        # Exchange two neighbours in a chain
        if action == "swap":
            chain, position = numbers
            first, first_in = scan_input(chain, position)
            second, second_in = scan_input(chain, position + 1)
            after, after_in = scan_input(chain, position + 2)
            text = connect(text, second, "SI", first_in)
            text = connect(text, first, "SI", after_in)
            text = connect(text, after, "SI", second_in)
            print(f"scan edit: chain {chain} positions {position} and {position + 1} exchanged ({first}, {second})")

        # Hold one flop out of shift
        elif action == "tie-enable":
            chain, position = numbers
            flop = members[chain][position]
            text = connect(text, flop, "SE", "1'b0")
            print(f"scan edit: chain {chain} position {position} ({flop}) has its scan enable tied low")

        # Move a run of flops into another chain
        elif action == "move":
            chain, position, count, target, target_position = numbers
            first, first_in = scan_input(chain, position)
            resume, resume_in = scan_input(chain, position + count)
            landing, landing_in = scan_input(target, target_position)
            text = connect(text, resume, "SI", first_in)
            text = connect(text, first, "SI", landing_in)
            text = connect(text, landing, "SI", resume_in)
            print(f"scan edit: {count} flops moved from chain {chain} position {position} "
                  f"to chain {target} position {target_position}")

        else:
            raise SystemExit(f"scan edit: unknown action {action}")

    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
