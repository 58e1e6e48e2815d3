#!/usr/bin/env python3
"""Routed stage gate."""

import argparse
import re
import sys


def read_pending(path):
    keys = set()
    with open(path) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_report(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            row = re.match(r"^(slow|typ|fast)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$", line)
            if row:
                corner = row.group(1)
                figures[corner + " setup"] = float(row.group(2))
                figures[corner + " hold"] = float(row.group(4))
            count = re.match(r"^Router violations\s+([0-9]+)\s*$", line)
            if count:
                figures["router violations"] = int(count.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Fail on router violations or negative slack that signoff/pending does not list")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "STAGE_REPORT", "FAST_REPORT"), required=True)
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failures = 0
    for name, stage_report, fast_report in args.level:
        stage = read_report(stage_report)
        fast = read_report(fast_report)
        checks = [
            ("router violations", stage.get("router violations"), "drc", lambda value: value == 0),
            ("setup at the slow corner", stage.get("slow setup"), "slack", lambda value: value >= 0.0),
            ("hold at the fast corner", fast.get("fast hold"), "slack", lambda value: value >= 0.0),
        ]
        for label, value, key, good in checks:
            if value is None:
                print(f"route gate: {name}: no {label} in the reports")
                failures += 1
            elif good(value):
                print(f"route gate: {name}: {label} {value}")
            elif f"{name}:{key}" in pending or f"route_{key}_{name}" in pending:
                listed = f"{name}:{key}" if f"{name}:{key}" in pending else f"route_{key}_{name}"
                print(f"route gate: {name}: {label} {value}, listed in pending as {listed}")
            else:
                print(f"route gate: {name}: {label} {value} FAILS and is not listed in pending")
                failures += 1
    if failures:
        print(f"route gate: {failures} failures")
        return 1
    print("route gate: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
