#!/usr/bin/env python3
# Netlist copy without some ports

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist and turn the given ports of its top into inner wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    # Take the ports out of the module header
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"remove_ports: no module header in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {args.netlist} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in args.ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declare each one as a wire, so that its drivers stay and nothing reads them
    for port in args.ports:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no declaration of {port} in {args.netlist}")

    with open(args.copy, "w") as stream:
        stream.write(text)
    print(f"remove_ports: wrote {args.copy} without {' '.join(args.ports)}")


if __name__ == "__main__":
    main()
