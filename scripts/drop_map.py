import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


# blue at no drop, through green and yellow, to red at the scale's top
def colour(share):
    stops = numpy.array([[40, 60, 200], [40, 180, 80], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = numpy.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    fraction = (position - low)[..., None]
    return stops[low] * (1 - fraction) + stops[low + 1] * fraction


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--supply", type=float, required=True, help="nominal rail voltage; 0 for ground")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the colour scale")
    parser.add_argument("--die-um", type=float, required=True)
    parser.add_argument("--pixels", type=int, default=256)
    args = parser.parse_args()

    points = []
    with open(args.voltages) as stream:
        for row in csv.DictReader(stream):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, ValueError):
                sys.exit(f"unreadable row in {args.voltages}: {row}")
    if not points:
        sys.exit(f"no voltages in {args.voltages}")
    data = numpy.array(points)
    drop_mv = numpy.abs(data[:, 2] - args.supply) * 1e3

    # the worst drop in each pixel; pixels without a node stay grey
    size = args.pixels
    column = numpy.clip((data[:, 0] / args.die_um * size).astype(int), 0, size - 1)
    row = numpy.clip(((1 - data[:, 1] / args.die_um) * size).astype(int), 0, size - 1)
    worst = numpy.full((size, size), -1.0)
    numpy.maximum.at(worst, (row, column), drop_mv)
    pixels = colour(worst / args.scale_mv)
    pixels[worst < 0] = [200, 200, 200]

    # colour scale along the bottom
    bar = colour(numpy.tile(numpy.linspace(0, 1, size), (12, 1)))
    image = numpy.concatenate([pixels, numpy.full((4, size, 3), 255.0), bar])
    write_png(args.output, image)
    print(f"{args.voltages.name}: {len(points)} nodes, worst drop {drop_mv.max():.2f} mV, "
          f"scale 0 to {args.scale_mv:g} mV")


if __name__ == "__main__":
    main()
