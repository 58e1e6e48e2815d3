#!/usr/bin/env python3
"""Design file of another speed grade: a copy with the core clock's period and target changed."""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: grade_design.py DESIGN_JSON PERIOD_NS OUT_JSON")
    source, period, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    with open(source) as stream:
        design = json.load(stream)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {source} has {len(clocks)} clocks on core_clk, not one")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    with open(out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"grade_design: {out} with core_clk at {period} ns")


if __name__ == "__main__":
    main()
