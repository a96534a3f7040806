#!/usr/bin/env python3
import glob
import json
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def scan(path):
    with open(path) as source:
        text = COMMENT.sub("", source.read())
    return MODULE.findall(text), INSTANCE.findall(text)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_file_lists.py DESIGN.json ...")
    defined_in = {}
    uses = {}
    for path in sorted(glob.glob("rtl/**/*.sv", recursive=True)):
        modules, instances = scan(path)
        for module in modules:
            defined_in[module] = path
        uses[path] = set(instances)
    for path in uses:
        uses[path] = {defined_in[name] for name in uses[path] if name in defined_in and defined_in[name] != path}

    failures = []
    for design_path in sys.argv[1:]:
        with open(design_path) as source:
            design = json.load(source)
        files = design["files"]
        missing = [path for path in files if path not in uses]
        failures += [f"{design_path}: {path} is not an RTL file" for path in missing]
        if design["top"] not in defined_in:
            failures.append(f"{design_path}: no module {design['top']} under rtl/")
            continue
        needed = set()
        pending = [defined_in[design["top"]]]
        while pending:
            path = pending.pop()
            if path not in needed:
                needed.add(path)
                pending.extend(uses[path])
        for path in sorted(needed - set(files)):
            failures.append(f"{design_path}: {path} is needed but not listed")
        for path in sorted(set(files) - needed - set(missing)):
            failures.append(f"{design_path}: {path} is listed but not used by {design['top']}")
        for index, path in enumerate(files):
            for used in sorted(uses.get(path, ())):
                if used in files and files.index(used) > index:
                    failures.append(f"{design_path}: {path} comes before {used}, which it instantiates")
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)
    print(f"file lists in dependency order: {' '.join(sys.argv[1:])}")


if __name__ == "__main__":
    main()
