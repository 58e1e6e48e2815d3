#!/usr/bin/env python3
# Netlist copy with two scan inputs of a partition swapped

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: swap_inputs.py NETLIST.v OUT.v INSTANCE BIT BIT")
    source, output, name = sys.argv[1:4]
    first, second = int(sys.argv[4]), int(sys.argv[5])
    text = Path(source).read_text()

    # Find the instance's scan_in bus, written from its highest bit down
    start = text.find(f" {name} (")
    if start < 0:
        sys.exit(f"swap_inputs: {name} is not in {source}")
    end = text.index(";", start)
    match = re.search(r"\.scan_in\(\{([^{}]*)\}\)", text[start:end])
    if not match:
        sys.exit(f"swap_inputs: {name} has no scan_in bus")
    nets = [net.strip() for net in match.group(1).split(",")]
    width = len(nets)

    # Swap the two bits
    nets[width - 1 - first], nets[width - 1 - second] = nets[width - 1 - second], nets[width - 1 - first]
    bus = ".scan_in({" + ",\n    ".join(nets) + "})"
    instance = text[start:end]
    changed = instance[:match.start()] + bus + instance[match.end():]
    Path(output).write_text(text[:start] + changed + text[end:])
    print(f"swap_inputs: scan_in[{first}] and scan_in[{second}] of {name} swapped")


if __name__ == "__main__":
    main()
