#!/usr/bin/env python3
# Netlist copy with one term cut from a register's next value

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (sg13g2_\w+|RM_\w+) (\\\S+|\S+) +\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = ("X", "Y", "Q", "Q_N")


def parse(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.start(3), match.end(3))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    return instances, drivers


# Count the inverters back from a net to its source, or give None where another gate lies between
def inversions_from(source, net, instances, drivers):
    count = 0
    while net != source:
        if net not in drivers:
            return None
        _, pins, _, _ = instances[drivers[net]]
        inputs = [pin for pin in pins if pin not in OUTPUTS]
        if inputs != ["A"]:
            return None
        count += "Y" in pins
        net = pins["A"]
    return count


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: cut_term.py NETLIST.v OUT.v REGISTER NET")
    source, output, register, term = sys.argv[1:]
    text = Path(source).read_text()
    instances, drivers = parse(text)

    # Find the gate nearest the register's data input that takes the term, through inverters and
    # buffers alone, on exactly one input; synthesis may place it a few gates back from the input
    name = f"\\{register}"
    if name not in instances:
        sys.exit(f"cut_term: {register} is not in {source}")
    data = instances[name][1].get("D")
    if data not in drivers:
        sys.exit(f"cut_term: the data input of {register} has no driving gate")
    queue = [(drivers[data], 0)]
    seen = set()
    found = None
    while queue and found is None:
        gate, depth = queue.pop(0)
        if gate in seen:
            continue
        seen.add(gate)
        cell, pins, start, end = instances[gate]
        inputs = [(pin, inversions_from(term, net, instances, drivers)) for pin, net in pins.items() if pin not in OUTPUTS]
        inputs = [(pin, count) for pin, count in inputs if count is not None]
        if len(inputs) > 1:
            sys.exit(f"cut_term: {gate} ({cell}) before {register} has {len(inputs)} inputs from {term}, "
                     f"where exactly one is needed")
        if len(inputs) == 1:
            found = gate
            break
        if depth < 3:
            for pin, net in pins.items():
                if pin not in OUTPUTS and net in drivers and not instances[drivers[net]][0].startswith(("sg13g2_dfr", "sg13g2_sdfr", "RM_")):
                    queue.append((drivers[net], depth + 1))
    if found is None:
        sys.exit(f"cut_term: no gate within three levels before {register} takes {term} on one input")
    pin, count = inputs[0]
    low = "1'b1" if count % 2 else "1'b0"
    body = text[start:end]
    changed, replaced = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({low})", body)
    if replaced != 1:
        sys.exit(f"cut_term: pin {pin} of {gate} is not connected exactly once")

    Path(output).write_text(text[:start] + changed + text[end:])
    print(f"cut_term: pin {pin} of {gate} ({cell}), in the logic of {register}, "
          f"tied to {low}, its value while {term} is low")


if __name__ == "__main__":
    main()
