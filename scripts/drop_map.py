#!/usr/bin/env python3
"""Static drop map of one supply net from the sign-off's NET.voltage.csv.

Writes a binary PPM (convert it with ImageMagick for the run records): each
pixel is the worst drop of the instance pins in its bin, from white (no
drop) through yellow to red at the scale's top; bins without pins are grey.
"""

import argparse
import csv
import sys


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    if fraction < 0.5:
        return (255, 255, int(255 * (1 - 2 * fraction)))
    return (255, int(255 * (2 - 2 * fraction)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off's ir folder")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage (V)")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at full red (mV)")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    points = []
    try:
        with open(args.voltages) as handle:
            for row in csv.DictReader(handle):
                volts = float(row["Voltage"])
                drop = volts if args.ground else args.supply - volts
                points.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0))
    except (OSError, KeyError, ValueError) as err:
        sys.exit(f"drop_map: cannot read {args.voltages}: {err}")
    if not points:
        sys.exit(f"drop_map: no pins in {args.voltages}")

    x_max = max(p[0] for p in points)
    y_max = max(p[1] for p in points)
    width = args.width
    height = max(1, int(round(width * y_max / x_max)))
    worst = {}
    for x, y, drop in points:
        key = (min(width - 1, int(x / x_max * width)), min(height - 1, int(y / y_max * height)))
        worst[key] = max(worst.get(key, drop), drop)

    with open(args.output, "wb") as out:
        out.write(f"P6 {width} {height} 255\n".encode())
        for row in range(height - 1, -1, -1):
            for column in range(width):
                drop = worst.get((column, row))
                out.write(bytes((128, 128, 128) if drop is None else colour(drop / args.scale_mv)))
    print(f"drop_map: worst {max(p[2] for p in points):.2f} mV over {len(points)} pins")


if __name__ == "__main__":
    main()
