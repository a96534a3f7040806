#!/usr/bin/env python3
"""Write the main figures of sign-off runs into runs/signoff.csv.

Each NAME=REPORT argument replaces the rows of level NAME with the figures
of that run's report.json that the file already records for the level,
so that the record check compares like with like.
"""

import argparse
import csv
import json
import sys
from pathlib import Path


def fail(message):
    print(f"record_figures: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="NAME=REPORT")
    parser.add_argument("--csv", default="runs/signoff.csv")
    options = parser.parse_args()

    path = Path(options.csv)
    with path.open(newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or set(rows[0]) != {"name", "figure", "value"}:
        fail(f"{path} has no name, figure and value columns")

    for argument in options.runs:
        name, _, report = argument.partition("=")
        if not report:
            fail(f"'{argument}' is not NAME=REPORT")
        try:
            figures = json.loads(Path(report).read_text())["figures"]
        except (OSError, KeyError, json.JSONDecodeError) as error:
            fail(f"cannot read the figures of {report}: {error}")
        level_rows = [row for row in rows if row["name"] == name]
        if not level_rows:
            fail(f"{path} records no figure of {name}")
        for row in level_rows:
            if row["figure"] not in figures:
                fail(f"{report} has no figure {row['figure']}")
            row["value"] = f"{figures[row['figure']]:.6g}"

    with path.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
