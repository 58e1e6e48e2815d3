#!/usr/bin/env python3
# Verdict of checks from their reports

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Verdict of checks from their reports")
    parser.add_argument("--label", required=True)
    parser.add_argument("--checks", required=True, help="check names that every report must judge, joined by commas")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    checks = [name for name in args.checks.split(",") if name]
    names = "|".join(re.escape(name) for name in checks)
    result = re.compile(rf"^(ok  |MISS|info) ({names}):")
    misses = 0
    for report in args.reports:
        if not os.path.isfile(report):
            print(f"{args.label}: no report {report}", flush=True)
            misses += 1
            continue
        print(f"{args.label}: {report}", flush=True)
        judged = set()
        with open(report) as stream:
            for line in stream:
                found = result.match(line)
                if not found:
                    continue
                print("  " + line.rstrip(), flush=True)
                if found.group(1) != "info":
                    judged.add(found.group(2))
                if found.group(1) == "MISS":
                    misses += 1
        # A check that left no result did not run, so it fails
        for name in checks:
            if name not in judged:
                print(f"  MISS {name}: no result in this report", flush=True)
                misses += 1
    if misses:
        print(f"{args.label}: {misses} misses", flush=True)
        return 1
    print(f"{args.label}: passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
