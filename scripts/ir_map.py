#!/usr/bin/env python3
"""Draw the static IR drop of both rails from the sign-off's IR analysis as a PNG.

The sign-off writes the voltage at every instance's supply terminal (ir/VDD.voltage.csv and
ir/VSS.voltage.csv) and the die's size (die_width_um and die_height_um in report.json). Each panel bins the die into squares and colours each square by the largest drop
in it: VDD below its nominal voltage (top panel) and VSS above 0 V (bottom panel), both on one scale
from 0 (dark blue) to the largest drop of either rail (red). Squares without a cell stay black. A
strip at the bottom shows the scale from left (0) to right (the largest drop). The figures for the
caption are printed.
"""

import argparse
import csv
import json
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SCRIPT = "ir_map.py"
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    sys.exit(f"{SCRIPT}: FAIL {message}")


def read_rail(path):
    """Terminal positions (um) and voltages of one rail's voltage file."""
    if not path.is_file():
        fail(f"no voltage file at {path}")
    xs, ys, volts = [], [], []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                fail(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line {row}")
    if not volts:
        fail(f"{path}: no terminal")
    return np.array(xs), np.array(ys), np.array(volts)


def colour(values):
    """Map 0..1 to dark blue, cyan, yellow and red."""
    stops = np.array([[0.05, 0.05, 0.35], [0.0, 0.7, 0.9], [1.0, 0.9, 0.1], [0.85, 0.05, 0.05]])
    position = np.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    frac = (position - low)[..., None]
    return (stops[low] * (1 - frac) + stops[low + 1] * frac) * 255


def write_png(path, image):
    """Write an RGB uint8 array as a PNG without any imaging package."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder, with report.json and ir/")
    parser.add_argument("--nominal", type=float, default=1.2, help="VDD's nominal voltage")
    parser.add_argument("--bin", type=float, default=7.56, help="square size in um, two cell rows")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    signoff = Path(arguments.signoff)
    report = signoff / "report.json"
    if not report.is_file():
        fail(f"no sign-off report at {report}")
    figures = json.loads(report.read_text()).get("figures", {})
    try:
        width, height = float(figures["die_width_um"]), float(figures["die_height_um"])
    except (KeyError, TypeError, ValueError):
        fail(f"{report}: no die_width_um and die_height_um figures")
    columns, rows = int(np.ceil(width / arguments.bin)), int(np.ceil(height / arguments.bin))
    ir = signoff / "ir"

    panels, largest = [], 0.0
    for rail in ("VDD", "VSS"):
        xs, ys, volts = read_rail(ir / f"{rail}.voltage.csv")
        drop = (arguments.nominal - volts) if rail == "VDD" else volts
        if (xs < 0).any() or (ys < 0).any() or (xs > width).any() or (ys > height).any():
            fail(f"{rail}: a terminal lies outside the die {width} x {height} um")
        grid = np.full((rows, columns), -1.0)
        column = np.minimum((xs / arguments.bin).astype(int), columns - 1)
        row = np.minimum(((height - ys) / arguments.bin).astype(int), rows - 1)
        np.maximum.at(grid, (row, column), drop)
        worst = int(np.argmax(drop))
        print(f"{SCRIPT}: {rail}: {len(drop)} terminals, largest drop {1000 * drop[worst]:.2f} mV at "
              f"({xs[worst]:.1f}, {ys[worst]:.1f}) um, mean {1000 * drop.mean():.2f} mV")
        largest = max(largest, float(drop.max()))
        panels.append(grid)
    if largest <= 0:
        fail("no drop on either rail")

    gap = np.zeros((4, columns, 3))
    parts = []
    for grid in panels:
        picture = colour(grid / largest)
        picture[grid < 0] = 0
        parts += [picture, gap]
    strip = colour(np.tile(np.linspace(0, 1, columns), (12, 1)))
    image = np.concatenate(parts + [strip]).astype(np.uint8)
    image = image.repeat(2, axis=0).repeat(2, axis=1)
    write_png(Path(arguments.out), image)
    print(f"{SCRIPT}: scale 0 to {1000 * largest:.2f} mV ({100 * largest / arguments.nominal:.2f}% of "
          f"{arguments.nominal} V) at the analysed power, {1250 * largest:.2f} mV at 1.25 times; "
          f"{arguments.bin} um squares; wrote {arguments.out} ({image.shape[1]} x {image.shape[0]})")


if __name__ == "__main__":
    main()
