#!/usr/bin/env python3
# Netlist copy with one register's reset removed

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_reset.py NETLIST.v OUT.v REGISTER")
    source, output, register = sys.argv[1:]
    text = Path(source).read_text()

    # Tie the reset pin of the named register inactive
    start = text.find(f" \\{register} ")
    if start < 0:
        sys.exit(f"remove_reset: {register} is not in {source}")
    end = text.index(";", start)
    instance = text[start:end]
    changed, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", instance)
    if count != 1:
        sys.exit(f"remove_reset: {register} has {count} reset pins, where exactly one is needed")

    Path(output).write_text(text[:start] + changed + text[end:])
    print(f"remove_reset: {register} no longer has a reset")


if __name__ == "__main__":
    main()
