#!/usr/bin/env python3
# IR drop hot spots of one level and rail

import argparse
import csv
import fnmatch
import os
import re
import shlex
import sys
from collections import defaultdict

import numpy

STACK_CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1")
STRAP_LAYERS = ("TopMetal1", "TopMetal2")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"fill|decap|tap|antenna", re.IGNORECASE)
CLOCK_PIN = re.compile(r"clk$", re.IGNORECASE)
LATCH_ENABLES = {"GATE", "GATE_N"}
CLOCK_CELL = re.compile(r"_(buf|inv|dlygate\w*|lgcp|slgcp|mux2)_\d+$")
CLOCK_NAME = re.compile(r"^(clkbuf_|memory_clock_delay_)")
REGISTER_OUTPUTS = {"Q", "Q_N"}
KIND_ORDER = ("clock buffer", "register", "memory-adjacent logic", "other logic", "memory", "macro")


def fail(text):
    raise SystemExit(f"ir_hotspots: {text}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# LEF

def read_lefs(paths):
    """Masters with class, size and pins, and the cut layers with their resistance per cut."""
    masters = {}
    cut_ohms = {}
    via_cuts = {}
    for path in paths:
        macro = pin = layer = via = None
        layer_type = None
        with open(need_file(path)) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0].upper()
                if key == "LAYER" and macro is None and via is None and len(words) == 2:
                    layer, layer_type = words[1], None
                elif key == "TYPE" and layer is not None and macro is None:
                    layer_type = words[1].rstrip(";")
                elif key == "RESISTANCE" and layer is not None and layer_type == "CUT" and via is None:
                    cut_ohms[layer] = float(words[1].rstrip(";"))
                elif key == "VIA" and len(words) >= 2 and macro is None:
                    via = words[1]
                    via_cuts[via] = [None, 0]
                    via_layer = None
                elif via is not None and key == "LAYER":
                    via_layer = words[1]
                elif via is not None and key == "RECT":
                    if via_layer in cut_ohms:
                        via_cuts[via][0] = via_layer
                        via_cuts[via][1] += 1
                elif key == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    masters[words[1]] = macro
                    name = words[1]
                elif macro is not None and key == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro is not None and key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and key == "PIN":
                    pin = {"direction": "", "use": "", "ys": []}
                    macro["pins"][words[1]] = pin
                    pin_name = words[1]
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1].rstrip(";")
                elif pin is not None and key == "USE":
                    pin["use"] = words[1].rstrip(";")
                elif pin is not None and key == "RECT":
                    pin["ys"].append((float(words[2]) + float(words[4])) / 2.0)
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif macro is not None and words[1] == name:
                        macro = pin = None
                    elif via is not None and words[1] == via:
                        via = None
                    elif layer is not None and words[1] == layer:
                        layer = None
    return masters, cut_ohms, {name: tuple(cuts) for name, cuts in via_cuts.items() if cuts[0]}


# DEF

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")
SPECIAL_SHAPE = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+ SHAPE\s+(\S+)\s+(.*)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.components = {}
        self.via_defs = {}
        self.rails = defaultdict(list)
        self.vias = defaultdict(list)
        self.straps = defaultdict(lambda: defaultdict(list))
        self.nets = {}


def read_def(path, supply_nets, want_nets=True):
    layout = Layout()
    section = None
    special_net = None
    net_name = None
    net_text = []
    with open(need_file(path)) as stream:
        for line in stream:
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("END "):
                if net_name is not None:
                    layout.nets[net_name] = CONNECTION.findall(" ".join(net_text))
                    net_name = None
                section = None
                continue
            head = stripped.split(None, 1)[0]
            if section is None:
                if head == "UNITS":
                    layout.dbu = float(stripped.split()[3])
                elif head in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                    section = head
                continue

            if section == "VIAS":
                if head == "-":
                    via_name = stripped.split()[1]
                    via_text = stripped
                else:
                    via_text += " " + stripped
                if via_text.endswith(";"):
                    layers = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", via_text)
                    rowcol = re.search(r"\+ ROWCOL\s+(\d+)\s+(\d+)", via_text)
                    if layers:
                        cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                        layout.via_defs[via_name] = (layers.group(2), cuts)
            elif section == "COMPONENTS":
                if head == "-":
                    match = COMPONENT.match(stripped)
                    if match:
                        name, master, x, y, orient = match.groups()
                        layout.components[name] = (master, int(x) / layout.dbu, int(y) / layout.dbu, orient)
            elif section == "SPECIALNETS":
                if head == "-":
                    special_net = stripped.split()[1]
                    continue
                if special_net not in supply_nets:
                    continue
                match = SPECIAL_SHAPE.search(stripped)
                if not match:
                    continue
                layer, width, shape, rest = match.groups()
                points = []
                for x, y in POINT.findall(rest):
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                via = rest.split(")")[-1].strip().rstrip(";").strip()
                scale = layout.dbu
                if via and len(points) == 1:
                    layout.vias[special_net].append((points[0][0] / scale, points[0][1] / scale, via))
                elif len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    half = int(width) / 2.0
                    if layer == "Metal1" and shape == "FOLLOWPIN" and y1 == y2:
                        layout.rails[special_net].append((y1 / scale, min(x1, x2) / scale, max(x1, x2) / scale))
                    elif layer in STRAP_LAYERS and shape in ("STRIPE", "RING"):
                        if y1 == y2:
                            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                        else:
                            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                        layout.straps[special_net][layer].append(tuple(value / scale for value in box))
            elif section == "NETS" and want_nets:
                if head == "-":
                    if net_name is not None:
                        layout.nets[net_name] = CONNECTION.findall(" ".join(net_text))
                    net_name = stripped.split()[1]
                    net_text = [stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""]
                    collecting = "+" not in net_text[0] and ";" not in net_text[0]
                    net_text[0] = re.split(r"\+|;", net_text[0])[0]
                elif net_name is not None and collecting:
                    if head in ("+", "NEW"):
                        collecting = False
                    else:
                        part = re.split(r"\+|;", stripped)
                        net_text.append(part[0])
                        collecting = len(part) == 1
    if section is not None:
        fail(f"{path} ends inside its {section} section")
    if not layout.components:
        fail(f"{path} has no placed components")
    for net in supply_nets:
        if not layout.rails[net]:
            fail(f"{path} has no Metal1 rails of {net}")
    return layout


# Cells

class Cells:
    """Placed instances with centre, kind and the rail of each supply pin."""

    def __init__(self, layout, masters, memory_patterns, memory_margin):
        missing = sorted({master for master, *_ in layout.components.values() if master not in masters})
        if missing:
            fail(f"no LEF master for {', '.join(missing[:5])}")
        self.names = []
        centres = []
        self.masters = []
        self.pin_y = {"POWER": [], "GROUND": []}
        self.physical = []
        for name, (master, x, y, orient) in layout.components.items():
            macro = masters[master]
            width, height = macro["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.names.append(name)
            self.masters.append(master)
            centres.append((x + width / 2.0, y + height / 2.0))
            flipped = orient in ("S", "FS")
            for use in ("POWER", "GROUND"):
                ys = [sum(pin["ys"]) / len(pin["ys"]) for pin in macro["pins"].values() if pin["use"] == use and pin["ys"]]
                if ys and macro["class"].startswith("CORE") and orient in ("N", "S", "FN", "FS"):
                    offset = height if ys[0] > height / 2.0 else 0.0
                    self.pin_y[use].append(y + (height - offset if flipped else offset))
                else:
                    self.pin_y[use].append(numpy.nan)
            self.physical.append(macro["class"] in PHYSICAL_CLASSES or bool(PHYSICAL_NAMES.search(master)))
        self.index = {name: number for number, name in enumerate(self.names)}
        self.centre = numpy.array(centres)
        self.physical = numpy.array(self.physical)
        self.pin_y = {use: numpy.array(values) for use, values in self.pin_y.items()}

        # Find memories and the logic beside them
        self.memory_boxes = []
        for name, (master, x, y, orient) in layout.components.items():
            if any(fnmatch.fnmatch(master, pattern) for pattern in memory_patterns):
                width, height = masters[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.memory_boxes.append((x, y, x + width, y + height))
        near = numpy.zeros(len(self.names), dtype=bool)
        for left, bottom, right, top in self.memory_boxes:
            dx = numpy.maximum(numpy.maximum(left - self.centre[:, 0], self.centre[:, 0] - right), 0.0)
            dy = numpy.maximum(numpy.maximum(bottom - self.centre[:, 1], self.centre[:, 1] - top), 0.0)
            near |= numpy.hypot(dx, dy) <= memory_margin

        # Trace the clock nets back from the clock pins
        self.clock = find_clock_buffers(layout, masters, self.index)
        kinds = []
        for number, name in enumerate(self.names):
            macro = masters[self.masters[number]]
            if self.clock[number]:
                kinds.append("clock buffer")
            elif macro["class"].startswith("BLOCK"):
                kinds.append("memory" if any(fnmatch.fnmatch(self.masters[number], pattern)
                                             for pattern in memory_patterns) else "macro")
            elif is_register(macro):
                kinds.append("register")
            elif near[number]:
                kinds.append("memory-adjacent logic")
            else:
                kinds.append("other logic")
        self.kind = numpy.array(kinds, dtype=object)

    def clock_centres(self):
        return self.centre[self.clock & ~self.physical]


def is_register(macro):
    return any(pin in REGISTER_OUTPUTS and data["direction"] == "OUTPUT" for pin, data in macro["pins"].items())


def find_clock_buffers(layout, masters, index):
    """Cells whose output reaches clock pins through buffers, inverters, delay cells, muxes and clock gates."""
    if not layout.nets:
        fail("the DEF has no NETS section to trace the clock through")
    clock = numpy.zeros(len(index), dtype=bool)
    driver = {}
    inputs_of = defaultdict(list)
    clock_nets = set()
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            component = layout.components.get(instance)
            if component is None:
                continue
            macro = masters[component[0]]
            direction = macro["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            elif direction == "INPUT":
                inputs_of[instance].append((pin, net))
                if CLOCK_PIN.search(pin) or (pin in LATCH_ENABLES and is_register(macro)):
                    clock_nets.add(net)

    # Walk up through the tree cells
    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        if net not in driver:
            continue
        instance, pin = driver[net]
        master = layout.components[instance][0]
        if not (CLOCK_CELL.search(master) or CLOCK_NAME.match(instance)):
            continue
        clock[index[instance]] = True
        feeds = inputs_of[instance]
        clocked = [net_in for pin_in, net_in in feeds if CLOCK_PIN.search(pin_in)]
        if not clocked:
            clocked = [net_in for pin_in, net_in in feeds if pin_in in ("A", "A0", "A1")]
        for upstream in clocked:
            if upstream not in clock_nets:
                clock_nets.add(upstream)
                pending.append(upstream)

    # Keep named tree cells even where no clock pin was found below them
    for instance, number in index.items():
        if CLOCK_NAME.match(instance):
            clock[number] = True
    return clock


# Grid

class Grid:
    """Rail pieces, via stacks on them and the segments between stacks of one net."""

    def __init__(self, layout, net, cut_ohms, via_cuts, stack_gap):
        self.net = net
        self.straps = {layer: numpy.array(layout.straps[net][layer]).reshape(-1, 4) for layer in STRAP_LAYERS}
        via_defs = dict(via_cuts)
        via_defs.update(layout.via_defs)
        missing = [cut for cut in STACK_CUTS if cut not in cut_ohms]
        if missing:
            fail(f"no resistance for {', '.join(missing)} in the technology LEF")
        self.cut_ohms = cut_ohms

        # Merge touching rail shapes into pieces
        by_y = defaultdict(list)
        for y, left, right in layout.rails[net]:
            by_y[round(y, 3)].append((left, right))
        self.pieces = {}
        for y, spans in by_y.items():
            spans.sort()
            merged = [list(spans[0])]
            for left, right in spans[1:]:
                if left <= merged[-1][1] + 1e-3:
                    merged[-1][1] = max(merged[-1][1], right)
                else:
                    merged.append([left, right])
            self.pieces[y] = merged
        self.rail_ys = numpy.array(sorted(self.pieces))

        # Group the rail's vias into stacks
        on_rail = defaultdict(list)
        unknown = set()
        for x, y, via in layout.vias[net]:
            key = round(y, 3)
            if key not in self.pieces:
                continue
            if via not in via_defs:
                unknown.add(via)
                continue
            cut, cuts = via_defs[via]
            if cut in STACK_CUTS and any(left - 1.0 <= x <= right + 1.0 for left, right in self.pieces[key]):
                on_rail[key].append((x, cut, cuts))
        if unknown:
            fail(f"vias of {net} without a definition: {', '.join(sorted(unknown)[:5])}")
        self.stacks = {}
        for y, vias in on_rail.items():
            vias.sort()
            groups = [[vias[0]]]
            for via in vias[1:]:
                if via[0] - groups[-1][-1][0] <= stack_gap:
                    groups[-1].append(via)
                else:
                    groups.append([via])
            stacks = []
            for group in groups:
                cuts = {cut: 0 for cut in STACK_CUTS}
                for _, cut, count in group:
                    cuts[cut] += count
                if not cuts["Via1"]:
                    continue
                column_xs = [x for x, cut, _ in group if cut == "Via1"]
                stacks.append({"x": sum(column_xs) / len(column_xs), "left": group[0][0], "right": group[-1][0],
                               "y": y, "cuts": cuts, "current": None, "top_current": None})
            self.stacks[y] = stacks
        if not self.stacks:
            fail(f"no via stacks found on the {net} rails")

    def stack_ohms(self, stack):
        return sum(self.cut_ohms[cut] / stack["cuts"][cut] for cut in STACK_CUTS if stack["cuts"][cut])

    def attach_currents(self, path):
        """Current through each stack's Via1 and TopVia1 columns, from the solver's current file."""
        edges = {"Via1": defaultdict(list), "TopVia1": defaultdict(list)}
        pairs = {("Metal1", "Metal2"): "Via1", ("Metal5", "TopMetal1"): "TopVia1"}
        with open(need_file(path), newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or header[-1].strip() != "Current":
                fail(f"{path} has no current header")
            for line_number, row in enumerate(reader, start=2):
                if len(row) != 7:
                    fail(f"{path}:{line_number} cannot be read: {row}")
                try:
                    x0, y0, x1, y1, current = (float(row[i]) for i in (1, 2, 4, 5, 6))
                except ValueError:
                    fail(f"{path}:{line_number} cannot be read: {row}")
                cut = pairs.get((row[0], row[3]))
                if not cut:
                    continue

                # Take the via's place from its Metal2 or Metal5 node, because the solver moves the other node to the rail or strap
                x, y = (x1, y1) if cut == "Via1" else (x0, y0)
                edges[cut][round(y, 3)].append((x, abs(current)))
        unmatched = 0
        for y, stacks in self.stacks.items():
            for cut, field in (("Via1", "current"), ("TopVia1", "top_current")):
                found = edges[cut].get(y, [])
                for stack in stacks:
                    if not stack["cuts"][cut]:
                        continue
                    inside = [current for x, current in found if stack["left"] - 0.5 <= x <= stack["right"] + 0.5]
                    if inside:
                        stack[field] = sum(inside)
                    elif cut == "Via1":
                        unmatched += 1
        return unmatched

    def rail_of(self, y, tolerance=0.5):
        """Nearest rail y of this net, or None if none lies within the tolerance."""
        if numpy.isnan(y):
            return None
        position = numpy.searchsorted(self.rail_ys, y)
        best = None
        for candidate in self.rail_ys[max(position - 1, 0):position + 1]:
            if abs(candidate - y) <= tolerance and (best is None or abs(candidate - y) < abs(best - y)):
                best = candidate
        return None if best is None else float(best)

    def segment_at(self, y, x):
        """Rail piece and the stacks west and east of x on the rail at y."""
        piece = None
        for left, right in self.pieces.get(y, []):
            if left - 1.0 <= x <= right + 1.0:
                piece = (left, right)
        stacks = [stack for stack in self.stacks.get(y, []) if piece and piece[0] - 1.0 <= stack["x"] <= piece[1] + 1.0]
        west = [stack for stack in stacks if stack["x"] <= x]
        east = [stack for stack in stacks if stack["x"] > x]
        return piece, (west[-1] if west else None), (east[0] if east else None)

    def strap_distance(self, layer, x, y):
        boxes = self.straps[layer]
        if not len(boxes):
            return None
        dx = numpy.maximum(numpy.maximum(boxes[:, 0] - x, x - boxes[:, 2]), 0.0)
        dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0.0)
        return float(numpy.hypot(dx, dy).min())

    def all_stacks(self):
        return [stack for stacks in self.stacks.values() for stack in stacks]


# Voltage

def read_voltages(path, rail, supply):
    names, xs, ys, drops = [], [], [], []
    with open(need_file(path), newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} has an unexpected header {header}")
        for line_number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (ValueError, IndexError):
                fail(f"{path}:{line_number} cannot be read: {row}")
            names.append(row[0])
            xs.append(x)
            ys.append(y)
            drops.append((supply - volts if rail == "VDD" else volts) * 1000.0)
    if not names:
        fail(f"{path} has no rows")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def local_peaks(xs, ys, drops, radius, count):
    """Nodes that are the worst within the radius, worst first, until count are found."""
    order = numpy.argsort(-drops, kind="stable")
    rank = numpy.empty_like(order)
    rank[order] = numpy.arange(len(order))
    buckets = defaultdict(list)
    keys = numpy.floor(numpy.stack([xs, ys], axis=1) / radius).astype(int)
    for number, (kx, ky) in enumerate(keys):
        buckets[(kx, ky)].append(number)
    buckets = {key: numpy.array(members) for key, members in buckets.items()}
    peaks = []
    for number in order:
        kx, ky = keys[number]
        worse = False
        for bx in (kx - 1, kx, kx + 1):
            for by in (ky - 1, ky, ky + 1):
                members = buckets.get((bx, by))
                if members is None:
                    continue
                near = (xs[members] - xs[number]) ** 2 + (ys[members] - ys[number]) ** 2 <= radius ** 2
                if numpy.any(near & (rank[members] < rank[number])):
                    worse = True
                    break
            if worse:
                break
        if not worse:
            peaks.append(number)
            if len(peaks) == count:
                break
    return peaks


# Segments

def clock_segments(cells, grid, use, node_drop):
    """Clock buffers on each rail segment between adjacent stacks of the net."""
    segments = defaultdict(list)
    for number in numpy.flatnonzero(cells.clock & ~cells.physical):
        y = grid.rail_of(cells.pin_y[use][number])
        if y is None:
            continue
        x = cells.centre[number, 0]
        piece, west, east = grid.segment_at(y, x)
        if piece is None:
            continue
        key = (y, west["x"] if west else piece[0], east["x"] if east else piece[1], bool(west), bool(east))
        segments[key].append(number)
    rows = []
    for (y, left, right, has_west, has_east), members in segments.items():
        drops = [node_drop.get(cells.names[number], 0.0) for number in members]
        rows.append({"y": y, "left": left, "right": right, "west_stack": has_west, "east_stack": has_east,
                     "buffers": [cells.names[number] for number in members], "worst_drop": max(drops)})
    return rows


# Report

def format_cuts(stack):
    return "/".join(str(stack["cuts"][cut]) for cut in STACK_CUTS) if stack else ""


def micro(value):
    return "" if value is None else f"{value * 1e6:.2f}"


def figure(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def header_line(args, files):
    command = " ".join(shlex.quote(word) for word in sys.argv)
    return f"{args.run}: {args.level} {getattr(args, 'rail', '')} from {', '.join(files)}; made by {command}"


def report(args):
    rail = args.rail
    use = "POWER" if rail == "VDD" else "GROUND"
    voltage_file = os.path.join(args.ir, f"{rail}.voltage.csv")
    current_file = os.path.join(args.ir, f"{rail}.current.csv")
    need_file(voltage_file)
    need_file(current_file)

    print(f"ir_hotspots: reading {args.lef[0]} and {len(args.lef) - 1} more LEF files", flush=True)
    masters, cut_ohms, tech_vias = read_lefs(args.lef)
    print(f"ir_hotspots: reading {args.def_file}", flush=True)
    layout = read_def(args.def_file, (rail,))
    cells = Cells(layout, masters, args.memory, args.memory_margin)
    print(f"ir_hotspots: {len(cells.names)} instances, {int(cells.clock.sum())} clock buffers, "
          f"{len(cells.memory_boxes)} memories", flush=True)
    grid = Grid(layout, rail, cut_ohms, tech_vias, args.stack_gap)
    unmatched = grid.attach_currents(current_file)
    stacks = grid.all_stacks()
    print(f"ir_hotspots: {len(stacks)} {rail} rail stacks, {unmatched} without a Via1 current", flush=True)
    if unmatched > len(stacks) // 10:
        fail(f"{unmatched} of {len(stacks)} stacks have no Via1 current in {current_file}")

    names, xs, ys, drops = read_voltages(voltage_file, rail, args.supply)
    node_drop = {}
    for name, drop in zip(names, drops):
        node_drop[name] = max(drop, node_drop.get(name, drop))
    unknown = [name for name in node_drop if name not in cells.index]
    if unknown:
        fail(f"{len(unknown)} instances of {voltage_file} are not in the DEF, such as {unknown[0]}")

    # Index the nodes that sit on a rail
    rail_nodes = defaultdict(list)
    for number, y in enumerate(ys):
        rail_y = grid.rail_of(y, tolerance=0.6)
        if rail_y is not None:
            rail_nodes[round(rail_y, 3)].append(number)
    rail_nodes = {y: numpy.array(members) for y, members in rail_nodes.items()}

    def split(stack, spot_drop):
        """Drop at the top of the stack, across its cuts and along the rail to the spot."""
        members = rail_nodes.get(stack["y"]) if stack else None
        if members is None or stack["current"] is None:
            return None

        # Read the stack's foot from the least drop beside it, because the solver's rail node under the via is not in the file
        near = members[numpy.abs(xs[members] - stack["x"]) <= args.node_window]
        if not len(near):
            return None
        at_stack = float(drops[near].min())
        cuts = stack["current"] * grid.stack_ohms(stack) * 1000.0
        return {"grid": at_stack - cuts, "stack": cuts, "rail": spot_drop - at_stack}

    # Typical stack figures
    currents = numpy.array([stack["current"] for stack in stacks if stack["current"] is not None])
    two_column = [stack for stack in stacks if all(stack["cuts"][cut] == 2 for cut in STACK_CUTS)]
    typical = {
        "median_ua": float(numpy.median(currents)) * 1e6,
        "p90_ua": float(numpy.percentile(currents, 90)) * 1e6,
        "max_ua": float(currents.max()) * 1e6,
        "two_column_ohms": grid.stack_ohms(two_column[0]) if two_column else None,
        "two_column_share": len(two_column) / len(stacks),
    }

    # Find the spots
    peaks = local_peaks(xs, ys, drops, args.merge_radius, args.spots)
    clock_xy = cells.clock_centres()
    keep = ~cells.physical
    spots = []
    for rank, node in enumerate(peaks, start=1):
        x, y, drop = float(xs[node]), float(ys[node]), float(drops[node])
        around = (xs - x) ** 2 + (ys - y) ** 2 <= args.neighbourhood ** 2
        median = float(numpy.median(drops[around]))
        instance = names[node]
        number = cells.index[instance]
        rail_y = grid.rail_of(cells.pin_y[use][number])
        if rail_y is None:
            rail_y = grid.rail_of(y, tolerance=4.0)
        piece, west, east = grid.segment_at(rail_y, x) if rail_y is not None else (None, None, None)

        # Take the cells on the peak's rail segment
        members = []
        on_segment = 0
        left = right = None
        if piece is not None:
            left = west["x"] if west else piece[0]
            right = east["x"] if east else piece[1]
            on_rail = numpy.flatnonzero(keep & (numpy.abs(cells.pin_y[use] - rail_y) < 0.5)
                                        & (cells.centre[:, 0] >= left) & (cells.centre[:, 0] <= right))
            members = sorted(on_rail, key=lambda one: abs(cells.centre[one, 0] - x))
            on_segment = int(sum(1 for one in members if cells.clock[one]))
        if number not in members and not cells.physical[number]:
            members.insert(0, number)
        clock_near = int(numpy.sum(numpy.hypot(clock_xy[:, 0] - x, clock_xy[:, 1] - y) <= args.clock_radius))
        splits = [split(stack, drop) for stack in (west, east)]
        sides = [side for side, stack in (("west", west), ("east", east)) if stack]
        nearer = min(sides, key=lambda side: abs((west if side == "west" else east)["x"] - x)) if sides else None
        spots.append({
            "splits": splits, "nearer": nearer,
            "rank": rank, "x": x, "y": y, "drop": drop, "median": median, "excess": drop - median,
            "piece": piece, "segment": (left, right),
            "piece_stacks": len([one for one in grid.stacks.get(rail_y, []) if piece and piece[0] - 1.0 <= one["x"] <= piece[1] + 1.0]),
            "instance": instance, "rail_y": rail_y, "west": west, "east": east,
            "members": [(cells.names[one], cells.kind[one], node_drop.get(cells.names[one])) for one in members],
            "clock_near": clock_near, "clock_segment": on_segment,
            "tm1": grid.strap_distance("TopMetal1", x, rail_y if rail_y is not None else y),
            "tm2": grid.strap_distance("TopMetal2", x, rail_y if rail_y is not None else y),
            "ohms": [grid.stack_ohms(stack) if stack else None for stack in (west, east)],
        })
        print(f"ir_hotspots: spot {rank} at ({x:.1f}, {y:.1f}) {drop:.3f} mV on {plain(instance)}", flush=True)

    segments = clock_segments(cells, grid, use, node_drop)
    shared = [segment for segment in segments if len(segment["buffers"]) >= 2]
    shared.sort(key=lambda segment: (-len(segment["buffers"]), -segment["worst_drop"]))
    print(f"ir_hotspots: {len(shared)} rail segments hold two or more clock buffers", flush=True)

    files = [args.def_file, voltage_file, current_file]
    header = header_line(args, files)
    write_spots_csv(args.csv, header, args, spots)
    write_segments_csv(args.segments_csv, header, shared)
    text = spots_rst(header, args, spots, shared, typical, len(segments))
    if args.rst:
        with open(args.rst, "w") as stream:
            stream.write(text)
    print(text)
    return 0


def write_spots_csv(path, header, args, spots):
    fields = ["level", "rail", "rank", "x_um", "y_um", "drop_mv", "neighbourhood_median_mv", "excess_mv",
              "peak_instance", "cells", "clock_buffers_within", "clock_radius_um", "clock_buffers_on_segment",
              "rail_y_um", "segment_west_um", "segment_east_um", "rail_piece_west_um", "rail_piece_east_um",
              "rail_piece_stacks", "west_stack_x_um", "west_distance_um", "west_cuts", "west_ohms", "west_via1_ua",
              "west_topvia1_ua", "east_stack_x_um", "east_distance_um", "east_cuts", "east_ohms", "east_via1_ua",
              "east_topvia1_ua", "topmetal1_distance_um", "topmetal2_distance_um", "west_grid_mv", "west_stack_mv",
              "west_rail_mv", "east_grid_mv", "east_stack_mv", "east_rail_mv"]
    with open(path, "w", newline="") as stream:
        stream.write(f"# {header}\n")
        writer = csv.writer(stream)
        writer.writerow(fields)
        for spot in spots:
            row = [args.level, args.rail, spot["rank"], f"{spot['x']:.3f}", f"{spot['y']:.3f}", f"{spot['drop']:.4f}",
                   f"{spot['median']:.4f}", f"{spot['excess']:.4f}", spot["instance"],
                   ";".join(f"{name}:{kind}" for name, kind, _ in spot["members"]),
                   spot["clock_near"], args.clock_radius, spot["clock_segment"], figure(spot["rail_y"], 3),
                   figure(spot["segment"][0], 3), figure(spot["segment"][1], 3),
                   figure(spot["piece"][0] if spot["piece"] else None, 3),
                   figure(spot["piece"][1] if spot["piece"] else None, 3), spot["piece_stacks"]]
            for stack, ohms in zip((spot["west"], spot["east"]), spot["ohms"]):
                if stack:
                    row += [f"{stack['x']:.3f}", f"{abs(spot['x'] - stack['x']):.2f}", format_cuts(stack),
                            figure(ohms, 2), micro(stack["current"]), micro(stack["top_current"])]
                else:
                    row += ["", "", "", "", "", ""]
            row += [figure(spot["tm1"], 2), figure(spot["tm2"], 2)]
            for feed in spot["splits"]:
                row += [f"{feed[part]:.4f}" for part in ("grid", "stack", "rail")] if feed else ["", "", ""]
            writer.writerow(row)


def write_segments_csv(path, header, shared):
    with open(path, "w", newline="") as stream:
        stream.write(f"# {header}\n")
        writer = csv.writer(stream)
        writer.writerow(["rail_y_um", "west_x_um", "east_x_um", "length_um", "stack_at_west", "stack_at_east",
                         "clock_buffers", "worst_drop_mv", "buffers"])
        for segment in shared:
            writer.writerow([f"{segment['y']:.3f}", f"{segment['left']:.3f}", f"{segment['right']:.3f}",
                             f"{segment['right'] - segment['left']:.2f}", int(segment["west_stack"]),
                             int(segment["east_stack"]), len(segment["buffers"]), f"{segment['worst_drop']:.4f}",
                             ";".join(segment["buffers"])])


def cell_text(members, limit):
    if not members:
        return "none"
    counts = defaultdict(int)
    for _, kind, _ in members:
        counts[kind] += 1
    summary = ", ".join(f"{counts[kind]} {kind}" for kind in KIND_ORDER if counts[kind])
    clocks = [name for name, kind, _ in members if kind == "clock buffer"]
    others = [name for name, kind, _ in members if kind != "clock buffer"]
    shown = clocks + others[:max(limit - len(clocks), 0)]
    return f"{summary}. " + ", ".join(f"``{plain(name)}``" for name in shown) + ("" if len(shown) == len(members) else ", ...")


def stack_text(spot, side, index):
    stack = spot[side]
    if not stack:
        return "rail end"
    ohms = spot["ohms"][index]
    return (f"{abs(spot['x'] - stack['x']):.1f} um, {format_cuts(stack)} cuts, {ohms:.0f} ohm, "
            f"{micro(stack['current'])} uA")


def split_text(spot):
    if not spot["nearer"]:
        return "no stack"
    feed = spot["splits"][0 if spot["nearer"] == "west" else 1]
    if not feed:
        return f"no node beside the {spot['nearer']} stack"
    return f"{feed['grid']:.3f} / {feed['stack']:.3f} / {feed['rail']:.3f} ({spot['nearer']})"


def spots_rst(header, args, spots, shared, typical, segment_count):
    lines = [f".. {header}", "", f"{args.level}, {args.rail}", "~" * len(f"{args.level}, {args.rail}"), ""]
    lines.append(
        f"Spots are local maxima of the drop within {args.merge_radius:g} um. Excess is over the median "
        f"within {args.neighbourhood:g} um. The cells are those on the spot's rail segment, clock buffers first and "
        f"then by distance from the spot, "
        f"and clock buffers are counted within {args.clock_radius:g} um. Stack cuts are given for "
        f"Via1/Via2/Via3/Via4/TopVia1, with the stack's resistance and its Via1 current. Through the nearer "
        f"stack the drop is split into the drop at the top of the stack (grid), across its cuts (current times "
        f"resistance) and along the rail to the spot. The foot of the stack is read as the least drop within "
        f"{args.node_window:g} um of it on the rail.")
    lines.append("")
    if typical["two_column_ohms"] is not None:
        lines.append(
            f"A stack of two columns measures {typical['two_column_ohms']:.0f} ohm, and "
            f"{typical['two_column_share'] * 100:.0f}% of the rail stacks have two columns. The Via1 current "
            f"of a stack is {typical['median_ua']:.2f} uA at the median, {typical['p90_ua']:.2f} uA at the "
            f"90th percentile and {typical['max_ua']:.2f} uA at most.")
        lines.append("")
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - #", "     - Place (um)", "     - Drop (mV)",
              "     - Excess (mV)", "     - Cells", "     - Clock buffers", "     - West stack", "     - East stack",
              "     - Straps TM1/TM2 (um)", "     - Grid/stack/rail (mV)"]
    for spot in spots:
        lines += [
            f"   * - {spot['rank']}",
            f"     - {spot['x']:.1f}, {spot['y']:.1f}",
            f"     - {spot['drop']:.3f}",
            f"     - {spot['excess']:.3f}",
            f"     - {cell_text(spot['members'], args.cells_shown)}",
            f"     - {spot['clock_near']} ({spot['clock_segment']} on the segment)",
            f"     - {stack_text(spot, 'west', 0)}",
            f"     - {stack_text(spot, 'east', 1)}",
            f"     - {figure(spot['tm1']) or 'none'} / {figure(spot['tm2']) or 'none'}",
            f"     - {split_text(spot)}",
        ]
    lines.append("")
    lines.append(f"Of {segment_count} rail segments with a clock buffer, {len(shared)} hold two or more.")
    if shared:
        worst = shared[0]
        lines.append(
            f"The most crowded holds {len(worst['buffers'])} at y = {worst['y']:.2f} um between x = "
            f"{worst['left']:.1f} and {worst['right']:.1f} um ({worst['right'] - worst['left']:.1f} um), "
            f"worst drop {worst['worst_drop']:.3f} mV: "
            + ", ".join(f"``{plain(name)}``" for name in worst["buffers"]) + ".")
        hottest = max(shared, key=lambda segment: segment["worst_drop"])
        lines.append(
            f"The hottest holds {len(hottest['buffers'])} at y = {hottest['y']:.2f} um between x = "
            f"{hottest['left']:.1f} and {hottest['right']:.1f} um, worst drop {hottest['worst_drop']:.3f} mV: "
            + ", ".join(f"``{plain(name)}``" for name in hottest["buffers"]) + ".")
    lines.append("")
    return "\n".join(lines)


# Before and after

def compare(args):
    spots = []
    with open(need_file(args.spots)) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    for line_number, row in enumerate(csv.DictReader(rows), start=1):
        try:
            spots.append((row["rank"], float(row["x_um"]), float(row["y_um"]), int(row["clock_buffers_within"]),
                          float(row["clock_radius_um"])))
        except (KeyError, ValueError, TypeError):
            fail(f"{args.spots} row {line_number} cannot be read: {row}")
    if not spots:
        fail(f"{args.spots} has no spots")
    radius = args.clock_radius if args.clock_radius is not None else spots[0][4]

    print(f"ir_hotspots: reading {args.def_file}", flush=True)
    masters, _, _ = read_lefs(args.lef)
    layout = read_def(args.def_file, ("VDD", "VSS"))
    cells = Cells(layout, masters, args.memory, args.memory_margin)
    clock_xy = cells.clock_centres()

    header = (f"{args.run}: clock buffers within {radius:g} um of the spots of {args.spots} in {args.def_file}; "
              f"made by {' '.join(shlex.quote(word) for word in sys.argv)}")
    results = []
    for rank, x, y, before, before_radius in spots:
        after = int(numpy.sum(numpy.hypot(clock_xy[:, 0] - x, clock_xy[:, 1] - y) <= radius))
        results.append((rank, x, y, before if before_radius == radius else None, after))
        print(f"ir_hotspots: spot {rank} at ({x:.1f}, {y:.1f}) {after} clock buffers", flush=True)
    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            stream.write(f"# {header}\n")
            writer = csv.writer(stream)
            writer.writerow(["rank", "x_um", "y_um", "clock_radius_um", "before", "after"])
            for rank, x, y, before, after in results:
                writer.writerow([rank, f"{x:.3f}", f"{y:.3f}", radius, "" if before is None else before, after])
    lines = [f".. {header}", "", ".. list-table::", "   :header-rows: 1", "", "   * - #", "     - Place (um)",
             "     - Before", "     - After"]
    for rank, x, y, before, after in results:
        lines += [f"   * - {rank}", f"     - {x:.1f}, {y:.1f}", f"     - {'' if before is None else before}",
                  f"     - {after}"]
    lines.append("")
    text = "\n".join(lines)
    if args.rst:
        with open(args.rst, "w") as stream:
            stream.write(text)
    print(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description="IR drop hot spots of one level and rail")
    modes = parser.add_subparsers(dest="mode", required=True)

    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    common.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    common.add_argument("--run", required=True, help="name of the run that made the inputs, for the header line")
    common.add_argument("--clock-radius", type=float, help="um around a spot for the clock buffer count")
    common.add_argument("--memory", nargs="+", default=["RM_IHPSG13_*"], help="memory master patterns")
    common.add_argument("--memory-margin", type=float, default=10.0, help="um from a memory for adjacent logic")
    common.add_argument("--csv", help="spot table as CSV")
    common.add_argument("--rst", help="spot table as RST")

    spots = modes.add_parser("report", parents=[common], help="worst spots of one rail")
    spots.add_argument("--ir", required=True, help="sign-off IR folder with the rail's voltage and current files")
    spots.add_argument("--rail", required=True, choices=("VDD", "VSS"))
    spots.add_argument("--level", required=True)
    spots.add_argument("--supply", type=float, default=1.2)
    spots.add_argument("--spots", type=int, default=10)
    spots.add_argument("--merge-radius", type=float, default=20.0, help="um within which the worst node is the spot")
    spots.add_argument("--neighbourhood", type=float, default=60.0, help="um radius of the median for the excess")
    spots.add_argument("--stack-gap", type=float, default=3.0, help="um between columns of one stack")
    spots.add_argument("--node-window", type=float, default=5.0, help="um from a stack to the rail node read for it")
    spots.add_argument("--cells-shown", type=int, default=5, help="cells named per spot in the RST table")
    spots.add_argument("--segments-csv", required=True, help="rail segments with two or more clock buffers")

    counts = modes.add_parser("compare", parents=[common], help="clock buffers near earlier spots in another DEF")
    counts.add_argument("--spots", required=True, help="spot CSV of an earlier report")

    args = parser.parse_args()
    if args.mode == "report":
        if args.clock_radius is None:
            args.clock_radius = 15.0
        if not args.csv:
            parser.error("report needs --csv")
        return report(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
