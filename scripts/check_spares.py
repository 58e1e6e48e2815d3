#!/usr/bin/env python3
"""Spare cells of a routed level"""

import argparse
import re
import sys

REGISTER = re.compile(r"^sg13g2_s?df")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_")


FINDINGS = []


def fail(message):
    FINDINGS.append(f"MISS spares: {message}")
    return 1


def read_settings(path):
    """Spare counts, flip-flop counts by clock port, register patterns by port and the reach"""
    with open(path) as stream:
        text = stream.read()
    kit = re.search(r"^set spare_kit \{([^}]*)\}", text, re.M)
    sites = re.search(r"^set spare_sites (\d+)", text, re.M)
    flops = re.search(r"^set spare_flops \{([^}]*)\}", text, re.M)
    reach = re.search(r"^set spare_reach ([0-9.]+)", text, re.M)
    ports = re.search(r"^set spare_flop_registers \{(.*?)^\}", text, re.M | re.S)
    if not kit or not sites or not flops or not reach:
        sys.exit(f"check_spares: {path} lacks spare_kit, spare_sites, spare_flops or spare_reach")
    words = kit.group(1).split()
    gate_counts = {words[i]: int(words[i + 1]) * int(sites.group(1)) for i in range(0, len(words), 2)}
    words = flops.group(1).split()
    flop_counts = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    patterns = []
    if ports:
        for line in ports.group(1).strip().splitlines():
            port, *globs = line.split()
            patterns.append((port, [re.compile("^" + re.escape(glob).replace(r"\*", ".*") + "$") for glob in globs]))
    return gate_counts, flop_counts, patterns, float(reach.group(1))


def read_def(path):
    """Components as name -> (master, x, y) in um, and nets as name -> [(component, pin)]"""
    components = {}
    nets = {}
    units = 1000.0
    section = None
    current = None
    connections = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "components" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    sys.exit(f"check_spares: unplaced or unparsed component line: {line.strip()}")
                name = words[1].replace("\\", "")
                components[name] = (words[2], int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "nets":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    nets[current] = []
                    connections = True
                if current is not None and connections:
                    # Pins come first; the wiring follows the first '+'
                    text = line.split("+")[0]
                    if "+" in line:
                        connections = False
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                        if inst != "PIN":
                            nets[current].append((inst.replace("\\", ""), pin))
                if line.rstrip().endswith(";"):
                    current = None
    if not components:
        sys.exit(f"check_spares: no components in {path}")
    return components, nets


def chain_link(net, driver, nets, pins_of, components, depth=0):
    """Whether a net feeds scan inputs alone, through the hold buffers of a chain link"""
    loads = [(inst, pin) for inst, pin in nets.get(net, []) if inst != driver]
    if not loads or depth > 8:
        return False
    for inst, pin in loads:
        if pin == "SCD":
            continue
        output = pins_of.get(inst, {}).get("X", pins_of.get(inst, {}).get("Y"))
        if pin != "A" or not BUFFER.match(components.get(inst, ("",))[0]) or output is None:
            return False
        if not chain_link(output, inst, nets, pins_of, components, depth + 1):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    gate_counts, flop_counts, patterns, reach = read_settings(args.settings)
    components, nets = read_def(args.def_file)
    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of.setdefault(inst, {})[pin] = net

    misses = 0
    lines = []
    # Count the spares of each kind, and those still tied as the base has them
    kinds = {}
    for cell, count in gate_counts.items():
        kinds[cell.replace("sg13g2_", "")] = (cell, count)
    for port, count in flop_counts.items():
        kinds[f"flop_{port}"] = (None, count)
    found = {kind: [] for kind in kinds}
    for name, (master, x, y) in components.items():
        match = re.match(r"^spare_(.+)_(\d+)$", name)
        if not match:
            continue
        kind = match.group(1)
        if kind not in kinds:
            misses += fail(f"{args.level}: {name} is of no planned kind")
            continue
        cell = kinds[kind][0]
        if cell is not None and master != cell:
            misses += fail(f"{args.level}: {name} is {master}, where {cell} is planned")
        tie_net = f"{name}_low"
        high_net = f"{name}_high"
        free = True
        for pin, net in pins_of.get(name, {}).items():
            if pin in ("CLK", "VDD", "VSS", "SCD", "SCE"):
                continue
            if pin == "Q" and chain_link(net, name, nets, pins_of, components):
                continue
            if pin in ("Y", "X", "Q", "Q_N"):
                free = False
            elif net not in (tie_net, high_net):
                free = False
        if free and (f"{name}_tie", "L_LO") not in nets.get(tie_net, []):
            misses += fail(f"{args.level}: {name} has no tie cell of its own")
        if free and high_net in pins_of.get(name, {}).values() and (f"{name}_tie_high", "L_HI") not in nets[high_net]:
            misses += fail(f"{args.level}: {name} has no tie-high cell of its own")
        found[kind].append((name, x, y, free))

    # Registers by clock port, from the name patterns
    registers = {port: [] for port in flop_counts}
    for name, (master, x, y) in components.items():
        if not REGISTER.match(master) or name.startswith("spare_"):
            continue
        for port, globs in patterns or [(next(iter(flop_counts)), [re.compile(".*")])]:
            if any(glob.match(name) for glob in globs):
                registers[port].append((name, x, y))
                break
    every_register = [item for group in registers.values() for item in group]
    if not every_register:
        misses += fail(f"{args.level}: no registers")

    lines.append(f"Spare cells of {args.level} ({args.def_file})")
    lines.append("")
    lines.append(f"{'kind':<18} {'planned':>8} {'placed':>7} {'free':>5} {'registers':>10} {'farthest_um':>12}  farthest register")
    for kind, (cell, count) in kinds.items():
        spares = found[kind]
        free = [item for item in spares if item[3]]
        if len(spares) != count:
            misses += fail(f"{args.level}: {len(spares)} spares of kind {kind}, where {count} are planned")
        group = every_register if cell is not None else registers[kind[len("flop_"):]]
        farthest = 0.0
        farthest_name = "-"
        if not free:
            misses += fail(f"{args.level}: no free spare of kind {kind}")
        else:
            for name, x, y in group:
                nearest = min(abs(x - sx) + abs(y - sy) for _, sx, sy, _ in free)
                if nearest > farthest:
                    farthest, farthest_name = nearest, name
            if farthest > reach:
                misses += fail(f"{args.level}: register {farthest_name} is {farthest:.1f} um from the nearest free "
                               f"spare of kind {kind}, over the reach of {reach:.1f} um")
        lines.append(f"{kind:<18} {count:>8} {len(spares):>7} {len(free):>5} {len(group):>10} {farthest:>12.1f}  {farthest_name}")
    lines.append("")
    lines.append(f"Reach (Manhattan distance from a register to the nearest free spare of each kind): {reach:.1f} um")
    lines.extend(FINDINGS)
    verdict = "MISS" if misses else "PASS"
    lines.append(f"{verdict} spares: {args.level}: {sum(len(v) for v in found.values())} spares, {misses} misses")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
