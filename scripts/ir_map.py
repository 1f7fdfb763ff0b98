#!/usr/bin/env python3
"""Static IR drop map of one rail from the sign-off run's voltage file.

    ir_map.py VOLTAGE_CSV PNG --supply 0.7 [--net VDD] [--width 400] [--keepout X0 Y0 X1 Y1]

Reads the instance pins of the rail (rows with an instance), bins them on a
grid and colours each bin by its worst drop, from blue (none) to red (the
worst). Prints the worst drop, where it is, and the worst drop at the edge
of the keep-out when one is given.
"""

import argparse
import csv
import struct
import sys
import zlib


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def colour(fraction):
    # Blue, cyan, green, yellow, red
    stops = [(0.0, (40, 40, 160)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)), (0.75, (240, 220, 0)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is the rise above 0 V")
    parser.add_argument("--width", type=int, default=400, help="picture width in pixels")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um; rails lie 0.54 um apart")
    parser.add_argument("--keepout", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    args = parser.parse_args()

    points = []
    with open(args.voltages) as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= {name.strip() for name in reader.fieldnames}:
            sys.exit(f"ir_map: {args.voltages} lacks the columns {sorted(needed)}")
        for row in reader:
            row = {key.strip(): value.strip() for key, value in row.items() if key}
            if not row["Instance"]:
                continue
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        sys.exit(f"ir_map: no instance pins in {args.voltages}")

    x_low = min(p[0] for p in points)
    x_high = max(p[0] for p in points)
    y_low = min(p[1] for p in points)
    y_high = max(p[1] for p in points)
    # Bins of about a micron, drawn as blocks of pixels
    columns = max(1, round((x_high - x_low) / args.bin))
    zoom = max(1, args.width // columns)
    width = columns
    height = max(1, round(width * (y_high - y_low) / max(x_high - x_low, 1e-9)))
    worst = max(points, key=lambda p: p[2])
    scale = worst[2] if worst[2] > 0 else 1.0

    grid = [[None] * width for _ in range(height)]
    for x, y, drop, _ in points:
        column = min(width - 1, int((x - x_low) / (x_high - x_low + 1e-12) * width))
        row = min(height - 1, int((y_high - y) / (y_high - y_low + 1e-12) * height))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    pixels = bytearray()
    for row in grid:
        for value in row:
            pixels.extend((255, 255, 255) if value is None else colour(value / scale))

    # Keep-out outline in black
    if args.keepout:
        x0, y0, x1, y1 = args.keepout
        def to_pixel(x, y):
            return (min(width - 1, max(0, int((x - x_low) / (x_high - x_low) * width))),
                    min(height - 1, max(0, int((y_high - y) / (y_high - y_low) * height))))
        (c0, r1), (c1, r0) = to_pixel(x0, y0), to_pixel(x1, y1)
        for column in range(c0, c1 + 1):
            for r in (r0, r1):
                pixels[(r * width + column) * 3:(r * width + column) * 3 + 3] = b"\x00\x00\x00"
        for r in range(r0, r1 + 1):
            for column in (c0, c1):
                pixels[(r * width + column) * 3:(r * width + column) * 3 + 3] = b"\x00\x00\x00"

    if zoom > 1:
        scaled = bytearray()
        for row in range(height):
            line = bytearray()
            for column in range(width):
                line.extend(pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] * zoom)
            scaled.extend(bytes(line) * zoom)
        pixels, width, height = scaled, width * zoom, height * zoom
    write_png(args.png, pixels, width, height)
    print(f"pins {len(points)}, worst drop {worst[2] * 1e3:.3f} mV ({100 * worst[2] / args.supply:.3f}%) "
          f"at {worst[3]} ({worst[0]:.2f}, {worst[1]:.2f}); map {width} x {height}, full red = worst")
    if args.keepout:
        x0, y0, x1, y1 = args.keepout
        margin = 10.0
        near = [p for p in points if x0 - margin <= p[0] <= x1 + margin and y0 - margin <= p[1] <= y1 + margin]
        if near:
            local = max(near, key=lambda p: p[2])
            print(f"within {margin:g} um of the keep-out: worst drop {local[2] * 1e3:.3f} mV "
                  f"({100 * local[2] / args.supply:.3f}%) at {local[3]} ({local[0]:.2f}, {local[1]:.2f})")
        else:
            print(f"no instance pin within {margin:g} um of the keep-out")


if __name__ == "__main__":
    main()
