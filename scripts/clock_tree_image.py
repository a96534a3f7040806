#!/usr/bin/env python3
"""Draw the top's clock tree from the dump of scripts/clock_tree_dump.tcl.

Slices are grey, the trunk from core_clk is red, the delay chains in front
of the taps and slice pins are orange, and the trees below the region taps
are blue down to the registers, which are small dots.
"""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map import text, write_png  # noqa: E402

KINDS = {
    "trunk": (200, 30, 30),
    "delay": (240, 150, 20),
    "region": (40, 90, 200),
}


def fail(message):
    print(f"clock_tree_image: {message}", file=sys.stderr)
    sys.exit(1)


def kind_of(driver):
    if driver.startswith("clock_trunk_") or driver == "port":
        return "trunk"
    if driver.startswith(("clock_delay", "clock_trim")):
        return "delay"
    return "region"


def read_dump(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    die, blocks, nets = None, [], []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[0] == "die" and len(words) == 3:
            die = (float(words[1]), float(words[2]))
        elif words[0] == "block" and len(words) == 6:
            blocks.append((words[1], *map(float, words[2:])))
        elif words[0] == "net" and len(words) in (5, 6):
            place = words[-2:]
            nets.append({"driver": words[2], "at": tuple(map(float, place)), "loads": []})
        elif words[0] == "load" and len(words) == 4 and nets:
            nets[-1]["loads"].append((words[1], float(words[2]), float(words[3])))
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if die is None or not nets:
        fail(f"{path} has no die or no clock net")
    return die, blocks, nets


def line(image, scale, height, start, end, ink, width):
    (x0, y0), (x1, y1) = start, end
    # manhattan, first along x then along y, as the router runs a channel
    for (ax, ay), (bx, by) in (((x0, y0), (x1, y0)), ((x1, y0), (x1, y1))):
        steps = int(max(abs(bx - ax), abs(by - ay)) * scale) + 1
        for t in np.linspace(0.0, 1.0, steps + 1):
            px = int((ax + (bx - ax) * t) * scale)
            py = height - 1 - int((ay + (by - ay) * t) * scale)
            image[max(py - width, 0):py + width + 1, max(px - width, 0):px + width + 1] = ink


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    options = parser.parse_args()

    die, blocks, nets = read_dump(options.dump)
    scale = options.scale
    width, height = int(die[0] * scale) + 1, int(die[1] * scale) + 1
    image = np.full((height + 40, width, 3), 255, dtype=np.uint8)
    plot = image[40:]
    for _, x0, y0, x1, y1 in blocks:
        plot[height - 1 - int(y1 * scale):height - int(y0 * scale), int(x0 * scale):int(x1 * scale)] = (215, 215, 215)

    counts = {kind: 0 for kind in KINDS}
    for order in ("region", "delay", "trunk"):
        for net in nets:
            kind = kind_of(net["driver"])
            if kind != order:
                continue
            counts[kind] += 1
            thick = {"trunk": 2, "delay": 1, "region": 0}[kind]
            for _, x, y in net["loads"]:
                line(plot, scale, height, net["at"], (x, y), KINDS[kind], thick)
    for net in nets:
        for name, x, y in net["loads"]:
            px, py = int(x * scale), height - 1 - int(y * scale)
            plot[max(py - 1, 0):py + 2, max(px - 1, 0):px + 2] = (0, 0, 0)
    if counts["trunk"] == 0:
        fail("no trunk net (clock_trunk_*) in the dump")
    text(image, 6, 8, options.title, 3)
    write_png(options.out, image)
    print(f"clock_tree_image: {options.out}, {counts['trunk']} trunk, {counts['delay']} delay and "
          f"{counts['region']} region nets")


if __name__ == "__main__":
    main()
