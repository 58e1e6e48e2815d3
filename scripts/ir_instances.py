#!/usr/bin/env python3
# Partition IR drop through both levels

import argparse
import csv
import os
import sys

RAILS = ("VDD", "VSS")


def read_drops(path, rail, supply):
    """Drop in volts of every row of one rail's voltage file, as (instance, drop) pairs."""
    drops = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            drops.append((row["Instance"], drop))
    return drops


def main():
    parser = argparse.ArgumentParser(description="Partition IR drop through both levels")
    parser.add_argument("--top", required=True, help="top level IR folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--partition", required=True, help="partition IR folder")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=1.25, help="power of the check over the analyzed power")
    parser.add_argument("--limit-mv", type=float, default=24.0)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--report", help="report file, beside the printed lines")
    args = parser.parse_args()

    lines = []
    misses = 0

    def note(text):
        lines.append(text)
        print(text, flush=True)

    note(f"IR drop through both levels at {args.scale:g} times the analyzed power, limit {args.limit_mv:g} mV per rail")
    note(f"{'Instance':<14} {'Rail':<4} {'Top (mV)':>9} {'Own (mV)':>9} {'Sum x' + format(args.scale, 'g'):>10}  Verdict")
    for rail in RAILS:
        top_file = os.path.join(args.top, f"{rail}.voltage.csv")
        own_file = os.path.join(args.partition, f"{rail}.voltage.csv")
        missing = [path for path in (top_file, own_file) if not os.path.isfile(path)]
        if missing:
            misses += 1
            note(f"MISS ir-instances: {rail} has no voltage file {', '.join(missing)}")
            continue
        top_drops = read_drops(top_file, rail, args.supply)
        own_drops = read_drops(own_file, rail, args.supply)
        if not top_drops or not own_drops:
            misses += 1
            note(f"MISS ir-instances: {rail} voltage file without rows")
            continue
        own = max(drop for _, drop in own_drops)
        for instance in args.instances:
            at_pins = [drop for name, drop in top_drops if name == instance]
            if not at_pins:
                misses += 1
                note(f"MISS ir-instances: {instance} has no {rail} row in {top_file}")
                continue
            top = max(at_pins)
            total_mv = (top + own) * args.scale * 1000.0
            verdict = "ok" if total_mv <= args.limit_mv else "MISS"
            if verdict == "MISS":
                misses += 1
            note(f"{instance:<14} {rail:<4} {top * 1000:9.3f} {own * 1000:9.3f} {total_mv:10.3f}  {verdict}")

    if misses:
        note(f"MISS ir-instances: {misses} misses")
    else:
        note("ok   ir-instances: every partition instance within the limit on both rails")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
