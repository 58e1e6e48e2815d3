#!/usr/bin/env python3
# Cell area by stage and class

import argparse
import os
import re
import sys

CLASSES = (
    ("registers", "Registers"),
    ("clock_gates", "Clock gates"),
    ("logic", "Other logic"),
    ("scan", "Scan swap and enable tree"),
    ("ports", "Port buffers"),
    ("repair", "Repair buffers"),
    ("ties", "Tie copies"),
    ("repeaters", "Repeaters"),
    ("setup", "Setup buffers"),
    ("rebuilt", "Rebuilt logic"),
    ("hold", "Hold buffers and delay cells"),
    ("clock_tree", "Clock tree"),
    ("resized_up", "Resizing up"),
    ("resized_down", "Resizing down"),
)
PHYSICAL = (
    ("fill", "Fill"),
    ("decap", "Decap"),
    ("tap", "Tap"),
    ("antenna", "Antenna diodes"),
)
BLOCKS = (
    ("memories", "Memories"),
    ("partitions", "Partitions"),
)
STANDARD = {key for key, _ in CLASSES}

# Masters
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
SCAN_REGISTER = re.compile(r"^sg13g2_sdf")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
PLAIN_BUFFER = re.compile(r"^sg13g2_buf_\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
ANTENNA = re.compile(r"^sg13g2_antenna")
FILL = re.compile(r"^sg13g2_fill_\d+$")
DECAP = re.compile(r"^sg13g2_decap_\d+$")
ANY = re.compile(r"")

# Cells that the layout adds, by the names that the flow and its commands give them, with the
# masters that each name may carry
NEW_CELL_RULES = (
    # scan enable tree, after the first placement
    (re.compile(r"^scan_enable_buffer_\d+_\d+$"), "scan", BUFFER),
    # a scan input's own buffer off the net of a clock source, so that hold repair can reach it
    (re.compile(r"^scan_split_\d+$"), "hold", BUFFER),
    # buffers that delay the memory clock pins after the tree
    (re.compile(r"^memory_clock_delay_\d+$"), "clock_tree", PLAIN_BUFFER),
    # clock_tree_synthesis
    (re.compile(r"^clkbuf_\S+$"), "clock_tree", PLAIN_BUFFER),
    (re.compile(r"^clkload\d+$"), "clock_tree", ANY),
    # buffer_ports
    (re.compile(r"^(input|output)\d+$"), "ports", BUFFER),
    # repair_design
    (re.compile(r"^(fanout|load_slew|max_cap)\d+$"), "repair", BUFFER),
    (re.compile(r"^max_length\d+$"), "repeaters", BUFFER),
    # repair_timing
    (re.compile(r"^rebuffer\d+$"), "setup", BUFFER),
    (re.compile(r"^remap\d+$"), "rebuilt", ANY),
    (re.compile(r"^hold\d+$"), "hold", BUFFER),
)
# A split tie net gets new ties named after a synthesized instance that they feed
TIE_COPY = re.compile(r"^(.+)_\d+$")


class AccountingError(Exception):
    pass


def progress(text):
    print(f"area-accounting: {text}", flush=True)


def read_lef(path, masters):
    """Add each MACRO of a LEF file to masters, as name: (class, area in um2)."""
    if not os.path.isfile(path):
        raise AccountingError(f"no LEF file {path}")
    name = None
    found = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name, lef_class, area = words[1], None, None
            elif name is None:
                continue
            elif words[0] == "CLASS":
                lef_class = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                size = re.match(r"^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;$", line.strip())
                if not size:
                    raise AccountingError(f"{path}:{number}: cannot parse the size of {name}")
                area = float(size.group(1)) * float(size.group(2))
            elif words[0] == "END" and words[1:2] == [name]:
                if lef_class is None or area is None:
                    raise AccountingError(f"{path}:{number}: macro {name} has no CLASS or SIZE")
                masters[name] = (lef_class, area)
                found += 1
                name = None
    if name is not None:
        raise AccountingError(f"{path}: macro {name} has no END line")
    if found == 0:
        raise AccountingError(f"{path}: no macros")
    progress(f"{found} macros from {path}")


def read_components(path):
    """Design name and {instance: master} from the COMPONENTS section of a DEF file."""
    if not os.path.isfile(path):
        raise AccountingError(f"no DEF file {path}")
    design = None
    declared = None
    components = {}
    statement = []
    closed = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise AccountingError(f"{path}:{number}: cannot parse the COMPONENTS line")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise AccountingError(f"{path}:{number}: component {' '.join(statement[:3])} has no closing semicolon")
                closed = True
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise AccountingError(f"{path}:{number}: cannot parse component {' '.join(statement[:4])}")
            name = statement[1].replace("\\", "")
            if name in components:
                raise AccountingError(f"{path}:{number}: component {name} is listed twice")
            components[name] = statement[2]
            statement = []
    if design is None:
        raise AccountingError(f"{path}: no DESIGN line")
    if declared is None:
        raise AccountingError(f"{path}: no COMPONENTS section")
    if not closed:
        raise AccountingError(f"{path}: COMPONENTS section has no END line")
    if len(components) != declared:
        raise AccountingError(f"{path}: COMPONENTS declares {declared} components and lists {len(components)}")
    return design, components


def kind_of_master(master, masters):
    """cell, fill, decap, tap, antenna, memories or partitions."""
    if master not in masters:
        raise AccountingError(f"master {master} is in none of the LEF files")
    lef_class = masters[master][0]
    if lef_class.startswith("BLOCK"):
        return "memories" if master.startswith("RM_") else "partitions"
    if not lef_class.startswith("CORE"):
        raise AccountingError(f"master {master} has LEF class {lef_class}, neither CORE nor BLOCK")
    if "WELLTAP" in lef_class:
        return "tap"
    if "ANTENNACELL" in lef_class or ANTENNA.match(master):
        return "antenna"
    if DECAP.match(master):
        return "decap"
    if "SPACER" in lef_class or FILL.match(master):
        return "fill"
    return "cell"


def synthesized_class(master):
    if REGISTER.match(master):
        return "registers"
    if CLOCK_GATE.match(master):
        return "clock_gates"
    return "logic"


def added_class(name, master, synthesized):
    """Class of a cell that the layout added, or None where no rule names it."""
    for pattern, kind, allowed in NEW_CELL_RULES:
        if pattern.match(name):
            if not allowed.match(master):
                raise AccountingError(f"{name} is named as {kind} but its master is {master}")
            return kind
    tie = TIE_COPY.match(name)
    if TIE.match(master) and tie and tie.group(1) in synthesized:
        return "ties"
    return None


class Instance:
    """Area of one instance, shared out over the class that placed it and the classes that changed it."""

    def __init__(self, kind, master, area):
        self.kind = kind
        self.master = master
        self.area = area
        self.shares = {kind: area}

    def change(self, master, area, bucket):
        self.shares[bucket] = self.shares.get(bucket, 0.0) + area - self.area
        self.master = master
        self.area = area


def change_bucket(stage, name, old, master, kind, area):
    """Class that takes the area of a new master on an instance that was already there."""
    if old.kind not in STANDARD:
        if kind != old.kind:
            raise AccountingError(f"{name} changed from {old.master} to {master}, another kind of cell")
        return old.kind
    if kind != "cell":
        raise AccountingError(f"{name} changed from {old.master} to {master}, which is a {kind} cell")
    if stage == "2_2_scan_swap":
        if not SCAN_REGISTER.match(master):
            raise AccountingError(f"{name} changed from {old.master} to {master}, which is no scan register")
        return "scan"
    if DELAY_CELL.match(master):
        return "hold"
    return "resized_up" if area >= old.area else "resized_down"


def class_stage(stage, components, masters, previous, synthesized):
    """Instances of one stage, carried over from the previous stage or classed afresh."""
    current = {}
    unknown = []
    changed = {}
    for name, master in components.items():
        kind = kind_of_master(master, masters)
        area = masters[master][1]
        old = previous.get(name)
        if old is not None:
            if old.master != master:
                bucket = change_bucket(stage, name, old, master, kind, area)
                changed[bucket] = changed.get(bucket, 0) + 1
                old.change(master, area, bucket)
            current[name] = old
            continue
        # Fill, decap, tap, diodes and blocks go by their master, whatever their name
        if kind != "cell":
            cell_class = kind
        elif synthesized is None:
            cell_class = synthesized_class(master)
        else:
            cell_class = added_class(name, master, synthesized)
            if cell_class is None:
                unknown.append(f"{name} ({master})")
                continue
        current[name] = Instance(cell_class, master, area)
    if unknown:
        listed = "\n  ".join(unknown[:20])
        more = f"\n  and {len(unknown) - 20} more" if len(unknown) > 20 else ""
        raise AccountingError(f"{len(unknown)} instances match no naming rule of the flow:\n  {listed}{more}")
    return current, changed


def sum_classes(current):
    """Area and count of every class among the instances of one stage."""
    areas = {}
    counts = {}
    for instance in current.values():
        counts[instance.kind] = counts.get(instance.kind, 0) + 1
        for bucket, share in instance.shares.items():
            areas[bucket] = areas.get(bucket, 0.0) + share
    for bucket in ("resized_up", "resized_down"):
        counts[bucket] = sum(1 for instance in current.values() if bucket in instance.shares)
    cell_area = sum(areas.get(key, 0.0) for key in STANDARD)
    placed_area = sum(instance.area for instance in current.values() if instance.kind in STANDARD)
    if abs(cell_area - placed_area) > 0.01:
        raise AccountingError(f"the classes add up to {cell_area:.2f} um2 and the cells to {placed_area:.2f} um2")
    return areas, counts, cell_area


def account(stage_files, masters):
    """Design name and, for each stage in flow order, (stage, areas, counts) by class."""
    stages = []
    design = None
    synthesized = None
    previous = {}
    for path in stage_files:
        stage = os.path.splitext(os.path.basename(path))[0]
        progress(f"reading {stage} from {path}")
        try:
            stage_design, components = read_components(path)
            if design is not None and stage_design != design:
                raise AccountingError(f"{path} holds design {stage_design}, not {design}")
            design = stage_design
            current, changed = class_stage(stage, components, masters, previous, synthesized)
            areas, counts, cell_area = sum_classes(current)
        except AccountingError as error:
            raise AccountingError(f"{stage}: {error}") from None
        if synthesized is None:
            synthesized = set(current)
        changes = ", ".join(f"{count} {bucket.replace('_', ' ')}" for bucket, count in sorted(changed.items()))
        progress(f"{stage}: {len(components)} instances, standard cells {cell_area:.0f} um2"
                 + (f", new masters: {changes}" if changes else ""))
        stages.append((stage, areas, counts))
        previous = current
    return design, stages


def format_tables(design, stages, lefs):
    names = [stage for stage, _, _ in stages]
    width = max(10, max(len(name) for name in names) + 2)
    label = 30
    header = f"{'Class':<{label}}" + "".join(f"{name:>{width}}" for name in names) + f"{'Growth':>{width}}"
    rule = "-" * len(header)

    def row(text, values, number, last=None):
        if last is None:
            last = values[-1] - values[0]
        return f"{text:<{label}}" + "".join(f"{value:>{width}{number}}" for value in values) + f"{last:>{width}{number}}"

    def area_values(key):
        return [areas.get(key, 0.0) for _, areas, _ in stages]

    def count_values(key):
        return [counts.get(key, 0) for _, _, counts in stages]

    totals = [sum(areas.get(key, 0.0) for key in STANDARD) for _, areas, _ in stages]
    lines = [
        f"Cell area of {design} by stage and class",
        "",
        "Standard cells only. Fill, decap, tap, antenna diodes, memories and partitions are listed",
        "below the total and left out of it. Growth is the last stage less the first.",
        "LEF files: " + " ".join(lefs),
        "",
        "Area (um2)",
        header,
        rule,
    ]
    lines += [row(text, area_values(key), ".0f") for key, text in CLASSES]
    lines += [rule, row("Standard cells", totals, ".0f"), ""]
    lines += [row(text, area_values(key), ".0f") for key, text in PHYSICAL + BLOCKS]

    # Change at each stage, which adds up to the growth
    lines += ["", "Change from the previous stage (um2)", header, rule]
    for key, text in CLASSES:
        values = area_values(key)
        steps = [0.0] + [after - before for before, after in zip(values, values[1:])]
        lines.append(row(text, steps, ".0f", sum(steps)))
    steps = [0.0] + [after - before for before, after in zip(totals, totals[1:])]
    lines += [rule, row("Standard cells", steps, ".0f", sum(steps))]

    lines += ["", "Instances", header, rule]
    lines += [row(text, count_values(key), "d") for key, text in CLASSES + PHYSICAL + BLOCKS]
    lines += ["", "The resizing rows count the instances whose master grew or shrank since they first appeared."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Cell area of one level by layout stage and class")
    parser.add_argument("defs", nargs="+", help="stage DEF files in flow order, the placed synthesized netlist first")
    parser.add_argument("--lef", action="append", required=True, help="cell, memory or partition LEF file")
    parser.add_argument("--output", help="table file, beside the printed table")
    args = parser.parse_args()

    # Read the masters, then class every stage in flow order
    try:
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        design, stages = account(args.defs, masters)
    except (AccountingError, OSError, UnicodeDecodeError) as error:
        print(f"area-accounting: FAIL {error}", file=sys.stderr, flush=True)
        return 1

    # Print and write the tables
    text = format_tables(design, stages, args.lef)
    print(text, end="", flush=True)
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text)
        progress(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
