import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def stop(message):
    print(f"FAIL {message}")
    print("handoff gds: FAIL")
    sys.exit(1)


def lef_size(path, macro):
    try:
        text = Path(path).read_text()
    except OSError as error:
        stop(f"{path} cannot be read: {error.strerror}")
    match = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.MULTILINE | re.DOTALL)
    if not match:
        stop(f"{path} has no macro {macro}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(1), re.MULTILINE)
    if not size:
        stop(f"macro {macro} in {path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def instance_count(path, cell):
    try:
        text = Path(path).read_text()
    except OSError as error:
        stop(f"{path} cannot be read: {error.strerror}")
    return len(re.findall(rf"^\s*{re.escape(cell)}\s+\S+\s*\(", text, re.MULTILINE))


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True, help="the level's abstract")
parser.add_argument("--netlist", required=True, help="the level's netlist, which counts the blocks")
parser.add_argument("--block", action="append", default=[], metavar="CELL:LEF", help="a hardened block and its abstract")
options = parser.parse_args()

if not Path(options.gds).is_file() or Path(options.gds).stat().st_size == 0:
    stop(f"{options.gds} is missing or empty")
layout = db.Layout()
try:
    layout.read(options.gds)
except RuntimeError as error:
    stop(f"{options.gds} cannot be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [options.top]:
    stop(f"{options.gds} has the top cells {', '.join(tops) or 'none'}, not {options.top} alone")
top = layout.cell(options.top)

# outline against the abstract, to the database unit
tolerance = 1.5 * layout.dbu
width, height = lef_size(options.lef, options.top)
box = top.dbbox()
if abs(box.left) > tolerance or abs(box.bottom) > tolerance or abs(box.right - width) > tolerance or abs(box.top - height) > tolerance:
    fail(f"{options.top} spans {box}, the abstract 0 0 {width:g} {height:g}")

# hardened blocks, each drawn and placed as often as the netlist has it
for block in options.block:
    name, _, lef = block.partition(":")
    cell = layout.cell(name)
    if cell is None:
        fail(f"{options.gds} has no cell {name}")
        continue
    if cell.bbox().empty():
        fail(f"cell {name} has no shapes")
        continue
    block_width, block_height = lef_size(lef, name)
    block_box = cell.dbbox()
    if abs(block_box.width() - block_width) > tolerance or abs(block_box.height() - block_height) > tolerance:
        fail(f"cell {name} is {block_box.width():g} by {block_box.height():g} um, its abstract {block_width:g} by {block_height:g}")
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    wanted = instance_count(options.netlist, name)
    if placed != wanted:
        fail(f"{options.top} places {name} {placed} times, the netlist {wanted}")
    print(f"{name}: {placed} placements of {block_box.width():g} by {block_box.height():g} um")

empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
print(f"{options.top}: {layout.cells()} cells, outline {box}, dbu {layout.dbu:g} um")
if empty:
    print(f"note: cells without shapes: {', '.join(empty)}")
if failures:
    print(f"handoff gds: FAIL, {len(failures)} failures")
    sys.exit(1)
print("handoff gds: PASS")
