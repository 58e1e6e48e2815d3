#!/usr/bin/env python3
"""Power breakdown of one sign-off power run"""

import argparse
import csv
import json
import pathlib
import re
import sys

COMPONENTS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

# Units split one level further, where one instance holds most of the registers
SPLIT_UNITS = {"u_histogram", "u_time_order", "u_mapper"}


def cell_class(cell):
    if cell.startswith("RM_"):
        return "memory"
    if "slgcp" in cell or "lgcp" in cell:
        return "clock gate"
    if re.match(r"sg13g2_s?df", cell) or re.match(r"sg13g2_dl[hl]", cell):
        return "register"
    return "logic"


def unit_of(name, cell):
    parts = re.split(r"[/.]", name)
    if len(parts) > 1 and parts[0].startswith("u_"):
        if parts[0] in SPLIT_UNITS and len(parts) > 2:
            second = re.sub(r"\[\d+\]", "[*]", parts[1])
            return parts[0] + "." + second
        return parts[0]
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "(clock tree)"
    if name.startswith("spare"):
        return "(spare cells)"
    if cell.startswith("RM_") or cell == "evr_partition":
        return name
    return "(logic without a unit path)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off output folder (holds report.json and power/instances.tsv)")
    parser.add_argument("--label", default="")
    parser.add_argument("--json", help="write the figures here as JSON")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.run)
    report_file = folder / "report.json"
    instances_file = folder / "power" / "instances.tsv"
    for needed in (report_file, instances_file):
        if not needed.is_file():
            sys.exit(f"power breakdown: {needed} is missing")

    report = json.loads(report_file.read_text())
    figures = report.get("figures", {})
    missing = [name for name in COMPONENTS if name not in figures]
    if missing:
        sys.exit(f"power breakdown: {report_file} has no {', '.join(missing)}")

    # Sum each instance into its unit and class
    units = {}
    classes = {}
    total_w = 0.0
    rows = 0
    with instances_file.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                power_w = float(row["total_w"])
            except (KeyError, ValueError):
                sys.exit(f"power breakdown: unreadable line {reader.line_num} of {instances_file}")
            unit = unit_of(row["instance"], row["cell"])
            kind = cell_class(row["cell"])
            entry = units.setdefault(unit, {"memory": 0.0, "register": 0.0, "clock gate": 0.0, "logic": 0.0, "registers": 0})
            entry[kind] += power_w * 1e3
            if kind == "register":
                entry["registers"] += 1
            classes[kind] = classes.get(kind, 0.0) + power_w * 1e3
            total_w += power_w
            rows += 1
    if rows == 0:
        sys.exit(f"power breakdown: {instances_file} lists no instance")

    label = arguments.label or folder.name
    print(f"Power of {label} ({report.get('verdict', 'no verdict')}), {rows} instances")
    print()
    print(f"{'Figure':28s} {'mW':>9s}")
    for name in COMPONENTS:
        print(f"{name:28s} {figures[name]:9.3f}")
    print(f"{'sum of instances':28s} {total_w * 1e3:9.3f}")
    print()
    print(f"{'Unit':36s} {'regs':>6s} {'reg mW':>8s} {'gate mW':>8s} {'mem mW':>8s} {'logic mW':>9s} {'all mW':>8s}")
    order = sorted(units.items(), key=lambda item: -sum(value for key, value in item[1].items() if key != "registers"))
    for unit, entry in order:
        all_mw = entry["memory"] + entry["register"] + entry["clock gate"] + entry["logic"]
        if all_mw < 0.005 and entry["registers"] == 0:
            continue
        print(f"{unit:36s} {entry['registers']:6d} {entry['register']:8.3f} {entry['clock gate']:8.3f} "
              f"{entry['memory']:8.3f} {entry['logic']:9.3f} {all_mw:8.3f}")

    if arguments.json:
        pathlib.Path(arguments.json).write_text(json.dumps(
            {"label": label, "figures": {name: figures[name] for name in COMPONENTS},
             "units": units, "classes": classes}, indent=1))


if __name__ == "__main__":
    main()
