#!/usr/bin/env python3
# Reset crossings between clock domains

import argparse
import fnmatch
import glob
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict

KIT_CELL = re.compile(r"\b((?:sg13g2|RM_IHPSG13)_\w+)\s+(?:#\s*\(.*?\)\s*)?u_\w+\s*\(", re.S)
FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR)_")
ASYNC_FLOP = re.compile(r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|DFFSR|DFFSRE|DLATCH_[NP][NP][01]|DLATCHSR)_")


def kit_stubs(sources, kit_files):
    """Port declarations of every kit cell and macro that the sources instantiate."""
    wanted = set()
    for path in sources:
        with open(path) as handle:
            wanted.update(KIT_CELL.findall(handle.read()))
    stubs = []
    for path in kit_files:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            name, ports, body = match.groups()
            if name not in wanted:
                continue
            declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", body, re.M)
            stubs.append("(* blackbox *)\nmodule %s (%s);\n%s\nendmodule\n" % (name, ports, "\n".join(declarations)))
            wanted.discard(name)
    if wanted:
        sys.exit("reset crossings: no kit model declares " + ", ".join(sorted(wanted)))
    return "".join(stubs)


def elaborate(config, root, work):
    sources = sorted({path for pattern in config["files"] for path in glob.glob(os.path.join(root, pattern))})
    kit_files = [os.path.expandvars(path) for path in config.get("kit", [])]
    stub_file = os.path.join(work, "kit_stubs.v")
    with open(stub_file, "w") as handle:
        handle.write(kit_stubs(sources, kit_files))
    netlist = os.path.join(work, "netlist.json")
    includes = " ".join("-I" + os.path.join(root, path) for path in config.get("include", []))
    script = "\n".join([
        "read_verilog -lib " + stub_file,
        "read_verilog %s %s" % (includes, " ".join(sources)),
        "hierarchy -check -top " + config["top"],
        "proc",
        "flatten",
        "memory",
        "techmap",
        "opt_clean",
        "write_json " + netlist,
    ])
    script_file = os.path.join(work, "elaborate.ys")
    with open(script_file, "w") as handle:
        handle.write(script + "\n")
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script_file], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("reset crossings: Yosys failed, see " + log)
    with open(netlist) as handle:
        return json.load(handle)["modules"][config["top"]]


class Design:
    def __init__(self, module, config):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].count("$"), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name)
                else:
                    self.loads[bit].append(("port", name))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin, "input")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        self.transparent = {kind: tuple(pins) for kind, pins in config.get("transparent", {}).items()}
        self.clock_gates = {kind: tuple(pins) for kind, pins in config.get("clock_gate", {}).items()}

    def bit(self, cell, pin):
        return self.cells[cell]["connections"][pin][0]

    def name(self, bit):
        return self.names.get(bit, "net %s" % bit)

    def register(self, cell):
        """A flip-flop's name is the name of its output net."""
        return self.name(self.bit(cell, "Q"))

    def through(self, bit):
        """Follow transparent cells and buffers back from a net to its real driver."""
        while True:
            source = self.driver.get(bit)
            if source is None or source[0] == "port":
                return bit
            cell = self.cells[source[0]]
            kind = cell["type"]
            if kind in self.transparent and source[1] == self.transparent[kind][1]:
                bit = cell["connections"][self.transparent[kind][0]][0]
            elif kind in self.clock_gates and source[1] == self.clock_gates[kind][2]:
                bit = cell["connections"][self.clock_gates[kind][0]][0]
            elif kind == "$_BUF_":
                bit = cell["connections"]["A"][0]
            else:
                return bit

    def clock_root(self, bit):
        bit = self.through(bit)
        source = self.driver.get(bit)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return source[1]
        return self.name(bit)


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check(design, config):
    cells = design.cells

    # Name each clock domain after the clock port that carries it
    port_clock = {}
    for name in config.get("clocks", []):
        port = design.ports[name]
        if port["direction"] == "input":
            port_clock[name] = name
        else:
            port_clock[design.clock_root(port["bits"][0])] = name

    def domain_of(bit):
        root = design.clock_root(bit)
        return port_clock.get(root, root)

    # Clock domain of every register and clock gate
    flops = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if FLOP.match(kind):
            clock_pin = "E" if kind.startswith("$_DLATCH") else "C"
            flops[name] = domain_of(design.bit(name, clock_pin))
    gates = {name: domain_of(cell["connections"][design.clock_gates[cell["type"]][0]][0])
             for name, cell in cells.items() if cell["type"] in design.clock_gates}
    asynchronous = {name for name in flops if ASYNC_FLOP.match(cells[name]["type"])
                    and any(isinstance(cells[name]["connections"].get(pin, ["0"])[0], int) for pin in ("R", "S"))}
    print("reset crossings: %d registers, %d with an asynchronous reset, %d clock gates, domains %s"
          % (len(flops), len(asynchronous), len(gates), ", ".join(sorted(set(flops.values())))))

    findings = []

    # Trace every asynchronous reset pin back to the registers that drive it
    roots = {}

    def reset_roots(bit):
        if bit in roots:
            return roots[bit]
        found, seen, stack = set(), set(), [bit]
        while stack:
            net = stack.pop()
            if net in seen or not isinstance(net, int):
                continue
            seen.add(net)
            source = design.driver.get(net)
            if source is None or source[0] == "port":
                continue
            cell = cells[source[0]]
            kind = cell["type"]
            if source[0] in flops:
                found.add(source[0])
            elif kind in design.transparent:
                stack.append(cell["connections"][design.transparent[kind][0]][0])
            elif kind.startswith("$_"):
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "input":
                        stack.extend(bits)
        roots[bit] = found
        return found

    for name in sorted(asynchronous):
        for pin in ("R", "S"):
            bit = cells[name]["connections"].get(pin, ["0"])[0]
            if not isinstance(bit, int):
                continue
            for root in reset_roots(bit):
                if flops[root] != flops[name]:
                    findings.append(("reset", "%s (%s) is reset asynchronously by %s of %s"
                                     % (base(design.register(name)), flops[name], base(design.register(root)), flops[root])))

    # Spread the domains of asynchronously reset registers through the logic they drive.
    # Each net keeps, per domain, some source registers and whether it is their own wire.
    reach = defaultdict(dict)
    work = []
    for name in asynchronous:
        bit = design.bit(name, "Q")
        reach[bit][flops[name]] = ({base(design.register(name))}, True)
        work.append(bit)
    while work:
        bit = work.pop()
        labels = reach[bit]
        for cell_name, pin in design.loads.get(bit, []):
            if cell_name == "port" or cell_name in flops or cell_name in gates:
                continue
            cell = cells[cell_name]
            kind = cell["type"]
            if kind in design.transparent:
                if pin != design.transparent[kind][0]:
                    continue
                outputs, direct = [cell["connections"][design.transparent[kind][1]][0]], True
            elif kind.startswith("$_"):
                outputs = [b for p, bits in cell["connections"].items() if cell["port_directions"].get(p) == "output" for b in bits]
                direct = False
            else:
                continue
            for out in outputs:
                changed = False
                for domain, (sources, own) in labels.items():
                    old_sources, old_own = reach[out].get(domain, (set(), False))
                    new_sources = old_sources | set(sorted(sources - old_sources)[:max(0, 4 - len(old_sources))])
                    new_own = old_own or (own and direct)
                    if new_sources != old_sources or new_own != old_own:
                        reach[out][domain] = (new_sources, new_own)
                        changed = True
                if changed:
                    work.append(out)

    def first_stage(name):
        """A synchronizer's first stage feeds exactly one register of its own domain."""
        loads = design.loads.get(design.bit(name, "Q"), [])
        return len(loads) == 1 and loads[0][0] in flops and loads[0][1] == "D" and flops[loads[0][0]] == flops[name]

    crossing = defaultdict(set)
    for name, domain in flops.items():
        kind = cells[name]["type"]
        for pin, bits in cells[name]["connections"].items():
            if pin in ("C", "R", "S", "Q") or (pin == "E" and kind.startswith("$_DLATCH")):
                continue
            for bit in bits:
                for source_domain, (sources, own) in reach.get(bit, {}).items():
                    if source_domain == domain or (pin == "D" and own and first_stage(name)):
                        continue
                    crossing[(base(design.register(name)), domain, source_domain)] |= sources
    for name, domain in gates.items():
        bit = cells[name]["connections"][design.clock_gates[cells[name]["type"]][1]][0]
        for source_domain, (sources, own) in reach.get(bit, {}).items():
            if source_domain != domain:
                crossing[("clock gate enable " + design.name(bit), domain, source_domain)] |= sources
    for (sink, domain, source_domain), sources in sorted(crossing.items()):
        findings.append(("crossing", "%s (%s) follows the asynchronous reset of %s (%s) without a synchronizer"
                         % (sink, domain, ", ".join(sorted(sources)), source_domain)))

    # Output ports: the domain of their edges, and whether their partner is reset with that domain
    accepted = []
    for name, port in sorted(design.ports.items()):
        if port["direction"] != "output":
            continue
        rule = next((rule for rule in config["port"] if matches(name, rule["names"])), None)
        if rule is None:
            findings.append(("port", "%s has no entry in the port table" % name))
            continue
        if "clock" not in rule:
            continue
        for source_domain, (sources, own) in sorted(reach_of(reach, port["bits"]).items()):
            if source_domain != rule["clock"]:
                text = "port %s (%s) follows the asynchronous reset of %s (%s)" % (name, rule["clock"], ", ".join(sorted(sources)), source_domain)
            elif not rule.get("partner_reset", False):
                text = "port %s changes with the asynchronous reset of %s, which does not reset its partner" % (name, ", ".join(sorted(sources)))
            else:
                continue
            reason = next((entry["reason"] for entry in config.get("accept", []) if matches(name, entry["names"])), None)
            if reason:
                accepted.append("%s (accepted: %s)" % (text, reason))
            else:
                findings.append(("port", text))
    return findings, accepted


def reach_of(reach, bits):
    merged = {}
    for bit in bits:
        for domain, (sources, own) in reach.get(bit, {}).items():
            merged.setdefault(domain, (set(), own))[0].update(sources)
    return merged


def main():
    parser = argparse.ArgumentParser(description="Find asynchronous resets that reach another clock domain's logic or ports")
    parser.add_argument("config", help="TOML file: top, files, kit models, clocks and port table")
    parser.add_argument("--root", default=".", help="folder that the file patterns start from")
    parser.add_argument("--work", help="folder for the elaborated netlist and the log")
    arguments = parser.parse_args()

    with open(arguments.config, "rb") as handle:
        config = tomllib.load(handle)
    work = arguments.work or tempfile.mkdtemp(prefix="reset_crossings_")
    os.makedirs(work, exist_ok=True)
    print("reset crossings: elaborating %s in %s" % (config["top"], work))
    design = Design(elaborate(config, arguments.root, work), config)
    findings, accepted = check(design, config)
    for text in accepted:
        print("note: " + text)
    for kind, text in findings:
        print("RESET CROSSING: " + text)
    if findings:
        print("RESET CROSSINGS FAIL: %d findings in %s" % (len(findings), config["top"]))
        return 1
    print("RESET CROSSINGS PASS: %s" % config["top"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
