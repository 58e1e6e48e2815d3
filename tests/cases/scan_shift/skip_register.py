#!/usr/bin/env python3
# Netlist copy whose scan chain skips one register

import re
import sys
from pathlib import Path


def instance_span(text, name):
    # Hierarchical names are escaped, and the spare cells' plain
    start = text.find(f" \\{name} ")
    if start < 0:
        start = text.find(f" {name} (")
    if start < 0:
        sys.exit(f"skip_register: {name} is not in the netlist")
    return start, text.index(";", start)


def pin_net(instance, pin):
    match = re.search(rf"\.{pin}\(([^()]*)\)", instance)
    return match.group(1).strip() if match else None


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: skip_register.py NETLIST.v OUT.v SCAN_CHAINS.rpt CHAIN POSITION")
    source, output, report, chain, position = sys.argv[1:]
    text = Path(source).read_text()

    # Read the chain's registers in shift order
    members = []
    listing = False
    for line in Path(report).read_text().splitlines():
        if line.startswith("chain "):
            listing = line.startswith(f"chain {chain}:")
        elif listing and line.strip():
            members.append(line.strip())

    # From the given position on, find a register fed straight from the one before it
    for index in range(int(position), len(members)):
        before = text[slice(*instance_span(text, members[index - 1]))]
        start, end = instance_span(text, members[index])
        instance = text[start:end]
        if pin_net(instance, "SCD") != pin_net(before, "Q"):
            continue

        # Feed it from the scan input of the register before, which drops that register from the chain
        # Take the new connection literally, since escaped net names hold backslashes, and end an
        # escaped name with its space
        net = pin_net(before, "SCD")
        feed = f".SCD({net} )" if net.startswith("\\") else f".SCD({net})"
        changed = re.sub(r"\.SCD\([^()]*\)", lambda match: feed, instance, count=1)
        Path(output).write_text(text[:start] + changed + text[end:])
        print(f"skip_register: chain {chain} skips {members[index - 1]}, one register shorter")
        return
    sys.exit(f"skip_register: no register of chain {chain} after position {position} is fed straight from the one before")


if __name__ == "__main__":
    main()
