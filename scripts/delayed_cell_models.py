#!/usr/bin/env python3
# Delayed-output copy of the kit's cell models

import re
import sys
from pathlib import Path

# The netlist is simulated without its timing paths, so every cell switches
# in zero time and a register behind a deeper clock buffer would see its
# neighbour's new value. Delay the outputs of registers and latches by
# 100 ps, far below any clock period and far above the zero-time ripple.
OUTPUT = re.compile(r"^(\s*)buf \((Q|Q_N), ")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: delayed_cell_models.py KIT_MODELS.v OUT.v")
    source = Path(sys.argv[1])
    lines = source.read_text().splitlines(keepends=True)

    # Delay the register and latch outputs
    delayed = 0
    for index, line in enumerate(lines):
        match = OUTPUT.match(line)
        if match:
            lines[index] = OUTPUT.sub(r"\1buf #0.1 (\2, ", line, count=1)
            delayed += 1
    if delayed == 0:
        sys.exit(f"delayed_cell_models: no register output found in {source}")

    Path(sys.argv[2]).write_text("".join(lines))
    print(f"delayed_cell_models: {delayed} register and latch outputs delayed by 100 ps")


if __name__ == "__main__":
    main()
