#!/usr/bin/env python3
# Verdict of checks from their reports

import argparse
import os
import re
import sys

VERDICTS = ("ok", "MISS", "info")


def read_results(path):
    """Rows of one results table, keyed by check and item, with the session's source line."""
    if not os.path.isfile(path):
        raise ValueError(f"no results table {path}")
    source = None
    rows = {}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if ended:
                raise ValueError(f"{where}: row after the end line")
            if fields[0] == "source" and len(fields) == 5 and source is None:
                source = {"name": fields[1], "title": fields[2], "top": fields[3], "partition": fields[4]}
                continue
            if fields[0] == "end" and len(fields) == 2:
                ended = True
                continue
            if source is None or len(fields) != 6 or fields[0] not in VERDICTS or fields[4] not in ("low", "high"):
                raise ValueError(f"{where}: cannot read {line.rstrip()!r}")
            verdict, check, item, value, worse, text = fields
            if value == "":
                if verdict != "MISS":
                    raise ValueError(f"{where}: a result without a value that is not a miss")
                number_value = None
            else:
                try:
                    number_value = float(value)
                except ValueError:
                    raise ValueError(f"{where}: value {value!r} is not a number")
            key = (check, item)
            if key in rows:
                raise ValueError(f"{where}: {check} {item} given twice")
            rows[key] = {"verdict": verdict, "value": number_value, "worse": worse, "text": text}
    if source is None:
        raise ValueError(f"{path}: no source line")
    if not ended:
        raise ValueError(f"{path}: no end line, so the session did not finish")
    return source, rows


def pick_worse(readings):
    """The reading to judge: a miss where only some miss, else the worst value."""
    missed = [reading for reading in readings if reading["verdict"] == "MISS"]
    if missed and len(missed) < len(readings):
        readings = missed
    valued = [reading for reading in readings if reading["value"] is not None]
    if not valued:
        return readings[0]
    if valued[0]["worse"] == "low":
        return min(valued, key=lambda reading: reading["value"])
    return max(valued, key=lambda reading: reading["value"])


def value_text(reading):
    return "none" if reading["value"] is None else f"{reading['value']:+.3f}"


def combine(tables, output, part):
    """Report of the worse of each result over several extractions of the same session."""
    sources = []
    results = []
    for path in tables:
        source, rows = read_results(path)
        if sources and source["title"] != sources[0]["title"]:
            raise ValueError(f"{path} times {source['title']}, not {sources[0]['title']}")
        sources.append(source)
        results.append(rows)
    names = [source["name"] for source in sources]
    keys = []
    for rows in results:
        keys += [key for key in rows if key not in keys]

    lines = [f"Flat timing of {sources[0]['title']}, worse of {' and '.join(names)} extraction", ""]
    for source, path in zip(sources, tables):
        lines.append(f"{source['name']}: top {source['top'] or 'no SPEF'}, partitions {source['partition'] or 'no SPEF'} ({path})")
    lines.append("")
    parted = []
    for key in keys:
        check, item = key
        missing = [name for name, rows in zip(names, results) if key not in rows]
        if missing:
            lines.append(f"MISS {check}: {item} has no reading from {' or '.join(missing)}")
            continue
        readings = [dict(rows[key], source=name) for name, rows in zip(names, results)]
        chosen = pick_worse(readings)
        others = [reading for reading in readings if reading is not chosen]
        values = [reading["value"] for reading in readings]
        if None not in values and max(values) - min(values) < 0.0005:
            note = f"same on {' and '.join(names)}"
        else:
            note = f"worse on {chosen['source']} (" + ", ".join(f"{reading['source']} {value_text(reading)}" for reading in others) + ")"
        lines.append(f"{chosen['verdict']:<4} {check}: {chosen['text']}, {note}")
        if None not in values and max(values) - min(values) > part:
            label = check if item == check else f"{check} {item}"
            parted.append(f"  {label}: " + ", ".join(f"{reading['source']} {value_text(reading)}" for reading in readings))
    lines.append("")
    lines.append(f"Readings that part by more than {part:.3f} ns: {len(parted)}")
    lines += parted
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"combined {' and '.join(tables)} into {output}", flush=True)


def verdict(label, checks, reports):
    names = "|".join(re.escape(name) for name in checks)
    result = re.compile(rf"^(ok  |MISS|info) ({names}):")
    misses = 0
    for report in reports:
        if not os.path.isfile(report):
            print(f"{label}: no report {report}", flush=True)
            misses += 1
            continue
        print(f"{label}: {report}", flush=True)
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
        print(f"{label}: {misses} misses", flush=True)
        return 1
    print(f"{label}: passed", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Verdict of checks from their reports")
    parser.add_argument("--label")
    parser.add_argument("--checks", help="check names that every report must judge, joined by commas")
    parser.add_argument("--combine", nargs="+", metavar="TABLE",
                        help="results tables of the same session on each extraction, to report the worse of each result")
    parser.add_argument("--output", help="combined report")
    parser.add_argument("--part", type=float, default=0.005, help="ns between two readings that the combined report lists")
    parser.add_argument("reports", nargs="*")
    args = parser.parse_args()

    if args.combine:
        if len(args.combine) < 2 or not args.output or args.reports:
            parser.error("--combine takes two or more results tables and --output, and no reports")
        try:
            combine(args.combine, args.output, args.part)
        except ValueError as error:
            print(f"combine: {error}", flush=True)
            if os.path.exists(args.output):
                os.remove(args.output)
            return 1
        return 0

    if not args.label or not args.checks or not args.reports:
        parser.error("a verdict needs --label, --checks and at least one report")
    checks = [name for name in args.checks.split(",") if name]
    return verdict(args.label, checks, args.reports)


if __name__ == "__main__":
    sys.exit(main())
