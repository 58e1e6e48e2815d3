#!/usr/bin/env python3
# TopMetal2 spacing beside wide lines

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines")
    parser.add_argument("gds")
    parser.add_argument("--layer", default="134/0", help="TopMetal2 drawing layer, from the kit's layer map")
    parser.add_argument("--space", type=float, default=5.0, help="least space in um")
    parser.add_argument("--width", type=float, default=5.0, help="lines this wide or wider need the space")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run in um above which the space applies")
    parser.add_argument("--show", type=int, default=10, help="violations listed")
    parser.add_argument("--report", help="report file, beside the printed lines")
    args = parser.parse_args()

    lines = []

    def note(text):
        lines.append(text)
        print(text, flush=True)

    # Load TopMetal2 alone
    layer, datatype = (int(part) for part in args.layer.split("/"))
    options = kdb.LoadLayoutOptions()
    options.layer_map = kdb.LayerMap()
    options.layer_map.map(kdb.LayerInfo(layer, datatype), 0)
    options.create_other_layers = False
    layout = kdb.Layout()
    layout.read(args.gds, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"topmetal2_spacing: {args.gds} has {len(tops)} top cells, expected one")
    top = tops[0]
    index = layout.find_layer(layer, datatype)
    dbu = layout.dbu

    def to_dbu(value):
        return int(round(value / dbu))

    # Keep the parts of each line that are at least the width across, as the kit's deck does
    metal = kdb.Region()
    if index is not None:
        metal = kdb.Region(top.begin_shapes_rec(index)).merged()
    half = to_dbu(args.width / 2.0)
    wide = metal.sized(-half).sized(half)
    note(f"{args.gds}: cell {top.name}, {metal.count()} TopMetal2 shapes, {wide.count()} of them {args.width:g} um wide or wider")

    # Space from every line to a wide one, along a parallel run over the limit
    pairs = metal.separation_check(
        wide,
        to_dbu(args.space),
        metrics=kdb.Metrics.Projection,
        min_projection=to_dbu(args.run) + 1,
    )
    count = pairs.count()
    for pair in list(pairs.each())[: args.show]:
        first, second = pair.first, pair.second
        box = pair.bbox()
        note(
            f"     space {pair.distance() * dbu:.3f} um over a run of {min(first.length(), second.length()) * dbu:.1f} um, "
            f"box ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um"
        )
    rule = f"space under {args.space:g} um beside a line of {args.width:g} um or wider over a run above {args.run:g} um"
    if count:
        note(f"MISS topmetal2-spacing: {top.name}, {count} places with {rule}")
    else:
        note(f"ok   topmetal2-spacing: {top.name}, no {rule}")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
