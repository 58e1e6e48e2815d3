#!/usr/bin/env python3
"""Idle power of the partition and the top from their sign-off power runs"""

import argparse
import csv
import json
import re
import sys

COMPONENTS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
PARTITION = "evr_partition"


class ReportError(Exception):
    pass


def read_power(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    check = report.get("checks", {}).get("power")
    if not check:
        raise ReportError(f"{path}: no power check")
    if check.get("status") != "pass":
        raise ReportError(f"{path}: the power check says {check.get('status')}")
    figures = report.get("figures", {})
    names = ["power_mw", "workload_ns"] + [f"{name}_power_mw" for name in COMPONENTS]
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReportError(f"{path}: figures missing: {', '.join(missing)}")
    return report, check


# Sum instances.tsv by the unit that each name starts with
def unit_split(path):
    units = {}
    copies = 0
    memories_mw = 0.0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"]
            if row["cell"] == PARTITION:
                copies += 1
                continue
            if not row["cell"].startswith("sg13g2_"):
                memories_mw += float(row["total_w"]) * 1000.0
            found = re.match(r"(u_[A-Za-z0-9_]+?)[/.]", name)
            if found:
                unit = found.group(1)
            elif name.startswith("clkbuf_"):
                unit = "clock tree"
            else:
                unit = "other top-level cells"
            units[unit] = units.get(unit, 0.0) + float(row["total_w"]) * 1000.0
    if copies == 0:
        raise ReportError(f"{path}: no instance of {PARTITION}")
    return units, copies, memories_mw


def write_macro(arguments):
    report, _ = read_power(arguments.report)
    power = report["figures"]["power_mw"]
    with open(arguments.output, "w") as handle:
        handle.write(f"# Power of {PARTITION} from its own run, {arguments.report}\n")
        handle.write("[power]\n")
        handle.write(f"macro_mw.{PARTITION} = {power:.6f}\n")
    print(f"power: {PARTITION} counts with {power:.3f} mW at the top ({arguments.output})")


def print_summary(arguments):
    partition, _ = read_power(arguments.partition)
    top, _ = read_power(arguments.top)
    partition_mw = partition["figures"]["power_mw"]
    units, copies, memories_mw = unit_split(arguments.instances)

    # Check that the top's macro power is its memories and the idle partitions, which shows that the
    # top took the partition's idle figure and not that of its own sign-off run.
    counted_mw = (top["figures"]["macro_power_mw"] - memories_mw) / copies
    if abs(counted_mw - partition_mw) > 0.001:
        raise ReportError(f"the top counts {PARTITION} with {counted_mw:.3f} mW, its idle run gave {partition_mw:.3f} mW")
    total_mw = top["figures"]["power_mw"]
    own_mw = total_mw - copies * partition_mw

    print(f"{'figure':<26}{'partition':>12}{'top':>12}")
    for name in ["power"] + COMPONENTS:
        key = f"{name}_power_mw" if name != "power" else "power_mw"
        print(f"{key:<26}{partition['figures'][key]:>12.3f}{top['figures'][key]:>12.3f}")
    print(f"{'window_ns':<26}{partition['figures']['workload_ns']:>12.1f}{top['figures']['workload_ns']:>12.1f}")
    print()
    print(f"{'top unit':<26}{'mW':>12}")
    for unit, power in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:<26}{power:>12.3f}")
    print(f"{'sum of top cells':<26}{sum(units.values()):>12.3f}")
    print()
    print(f"idle power: {PARTITION} {partition_mw:.3f} mW, top without partitions {own_mw:.3f} mW, "
          f"total {total_mw:.3f} mW with {copies} partitions")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    macro = commands.add_parser("macro", help="write the partition's power of one run as a configuration for the top")
    macro.add_argument("report")
    macro.add_argument("output")
    summary = commands.add_parser("summary", help="print the idle figures of both levels")
    summary.add_argument("--partition", required=True)
    summary.add_argument("--top", required=True)
    summary.add_argument("--instances", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "macro":
            write_macro(arguments)
        else:
            print_summary(arguments)
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"idle power: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
