#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 35.0
SLICE_COPIES = 8

# physical-only cells, which carry no signal
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
STANDARD = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
MACROS = {"fakeram_256x64", "fakeregfile_64x64", "dds_slice"}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^(\w+)\s+(?:#\s*\(.*?\)\s*)?(\S+)\s*\((.*)\)$", re.DOTALL)


class NetlistError(Exception):
    pass


def read_modules(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f"{path} cannot be read: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    # escaped names may hold any character but white space, so they are
    # set aside before the text is cut at semicolons
    names = []

    def hide(match):
        names.append(match.group(0).strip())
        return f" @{len(names) - 1} "

    text = re.sub(r"\\\S+\s", hide, text)
    modules = {}
    current = None
    for statement in re.split(r";|\bendmodule\b", text):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "module":
            current = words[1].split("(", 1)[0].strip()
            if current in modules:
                raise NetlistError(f"{path}: module {current} is defined twice")
            modules[current] = []
            continue
        if current is None:
            raise NetlistError(f"{path}: statement outside a module: {statement[:80]}")
        if words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: unread statement in {current}: {statement[:80]}")
        name = match.group(2)
        if name.startswith("@"):
            name = names[int(name[1:])]
        modules[current].append((match.group(1), name))
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def count_cells(modules, top, path):
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    count = {"vt": Counter(), "physical": Counter(), "macros": Counter()}

    def visit(module, depth):
        if depth > 20:
            raise NetlistError(f"{path}: module {module} instantiates itself")
        for cell, _ in modules[module]:
            if cell in modules:
                visit(cell, depth + 1)
            elif cell in MACROS:
                count["macros"][cell] += 1
            elif PHYSICAL.match(cell):
                count["physical"][cell] += 1
            elif STANDARD.match(cell):
                count["vt"][VT_NAMES[STANDARD.match(cell).group(1)]] += 1
            else:
                raise NetlistError(f"{path}: cell {cell} is neither a kit cell nor a known macro")

    visit(top, 0)
    return count


def share(vt):
    cells = sum(vt.values())
    return 100.0 * vt["SLVT"] / cells if cells else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/signoff/dds_slice/layout/final.v")
    parser.add_argument("--top", default="build/signoff/dds_top/layout/final.v")
    args = parser.parse_args()

    try:
        slice_count = count_cells(read_modules(args.slice), "dds_slice", args.slice)
        top_modules = read_modules(args.top)
        if "dds_slice" in top_modules:
            raise NetlistError(f"{args.top} defines dds_slice, which must come from the slice netlist alone")
        top_count = count_cells(top_modules, "dds_top", args.top)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    copies = top_count["macros"]["dds_slice"]
    if copies != SLICE_COPIES:
        failures.append(f"the top holds {copies} slices, not {SLICE_COPIES}")
    chip = Counter()
    for vt, number in slice_count["vt"].items():
        chip[vt] += copies * number
    chip.update(top_count["vt"])
    chip_physical = sum(top_count["physical"].values()) + copies * sum(slice_count["physical"].values())
    sram_count = Counter({name: number for name, number in top_count["macros"].items() if name != "dds_slice"})
    for name, number in slice_count["macros"].items():
        sram_count[name] += copies * number

    print(f"SLVT share of standard cells, limit {LIMIT_PCT:.0f}%: kit cells of every Vt are counted; "
          "taps, fill and decap, SRAMs and slice instances are left out")
    print(f"{'level':<24}{'cells':>9}{'LVT':>9}{'RVT':>9}{'SLVT':>9}{'SLVT %':>9}{'left out':>10}  macros")
    rows = [
        ("dds_slice", slice_count["vt"], sum(slice_count["physical"].values()), slice_count["macros"]),
        ("dds_top", top_count["vt"], sum(top_count["physical"].values()), top_count["macros"]),
        (f"chip ({copies} slices + top)", chip, chip_physical, sram_count),
    ]
    for label, vt, physical, macros in rows:
        cells = sum(vt.values())
        percent = share(vt)
        listed = ", ".join(f"{name} x{number}" for name, number in sorted(macros.items())) or "none"
        print(f"{label:<24}{cells:>9}{vt['LVT']:>9}{vt['RVT']:>9}{vt['SLVT']:>9}{percent:>9.2f}{physical:>10}  {listed}")
        if cells == 0:
            failures.append(f"{label}: no standard cell counted")
        elif percent > LIMIT_PCT:
            failures.append(f"{label}: SLVT share {percent:.2f}% ({vt['SLVT']} of {cells} cells) is over {LIMIT_PCT:.0f}%")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("SLVT share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
