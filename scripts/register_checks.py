#!/usr/bin/env python3
# Register checks for a netlist testbench

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+(\\\S+|\S+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description="Write one check_register call for every register of a netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file")
    parser.add_argument("--scope", action="append", required=True,
                        help="NETLIST_INDEX:PATH, the testbench path of an instance of that netlist")
    parser.add_argument("--skip", default="", help="regular expression of register names left unchecked")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # Collect the registers of each netlist
    registers = []
    for netlist in options.netlist:
        names = [name for _, name in INSTANCE.findall(Path(netlist).read_text())]
        if not names:
            sys.exit(f"register_checks: no register found in {netlist}")
        registers.append(names)

    # Write the calls, skipping the registers that need no reset
    skip = re.compile(options.skip) if options.skip else None
    lines = []
    skipped = 0
    for scope in options.scope:
        index, path = scope.split(":", 1)
        for name in registers[int(index)]:
            plain = name[1:] if name.startswith("\\") else name
            if skip and skip.search(plain):
                skipped += 1
                continue
            reference = f"{path}.{name} .Q" if name.startswith("\\") else f"{path}.{name}.Q"
            label = f"{path}.{plain}".replace('"', '\\"')
            lines.append(f'check_register("{label}", {reference});\n')
    Path(options.output).write_text("".join(lines))
    print(f"register_checks: {len(lines)} registers to check, {skipped} left out by --skip")


if __name__ == "__main__":
    main()
