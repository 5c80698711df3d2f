#!/usr/bin/env python3
"""Static drop map of one supply net, as a PNG, from the per-pin voltage file of sign-off's ir check.

    drop_map.py NET.voltage.csv OUT.png --net VDD|VSS --supply 0.7 [--bin 2.0] [--limit 0.5] [--width 400]

Each pixel is a square bin of --bin um, coloured by the largest drop of any cell pin in it: dark blue for none,
through green and yellow, to red at --limit percent of the supply and white above it. Bins without a pin stay
black. The scale is printed with the worst pin. Written with the standard library alone (zlib for the PNG).
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    """Blue to green to yellow to red over 0..1, white above 1."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 60)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(round(a + (b - a) * t)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--bin", type=float, default=2.0)
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply drawn red")
    parser.add_argument("--width", type=int, default=400, help="largest side of the picture in pixels")
    args = parser.parse_args()

    points = []
    with open(args.voltages, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: {args.voltages} is not a voltage file of the ir check")
        for line, row in enumerate(reader, start=2):
            if len(row) != 6:
                sys.exit(f"drop_map: {args.voltages} line {line} cannot be read")
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = args.supply - volts if args.net == "VDD" else volts
            points.append((x, y, drop, row[0]))
    if not points:
        sys.exit(f"drop_map: {args.voltages} holds no pin")

    x_max = max(p[0] for p in points)
    y_max = max(p[1] for p in points)
    columns = int(x_max / args.bin) + 1
    lines = int(y_max / args.bin) + 1
    worst = {}
    for x, y, drop, _ in points:
        key = (int(x / args.bin), int(y / args.bin))
        worst[key] = max(drop, worst.get(key, 0.0))
    scale = max(1, min(args.width // max(columns, lines), 8)) if max(columns, lines) <= args.width else 1
    step = max(1, -(-max(columns, lines) // args.width))
    width = -(-columns // step) * scale
    height = -(-lines // step) * scale
    limit_volts = args.limit / 100.0 * args.supply
    rows = []
    for py in range(height):
        row = []
        bin_y = (height - 1 - py) // scale * step
        for px in range(width):
            bin_x = px // scale * step
            drops = [worst[(bx, by)] for bx in range(bin_x, bin_x + step) for by in range(bin_y, bin_y + step)
                     if (bx, by) in worst]
            row.extend(colour(max(drops) / limit_volts) if drops else (0, 0, 0))
        rows.append(row)
    write_png(args.png, width, height, rows)
    top = max(points, key=lambda p: p[2])
    print(f"drop_map: {args.net} {len(points)} pins, worst {top[2] * 1000:.2f} mV ({top[2] / args.supply * 100:.2f}%) "
          f"at {top[3]} ({top[0]:.3f}, {top[1]:.3f}); red at {args.limit}% ({limit_volts * 1000:.2f} mV); "
          f"{width} x {height} pixels, {args.bin * step:.1f} um a bin")


if __name__ == "__main__":
    main()
