#!/usr/bin/env python3
# Memory model copy with one read data bit stuck at zero

import sys
from pathlib import Path

READ = "assign A_DOUT=  dr_r;"
STUCK = "assign A_DOUT = {dr_r[P_DATA_WIDTH-1:6], 1'b0, dr_r[4:0]};"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stuck_bit.py KIT_MODEL.v OUT.v")
    text = Path(sys.argv[1]).read_text()

    # Hold bit 5 of every read at zero
    if text.count(READ) != 1:
        sys.exit(f"stuck_bit: {sys.argv[1]} does not assign its read data in the expected single line")
    Path(sys.argv[2]).write_text(text.replace(READ, STUCK))
    print("stuck_bit: read data bit 5 stuck at 0")


if __name__ == "__main__":
    main()
