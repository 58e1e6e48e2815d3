#!/usr/bin/env python3
# TopMetal2 spacing test layouts

import os
import sys

import klayout.db as kdb


def line(cell, layer, x, y, width, length):
    """Vertical line from (x, y) in um."""
    cell.shapes(layer).insert(kdb.DBox(x, y, x + width, y + length))


def draw(path, faulty):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("topmetal2_case")
    metal = layout.layer(134, 0)

    # Wide lines exactly 5 um apart along 100 um
    line(cell, metal, 0, 0, 10, 100)
    line(cell, metal, 15, 0, 10, 100)
    # A wide and a narrow line 4 um apart, side by side for 40 um only
    line(cell, metal, 60, 0, 10, 100)
    line(cell, metal, 74, 60, 3, 100)
    # Narrow lines 3 um apart along 100 um
    line(cell, metal, 120, 0, 3, 100)
    line(cell, metal, 126, 0, 3, 100)
    # A wide line 4 um from a narrow one along 100 um
    if faulty:
        line(cell, metal, 200, 0, 10, 100)
        line(cell, metal, 214, 0, 3, 100)
    layout.write(path)
    print(f"draw_cases: wrote {path}", flush=True)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    draw(os.path.join(folder, "good.gds"), False)
    draw(os.path.join(folder, "bad.gds"), True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
