#!/usr/bin/env python3
# Static IR drop map of one rail

import argparse
import csv
import os
import struct
import sys
import zlib

import numpy
import klayout.db as kdb

BACKGROUND = (255, 255, 255)
EMPTY = (215, 215, 215)
INK = (20, 20, 20)

# Blue to red through cyan, green and yellow
RAMP = numpy.array([
    (0.00, 40, 40, 160),
    (0.25, 30, 150, 220),
    (0.50, 60, 190, 90),
    (0.75, 240, 210, 40),
    (1.00, 200, 30, 30),
])


def colour(fraction):
    """RGB rows for an array of fractions between 0 and 1."""
    fraction = numpy.clip(fraction, 0.0, 1.0)
    return numpy.stack([numpy.interp(fraction, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)], axis=-1)


def read_points(path, rail, supply):
    """Arrays of x, y (um) and drop (mV) of every row."""
    if not os.path.isfile(path):
        raise SystemExit(f"ir_maps: no voltage file {path}")
    xs, ys, drops = [], [], []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append((supply - volts if rail == "VDD" else volts) * 1000.0)
    if not drops:
        raise SystemExit(f"ir_maps: no rows in {path}")
    return numpy.array(xs), numpy.array(ys), numpy.array(drops)


def draw_text(image, text, left, top, height):
    """Write text into the image with KLayout's own font, shaded by the covered share of each pixel."""
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, 0.001)
    box = region.bbox()
    if box.empty():
        return 0
    step = max(1, int(round(generator.height() / height)))
    columns = box.width() // step + 2
    rows = box.height() // step + 2
    areas = region.rasterize(kdb.Point(box.left - step, box.bottom - step), kdb.Vector(step, step), columns, rows)
    cover = numpy.array(areas, dtype=float) / float(step * step)
    cover = numpy.clip(cover[::-1, :], 0.0, 1.0)
    rows = min(cover.shape[0], image.shape[0] - top)
    columns = min(cover.shape[1], image.shape[1] - left)
    cover = cover[:rows, :columns, None]
    patch = image[top:top + rows, left:left + columns].astype(float)
    image[top:top + rows, left:left + columns] = (patch * (1.0 - cover) + numpy.array(INK) * cover).astype(numpy.uint8)
    return columns


def write_png(path, image):
    """Write an RGB array as an 8-bit PNG."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of one rail")
    parser.add_argument("--csv", required=True, help="voltage file of one rail")
    parser.add_argument("--rail", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--level", required=True, help="name shown in the title")
    parser.add_argument("--scale", type=float, default=1.25, help="power of the map over the analyzed power")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--bin", type=int, default=5, help="pixels a side of each drawn bin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"ir_maps: reading {args.csv}", flush=True)
    xs, ys, drops = read_points(args.csv, args.rail, args.supply)
    drops = drops * args.scale
    worst = int(numpy.argmax(drops))

    # Layout: title above, map on the left, colour scale on the right
    title_height = 34
    margin = 8
    scale_width = 90
    map_width = args.width - scale_width - 2 * margin
    x_low, x_high = xs.min(), xs.max()
    y_low, y_high = ys.min(), ys.max()
    span_x = max(x_high - x_low, 1.0)
    span_y = max(y_high - y_low, 1.0)
    map_height = max(60, int(round(map_width * span_y / span_x)))
    height = title_height + map_height + 2 * margin
    image = numpy.full((height, args.width, 3), BACKGROUND, dtype=numpy.uint8)

    # Bin the pins and keep the worst drop of each bin
    bins_x = map_width // args.bin
    bins_y = map_height // args.bin
    column = numpy.minimum(((xs - x_low) / span_x * bins_x).astype(int), bins_x - 1)
    row = numpy.minimum(((y_high - ys) / span_y * bins_y).astype(int), bins_y - 1)
    worst_bin = numpy.full((bins_y, bins_x), numpy.nan)
    order = numpy.argsort(drops)
    worst_bin[row[order], column[order]] = drops[order]

    # Colour the bins between the lowest and the highest drop
    low, high = float(drops.min()), float(drops.max())
    span = max(high - low, 1e-9)
    shaded = colour((numpy.nan_to_num(worst_bin, nan=low) - low) / span)
    shaded[numpy.isnan(worst_bin)] = EMPTY
    shaded = numpy.repeat(numpy.repeat(shaded, args.bin, axis=0), args.bin, axis=1).astype(numpy.uint8)
    top = title_height + margin
    image[top:top + shaded.shape[0], margin:margin + shaded.shape[1]] = shaded

    # Colour scale with its end and middle values
    bar_left = margin + map_width + 12
    bar_width = 16
    fractions = numpy.linspace(1.0, 0.0, map_height)
    bar = colour(fractions)[:, None, :].repeat(bar_width, axis=1).astype(numpy.uint8)
    image[top:top + map_height, bar_left:bar_left + bar_width] = bar
    for fraction in (1.0, 0.5, 0.0):
        value = low + fraction * span
        label_top = top + int(round((1.0 - fraction) * (map_height - 10)))
        draw_text(image, f"{value:.2f}", bar_left + bar_width + 4, label_top, 10)

    # The font has capitals only, so the unit is spelled out
    title = f"{args.level} {args.rail} drop, worst {drops[worst]:.2f} millivolts at {args.scale:g} x power"
    draw_text(image, title, margin, 10, 12)
    write_png(args.out, image)
    print(f"ir_maps: {args.level} {args.rail} worst {drops[worst]:.3f} mV at ({xs[worst]:.1f}, {ys[worst]:.1f}) um, "
          f"{len(drops)} pins, wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
