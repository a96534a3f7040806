import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--drop-one", required=True, metavar="CELL", help="remove one placement of this cell from the top")
options = parser.parse_args()

layout = db.Layout()
layout.read(options.source)
top = layout.top_cells()[0]
found = [instance for instance in top.each_inst() if instance.cell.name == options.drop_one]
if not found:
    print(f"spoil_gds: {top.name} places no {options.drop_one}", file=sys.stderr)
    sys.exit(1)
found[0].delete()
layout.write(options.target)
