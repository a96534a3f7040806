#!/usr/bin/env python3
"""Draw the static drop of each supply net as a PNG map of the die.

Reads the voltage files that analyze_power_grid writes (sign-off's
ir/NET.voltage.csv), one row for each instance's supply pin with its place in
um and its voltage. Each pixel shows the largest drop of the pins in it, and
empty pixels take the largest drop within --reach. A hard block has one row
near its centre and no other pin near it, so it is drawn as a square of
--block um.
"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": ("01110", "10001", "10011", "10101", "11001", "10001", "01110"),
    "1": ("00100", "01100", "00100", "00100", "00100", "00100", "01110"),
    "2": ("01110", "10001", "00001", "00010", "00100", "01000", "11111"),
    "3": ("11110", "00001", "00001", "01110", "00001", "00001", "11110"),
    "4": ("00010", "00110", "01010", "10010", "11111", "00010", "00010"),
    "5": ("11111", "10000", "11110", "00001", "00001", "10001", "01110"),
    "6": ("00110", "01000", "10000", "11110", "10001", "10001", "01110"),
    "7": ("11111", "00001", "00010", "00100", "01000", "01000", "01000"),
    "8": ("01110", "10001", "10001", "01110", "10001", "10001", "01110"),
    "9": ("01110", "10001", "10001", "01111", "00001", "00010", "01100"),
    ".": ("00000", "00000", "00000", "00000", "00000", "01100", "01100"),
    "%": ("11000", "11001", "00010", "00100", "01000", "10011", "00011"),
    "m": ("00000", "00000", "11010", "10101", "10101", "10101", "10101"),
    "V": ("10001", "10001", "10001", "10001", "10001", "01010", "00100"),
    "D": ("11110", "10001", "10001", "10001", "10001", "10001", "11110"),
    "S": ("01111", "10000", "10000", "01110", "00001", "00001", "11110"),
    "W": ("10001", "10001", "10001", "10101", "10101", "10101", "01010"),
    "_": ("00000", "00000", "00000", "00000", "00000", "00000", "11111"),
    "-": ("00000", "00000", "00000", "11111", "00000", "00000", "00000"),
    "o": ("00000", "00000", "01110", "10001", "10001", "10001", "01110"),
    "f": ("00110", "01001", "01000", "11100", "01000", "01000", "01000"),
    " ": ("00000",) * 7,
}


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_voltages(path):
    """The pins' places in um and voltages of one voltage file."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or any(name not in reader.fieldnames for name in COLUMNS):
            fail(f"{path} lacks the columns {', '.join(COLUMNS)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                fail(f"{path} line {number} cannot be read: {row}")
    if not rows:
        fail(f"{path} holds no pin")
    return np.array(rows)


def colour(values):
    """Blue through green and yellow to red, for values from 0 to 1."""
    stops = np.array([[0.0, 40, 40, 160], [0.35, 30, 150, 200], [0.6, 80, 190, 60], [0.8, 240, 210, 40], [1.0, 210, 30, 30]])
    values = np.clip(values, 0.0, 1.0)
    return np.stack([np.interp(values, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1).astype(np.uint8)


def text(image, x, y, words, size, ink=(0, 0, 0)):
    for character in words:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top, left = y + row * size, x + column * size
                    image[top:top + size, left:left + size] = ink
        x += 6 * size


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def isolated(x, y):
    """Pins with no other pin in their 10 um bin or the bins around it: a block's."""
    keys = list(zip((x // 10).astype(int), (y // 10).astype(int)))
    bins = {}
    for key in keys:
        bins[key] = bins.get(key, 0) + 1
    return np.array([sum(bins.get((bx + i, by + j), 0) for i in (-1, 0, 1) for j in (-1, 0, 1)) == 1 for bx, by in keys],
                    dtype=bool)


def draw(net, points, frame, supply, step, reach, block):
    """The map of one net as an RGB array."""
    x, y, volts = points.T
    # A ground net sits near 0 V, a power net near the supply.
    reference = 0.0 if np.median(volts) < supply / 2 else supply
    drop = np.abs(volts - reference)
    worst = int(np.argmax(drop))

    left, bottom, right, upper = frame
    columns = int(np.ceil((right - left) / step)) + 1
    rows = int(np.ceil((upper - bottom) / step)) + 1
    column = ((x - left) / step).astype(int)
    row = ((y - bottom) / step).astype(int)

    alone = isolated(x, y)

    def spread(field, distance):
        for _ in range(int(distance / step)):
            empty = field < 0
            if not empty.any():
                break
            padded = np.pad(field, 1, constant_values=-1.0)
            grown = np.max([padded[i:i + rows, j:j + columns] for i in range(3) for j in range(3)], axis=0)
            field = np.where(empty, grown, field)
        return field

    cells = np.full((rows, columns), -1.0)
    np.maximum.at(cells, (row[~alone], column[~alone]), drop[~alone])
    cells = spread(cells, reach)
    blocks = np.full((rows, columns), -1.0)
    np.maximum.at(blocks, (row[alone], column[alone]), drop[alone])
    blocks = spread(blocks, block / 2)
    field = np.where(cells >= 0, cells, blocks)

    top = max(float(drop.max()), 1e-6)
    scale_mv = top * 1e3
    zoom = max(1, int(round(700 / max(rows, columns))))
    picture = colour(field / top)
    picture[field < 0] = (235, 235, 235)
    picture = np.flipud(picture).repeat(zoom, axis=0).repeat(zoom, axis=1)
    marker_row = (rows - 1 - row[worst]) * zoom + zoom // 2
    marker_column = column[worst] * zoom + zoom // 2
    for offset in range(-6, 7):
        for r, c in ((marker_row + offset, marker_column), (marker_row, marker_column + offset)):
            if 0 <= r < picture.shape[0] and 0 <= c < picture.shape[1]:
                picture[r, c] = (0, 0, 0)

    margin, bar, title = 20, 24, 40
    height = picture.shape[0] + title + 2 * margin
    width = picture.shape[1] + 3 * margin + bar + 90
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    image[title + margin:title + margin + picture.shape[0], margin:margin + picture.shape[1]] = picture
    text(image, margin, margin, f"{net}  {scale_mv:.2f} mV  {100 * top / supply:.2f}% of {supply:g} V", 3)

    bar_left = 2 * margin + picture.shape[1]
    bar_top, bar_height = title + margin, picture.shape[0]
    shades = colour(np.linspace(1.0, 0.0, bar_height))
    image[bar_top:bar_top + bar_height, bar_left:bar_left + bar] = shades[:, None, :]
    for tick in range(5):
        share = tick / 4
        level = bar_top + int(round((1 - share) * (bar_height - 1)))
        image[level, bar_left + bar:bar_left + bar + 6] = (0, 0, 0)
        text(image, bar_left + bar + 10, max(level - 7, 0), f"{share * scale_mv:.2f} mV", 2)
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages", nargs="+", help="voltage files, named NET.voltage.csv")
    parser.add_argument("--out", required=True, help="folder for the maps, one NET.png each")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V (default: the typical corner's 0.7)")
    parser.add_argument("--step", type=float, default=1.0, help="um a pixel")
    parser.add_argument("--reach", type=float, default=4.0, help="um that a cell pin's drop fills around it")
    parser.add_argument("--block", type=float, default=108.0, help="um square drawn for a block's pin")
    options = parser.parse_args()
    if options.supply <= 0 or options.step <= 0 or options.reach < 0 or options.block < 0:
        fail("--supply and --step must be positive, --reach and --block not negative")
    folder = Path(options.out)
    folder.mkdir(parents=True, exist_ok=True)
    nets = {}
    for path in options.voltages:
        name = Path(path).name
        if not name.endswith(".voltage.csv"):
            fail(f"{path} is not named NET.voltage.csv")
        nets[name[: -len(".voltage.csv")]] = read_voltages(path)
    # All maps share one frame: the pins of every net, and room for a
    # block around its pin.
    half = options.block / 2
    corners = []
    for points in nets.values():
        corners.append(points[:, :2])
        blocks = points[isolated(points[:, 0], points[:, 1]), :2]
        corners += [blocks - half, blocks + half]
    every = np.concatenate(corners)
    frame = (max(0.0, np.floor(every[:, 0].min())), max(0.0, np.floor(every[:, 1].min())),
             np.ceil(every[:, 0].max()), np.ceil(every[:, 1].max()))
    for net, points in nets.items():
        image = draw(net, points, frame, options.supply, options.step, options.reach, options.block)
        target = folder / f"{net}.png"
        write_png(target, image)
        print(f"{target}: {net}")


if __name__ == "__main__":
    main()
